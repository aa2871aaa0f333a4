// Candidate window capture

module cand_capture (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             shift,
  input  logic             nx_capture,
  input  logic [1:0]       nx_capture_sf,
  input  logic [13:0]      nx_index,
  input  logic [7:0]       entry_valid,
  input  logic [7:0][12:0] entry_position,
  output logic [3:0]       word_sel,
  input  logic [63:0]      word_data,
  input  logic             conf_rd,
  input  logic [8:0]       conf_addr,
  output logic             mem_ce,
  output logic             mem_we,
  output logic [8:0]       mem_addr,
  output logic [63:0]      mem_wdata,
  output logic [1:0]       mem_wmask
);

  logic [7:0] match;
  logic [2:0] match_rank;
  logic       writing;
  logic [8:0] write_address;

  // Compare the incoming sample with the second half-sample of each candidate
  always_comb begin
    match_rank = 3'd0;
    for (int rank = 0; rank < 8; rank++) begin
      match[rank] = entry_valid[rank] && (nx_index == {entry_position[rank], 1'b1});
      if (match[rank]) begin
        match_rank = 3'(rank);
      end
    end
  end

  // Write the sixteen words of the window after the shift
  // The window holds still until the next shift, at least 28 cycles later,
  // so its word port is written straight to the memory.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
      write_address <= '0;
    end else if (shift && nx_capture && (match != 8'd0)) begin
      writing <= 1'b1;
      write_address <= {match_rank, nx_capture_sf, 4'd0};
    end else if (writing) begin
      writing <= write_address[3:0] != 4'd15;
      write_address[3:0] <= write_address[3:0] + 4'd1;
    end
  end

  assign word_sel = write_address[3:0];

  // Give confirmation the port between captures
  assign mem_ce = writing || conf_rd;
  assign mem_we = writing;
  assign mem_addr = writing ? write_address : conf_addr;
  assign mem_wdata = word_data;
  assign mem_wmask = 2'b11;

endmodule
