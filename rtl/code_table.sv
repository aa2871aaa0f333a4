// Code table

module code_table #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   we,
  input  logic [4:0]             wr_code,
  input  logic                   wr_half,
  input  logic [31:0]            wr_data,
  input  logic                   busy,
  input  logic [3:0]             pass,
  input  logic [1:0]             seg,
  input  logic [3:0]             fetch_pass,
  input  logic [1:0]             fetch_seg,
  output logic [3:0]             read_pass,
  output logic [1:0]             read_seg,
  output logic [LANES-1:0][15:0] lane_chips
);

  logic [31:0][63:0] codes;

  // Write each half of a code under its own clock gate
  for (genvar q = 0; q < 32; q++) begin : g_code
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic        half_clk;
      logic [31:0] half_chips;

      clock_gate u_clock_gate (
        .clk(clk),
        .enable(we && wr_code == 5'(q) && wr_half == 1'(h)),
        .test_enable(scan_en),
        .gclk(half_clk)
      );

      always_ff @(posedge half_clk or negedge rst_n) begin
        if (!rst_n) begin
          half_chips <= '0;
        end else begin
          half_chips <= wr_data;
        end
      end

      assign codes[q][32 * h +: 32] = half_chips;
    end
  end

  // Lend the lane port to confirmation while the correlator is idle
  assign read_pass = busy ? pass : fetch_pass;
  assign read_seg = busy ? seg : fetch_seg;

  // Select the lane codes of the pass
  // Pass numbers past the last code read zeros, which the schedule masks.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [15:0][63:0] pass_codes;
    logic [63:0]       lane_code;

    for (genvar g = 0; g < 16; g++) begin : g_pass
      if (LANES * g + l < 32) begin : g_code
        assign pass_codes[g] = codes[LANES * g + l];
      end else begin : g_none
        assign pass_codes[g] = '0;
      end
    end

    assign lane_code = pass_codes[read_pass];
    assign lane_chips[l] = lane_code[16 * read_seg +: 16];
  end

endmodule
