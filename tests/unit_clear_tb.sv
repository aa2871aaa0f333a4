// Clears of STATUS and SAMPLE_CYCLES

`timescale 1ns/1ps

module unit_clear_tb;

  parameter int LANES = 3;
  localparam int PASSES = (32 + LANES - 1) / LANES;
  localparam logic [7:0] CYCLES = 8'(4 * PASSES);
  localparam int DONE_WITHIN = 8 * PASSES + 20;
  localparam int CHECKS = 61;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   checks = 0;
  int   failures = 0;

  always #4.34 clk = ~clk;

  // Overflow count
  logic        start_cmd = 1'b0;
  logic        overflow = 1'b0;
  logic        status_clear = 1'b0;
  logic        search_shift = 1'b0;
  logic [31:0] sample_count = 32'd0;
  wire         running;
  wire  [1:0]  phase;
  wire  [7:0]  overflow_count;

  search_ctrl u_search_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .start_cmd(start_cmd),
    .start_sample(32'd4),
    .abort_cmd(1'b0),
    .smp_reset_req(1'b0),
    .overflow(overflow),
    .status_clear(status_clear),
    .shift(search_shift),
    .sample_count(sample_count),
    .subframe_chips(13'd16),
    .window_start(13'd0),
    .window_chips(13'd8),
    .dwell(4'd1),
    .nx_tag(),
    .nx_second_half(),
    .nx_capture(),
    .nx_capture_sf(),
    .nx_index(),
    .search_start(),
    .sorter_clear(),
    .confirm_start(),
    .confirm_abort(),
    .confirm_done(1'b0),
    .reports_sent(4'd0),
    .running(running),
    .phase(phase),
    .overflow_count(overflow_count),
    .rpt_valid(),
    .rpt_data(),
    .rpt_ready(1'b1)
  );

  // Sample cycles
  int                     queued = 0;
  logic                   cycles_clear = 1'b0;
  logic [LANES-1:0][13:0] lane_metric = '0;
  logic                   second_half = 1'b0;
  wire                    pop;
  wire                    sched_busy;
  wire  [7:0]             sample_cycles;

  corr_sched #(.LANES(LANES)) u_corr_sched (
    .clk(clk),
    .rst_n(rst_n),
    .empty(queued == 0),
    .shift(),
    .pop(pop),
    .busy(sched_busy),
    .seg(),
    .pass(),
    .accumulate(),
    .accumulate_first(),
    .lane_metric(lane_metric),
    .nx_tag(16'h0123),
    .nx_second_half(second_half),
    .chip_valid(),
    .chip_metric(),
    .chip_code(),
    .chip_tag(),
    .cycles_clear(cycles_clear),
    .sample_cycles(sample_cycles)
  );

  // Model the sample FIFO and the lanes
  always @(posedge clk) begin
    if (pop) begin
      queued <= queued - 1;
      second_half <= ~second_half;
    end
    for (int l = 0; l < LANES; l++) begin
      lane_metric[l] <= 14'($urandom);
    end
  end

  // Drive inputs one step after the edge, so that every flop has settled
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic check(input bit ok, input string what);
    checks++;
    if (ok) begin
      $display("unit_clear: ok   %s", what);
    end else begin
      failures++;
      $display("unit_clear: FAIL %s", what);
    end
  endtask

  // Run one cycle of the overflow count and compare the count after its edge
  task automatic count_cycle(input bit clear, input bit pulse, input logic [7:0] expected, input string what);
    logic [7:0] previous;

    previous = overflow_count;
    status_clear = clear;
    overflow = pulse;
    next_cycle();
    status_clear = 1'b0;
    overflow = 1'b0;
    check(overflow_count === expected,
          $sformatf("%s, count %0d -> %0d, expected %0d", what, previous, overflow_count, expected));
  endtask

  // Hold the count for a number of cycles and report the first change
  task automatic count_hold(input int cycles, input string what);
    logic [7:0] held;
    int         changed_at;

    held = overflow_count;
    changed_at = -1;
    for (int c = 0; c < cycles; c++) begin
      next_cycle();
      if (overflow_count !== held && changed_at < 0) begin
        changed_at = c;
      end
    end
    check(changed_at < 0, $sformatf("%s, count %0d for %0d cycles, first change in cycle %0d (-1 for none), now %0d",
          what, held, cycles, changed_at, overflow_count));
  endtask

  // Wait for the next sample_done, checking that the register is held until then
  // sample_done has no port, so it is read inside corr_sched. The task returns
  // in the cycle in which sample_done is high, before the edge that ends it.
  task automatic wait_done(input string what, output bit found, output int cycles);
    logic [7:0] held;
    bit         changed;

    held = sample_cycles;
    changed = 1'b0;
    found = 1'b0;
    cycles = 0;
    while (!found && cycles < DONE_WITHIN) begin
      next_cycle();
      cycles++;
      changed |= sample_cycles !== held;
      found = u_corr_sched.sample_done === 1'b1;
    end
    check(found, $sformatf("%s, sample_done seen %0b after %0d cycles", what, found, cycles));
    check(!changed, $sformatf("%s, register held at %0d while the sample ran, now %0d", what, held, sample_cycles));
  endtask

  // Run one cycle of SAMPLE_CYCLES, checking that sample_done is as planned for it
  task automatic cycles_step(input bit clear, input bit done_expected, input logic [7:0] expected, input string what);
    logic [7:0] previous;
    logic       done;

    previous = sample_cycles;
    done = u_corr_sched.sample_done;
    cycles_clear = clear;
    next_cycle();
    cycles_clear = 1'b0;
    check(done === done_expected && sample_cycles === expected, $sformatf("%s, sample_done %0b, cycles_clear %0b, register %0d -> %0d, expected %0d",
          what, done, clear, previous, sample_cycles, expected));
  endtask

  bit found;
  int waited;
  int spacing;

  initial begin
    $display("unit_clear: LANES %0d, %0d passes, a sample takes %0d cycles", LANES, PASSES, CYCLES);

    // Reset
    repeat (3) next_cycle();
    rst_n = 1'b1;
    next_cycle();
    check(overflow_count === 8'd0 && sample_cycles === 8'd0,
          $sformatf("reset, count %0d, sample_cycles %0d", overflow_count, sample_cycles));

    // Count overflows, then clear
    $display("unit_clear: overflow count in search_ctrl");
    count_cycle(1'b0, 1'b1, 8'd1, "overflow alone");
    count_cycle(1'b0, 1'b1, 8'd2, "overflow alone");
    count_cycle(1'b0, 1'b0, 8'd2, "neither");
    count_cycle(1'b0, 1'b1, 8'd3, "overflow alone");
    count_hold(20, "no overflow and no clear");
    count_cycle(1'b1, 1'b0, 8'd0, "clear alone");
    count_hold(5, "after the clear");
    count_cycle(1'b1, 1'b0, 8'd0, "clear alone on a zero count");

    // Meet the clear with an overflow
    repeat (6) count_cycle(1'b0, 1'b1, overflow_count + 8'd1, "overflow alone");
    count_cycle(1'b1, 1'b1, 8'd1, "overflow and clear in one cycle");
    count_cycle(1'b0, 1'b0, 8'd1, "neither, after the meet");
    count_cycle(1'b1, 1'b0, 8'd0, "clear alone");
    count_cycle(1'b1, 1'b1, 8'd1, "overflow and clear in one cycle from zero");

    // Saturate at 255
    begin
      int         counted;
      int         wrong_at;
      logic [7:0] expected;

      counted = 1;
      wrong_at = -1;
      overflow = 1'b1;
      for (int c = 0; c < 300; c++) begin
        next_cycle();
        counted = counted < 255 ? counted + 1 : 255;
        expected = 8'(counted);
        if (overflow_count !== expected && wrong_at < 0) begin
          wrong_at = c;
        end
      end
      overflow = 1'b0;
      check(wrong_at < 0 && overflow_count === 8'd255,
            $sformatf("300 overflows in a row, count %0d, first wrong count in cycle %0d (-1 for none)", overflow_count, wrong_at));
    end
    count_cycle(1'b0, 1'b1, 8'd255, "overflow at 255");
    count_hold(5, "saturated count");
    count_cycle(1'b1, 1'b1, 8'd1, "overflow and clear in one cycle at 255");
    overflow = 1'b1;
    repeat (260) next_cycle();
    overflow = 1'b0;
    check(overflow_count === 8'd255, $sformatf("260 more overflows, count %0d", overflow_count));
    count_cycle(1'b1, 1'b0, 8'd0, "clear alone at 255");

    // Clear and hold during a search
    repeat (3) count_cycle(1'b0, 1'b1, overflow_count + 8'd1, "overflow alone");
    start_cmd = 1'b1;
    next_cycle();
    start_cmd = 1'b0;
    fork
      repeat (24) begin
        next_cycle();
        search_shift = 1'b1;
        sample_count++;
        next_cycle();
        search_shift = 1'b0;
      end
      count_hold(40, "search running");
    join
    check(running === 1'b1 && phase === 2'd1, $sformatf("search in its dwell, running %0b, phase %0d", running, phase));
    count_cycle(1'b1, 1'b0, 8'd0, "clear alone during the search");
    count_hold(5, "search running after the clear");
    count_cycle(1'b1, 1'b1, 8'd1, "overflow and clear in one cycle during the search");
    repeat (5) next_cycle();
    check(running === 1'b0 && overflow_count === 8'd1,
          $sformatf("search ended by the overflow, running %0b, count %0d", running, overflow_count));

    // Set SAMPLE_CYCLES with the first sample
    $display("unit_clear: SAMPLE_CYCLES in corr_sched");
    queued = 1;
    wait_done("first sample", found, waited);
    cycles_step(1'b0, 1'b1, CYCLES, "sample_done alone");
    begin
      logic [7:0] held;
      int         changes;

      held = sample_cycles;
      changes = 0;
      repeat (20) begin
        next_cycle();
        changes += sample_cycles !== held;
      end
      check(changes == 0 && !sched_busy, $sformatf("idle, register held at %0d for 20 cycles", sample_cycles));
    end

    // Clear with no sample running
    cycles_step(1'b1, 1'b0, 8'd0, "clear alone, idle");
    cycles_step(1'b1, 1'b0, 8'd0, "clear alone on a zero register");

    // Meet the clear with sample_done
    queued = 1;
    wait_done("second sample", found, waited);
    cycles_step(1'b1, 1'b1, CYCLES, "sample_done and clear in one cycle");
    cycles_step(1'b1, 1'b0, 8'd0, "clear alone in the cycle after sample_done");

    // Hold while a sample runs, then clear in the cycle before sample_done
    queued = 1;
    repeat (PASSES) next_cycle();
    check(sched_busy === 1'b1, "third sample running");
    cycles_step(1'b0, 1'b0, 8'd0, "neither, sample running");
    wait_done("third sample", found, waited);
    cycles_step(1'b0, 1'b1, CYCLES, "sample_done alone");
    queued = 1;
    found = 1'b0;
    for (int c = 0; c < DONE_WITHIN && !found; c++) begin
      next_cycle();
      found = u_corr_sched.best_load && u_corr_sched.last_base;
    end
    check(found && u_corr_sched.sample_done === 1'b0, "fourth sample, one cycle before sample_done");
    cycles_step(1'b1, 1'b0, 8'd0, "clear alone in the cycle before sample_done");
    check(u_corr_sched.sample_done === 1'b1, "fourth sample, sample_done follows");
    cycles_step(1'b0, 1'b1, CYCLES, "sample_done alone after the clear");

    // Meet the sample_done of samples back to back
    queued = 3;
    repeat (2 * PASSES) next_cycle();
    cycles_step(1'b1, 1'b0, 8'd0, "clear alone while a sample runs, back to back");
    wait_done("fifth sample, back to back", found, waited);
    cycles_step(1'b1, 1'b1, CYCLES, "sample_done and clear in one cycle, back to back");
    wait_done("sixth sample, back to back", found, spacing);
    spacing++;
    check(spacing == CYCLES, $sformatf("sample_done %0d cycles after the last, with the back to back", spacing));
    cycles_step(1'b1, 1'b1, CYCLES, "sample_done and clear in one cycle, back to back");

    // Give the verdict
    repeat (4) next_cycle();
    if (failures == 0 && checks == CHECKS) begin
      $display("unit_clear: PASS %0d checks", checks);
      $finish;
    end
    $display("unit_clear: FAIL %0d of %0d checks failed, %0d checks expected", failures, checks, CHECKS);
    $finish_and_return(1);
  end

endmodule
