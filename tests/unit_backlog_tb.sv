// Correlator under a sample backlog

`timescale 1ns/1ps

module unit_backlog_tb;

  parameter int LANES = 3;
  localparam int PASSES = (32 + LANES - 1) / LANES;
  localparam int SAMPLE_CYCLES = 4 * PASSES;
  localparam int SAMPLES = 400;
  localparam int PASS_RESULTS = SAMPLES * PASSES;
  localparam int CHIP_RESULTS = SAMPLES / 2;
  localparam int LONGEST_GAP = 7;
  localparam int DRAIN = 40;
  localparam int RUN_WITHIN = SAMPLES * (SAMPLE_CYCLES + LONGEST_GAP + 2) + 500;
  localparam int PACED = 0;
  localparam int BACKLOG = 1;
  localparam int CHECKS = 17;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic feeding = 1'b0;
  int   checks = 0;
  int   failures = 0;

  always #4.069 clk = ~clk;

  // Fixed stream, codes and idle gaps
  logic [7:0]  stream [SAMPLES];
  logic [2:0]  idle_gap [SAMPLES];
  logic [63:0] codes [32];
  logic [31:0] seed = 32'h2468_ACE1;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;

    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    return value ^ (value << 5);
  endfunction

  // Code write port, shared by both runs
  logic        code_we = 1'b0;
  logic [4:0]  code_wr_code = '0;
  logic        code_wr_half = 1'b0;
  logic [31:0] code_wr_data = '0;

  // Two copies of the correlator core, one per run
  for (genvar r = 0; r < 2; r++) begin : g_run
    logic                   empty;
    logic                   shift;
    logic                   pop;
    logic                   busy;
    logic [1:0]             seg;
    logic [3:0]             pass;
    logic [7:0]             sample;
    logic [15:0][7:0]       seg_samples;
    logic [31:0]            sample_count;
    logic [LANES-1:0][15:0] lane_chips;
    logic                   accumulate;
    logic                   accumulate_first;
    logic [LANES-1:0][13:0] lane_metric;
    logic                   chip_valid;
    logic [13:0]            chip_metric;
    logic [4:0]             chip_code;
    logic [15:0]            chip_tag;
    logic [7:0]             sample_cycles;
    logic                   cycles_clear;
    logic [15:0]            nx_tag;
    logic                   nx_second_half;

    smp_window u_smp_window (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .shift(shift),
      .sample(sample),
      .flush(1'b0),
      .seg(seg),
      .seg_samples(seg_samples),
      .word_sel(4'd0),
      .word_data(),
      .sample_count(sample_count)
    );

    code_table #(.LANES(LANES)) u_code_table (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .we(code_we),
      .wr_code(code_wr_code),
      .wr_half(code_wr_half),
      .wr_data(code_wr_data),
      .busy(busy),
      .pass(pass),
      .seg(seg),
      .fetch_pass(4'd0),
      .fetch_seg(2'd0),
      .read_pass(),
      .read_seg(),
      .lane_chips(lane_chips)
    );

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      corr_lane u_corr_lane (
        .clk(clk),
        .rst_n(rst_n),
        .seg_samples(seg_samples),
        .chips(lane_chips[l]),
        .accumulate(accumulate),
        .accumulate_first(accumulate_first),
        .metric(lane_metric[l])
      );
    end

    // The remaining port, cycles_clear, is connected by name because the
    // release 1.0 schedule does not have it.
    corr_sched #(.LANES(LANES)) u_corr_sched (
      .clk(clk),
      .rst_n(rst_n),
      .empty(empty),
      .shift(shift),
      .pop(pop),
      .busy(busy),
      .seg(seg),
      .pass(pass),
      .accumulate(accumulate),
      .accumulate_first(accumulate_first),
      .lane_metric(lane_metric),
      .nx_tag(nx_tag),
      .nx_second_half(nx_second_half),
      .chip_valid(chip_valid),
      .chip_metric(chip_metric),
      .chip_code(chip_code),
      .chip_tag(chip_tag),
      .sample_cycles(sample_cycles),
      .*
    );

    // Serve the stream as the FIFO would
    int   next_index = 0;
    int   idle = 0;
    logic offer;

    assign cycles_clear = 1'b0;
    assign sample = (next_index < SAMPLES) ? stream[next_index] : 8'd0;
    assign nx_tag = 16'(next_index);
    assign nx_second_half = next_index[0];

    // Offer a paced sample once the schedule has been idle for its gap, and
    // keep every sample waiting in the backlog run
    if (r == PACED) begin : g_paced
      assign offer = !busy && idle >= int'(idle_gap[next_index < SAMPLES ? next_index : 0]);
    end else begin : g_backlog
      assign offer = 1'b1;
    end

    assign empty = !(feeding && offer && next_index < SAMPLES);

    always @(posedge clk) begin
      idle <= busy ? 0 : idle + 1;
      if (pop) begin
        next_index <= next_index + 1;
      end
    end

    // Record every shift and each result as the edge takes it
    logic [LANES-1:0][13:0] pass_metric [PASS_RESULTS];
    logic [13:0]            best_metric [SAMPLES];
    logic [4:0]             best_code [SAMPLES];
    logic [34:0]            chip_result [CHIP_RESULTS];
    int                     pass_count = 0;
    int                     best_count = 0;
    int                     chip_count = 0;
    int                     shift_count = 0;
    int                     busy_shifts = 0;
    int                     gap;
    int                     gap_count = 0;
    int                     gap_min = 1 << 30;
    int                     gap_max = 0;
    int                     window_errors = 0;
    int                     nonzero_metrics = 0;
    longint                 cycle = 0;
    longint                 last_shift = 0;
    logic                   window_pending = 1'b0;
    logic [7:0]             window_expected;

    always @(posedge clk) begin
      cycle++;

      // Check that the window took the popped sample
      if (window_pending && u_smp_window.slots[0] !== window_expected) begin
        if (window_errors == 0) begin
          $display("unit_backlog: run %0d window slot 0 is %02h after shift %0d, popped %02h",
                   r, u_smp_window.slots[0], shift_count, window_expected);
        end
        window_errors++;
      end
      window_pending = 1'b0;

      if (shift) begin
        if (shift_count > 0) begin
          gap = int'(cycle - last_shift);
          gap_count++;
          gap_min = (gap < gap_min) ? gap : gap_min;
          gap_max = (gap > gap_max) ? gap : gap_max;
        end
        if (busy) begin
          busy_shifts++;
        end
        last_shift = cycle;
        shift_count++;
        window_pending = 1'b1;
        window_expected = sample;
      end

      if (u_corr_sched.pair_load) begin
        if (pass_count < PASS_RESULTS) begin
          pass_metric[pass_count] = lane_metric;
        end
        for (int l = 0; l < LANES; l++) begin
          nonzero_metrics += int'(lane_metric[l] != 14'd0);
        end
        pass_count++;
      end

      if (u_corr_sched.sample_done) begin
        if (best_count < SAMPLES) begin
          best_metric[best_count] = u_corr_sched.best_metric;
          best_code[best_count] = u_corr_sched.best_code;
        end
        best_count++;
      end

      if (chip_valid) begin
        if (chip_count < CHIP_RESULTS) begin
          chip_result[chip_count] = {chip_tag, chip_code, chip_metric};
        end
        chip_count++;
      end
    end
  end

  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic check(input bit ok, input string what);
    checks++;
    if (ok) begin
      $display("unit_backlog: ok   %s", what);
    end else begin
      failures++;
      $display("unit_backlog: FAIL %s", what);
    end
  endtask

  // Check the shifts and result counts of one run
  `define CHECK_RUN(R, NAME) \
    check(g_run[R].shift_count == SAMPLES && g_run[R].sample_count == 32'(SAMPLES) && g_run[R].window_errors == 0, \
          $sformatf("%s run shifted %0d samples into the window (count %0d, %0d wrong slots)", NAME, \
                    g_run[R].shift_count, g_run[R].sample_count, g_run[R].window_errors)); \
    check(g_run[R].pass_count == PASS_RESULTS && g_run[R].best_count == SAMPLES && g_run[R].chip_count == CHIP_RESULTS, \
          $sformatf("%s run gave %0d lane results, %0d sample results and %0d chip results, expected %0d, %0d and %0d", \
                    NAME, g_run[R].pass_count, g_run[R].best_count, g_run[R].chip_count, \
                    PASS_RESULTS, SAMPLES, CHIP_RESULTS));

  int          compared;
  int          differing;
  int          first;
  int          limit;
  int          codes_seen;
  logic [31:0] codes_found;
  logic [31:0] codes_read;
  bit          timed_out;
  string       last_note;

  initial begin
    $display("unit_backlog: LANES %0d, %0d passes of %0d cycles a sample, %0d samples in each run",
             LANES, PASSES, SAMPLE_CYCLES, SAMPLES);

    // Make the stream, the codes and the gaps
    for (int n = 0; n < SAMPLES; n++) begin
      seed = next_random(seed);
      stream[n] = seed[15:8];
      idle_gap[n] = seed[26:24];
    end
    for (int q = 0; q < 32; q++) begin
      seed = next_random(seed);
      codes[q][31:0] = seed;
      seed = next_random(seed);
      codes[q][63:32] = seed;
    end

    // Reset
    repeat (3) next_cycle();
    rst_n = 1'b1;
    repeat (2) next_cycle();

    // Load the codes through the write port
    for (int q = 0; q < 32; q++) begin
      for (int h = 0; h < 2; h++) begin
        code_we = 1'b1;
        code_wr_code = 5'(q);
        code_wr_half = 1'(h);
        code_wr_data = codes[q][32 * h +: 32];
        next_cycle();
      end
    end
    code_we = 1'b0;
    next_cycle();
    codes_read = '0;
    for (int q = 0; q < 32; q++) begin
      codes_read[q] = g_run[PACED].u_code_table.codes[q] === codes[q]
                   && g_run[BACKLOG].u_code_table.codes[q] === codes[q];
    end
    check(&codes_read, $sformatf("32 codes written, %0d read back from both code tables", $countones(codes_read)));

    // Feed both runs and wait for both schedules to drain
    $display("unit_backlog: feeding the paced run (gaps of 0 to %0d idle cycles) and the backlog run", LONGEST_GAP);
    feeding = 1'b1;
    timed_out = 1'b1;
    for (int c = 0; c < RUN_WITHIN; c++) begin
      next_cycle();
      if (g_run[PACED].next_index == SAMPLES && g_run[BACKLOG].next_index == SAMPLES
          && !g_run[PACED].busy && !g_run[BACKLOG].busy) begin
        timed_out = 1'b0;
        break;
      end
    end
    repeat (DRAIN) next_cycle();
    check(!timed_out, $sformatf("both runs took their %0d samples within %0d cycles (paced %0d, backlog %0d)",
                                SAMPLES, RUN_WITHIN, g_run[PACED].next_index, g_run[BACKLOG].next_index));

    // Check how each run was fed
    `CHECK_RUN(PACED, "paced")
    check(g_run[PACED].busy_shifts == 0 && g_run[PACED].gap_min > SAMPLE_CYCLES,
          $sformatf("paced run, no shift on a last-segment edge (%0d), %0d to %0d cycles shift to shift",
                    g_run[PACED].busy_shifts, g_run[PACED].gap_min, g_run[PACED].gap_max));
    `CHECK_RUN(BACKLOG, "backlog")
    check(g_run[BACKLOG].busy_shifts == SAMPLES - 1,
          $sformatf("backlog run, %0d of %0d shifts on the last-segment edge",
                    g_run[BACKLOG].busy_shifts, SAMPLES - 1));
    check(g_run[BACKLOG].gap_count == SAMPLES - 1 && g_run[BACKLOG].gap_min == SAMPLE_CYCLES
          && g_run[BACKLOG].gap_max == SAMPLE_CYCLES,
          $sformatf("backlog run, %0d samples of %0d to %0d cycles shift to shift, expected %0d",
                    g_run[BACKLOG].gap_count, g_run[BACKLOG].gap_min, g_run[BACKLOG].gap_max, SAMPLE_CYCLES));
    check(g_run[BACKLOG].sample_cycles == 8'(SAMPLE_CYCLES),
          $sformatf("backlog run, SAMPLE_CYCLES reads %0d", g_run[BACKLOG].sample_cycles));

    // Check that the stream exercises the codes
    codes_found = '0;
    limit = g_run[PACED].best_count < SAMPLES ? g_run[PACED].best_count : SAMPLES;
    for (int n = 0; n < limit; n++) begin
      codes_found[g_run[PACED].best_code[n]] = 1'b1;
    end
    codes_seen = $countones(codes_found);
    check(codes_seen >= 16 && g_run[PACED].nonzero_metrics > PASS_RESULTS,
          $sformatf("paced run, %0d codes won a sample, %0d nonzero lane metrics", codes_seen,
                    g_run[PACED].nonzero_metrics));

    // Compare the lane metrics of every pass
    compared = 0;
    differing = 0;
    first = -1;
    limit = g_run[PACED].pass_count < g_run[BACKLOG].pass_count ? g_run[PACED].pass_count : g_run[BACKLOG].pass_count;
    limit = limit < PASS_RESULTS ? limit : PASS_RESULTS;
    for (int k = 0; k < limit; k++) begin
      compared++;
      if (g_run[PACED].pass_metric[k] !== g_run[BACKLOG].pass_metric[k]) begin
        differing++;
        if (first < 0) begin
          first = k;
        end
      end
    end
    if (first >= 0) begin
      for (int l = 0; l < LANES; l++) begin
        $display("unit_backlog: first differing lane metrics, lane %0d, paced %0d, backlog %0d", l,
                 g_run[PACED].pass_metric[first][l], g_run[BACKLOG].pass_metric[first][l]);
      end
    end
    last_note = (first >= 0 && first % PASSES == PASSES - 1) ? " (the last)" : "";
    check(g_run[PACED].pass_count == g_run[BACKLOG].pass_count && compared > 0,
          $sformatf("lane results, paced %0d, backlog %0d", g_run[PACED].pass_count, g_run[BACKLOG].pass_count));
    check(differing == 0,
          first < 0 ? $sformatf("lane metrics equal in %0d passes", compared)
                    : $sformatf("lane metrics differ in %0d of %0d passes, first at sample %0d pass %0d%s",
                                differing, compared, first / PASSES, first % PASSES, last_note));

    // Compare the best code of every sample
    compared = 0;
    differing = 0;
    first = -1;
    limit = g_run[PACED].best_count < g_run[BACKLOG].best_count ? g_run[PACED].best_count : g_run[BACKLOG].best_count;
    limit = limit < SAMPLES ? limit : SAMPLES;
    for (int n = 0; n < limit; n++) begin
      compared++;
      if (g_run[PACED].best_metric[n] !== g_run[BACKLOG].best_metric[n]
          || g_run[PACED].best_code[n] !== g_run[BACKLOG].best_code[n]) begin
        differing++;
        if (first < 0) begin
          first = n;
        end
      end
    end
    if (first >= 0) begin
      $display("unit_backlog: first differing sample %0d, paced metric %0d code %0d, backlog metric %0d code %0d",
               first, g_run[PACED].best_metric[first], g_run[PACED].best_code[first],
               g_run[BACKLOG].best_metric[first], g_run[BACKLOG].best_code[first]);
    end
    check(g_run[PACED].best_count == g_run[BACKLOG].best_count && compared > 0,
          $sformatf("sample results, paced %0d, backlog %0d", g_run[PACED].best_count, g_run[BACKLOG].best_count));
    check(differing == 0,
          first < 0 ? $sformatf("best metric and code equal in %0d samples", compared)
                    : $sformatf("best metric or code differs in %0d of %0d samples, first at sample %0d",
                                differing, compared, first));

    // Compare the chip results
    compared = 0;
    differing = 0;
    first = -1;
    limit = g_run[PACED].chip_count < g_run[BACKLOG].chip_count ? g_run[PACED].chip_count : g_run[BACKLOG].chip_count;
    limit = limit < CHIP_RESULTS ? limit : CHIP_RESULTS;
    for (int n = 0; n < limit; n++) begin
      compared++;
      if (g_run[PACED].chip_result[n] !== g_run[BACKLOG].chip_result[n]) begin
        differing++;
        if (first < 0) begin
          first = n;
        end
      end
    end
    if (first >= 0) begin
      $display("unit_backlog: first differing chip %0d, paced tag %04h code %0d metric %0d, backlog tag %04h code %0d metric %0d",
               first, g_run[PACED].chip_result[first][34:19], g_run[PACED].chip_result[first][18:14],
               g_run[PACED].chip_result[first][13:0], g_run[BACKLOG].chip_result[first][34:19],
               g_run[BACKLOG].chip_result[first][18:14], g_run[BACKLOG].chip_result[first][13:0]);
    end
    check(g_run[PACED].chip_count == g_run[BACKLOG].chip_count && compared > 0,
          $sformatf("chip results, paced %0d, backlog %0d", g_run[PACED].chip_count, g_run[BACKLOG].chip_count));
    check(differing == 0,
          first < 0 ? $sformatf("chip metric, code and tag equal in %0d chips", compared)
                    : $sformatf("chip metric, code or tag differs in %0d of %0d chips, first at chip %0d",
                                differing, compared, first));

    // Give the verdict
    if (failures == 0 && checks == CHECKS) begin
      $display("unit_backlog: PASS %0d checks, %0d lane results, %0d sample results and %0d chip results compared, %0d cycles a sample in the backlog",
               checks, g_run[BACKLOG].pass_count, g_run[BACKLOG].best_count, g_run[BACKLOG].chip_count,
               g_run[BACKLOG].gap_max);
      $finish;
    end else begin
      $display("unit_backlog: FAIL %0d of %0d checks failed, %0d checks expected", failures, checks, CHECKS);
      $fatal(1, "unit_backlog: stopped on failure");
    end
  end

endmodule

// Clock gate model for simulation, since the kit gives only the cell's timing views
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
