// Sample FIFO

module smp_fifo (
  input  logic       sample_clk,
  input  logic       smp_rst_n,
  input  logic       smp_valid,
  input  logic [3:0] smp_i,
  input  logic [3:0] smp_q,
  input  logic       clk,
  input  logic       rst_n,
  input  logic       flush,
  input  logic       pop,
  output logic       empty,
  output logic [7:0] data,
  output logic       overflow
);

  logic [7:0][7:0] entries;
  logic [3:0] write_count;
  logic [3:0] write_gray;
  logic [3:0] write_count_next;
  logic [3:0] read_gray_sample;
  logic       full;
  logic       overflow_toggle;
  logic [3:0] read_count;
  logic [3:0] read_gray;
  logic [3:0] read_count_next;
  logic [3:0] write_gray_core;
  logic       toggle_core;
  logic       toggle_delayed;
  logic       toggle_previous;

  // Write samples on the sample clock
  assign write_count_next = write_count + 4'd1;
  assign full = write_gray == {~read_gray_sample[3:2], read_gray_sample[1:0]};

  always_ff @(posedge sample_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      entries <= '0;
      write_count <= '0;
      write_gray <= '0;
      overflow_toggle <= 1'b0;
    end else if (smp_valid && full) begin
      overflow_toggle <= !overflow_toggle;
    end else if (smp_valid) begin
      entries[write_count[2:0]] <= {smp_i, smp_q};
      write_count <= write_count_next;
      write_gray <= write_count_next ^ (write_count_next >> 1);
    end
  end

  sync_2ff #(.WIDTH(4)) u_read_sync (
    .clk(sample_clk),
    .rst_n(smp_rst_n),
    .d(read_gray),
    .q(read_gray_sample)
  );

  // Read samples on the core clock
  // Only entries that the synchronized write pointer shows written are read,
  // and a flush holds the FIFO empty until the synchronizers have settled.
  sync_2ff #(.WIDTH(4)) u_write_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(write_gray),
    .q(write_gray_core)
  );

  assign read_count_next = read_count + 4'd1;
  assign empty = flush || read_gray == write_gray_core;
  assign data = entries[read_count[2:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= '0;
      read_gray <= '0;
    end else if (flush) begin
      read_count <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_count <= read_count_next;
      read_gray <= read_count_next ^ (read_count_next >> 1);
    end
  end

  // Report each dropped sample
  // The toggle passes one more flop than the sample reset request, so the
  // flush of a sample reset always masks the toggle returning to zero.
  sync_2ff u_overflow_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(overflow_toggle),
    .q(toggle_core)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_delayed <= 1'b0;
      toggle_previous <= 1'b0;
    end else if (flush) begin
      toggle_delayed <= 1'b0;
      toggle_previous <= 1'b0;
    end else begin
      toggle_delayed <= toggle_core;
      toggle_previous <= toggle_delayed;
    end
  end

  assign overflow = !flush && toggle_delayed != toggle_previous;

endmodule
