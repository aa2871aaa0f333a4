// Four-state reset run

`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD = 8.68;
  localparam real SAMPLE_PERIOD = 48.828;
  localparam real SAMPLE_PHASE = 7.319;
  localparam real RESET_LENGTH = 200.0;
  localparam real RELEASE_OFFSET = 3.1;
  localparam int SETTLE_CYCLES = 2;
  localparam int RUN_CYCLES = 400;

  // Hold the ports idle: valids low, and inputs that are don't-care while their valid or scan_en is low driven as X
  // rpt_ready stays high, as a sink that takes any report at once.
  logic        core_clk = 1'b0;
  logic        sample_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        sample_rst_n = 1'b0;
  logic        cmd_valid = 1'b0;
  logic [31:0] cmd_data = 'x;
  logic        rpt_ready = 1'b1;
  logic        smp_valid = 1'b0;
  logic [3:0]  smp_i = 'x;
  logic [3:0]  smp_q = 'x;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 'x;
  wire         cmd_ready;
  wire         rpt_valid;
  wire  [31:0] rpt_data;
  wire  [7:0]  scan_out;

  cleavers_cs dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_ready(cmd_ready),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_ready(rpt_ready),
    .sample_clk(sample_clk),
    .sample_rst_n(sample_rst_n),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #(SAMPLE_PHASE);
    forever #(SAMPLE_PERIOD / 2) sample_clk = ~sample_clk;
  end

  // Release both resets together, off either clock's edge
  initial begin
    #(RESET_LENGTH + RELEASE_OFFSET);
    core_rst_n = 1'b1;
    sample_rst_n = 1'b1;
    $display("four_state: both resets released at %0.3f ns", $realtime);
  end

`ifdef FORCE_X_OUTPUT
  // Spoil one judged output to prove the check
  initial begin
    #(RESET_LENGTH + 100 * CORE_PERIOD);
    force dut.rpt_valid = 1'bx;
    $display("four_state: rpt_valid forced to X at %0.3f ns", $realtime);
  end
`endif

  // Judge cmd_ready, rpt_valid and scan_out on every core cycle, rpt_data only while rpt_valid is high
  int during_reset = 0;
  int after_release = 0;
  int bad_reset = 0;
  int bad_release = 0;
  int bad_data = 0;

  task automatic judge(input bit released);
    logic [9:0] control;
    control = {cmd_ready, rpt_valid, scan_out};
    if ($isunknown(control)) begin
      if (released) bad_release++;
      else bad_reset++;
      if (released ? bad_release <= 5 : bad_reset <= 5)
        $display("four_state: FAIL at %0.3f ns cmd_ready %b rpt_valid %b scan_out %b", $realtime, cmd_ready, rpt_valid, scan_out);
    end
    if (rpt_valid === 1'b1 && $isunknown(rpt_data)) begin
      bad_data++;
      if (bad_data <= 5) $display("four_state: FAIL at %0.3f ns rpt_data %h while rpt_valid is high", $realtime, rpt_data);
    end
    if (released) after_release++;
    else during_reset++;
  endtask

  initial begin
    int failed;
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    while (!core_rst_n) begin
      judge(1'b0);
      @(negedge core_clk);
    end
    $display("four_state: %0d core cycles judged in reset, %0d with an unknown output", during_reset, bad_reset);

    repeat (RUN_CYCLES) begin
      @(negedge core_clk);
      judge(1'b1);
    end
    $display("four_state: %0d core cycles judged after release, %0d with an unknown output", after_release, bad_release);

    // Check that the core came out of reset at all
    if (cmd_ready !== 1'b1) begin
      $display("four_state: FAIL, cmd_ready is %b after release, so the core never left reset", cmd_ready);
      bad_release++;
    end

    failed = bad_reset + bad_release + bad_data;
    if (failed) begin
      $display("four_state: FAIL, %0d misses", failed);
      $finish_and_return(1);
    end else begin
      $display("four_state: PASS");
      $finish;
    end
  end

endmodule
