// Correlator schedule

module corr_sched #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   empty,
  output logic                   shift,
  output logic                   pop,
  output logic                   busy,
  output logic [1:0]             seg,
  output logic [3:0]             pass,
  output logic                   accumulate,
  output logic                   accumulate_first,
  input  logic [LANES-1:0][13:0] lane_metric,
  input  logic [15:0]            nx_tag,
  input  logic                   nx_second_half,
  output logic                   chip_valid,
  output logic [13:0]            chip_metric,
  output logic [4:0]             chip_code,
  output logic [15:0]            chip_tag,
  output logic [7:0]             sample_cycles
);

  localparam int PASSES = (32 + LANES - 1) / LANES;
  localparam int LAST_PASS = PASSES - 1;
  localparam int LAST_BASE = LAST_PASS * LANES;
  localparam int LAST_LANES = 32 - LAST_BASE;
  localparam int PAIRS = (LANES + 1) / 2;

  logic                   last_segment;
  logic                   stage1_valid;
  logic [1:0]             stage1_seg;
  logic                   product_last;
  logic [1:0]             result_delay;
  logic                   pair_load;
  logic                   best_load;
  logic                   sample_done;
  logic [4:0]             code_base;
  logic                   last_base;
  logic                   sample_second_half;
  logic [15:0]            sample_tag;
  logic                   result_second_half;

  logic [LANES-1:0][13:0] masked_metric;
  logic [PAIRS-1:0][13:0] pair_metric_next;
  logic [PAIRS-1:0]       pair_right_next;
  logic [PAIRS-1:0][13:0] pair_metric;
  logic [PAIRS-1:0]       pair_right;
  logic [PAIRS:0][13:0]   entry_metric;
  logic [PAIRS:0][4:0]    entry_code;
  logic                   take_first_pair;
  logic [13:0]            left_metric;
  logic [4:0]             left_code;
  logic [13:0]            right_metric;
  logic [4:0]             right_code;
  logic [13:0]            best_metric;
  logic [4:0]             best_code;
  logic [13:0]            first_metric;
  logic [4:0]             first_code;

  // Step the lanes through passes and segments
  // The shift falls on the edge that registers the last segment, so a sample
  // costs no cycle beyond its passes when the FIFO keeps up.
  assign last_segment = busy && seg == 2'd3 && pass == 4'(LAST_PASS);
  assign shift = !empty && (!busy || last_segment);
  assign pop = shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      seg <= '0;
      pass <= '0;
    end else begin
      busy <= shift || (busy && !last_segment);
      if (busy) begin
        seg <= seg + 2'd1;
        if (seg == 2'd3) begin
          pass <= (pass == 4'(LAST_PASS)) ? 4'd0 : pass + 4'd1;
        end
      end
    end
  end

  // Delay the segment to the lane accumulators
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_seg <= '0;
      accumulate <= 1'b0;
      accumulate_first <= 1'b0;
      product_last <= 1'b0;
      result_delay <= '0;
      pair_load <= 1'b0;
      best_load <= 1'b0;
    end else begin
      stage1_valid <= busy;
      stage1_seg <= seg;
      accumulate <= stage1_valid && stage1_seg != 2'd0;
      accumulate_first <= stage1_valid && stage1_seg == 2'd1;
      product_last <= stage1_valid && stage1_seg == 2'd3;
      result_delay <= {result_delay[0], product_last};
      pair_load <= result_delay[1];
      best_load <= pair_load;
    end
  end

  // Mask the lanes past code 31
  assign last_base = code_base == 5'(LAST_BASE);

  for (genvar l = 0; l < LANES; l++) begin : g_mask
    if (l < LAST_LANES) begin : g_used
      assign masked_metric[l] = lane_metric[l];
    end else begin : g_masked
      assign masked_metric[l] = last_base ? 14'd0 : lane_metric[l];
    end
  end

  // Pick the better lane of each pair
  // Within a pass the left lane has the lower code, so the right one wins
  // only on a strictly larger metric.
  for (genvar k = 0; k < PAIRS; k++) begin : g_pair
    if (2 * k + 1 < LANES) begin : g_two
      assign pair_right_next[k] = masked_metric[2 * k + 1] > masked_metric[2 * k];
      assign pair_metric_next[k] = pair_right_next[k] ? masked_metric[2 * k + 1] : masked_metric[2 * k];
    end else begin : g_one
      assign pair_right_next[k] = 1'b0;
      assign pair_metric_next[k] = masked_metric[2 * k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_metric <= '0;
      pair_right <= '0;
    end else if (pair_load) begin
      pair_metric <= pair_metric_next;
      pair_right <= pair_right_next;
    end
  end

  // Compare the pairs with the best of the earlier passes
  // A sample starts from metric 0 at code 0, which gives code 0 exactly when
  // every code has metric 0.
  assign entry_metric[0] = (code_base == 5'd0) ? 14'd0 : best_metric;
  assign entry_code[0] = (code_base == 5'd0) ? 5'd0 : best_code;

  for (genvar k = 0; k < PAIRS; k++) begin : g_entry
    assign entry_metric[k + 1] = pair_metric[k];
    assign entry_code[k + 1] = code_base + 5'(2 * k) + 5'(pair_right[k]);
  end

  assign take_first_pair = entry_metric[1] > entry_metric[0];
  assign left_metric = take_first_pair ? entry_metric[1] : entry_metric[0];
  assign left_code = take_first_pair ? entry_code[1] : entry_code[0];

  if (PAIRS == 3) begin : g_right_pair
    logic take_last_pair;

    assign take_last_pair = entry_metric[3] > entry_metric[2];
    assign right_metric = take_last_pair ? entry_metric[3] : entry_metric[2];
    assign right_code = take_last_pair ? entry_code[3] : entry_code[2];
  end else begin : g_right_single
    assign right_metric = entry_metric[2];
    assign right_code = entry_code[2];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_metric <= '0;
      best_code <= '0;
      code_base <= '0;
      sample_done <= 1'b0;
    end else begin
      sample_done <= best_load && last_base;
      if (best_load) begin
        if (right_metric > left_metric) begin
          best_metric <= right_metric;
          best_code <= right_code;
        end else begin
          best_metric <= left_metric;
          best_code <= left_code;
        end
        code_base <= last_base ? 5'd0 : code_base + 5'(LANES);
      end
    end
  end

  // Carry the timeline of each sample to its result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_second_half <= 1'b0;
      sample_tag <= '0;
      result_second_half <= 1'b0;
      chip_tag <= '0;
    end else begin
      if (shift) begin
        sample_second_half <= nx_second_half;
        sample_tag <= nx_tag;
      end
      if (last_segment) begin
        result_second_half <= sample_second_half;
        if (sample_second_half) begin
          chip_tag <= sample_tag;
        end
      end
    end
  end

  // Keep the better half-sample of each chip
  // The first half-sample wins on equal metrics.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_metric <= '0;
      first_code <= '0;
      chip_valid <= 1'b0;
      chip_metric <= '0;
      chip_code <= '0;
    end else begin
      chip_valid <= sample_done && result_second_half;
      if (sample_done && !result_second_half) begin
        first_metric <= best_metric;
        first_code <= best_code;
      end
      if (sample_done && result_second_half) begin
        if (best_metric > first_metric) begin
          chip_metric <= best_metric;
          chip_code <= best_code;
        end else begin
          chip_metric <= first_metric;
          chip_code <= first_code;
        end
      end
    end
  end

  // Report the cycles of one sample once the first has been processed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_cycles <= '0;
    end else if (sample_done) begin
      sample_cycles <= 8'(4 * PASSES);
    end
  end

endmodule
