// Bin update

module bin_update (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             search_start,
  input  logic [12:0]      window_start,
  input  logic [2:0]       leak,
  input  logic             chip_valid,
  input  logic [13:0]      chip_metric,
  input  logic [4:0]       chip_code,
  input  logic [15:0]      chip_tag,
  output logic             offer_valid,
  output logic [23:0]      offer_metric,
  output logic [12:0]      offer_position,
  output logic [4:0]       offer_code,
  input  logic             bin_rd_req,
  input  logic [12:0]      bin_rd_position,
  output logic             bin_rd_ack,
  output logic [31:0]      bin_rd_data,
  output logic [6:0]       bank_ce,
  output logic             bank_we,
  output logic [8:0]       bank_addr,
  output logic [63:0]      bank_wdata,
  output logic [1:0]       bank_wmask,
  output logic            bank_half,
  input  logic [6:0][28:0] bank_bins
);

  localparam logic [2:0] LAST_BANK = 3'd6;
  localparam logic [3:0] DIVIDE_STEPS = 4'd12;

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_READ,
    ENGINE_CAPTURE,
    ENGINE_MERGE,
    ENGINE_MODIFY
  } engine_state_t;

  typedef enum logic [1:0] {
    REQUEST_IDLE,
    REQUEST_DIVIDE,
    REQUEST_ACTIVE
  } request_state_t;

  engine_state_t  engine_state;
  request_state_t request_state;

  logic        start_pending;
  logic        start_converting;
  logic [2:0]  start_bank;
  logic [8:0]  start_address;
  logic [14:0] divide_shift;
  logic [3:0]  divide_count;
  logic [3:0]  divide_trial;
  logic        divide_fits;
  logic [2:0]  divide_rest;
  logic        divider_free;
  logic        start_accept;
  logic        request_accept;
  logic        request_ready;

  logic        restart;
  logic [2:0]  arrival_bank;
  logic [8:0]  arrival_address;
  logic        arrival_half;
  logic        arrival_last_bank;
  logic [2:0]  count_bank;
  logic [8:0]  count_address;
  logic        count_half;

  logic        job_pending;
  logic [13:0] job_metric;
  logic [4:0]  job_code;
  logic        job_first;
  logic        job_last;
  logic [2:0]  job_bank;
  logic [8:0]  job_address;
  logic        job_half;
  logic        job_done;

  logic              engine_command;
  logic [2:0]        select_bank;
  logic              select_half;
  logic [28:0]       merged_bin;
  logic [28:0]       stored_bin;
  logic [23:0]       stored_metric;
  logic [4:0]        stored_code;
  logic [23:0]       leaked;
  logic [23:0]       updated_metric;
  logic [4:0]        updated_code;
  logic [28:0]       bin_value;

  // Divide the word number by seven, one quotient bit per cycle
  // The remainder sits in divide_shift[14:12] and the quotient shifts in at
  // the bottom. After twelve steps [14:12] is the bank and [8:0] the address,
  // since no word number reaches 3,584.
  assign divide_trial = divide_shift[14:11];
  assign divide_fits = divide_trial >= 4'd7;
  assign divide_rest = divide_fits ? divide_trial[2:0] - 3'd7 : divide_trial[2:0];

  // Share the divider between the window start and bin reads
  assign divider_free = (divide_count == 4'd0) && !start_converting && (request_state != REQUEST_DIVIDE);
  assign start_accept = start_pending && divider_free;
  assign request_accept = (request_state == REQUEST_IDLE) && bin_rd_req && divider_free && !start_pending;
  assign request_ready = (request_state == REQUEST_DIVIDE) && (divide_count == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      start_converting <= 1'b0;
      start_bank <= '0;
      start_address <= '0;
      divide_shift <= '0;
      divide_count <= '0;
    end else begin
      start_pending <= search_start || (start_pending && !start_accept);
      if (divide_count != 4'd0) begin
        divide_shift <= {divide_rest, divide_shift[10:0], divide_fits};
        divide_count <= divide_count - 4'd1;
      end else if (start_converting) begin
        start_bank <= divide_shift[14:12];
        start_address <= divide_shift[8:0];
        start_converting <= 1'b0;
      end else if (start_accept) begin
        divide_shift <= {3'd0, window_start[12:1]};
        divide_count <= DIVIDE_STEPS;
        start_converting <= 1'b1;
      end else if (request_accept) begin
        divide_shift <= {3'd0, bin_rd_position[12:1]};
        divide_count <= DIVIDE_STEPS;
      end
    end
  end

  // Track the bin read request
  // The request returns to idle on the acknowledge cycle, so the request that
  // is still held in that cycle is not taken a second time.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_state <= REQUEST_IDLE;
    end else begin
      case (request_state)
        REQUEST_IDLE: begin
          if (request_accept) begin
            request_state <= REQUEST_DIVIDE;
          end
        end
        REQUEST_DIVIDE: begin
          if (request_ready && (engine_state == ENGINE_IDLE) && !job_pending) begin
            request_state <= REQUEST_ACTIVE;
          end
        end
        default: begin
          if (bin_rd_ack) begin
            request_state <= REQUEST_IDLE;
          end
        end
      endcase
    end
  end

  // Locate the arriving chip
  assign restart = chip_tag[12:0] == window_start;
  assign arrival_bank = restart ? start_bank : count_bank;
  assign arrival_address = restart ? start_address : count_address;
  assign arrival_half = restart ? window_start[0] : count_half;
  assign arrival_last_bank = arrival_bank == LAST_BANK;

  // Hold the chip and step to the next position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_metric <= '0;
      job_code <= '0;
      job_first <= 1'b0;
      job_last <= 1'b0;
      offer_position <= '0;
      job_bank <= '0;
      job_address <= '0;
      job_half <= 1'b0;
      count_bank <= '0;
      count_address <= '0;
      count_half <= 1'b0;
    end else if (chip_valid && chip_tag[13]) begin
      job_metric <= chip_metric;
      job_code <= chip_code;
      job_first <= chip_tag[14];
      job_last <= chip_tag[15];
      offer_position <= chip_tag[12:0];
      job_bank <= arrival_bank;
      job_address <= arrival_address;
      job_half <= arrival_half;
      count_half <= !arrival_half;
      if (arrival_half) begin
        count_bank <= arrival_last_bank ? 3'd0 : arrival_bank + 3'd1;
        count_address <= arrival_last_bank ? arrival_address + 9'd1 : arrival_address;
      end else begin
        count_bank <= arrival_bank;
        count_address <= arrival_address;
      end
    end
  end

  // Mark the chip until its bin is written
  assign job_done = (engine_state == ENGINE_IDLE) ? job_first : (engine_state == ENGINE_MODIFY) && !engine_command;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_pending <= 1'b0;
    end else if (chip_valid && chip_tag[13]) begin
      job_pending <= 1'b1;
    end else if (job_done) begin
      job_pending <= 1'b0;
    end
  end

  // Merge the bin read back from the banks
  // Each bank selects its half and drives zeros unless it was read. The merge
  // is registered before the modify, because the far banks' outputs cross up
  // to 1.2 mm of the die and leave no room for the adder in the same cycle.
  always_comb begin
    merged_bin = '0;
    for (int bank = 0; bank < 7; bank++) begin
      merged_bin = merged_bin | bank_bins[bank];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_bin <= '0;
    end else begin
      stored_bin <= merged_bin;
    end
  end

  assign bank_half = select_half;
  assign stored_metric = stored_bin[23:0];
  assign stored_code = stored_bin[28:24];

  // Leak, add and apply the code rule
  assign leaked = stored_metric >> leak;
  assign updated_metric = stored_metric - leaked + {10'd0, job_metric};
  assign updated_code = ({10'd0, job_metric} >= leaked) ? job_code : stored_code;

  // Run the bank bus
  // A chip of the first dwell subframe writes its bin at once. Any other chip
  // holds its bank for five edges: the read, the capture in the bank, the
  // merge here, the new bin and the write of one half.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      engine_command <= 1'b0;
      select_bank <= '0;
      select_half <= 1'b0;
      bank_ce <= '0;
      bank_we <= 1'b0;
      bank_addr <= '0;
      bank_wmask <= '0;
      bin_value <= '0;
      offer_valid <= 1'b0;
      bin_rd_ack <= 1'b0;
    end else begin
      bank_ce <= '0;
      offer_valid <= 1'b0;
      bin_rd_ack <= 1'b0;
      case (engine_state)
        ENGINE_IDLE: begin
          if (job_pending) begin
            bank_ce <= 7'd1 << job_bank;
            bank_we <= job_first;
            bank_addr <= job_address;
            bank_wmask <= {job_half, !job_half};
            bin_value <= {job_code, 10'd0, job_metric};
            offer_valid <= job_first && job_last;
            select_bank <= job_bank;
            select_half <= job_half;
            engine_command <= 1'b0;
            if (!job_first) begin
              engine_state <= ENGINE_READ;
            end
          end else if (request_ready) begin
            bank_ce <= 7'd1 << divide_shift[14:12];
            bank_we <= 1'b0;
            bank_addr <= divide_shift[8:0];
            select_bank <= divide_shift[14:12];
            select_half <= bin_rd_position[0];
            engine_command <= 1'b1;
            engine_state <= ENGINE_READ;
          end
        end
        ENGINE_READ: begin
          engine_state <= ENGINE_CAPTURE;
        end
        ENGINE_CAPTURE: begin
          engine_state <= ENGINE_MERGE;
        end
        ENGINE_MERGE: begin
          engine_state <= ENGINE_MODIFY;
        end
        default: begin
          engine_state <= ENGINE_IDLE;
          if (engine_command) begin
            bin_value <= stored_bin;
            bin_rd_ack <= 1'b1;
          end else begin
            bank_ce <= 7'd1 << select_bank;
            bank_we <= 1'b1;
            bin_value <= {updated_code, updated_metric};
            offer_valid <= job_last;
          end
        end
      endcase
    end
  end

  // Drive both halves and let the mask pick one
  assign bank_wdata = {3'd0, bin_value, 3'd0, bin_value};

  // Share the bin register with the offer and the read data
  assign offer_metric = bin_value[23:0];
  assign offer_code = bin_value[28:24];
  assign bin_rd_data = {3'd0, bin_value};

endmodule
