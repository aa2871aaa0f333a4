// Report link

module rpt_link (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cmd_rpt_valid,
  input  logic [31:0] cmd_rpt_data,
  output logic        cmd_rpt_ready,

  input  logic        ctrl_rpt_valid,
  input  logic [31:0] ctrl_rpt_data,
  output logic        ctrl_rpt_ready,

  input  logic        conf_rpt_valid,
  input  logic [31:0] conf_rpt_data,
  output logic        conf_rpt_ready,

  output logic        rpt_valid,
  output logic [31:0] rpt_data,
  input  logic        rpt_ready
);

  localparam int DEPTH = 16;

  localparam logic [1:0] SOURCE_CMD = 2'd0;
  localparam logic [1:0] SOURCE_CTRL = 2'd1;
  localparam logic [1:0] SOURCE_CONF = 2'd2;

  logic [31:0] queue [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  count;
  logic [7:0]  words_left;
  logic [1:0]  source;

  // Grant a source at a packet boundary
  logic        packet_open;
  logic [1:0]  grant;
  logic        grant_valid;
  logic [31:0] grant_data;
  logic        space;
  logic        push;
  logic        pop;

  assign packet_open = words_left != 8'd0;

  always_comb begin
    if (packet_open) begin
      grant = source;
    end else if (cmd_rpt_valid) begin
      grant = SOURCE_CMD;
    end else if (ctrl_rpt_valid) begin
      grant = SOURCE_CTRL;
    end else begin
      grant = SOURCE_CONF;
    end
  end

  always_comb begin
    case (grant)
      SOURCE_CMD: begin
        grant_valid = cmd_rpt_valid;
        grant_data = cmd_rpt_data;
      end
      SOURCE_CTRL: begin
        grant_valid = ctrl_rpt_valid;
        grant_data = ctrl_rpt_data;
      end
      default: begin
        grant_valid = conf_rpt_valid;
        grant_data = conf_rpt_data;
      end
    endcase
  end

  assign space = !count[4];
  assign push = grant_valid & space;
  assign pop = rpt_valid & rpt_ready;

  assign cmd_rpt_ready = space & (grant == SOURCE_CMD);
  assign ctrl_rpt_ready = space & (grant == SOURCE_CTRL);
  assign conf_rpt_ready = space & (grant == SOURCE_CONF);

  // Follow the packet length
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left <= 8'd0;
      source <= SOURCE_CMD;
    end else if (push) begin
      source <= grant;
      words_left <= packet_open ? words_left - 8'd1 : grant_data[23:16];
    end
  end

  // Queue the words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        queue[i] <= 32'd0;
      end
    end else if (push) begin
      queue[write_pointer] <= grant_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
    end else begin
      write_pointer <= write_pointer + {3'd0, push};
      read_pointer <= read_pointer + {3'd0, pop};
      count <= count + {4'd0, push} - {4'd0, pop};
    end
  end

  assign rpt_valid = count != 5'd0;
  assign rpt_data = queue[read_pointer];

endmodule
