// Memory wrapper, sky130 reference

module sram_512x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [1:0]  wmask,
  output logic [63:0] rdata
);

  logic       select_n;
  logic       write_n;
  logic [3:0] low_mask;
  logic [3:0] high_mask;

  // Convert to active-low controls
  assign select_n = ~ce;
  assign write_n = ~we;

  // Write all four bytes of a selected half
  assign low_mask = {4{wmask[0]}};
  assign high_mask = {4{wmask[1]}};

  // Place the low half, read port unused
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro_lo (
    .clk0   (clk),
    .csb0   (select_n),
    .web0   (write_n),
    .wmask0 (low_mask),
    .addr0  (addr),
    .din0   (wdata[31:0]),
    .dout0  (rdata[31:0]),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  // Place the high half, read port unused
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro_hi (
    .clk0   (clk),
    .csb0   (select_n),
    .web0   (write_n),
    .wmask0 (high_mask),
    .addr0  (addr),
    .din0   (wdata[63:32]),
    .dout0  (rdata[63:32]),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

endmodule
