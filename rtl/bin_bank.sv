// Bin bank channel

module bin_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ce,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [1:0]  wmask,
  input  logic        half,
  output logic [28:0] bin_q
);

  logic [63:0] rdata;
  logic [63:0] rdata_q;
  logic        read_issued;
  logic        read_captured;
  logic        half_captured;

  sram_512x64 u_sram (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .wmask (wmask),
    .rdata (rdata)
  );

  // Capture read data at the macro pins
  // The register loads on every edge with no enable, because the 6.4 ns macro
  // access leaves no room for a multiplexer in front of it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else begin
      rdata_q <= rdata;
    end
  end

  // Follow the read to its capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_captured <= 1'b0;
      half_captured <= 1'b0;
    end else begin
      read_issued <= ce && !we;
      read_captured <= read_issued;
      half_captured <= half;
    end
  end

  // Select the bin here and drive zeros when idle
  // Only the bank that was read drives a bin, so the update logic merges the
  // seven banks with an OR and no select reaches across the die.
  assign bin_q = read_captured ? (half_captured ? rdata_q[60:32] : rdata_q[28:0]) : 29'd0;

endmodule
