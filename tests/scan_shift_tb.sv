// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_BITS = 64;
  localparam real HALF_PERIOD = 20.0;
  localparam real SAMPLE_OFFSET = 13.0;
  localparam real TIME_LIMIT = 2.0e6;

  // Ports
  logic        core_clk = 1'b0;
  logic        sample_clk = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  wire  [7:0]  scan_out;
  wire         cmd_ready;
  wire         rpt_valid;
  wire  [31:0] rpt_data;

  cleavers_cs dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .cmd_valid(1'b0),
    .cmd_data(32'd0),
    .cmd_ready(cmd_ready),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_ready(1'b0),
    .sample_clk(sample_clk),
    .sample_rst_n(1'b1),
    .smp_valid(1'b0),
    .smp_i(4'd0),
    .smp_q(4'd0),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks at the shift period, out of phase
  always #(HALF_PERIOD) core_clk = ~core_clk;
  initial begin
    #(SAMPLE_OFFSET);
    forever #(HALF_PERIOD) sample_clk = ~sample_clk;
  end

  int  length [CHAINS];
  bit  on_sample [CHAINS];
  bit  pattern [CHAINS][$];
  int  errors [CHAINS];
  int  first_error [CHAINS];
  int  compared [CHAINS];
  bit  finished [2];

  // Read the chains from the plusargs
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      string clock;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "scan_shift: no length for chain %0d", chain);
      if (!$value$plusargs($sformatf("clock%0d=%%s", chain), clock))
        $fatal(1, "scan_shift: no clock for chain %0d", chain);
      if (clock == "sample_clk") on_sample[chain] = 1'b1;
      else if (clock == "core_clk") on_sample[chain] = 1'b0;
      else $fatal(1, "scan_shift: chain %0d on unknown clock %s", chain, clock);
    end

    // Give each chain its own pseudo-random pattern, longer than the chain, so every flop holds both values
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr = 16'hACE1 ^ 16'(chain * 16'h1F35 + 1);
      for (int index = 0; index < length[chain] + EXTRA_BITS; index++) begin
        pattern[chain].push_back(lfsr[0]);
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      end
      first_error[chain] = -1;
    end
  end

  // Shift the chains of one clock, checking scan_out from clock LENGTH on
  // The first pattern bit is taken at the first rising edge after it is driven, so it must
  // appear at scan_out after exactly LENGTH edges.
  task automatic shift_chains(input bit sample_side);
    int cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int needed = length[chain] + pattern[chain].size();
      if (on_sample[chain] == sample_side && needed > cycles) cycles = needed;
    end
    $display("scan_shift: shifting %0s chains for %0d clocks", sample_side ? "sample_clk" : "core_clk", cycles);

    for (int clocks = 0; clocks < cycles; clocks++) begin
      if (sample_side) @(negedge sample_clk);
      else @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_sample[chain] != sample_side) continue;
        if (clocks >= length[chain] && clocks - length[chain] < pattern[chain].size()) begin
          compared[chain]++;
          if (scan_out[chain] !== pattern[chain][clocks - length[chain]]) begin
            if (errors[chain] == 0) first_error[chain] = clocks - length[chain];
            errors[chain]++;
          end
        end
        scan_in[chain] = clocks < pattern[chain].size() ? pattern[chain][clocks] : 1'b0;
      end
    end
    finished[sample_side] = 1'b1;
  endtask

  initial begin
    #1;
    repeat (4) @(posedge core_clk);
    fork
      shift_chains(1'b0);
      shift_chains(1'b1);
    join
  end

  // Judge every chain
  initial begin
    int failed = 0;
    wait (finished[0] && finished[1]);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && compared[chain] == pattern[chain].size()) begin
        $display("scan_shift: ok chain %0d, %0s, %0d flops, %0d bits out unchanged after %0d clocks",
                 chain, on_sample[chain] ? "sample_clk" : "core_clk", length[chain], compared[chain], length[chain]);
      end else begin
        $display("scan_shift: FAIL chain %0d, %0s, %0d flops, %0d of %0d bits wrong, first at bit %0d",
                 chain, on_sample[chain] ? "sample_clk" : "core_clk", length[chain], errors[chain],
                 pattern[chain].size(), first_error[chain]);
        failed++;
      end
    end
    if (failed) $fatal(1, "scan_shift: FAIL, %0d of %0d chains", failed, CHAINS);
    $display("scan_shift: PASS, %0d chains", CHAINS);
    $finish;
  end

  initial begin
    #(TIME_LIMIT);
    $fatal(1, "scan_shift: FAIL, time limit of %0.0f ns reached", TIME_LIMIT);
  end

endmodule

// Clock gate model, since read_liberty leaves out the kit's integrated clock gates
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

// Empty macro with the ports of the kit's SRAM
// No macro pin is in a chain, so its outputs may float during shift.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);
endmodule
