// Cleavers-CS cell searcher

module cleavers_cs #(
  parameter int LANES = 3
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        cmd_valid,
  input  logic [31:0] cmd_data,
  output logic        cmd_ready,

  output logic        rpt_valid,
  output logic [31:0] rpt_data,
  input  logic        rpt_ready,

  input  logic        sample_clk,
  input  logic        sample_rst_n,
  input  logic        smp_valid,
  input  logic [3:0]  smp_i,
  input  logic [3:0]  smp_q,

  input  logic        scan_en,
  input  logic        test_mode,
  // The scan chains are stitched by the flow, which connects these pins
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int BANKS = 7;

  // Release the core reset
  logic core_reset_synced;
  logic rst_n;

  sync_2ff #(.RESET_VALUE(1'b0)) u_core_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(1'b1),
    .q(core_reset_synced)
  );

  assign rst_n = test_mode ? core_rst_n : core_reset_synced;

  // Release the sample side
  // Either reset clears the write side of the FIFO, so it never keeps a pointer
  // that the core side has lost.
  logic sample_reset_raw;
  logic sample_reset_synced;
  logic smp_rst_n;

  assign sample_reset_raw = core_rst_n & sample_rst_n;

  sync_2ff #(.RESET_VALUE(1'b0)) u_sample_reset_sync (
    .clk(sample_clk),
    .rst_n(sample_reset_raw),
    .d(1'b1),
    .q(sample_reset_synced)
  );

  assign smp_rst_n = test_mode ? sample_reset_raw : sample_reset_synced;

  // Bring the sample reset into the core
  // It acts synchronously there, so only core_rst_n clears core flip-flops.
  logic sample_reset_seen;
  logic smp_reset_req;

  sync_2ff #(.RESET_VALUE(1'b0)) u_sample_reset_request_sync (
    .clk(core_clk),
    .rst_n(rst_n),
    .d(sample_rst_n),
    .q(sample_reset_seen)
  );

  assign smp_reset_req = !sample_reset_seen;

  // Take samples into the window
  logic                   fifo_empty;
  logic [7:0]             fifo_data;
  logic                   overflow;
  logic                   shift;
  logic                   pop;
  logic [1:0]             seg;
  logic [3:0]             pass;
  logic                   sched_busy;
  logic [15:0][7:0]       seg_samples;
  logic [3:0]             word_sel;
  logic [63:0]            word_data;
  logic [31:0]            sample_count;

  smp_fifo u_smp_fifo (
    .sample_clk(sample_clk),
    .smp_rst_n(smp_rst_n),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .clk(core_clk),
    .rst_n(rst_n),
    .flush(smp_reset_req),
    .pop(pop),
    .empty(fifo_empty),
    .data(fifo_data),
    .overflow(overflow)
  );

  smp_window u_smp_window (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .shift(shift),
    .sample(fifo_data),
    .flush(smp_reset_req),
    .seg(seg),
    .seg_samples(seg_samples),
    .word_sel(word_sel),
    .word_data(word_data),
    .sample_count(sample_count)
  );

  // Hold the codes
  logic                   code_we;
  logic [4:0]             code_wr_code;
  logic                   code_wr_half;
  logic [31:0]            code_wr_data;
  logic [LANES-1:0][15:0] lane_chips;
  logic [3:0]             fetch_pass;
  logic [1:0]             fetch_seg;
  logic [3:0]             read_pass;
  logic [1:0]             read_seg;

  code_table #(.LANES(LANES)) u_code_table (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .we(code_we),
    .wr_code(code_wr_code),
    .wr_half(code_wr_half),
    .wr_data(code_wr_data),
    .busy(sched_busy),
    .pass(pass),
    .seg(seg),
    .fetch_pass(fetch_pass),
    .fetch_seg(fetch_seg),
    .read_pass(read_pass),
    .read_seg(read_seg),
    .lane_chips(lane_chips)
  );

  // Correlate in lockstep lanes
  logic                   accumulate;
  logic                   accumulate_first;
  logic [LANES-1:0][13:0] lane_metric;
  logic [15:0]            nx_tag;
  logic                   nx_second_half;
  logic                   nx_capture;
  logic [1:0]             nx_capture_sf;
  logic [13:0]            nx_index;
  logic                   chip_valid;
  logic [13:0]            chip_metric;
  logic [4:0]             chip_code;
  logic [15:0]            chip_tag;
  logic [7:0]             sample_cycles;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    corr_lane u_corr_lane (
      .clk(core_clk),
      .rst_n(rst_n),
      .seg_samples(seg_samples),
      .chips(lane_chips[l]),
      .accumulate(accumulate),
      .accumulate_first(accumulate_first),
      .metric(lane_metric[l])
    );
  end

  corr_sched #(.LANES(LANES)) u_corr_sched (
    .clk(core_clk),
    .rst_n(rst_n),
    .empty(fifo_empty),
    .shift(shift),
    .pop(pop),
    .busy(sched_busy),
    .seg(seg),
    .pass(pass),
    .accumulate(accumulate),
    .accumulate_first(accumulate_first),
    .lane_metric(lane_metric),
    .nx_tag(nx_tag),
    .nx_second_half(nx_second_half),
    .chip_valid(chip_valid),
    .chip_metric(chip_metric),
    .chip_code(chip_code),
    .chip_tag(chip_tag),
    .sample_cycles(sample_cycles)
  );

  // Accumulate the bins
  logic                   search_start;
  logic [12:0]            subframe_chips;
  logic [12:0]            window_start;
  logic [12:0]            window_chips;
  logic [3:0]             dwell;
  logic [2:0]             leak;
  logic [5:0]             carrier_step;
  logic [7:0]             margin;
  logic                   offer_valid;
  logic [23:0]            offer_metric;
  logic [12:0]            offer_position;
  logic [4:0]             offer_code;
  logic                   bin_rd_req;
  logic [12:0]            bin_rd_position;
  logic                   bin_rd_ack;
  logic [31:0]            bin_rd_data;
  logic [BANKS-1:0]       bank_ce;
  logic                   bank_we;
  logic [8:0]             bank_addr;
  logic [63:0]            bank_wdata;
  logic [1:0]             bank_wmask;
  logic                   bank_half;
  logic [BANKS-1:0][28:0] bank_bins;

  bin_update u_bin_update (
    .clk(core_clk),
    .rst_n(rst_n),
    .search_start(search_start),
    .window_start(window_start),
    .leak(leak),
    .chip_valid(chip_valid),
    .chip_metric(chip_metric),
    .chip_code(chip_code),
    .chip_tag(chip_tag),
    .offer_valid(offer_valid),
    .offer_metric(offer_metric),
    .offer_position(offer_position),
    .offer_code(offer_code),
    .bin_rd_req(bin_rd_req),
    .bin_rd_position(bin_rd_position),
    .bin_rd_ack(bin_rd_ack),
    .bin_rd_data(bin_rd_data),
    .bank_ce(bank_ce),
    .bank_we(bank_we),
    .bank_addr(bank_addr),
    .bank_wdata(bank_wdata),
    .bank_wmask(bank_wmask),
    .bank_half(bank_half),
    .bank_bins(bank_bins)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    bin_bank u_bin_bank (
      .clk(core_clk),
      .rst_n(rst_n),
      .ce(bank_ce[b]),
      .we(bank_we),
      .addr(bank_addr),
      .wdata(bank_wdata),
      .wmask(bank_wmask),
      .half(bank_half),
      .bin_q(bank_bins[b])
    );
  end

  // Sort and capture the candidates
  logic                   sorter_clear;
  logic [7:0]             entry_valid;
  logic [7:0][23:0]       entry_metric;
  logic [7:0][12:0]       entry_position;
  logic [7:0][4:0]        entry_code;
  logic                   conf_rd;
  logic [8:0]             conf_addr;
  logic                   mem_ce;
  logic                   mem_we;
  logic [8:0]             mem_addr;
  logic [63:0]            mem_wdata;
  logic [1:0]             mem_wmask;
  logic [63:0]            mem_rdata;

  cand_sorter u_cand_sorter (
    .clk(core_clk),
    .rst_n(rst_n),
    .clear(sorter_clear),
    .offer_valid(offer_valid),
    .offer_metric(offer_metric),
    .offer_position(offer_position),
    .offer_code(offer_code),
    .entry_valid(entry_valid),
    .entry_metric(entry_metric),
    .entry_position(entry_position),
    .entry_code(entry_code)
  );

  cand_capture u_cand_capture (
    .clk(core_clk),
    .rst_n(rst_n),
    .shift(shift),
    .nx_capture(nx_capture),
    .nx_capture_sf(nx_capture_sf),
    .nx_index(nx_index),
    .entry_valid(entry_valid),
    .entry_position(entry_position),
    .word_sel(word_sel),
    .word_data(word_data),
    .conf_rd(conf_rd),
    .conf_addr(conf_addr),
    .mem_ce(mem_ce),
    .mem_we(mem_we),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .mem_wmask(mem_wmask)
  );

  sram_512x64 u_cand_sram (
    .clk(core_clk),
    .ce(mem_ce),
    .we(mem_we),
    .addr(mem_addr),
    .wdata(mem_wdata),
    .wmask(mem_wmask),
    .rdata(mem_rdata)
  );

  // Confirm the candidates
  logic                   confirm_start;
  logic                   confirm_abort;
  logic                   confirm_done;
  logic [3:0]             reports_sent;
  logic                   conf_rpt_valid;
  logic [31:0]            conf_rpt_data;
  logic                   conf_rpt_ready;

  confirm #(.LANES(LANES)) u_confirm (
    .clk(core_clk),
    .rst_n(rst_n),
    .start(confirm_start),
    .abort(confirm_abort),
    .done(confirm_done),
    .reports_sent(reports_sent),
    .entry_valid(entry_valid),
    .entry_metric(entry_metric),
    .entry_position(entry_position),
    .entry_code(entry_code),
    .conf_rd(conf_rd),
    .conf_addr(conf_addr),
    .mem_rdata(mem_rdata),
    .fetch_pass(fetch_pass),
    .fetch_seg(fetch_seg),
    .read_pass(read_pass),
    .read_seg(read_seg),
    .lane_chips(lane_chips),
    .carrier_step(carrier_step),
    .margin(margin),
    .rpt_valid(conf_rpt_valid),
    .rpt_data(conf_rpt_data),
    .rpt_ready(conf_rpt_ready)
  );

  // Parse commands, sequence the search and send reports
  logic                   start_cmd;
  logic [31:0]            start_sample;
  logic                   abort_cmd;
  logic                   running;
  logic [1:0]             phase;
  logic [7:0]             overflow_count;
  logic                   cmd_rpt_valid;
  logic [31:0]            cmd_rpt_data;
  logic                   cmd_rpt_ready;
  logic                   ctrl_rpt_valid;
  logic [31:0]            ctrl_rpt_data;
  logic                   ctrl_rpt_ready;

  cmd_link #(.LANES(LANES)) u_cmd_link (
    .clk(core_clk),
    .rst_n(rst_n),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_ready(cmd_ready),
    .subframe_chips(subframe_chips),
    .window_start(window_start),
    .window_chips(window_chips),
    .dwell(dwell),
    .leak(leak),
    .carrier_step(carrier_step),
    .margin(margin),
    .code_we(code_we),
    .code_wr_code(code_wr_code),
    .code_wr_half(code_wr_half),
    .code_wr_data(code_wr_data),
    .start_cmd(start_cmd),
    .start_sample(start_sample),
    .abort_cmd(abort_cmd),
    .running(running),
    .phase(phase),
    .overflow_count(overflow_count),
    .sample_count(sample_count),
    .sample_cycles(sample_cycles),
    .bin_rd_req(bin_rd_req),
    .bin_rd_position(bin_rd_position),
    .bin_rd_ack(bin_rd_ack),
    .bin_rd_data(bin_rd_data),
    .rpt_valid(cmd_rpt_valid),
    .rpt_data(cmd_rpt_data),
    .rpt_ready(cmd_rpt_ready)
  );

  search_ctrl u_search_ctrl (
    .clk(core_clk),
    .rst_n(rst_n),
    .start_cmd(start_cmd),
    .start_sample(start_sample),
    .abort_cmd(abort_cmd),
    .smp_reset_req(smp_reset_req),
    .overflow(overflow),
    .shift(shift),
    .sample_count(sample_count),
    .subframe_chips(subframe_chips),
    .window_start(window_start),
    .window_chips(window_chips),
    .dwell(dwell),
    .nx_tag(nx_tag),
    .nx_second_half(nx_second_half),
    .nx_capture(nx_capture),
    .nx_capture_sf(nx_capture_sf),
    .nx_index(nx_index),
    .search_start(search_start),
    .sorter_clear(sorter_clear),
    .confirm_start(confirm_start),
    .confirm_abort(confirm_abort),
    .confirm_done(confirm_done),
    .reports_sent(reports_sent),
    .running(running),
    .phase(phase),
    .overflow_count(overflow_count),
    .rpt_valid(ctrl_rpt_valid),
    .rpt_data(ctrl_rpt_data),
    .rpt_ready(ctrl_rpt_ready)
  );

  rpt_link u_rpt_link (
    .clk(core_clk),
    .rst_n(rst_n),
    .cmd_rpt_valid(cmd_rpt_valid),
    .cmd_rpt_data(cmd_rpt_data),
    .cmd_rpt_ready(cmd_rpt_ready),
    .ctrl_rpt_valid(ctrl_rpt_valid),
    .ctrl_rpt_data(ctrl_rpt_data),
    .ctrl_rpt_ready(ctrl_rpt_ready),
    .conf_rpt_valid(conf_rpt_valid),
    .conf_rpt_data(conf_rpt_data),
    .conf_rpt_ready(conf_rpt_ready),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_ready(rpt_ready)
  );

  // Tie the scan outputs until the chains are stitched
  assign scan_out = 8'd0;

endmodule
