// Bin bank channel

module bin_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ce,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [1:0]  wmask,
  output logic [63:0] rdata_q
);

  logic [63:0] rdata;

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

endmodule
