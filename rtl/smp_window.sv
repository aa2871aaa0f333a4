// Sample window

module smp_window (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             shift,
  input  logic [7:0]       sample,
  input  logic             flush,
  input  logic [1:0]       seg,
  output logic [15:0][7:0] seg_samples,
  input  logic [3:0]       word_sel,
  output logic [63:0]      word_data,
  output logic [31:0]      sample_count
);

  logic              window_clk;
  logic [127:0][7:0] slots;
  logic [15:0][63:0] words;

  // Shift the window under a clock gate
  clock_gate u_clock_gate (
    .clk(clk),
    .enable(shift),
    .test_enable(scan_en),
    .gclk(window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      slots <= '0;
    end else begin
      slots <= {slots[126:0], sample};
    end
  end

  // Count the samples taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else if (flush) begin
      sample_count <= '0;
    end else if (shift) begin
      sample_count <= sample_count + 32'd1;
    end
  end

  // Select the chips of a segment
  // Chip c of a code lies in slot 126 - 2c, so segment seg starts at slot 126 - 32 seg.
  for (genvar c = 0; c < 16; c++) begin : g_chip
    logic [3:0][7:0] choices;

    for (genvar s = 0; s < 4; s++) begin : g_segment
      assign choices[s] = slots[126 - 2 * (16 * s + c)];
    end

    assign seg_samples[c] = choices[seg];
  end

  // Select a capture word
  for (genvar w = 0; w < 16; w++) begin : g_word
    assign words[w] = slots[8 * w +: 8];
  end

  assign word_data = words[word_sel];

endmodule
