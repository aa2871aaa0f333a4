// Candidate sorter

module cand_sorter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             offer_valid,
  input  logic [23:0]      offer_metric,
  input  logic [12:0]      offer_position,
  input  logic [4:0]       offer_code,
  output logic [7:0]       entry_valid,
  output logic [7:0][23:0] entry_metric,
  output logic [7:0][12:0] entry_position,
  output logic [7:0][4:0]  entry_code
);

  logic [7:0]       below;
  logic [7:0]       insert;
  logic [7:0]       move;
  logic [7:0]       upper_valid;
  logic [7:0][23:0] upper_metric;
  logic [7:0][12:0] upper_position;
  logic [7:0][4:0]  upper_code;

  // Find the ranks that the offer beats
  // Valid entries always sit ahead of empty ones in metric order, so the
  // ranks that the offer beats run from the insertion rank to the end.
  always_comb begin
    for (int rank = 0; rank < 8; rank++) begin
      below[rank] = !entry_valid[rank] || (entry_metric[rank] < offer_metric);
    end
  end

  // Insert at the first such rank and move the rest down
  assign insert = below & ~{below[6:0], 1'b0};
  assign move = below & {below[6:0], 1'b0};

  // Line up each rank with the one above it
  assign upper_valid = {entry_valid[6:0], 1'b0};
  assign upper_metric = {entry_metric[6:0], 24'd0};
  assign upper_position = {entry_position[6:0], 13'd0};
  assign upper_code = {entry_code[6:0], 5'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_metric <= '0;
      entry_position <= '0;
      entry_code <= '0;
    end else if (clear) begin
      entry_valid <= '0;
    end else if (offer_valid) begin
      for (int rank = 0; rank < 8; rank++) begin
        if (insert[rank]) begin
          entry_valid[rank] <= 1'b1;
          entry_metric[rank] <= offer_metric;
          entry_position[rank] <= offer_position;
          entry_code[rank] <= offer_code;
        end else if (move[rank]) begin
          entry_valid[rank] <= upper_valid[rank];
          entry_metric[rank] <= upper_metric[rank];
          entry_position[rank] <= upper_position[rank];
          entry_code[rank] <= upper_code[rank];
        end
      end
    end
  end

endmodule
