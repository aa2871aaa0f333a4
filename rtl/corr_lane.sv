// Correlator lane

module corr_lane (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [15:0][7:0] seg_samples,
  input  logic [15:0]      chips,
  input  logic             accumulate,
  input  logic             accumulate_first,
  output logic [13:0]      metric
);

  logic signed [4:0] inverted_i [16];
  logic signed [4:0] inverted_q [16];
  logic signed [6:0] group_i_next [4];
  logic signed [6:0] group_q_next [4];
  logic signed [6:0] group_i [4];
  logic signed [6:0] group_q [4];
  logic signed [8:0] segment_i;
  logic signed [8:0] segment_q;
  logic signed [6:0] scaled_i;
  logic signed [6:0] scaled_q;
  logic signed [5:0] rounded_i_next;
  logic signed [5:0] rounded_q_next;
  logic signed [5:0] current_i;
  logic signed [5:0] current_q;
  logic signed [5:0] previous_i;
  logic signed [5:0] previous_q;
  logic signed [13:0] base_real;
  logic signed [13:0] base_imag;
  logic signed [13:0] sum_real;
  logic signed [13:0] sum_imag;
  logic [12:0] magnitude_real;
  logic [12:0] magnitude_imag;
  logic [12:0] larger;
  logic [11:0] half_smaller;

  // Apply the code sign
  // A negative chip inverts the sample here and adds its carry in the tree,
  // so that no lane needs an incrementer per chip.
  for (genvar c = 0; c < 16; c++) begin : g_chip
    assign inverted_i[c] = {5{chips[c]}} ^ 5'(signed'(seg_samples[c][7:4]));
    assign inverted_q[c] = {5{chips[c]}} ^ 5'(signed'(seg_samples[c][3:0]));
  end

  // Add groups of four chips
  for (genvar g = 0; g < 4; g++) begin : g_group
    assign group_i_next[g] = 7'(inverted_i[4 * g])
                           + 7'(inverted_i[4 * g + 1])
                           + 7'(inverted_i[4 * g + 2])
                           + 7'(inverted_i[4 * g + 3])
                           + 7'(chips[4 * g])
                           + 7'(chips[4 * g + 1])
                           + 7'(chips[4 * g + 2])
                           + 7'(chips[4 * g + 3]);
    assign group_q_next[g] = 7'(inverted_q[4 * g])
                           + 7'(inverted_q[4 * g + 1])
                           + 7'(inverted_q[4 * g + 2])
                           + 7'(inverted_q[4 * g + 3])
                           + 7'(chips[4 * g])
                           + 7'(chips[4 * g + 1])
                           + 7'(chips[4 * g + 2])
                           + 7'(chips[4 * g + 3]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < 4; g++) begin
        group_i[g] <= '0;
        group_q[g] <= '0;
      end
    end else begin
      for (int g = 0; g < 4; g++) begin
        group_i[g] <= group_i_next[g];
        group_q[g] <= group_q_next[g];
      end
    end
  end

  // Add the groups and round to six bits
  assign segment_i = 9'(group_i[0]) + 9'(group_i[1]) + 9'(group_i[2]) + 9'(group_i[3]) + 9'sd2;
  assign segment_q = 9'(group_q[0]) + 9'(group_q[1]) + 9'(group_q[2]) + 9'(group_q[3]) + 9'sd2;
  assign scaled_i = 7'(segment_i >>> 2);
  assign scaled_q = 7'(segment_q >>> 2);

  // Limit the top value only, because a sum of 16 chips never rounds below -32
  assign rounded_i_next = (scaled_i > 7'sd31) ? 6'sd31 : scaled_i[5:0];
  assign rounded_q_next = (scaled_q > 7'sd31) ? 6'sd31 : scaled_q[5:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_i <= '0;
      current_q <= '0;
      previous_i <= '0;
      previous_q <= '0;
    end else begin
      current_i <= rounded_i_next;
      current_q <= rounded_q_next;
      previous_i <= current_i;
      previous_q <= current_q;
    end
  end

  // Accumulate the differential product
  assign base_real = accumulate_first ? 14'sd0 : sum_real;
  assign base_imag = accumulate_first ? 14'sd0 : sum_imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_real <= '0;
      sum_imag <= '0;
    end else if (accumulate) begin
      sum_real <= base_real + 14'(current_i * previous_i) + 14'(current_q * previous_q);
      sum_imag <= base_imag + 14'(current_q * previous_i) - 14'(current_i * previous_q);
    end
  end

  // Order the magnitudes
  assign magnitude_real = sum_real[13] ? 13'(-sum_real) : sum_real[12:0];
  assign magnitude_imag = sum_imag[13] ? 13'(-sum_imag) : sum_imag[12:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      larger <= '0;
      half_smaller <= '0;
    end else if (magnitude_real > magnitude_imag) begin
      larger <= magnitude_real;
      half_smaller <= magnitude_imag[12:1];
    end else begin
      larger <= magnitude_imag;
      half_smaller <= magnitude_real[12:1];
    end
  end

  // Form the metric
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric <= '0;
    end else begin
      metric <= 14'(larger) + 14'(half_smaller);
    end
  end

endmodule
