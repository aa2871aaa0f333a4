// Search control

module search_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start_cmd,
  input  logic [31:0] start_sample,
  input  logic        abort_cmd,
  input  logic        smp_reset_req,
  input  logic        overflow,
  input  logic        shift,
  input  logic [31:0] sample_count,

  input  logic [12:0] subframe_chips,
  input  logic [12:0] window_start,
  input  logic [12:0] window_chips,
  input  logic [3:0]  dwell,

  output logic [15:0] nx_tag,
  output logic        nx_second_half,
  output logic        nx_capture,
  output logic [1:0]  nx_capture_sf,
  output logic [13:0] nx_index,

  output logic        search_start,
  output logic        sorter_clear,
  output logic        confirm_start,
  output logic        confirm_abort,
  input  logic        confirm_done,
  input  logic [3:0]  reports_sent,

  output logic        running,
  output logic [1:0]  phase,
  output logic [7:0]  overflow_count,

  output logic        rpt_valid,
  output logic [31:0] rpt_data,
  input  logic        rpt_ready
);

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_WAIT,
    ST_DWELL,
    ST_CAPTURE,
    ST_CONFIRM,
    ST_REPORT
  } state_t;

  localparam logic [1:0] END_COMPLETED = 2'd0;
  localparam logic [1:0] END_ABORT_COMMAND = 2'd1;
  localparam logic [1:0] END_SAMPLE_RESET = 2'd2;
  localparam logic [1:0] END_OVERFLOW = 2'd3;

  state_t      state;
  logic [31:0] first_sample;
  logic [13:0] sample_index;
  logic [4:0]  subframe;
  logic        next_in_search;
  logic        next_first_of_subframe;
  logic        next_last_of_subframe;
  logic        next_update;
  logic        next_first_dwell;
  logic        next_last_dwell;
  logic        smp_reset_seen;
  logic [1:0]  end_status;
  logic [3:0]  end_reports;
  logic [1:0]  word_index;

  // Decode abort causes
  logic smp_reset_rise;
  logic abort_event;
  logic [1:0] abort_status;

  assign smp_reset_rise = smp_reset_req & ~smp_reset_seen;
  assign abort_event = abort_cmd | smp_reset_rise | overflow;
  assign abort_status = smp_reset_rise ? END_SAMPLE_RESET : (overflow ? END_OVERFLOW : END_ABORT_COMMAND);

  // Describe the next sample
  logic [12:0] position;
  logic [13:0] window_end;
  logic [4:0]  subframe_after_dwell;
  logic        in_dwell;
  logic        in_window;
  logic        search_active;

  assign position = sample_index[13:1];
  assign window_end = {1'b0, window_start} + {1'b0, window_chips};
  assign subframe_after_dwell = subframe - {1'b0, dwell};
  assign in_dwell = subframe < {1'b0, dwell};
  assign in_window = (position >= window_start) & ({1'b0, position} < window_end);
  assign search_active = (state == ST_DWELL) | (state == ST_CAPTURE) | ((state == ST_WAIT) & (sample_count == first_sample));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_in_search <= 1'b0;
      next_first_of_subframe <= 1'b0;
      next_last_of_subframe <= 1'b0;
      next_update <= 1'b0;
      next_first_dwell <= 1'b0;
      next_last_dwell <= 1'b0;
      nx_capture <= 1'b0;
      nx_capture_sf <= 2'd0;
    end else begin
      next_in_search <= search_active;
      next_first_of_subframe <= sample_index == 14'd0;
      next_last_of_subframe <= (position == subframe_chips - 13'd1) & sample_index[0];
      next_update <= search_active & in_dwell & in_window;
      next_first_dwell <= search_active & (subframe == 5'd0);
      next_last_dwell <= search_active & (subframe + 5'd1 == {1'b0, dwell});
      nx_capture <= search_active & ~in_dwell & (subframe_after_dwell[4:2] == 3'd0);
      nx_capture_sf <= subframe_after_dwell[1:0];
    end
  end

  // Count samples of the search
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index <= 14'd0;
      subframe <= 5'd0;
    end else if (start_cmd && state == ST_IDLE) begin
      sample_index <= 14'd0;
      subframe <= 5'd0;
    end else if (shift && next_in_search) begin
      sample_index <= next_last_of_subframe ? 14'd0 : sample_index + 14'd1;
      subframe <= subframe + {4'd0, next_last_of_subframe};
    end
  end

  assign nx_tag = {next_last_dwell, next_first_dwell, next_update, position};
  assign nx_second_half = sample_index[0];
  assign nx_index = sample_index;

  // Sequence the search
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      first_sample <= 32'd0;
      end_status <= END_COMPLETED;
      end_reports <= 4'd0;
      word_index <= 2'd0;
      search_start <= 1'b0;
      sorter_clear <= 1'b0;
      confirm_start <= 1'b0;
      smp_reset_seen <= 1'b1;
    end else begin
      search_start <= 1'b0;
      sorter_clear <= shift & next_last_dwell & next_first_of_subframe;
      confirm_start <= 1'b0;
      smp_reset_seen <= smp_reset_req;
      case (state)
        ST_IDLE: begin
          if (start_cmd) begin
            state <= ST_WAIT;
            first_sample <= start_sample;
            end_status <= END_COMPLETED;
            end_reports <= 4'd0;
            search_start <= 1'b1;
          end
        end

        ST_WAIT, ST_DWELL, ST_CAPTURE: begin
          if (abort_event) begin
            state <= ST_REPORT;
            end_status <= abort_status;
          end else if (shift && state == ST_WAIT && next_in_search) begin
            state <= ST_DWELL;
          end else if (shift && state == ST_DWELL && nx_capture) begin
            state <= ST_CAPTURE;
          end else if (shift && state == ST_CAPTURE && !nx_capture) begin
            state <= ST_CONFIRM;
            confirm_start <= 1'b1;
          end
        end

        ST_CONFIRM: begin
          // A done pulse wins over an abort in the same cycle, because every report has been sent
          if (confirm_done) begin
            state <= ST_REPORT;
            end_reports <= reports_sent;
          end else if (abort_event) begin
            end_status <= abort_status;
          end
        end

        default: begin
          if (rpt_ready) begin
            word_index <= word_index + 2'd1;
            if (word_index == 2'd2) begin
              state <= ST_IDLE;
              word_index <= 2'd0;
            end
          end
        end
      endcase
    end
  end

  assign confirm_abort = (state == ST_CONFIRM) & (end_status != END_COMPLETED);

  // Send SEARCH_END
  always_comb begin
    case (word_index)
      2'd0: rpt_data = {8'h91, 8'd2, 14'd0, end_status};
      2'd1: rpt_data = first_sample;
      default: rpt_data = {28'd0, end_reports};
    endcase
  end

  assign rpt_valid = state == ST_REPORT;

  // Report status
  assign running = state != ST_IDLE;

  always_comb begin
    case (state)
      ST_DWELL: phase = 2'd1;
      ST_CAPTURE: phase = 2'd2;
      ST_CONFIRM, ST_REPORT: phase = 2'd3;
      default: phase = 2'd0;
    endcase
  end

  // Count overflows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_count <= 8'd0;
    end else begin
      overflow_count <= overflow_count + {7'd0, overflow & ~&overflow_count};
    end
  end

endmodule
