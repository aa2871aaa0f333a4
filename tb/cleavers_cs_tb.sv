// Cleavers-CS top-level testbench

`timescale 1ns/1ps

module cleavers_cs_tb;

  // Opcodes and report types
  localparam logic [7:0] OP_WRITE_REG   = 8'h01;
  localparam logic [7:0] OP_READ_REG    = 8'h02;
  localparam logic [7:0] OP_WRITE_CODE  = 8'h03;
  localparam logic [7:0] OP_READ_BIN    = 8'h04;
  localparam logic [7:0] OP_START       = 8'h05;
  localparam logic [7:0] OP_ABORT       = 8'h06;
  localparam logic [7:0] OP_READ_STATUS = 8'h07;

  localparam logic [7:0] RPT_REG_DATA   = 8'h81;
  localparam logic [7:0] RPT_BIN_DATA   = 8'h82;
  localparam logic [7:0] RPT_STATUS     = 8'h83;
  localparam logic [7:0] RPT_CANDIDATE  = 8'h90;
  localparam logic [7:0] RPT_SEARCH_END = 8'h91;
  localparam logic [7:0] RPT_ERROR      = 8'hE0;

  localparam logic [15:0] REG_ID             = 16'h00;
  localparam logic [15:0] REG_SUBFRAME_CHIPS = 16'h01;
  localparam logic [15:0] REG_WINDOW_START   = 16'h02;
  localparam logic [15:0] REG_WINDOW_CHIPS   = 16'h03;
  localparam logic [15:0] REG_DWELL          = 16'h04;
  localparam logic [15:0] REG_LEAK           = 16'h05;
  localparam logic [15:0] REG_CARRIER_STEP   = 16'h06;
  localparam logic [15:0] REG_MARGIN         = 16'h07;
  localparam logic [15:0] REG_STATUS         = 16'h08;
  localparam logic [15:0] REG_SAMPLE_CYCLES  = 16'h09;
  localparam logic [15:0] REG_SAMPLE_COUNT   = 16'h0A;

  localparam real SAMPLE_PERIOD = 48.828;
  localparam real SAMPLE_PHASE = 7.319;
  localparam real RESET_LENGTH = 100.0;
  localparam int MAX_SEARCHES = 16;
  localparam int BIN_SLACK = 3;

  // Cycles from the rank 0 header to an ABORT in the first read pass of rank 1, which runs from about
  // cycle 14 to cycle 80 while no sample arrives
  localparam int READ_PASS_DELAY = 40;

  // Ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        cmd_valid = 1'b0;
  logic [31:0] cmd_data = 32'd0;
  wire         cmd_ready;
  wire         rpt_valid;
  wire  [31:0] rpt_data;
  logic        rpt_ready = 1'b0;
  logic        sample_clk = 1'b0;
  logic        sample_rst_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic  [3:0] smp_i = 4'd0;
  logic  [3:0] smp_q = 4'd0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic  [7:0] scan_in = 8'd0;
  wire   [7:0] scan_out;

  cleavers_cs dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .cmd_valid    (cmd_valid),
    .cmd_data     (cmd_data),
    .cmd_ready    (cmd_ready),
    .rpt_valid    (rpt_valid),
    .rpt_data     (rpt_data),
    .rpt_ready    (rpt_ready),
    .sample_clk   (sample_clk),
    .sample_rst_n (sample_rst_n),
    .smp_valid    (smp_valid),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run settings
  string       test_name = "search";
  string       case_path = "";
  real         period_ns = 8.68;
  int unsigned seed = 1;
  realtime     watchdog_ns = 20.0e6;
  string       stage = "start";
  bit          run_go = 1'b0;
  bit          run_done = 1'b0;
  bit          abandon_flag = 1'b0;

  // Check accounting
  int    errors = 0;
  int    checks = 0;
  string first_failure = "";

  // Clock edge bookkeeping
  realtime     core_first_rise = 0.0;
  realtime     sample_first_rise = 0.0;
  longint      core_edges = 0;
  longint      sample_edges = 0;
  bit          reset_checks_armed = 1'b0;
  int          core_reset_count = 0;
  longint      core_release_edge = 0;

  // Sample source, and the FIFO write side's release two edges after both resets rise
  wire         write_reset_n = core_rst_n & sample_rst_n;
  logic  [1:0] write_sync = 2'b00;
  bit          sample_enable = 1'b0;
  bit          sample_from_case = 1'b0;
  int unsigned samples_taken = 0;
  longint      samples_total = 0;
  longint      samples_dropped = 0;
  longint      last_take_edge = 0;
  int          cadence = 0;
  realtime     valid_edge_time = 0.0;
  int          burst_left = 0;
  int          overflow_total = 0;

  // Command side
  logic [31:0] cmd_queue[$];
  int          cmd_gap_percent = 0;
  int          cmd_remaining = 0;
  longint      headers_accepted = 0;
  longint      header_edge = 0;
  int unsigned header_samples = 0;

  // Report side
  int          rpt_mode = 0;
  bit          rpt_block = 1'b0;
  int          rpt_budget = 0;
  int          rpt_stretch = 0;
  bit          rpt_stretch_level = 1'b1;
  bit          rpt_wait = 1'b0;
  logic [31:0] rpt_wait_data = 32'd0;
  logic [31:0] rx_packet[0:255];
  int          rx_count = 0;
  int          rx_length = 0;
  longint      reports_received = 0;
  logic [31:0] response_words[$];
  logic [31:0] search_words[$];

  // Last response taken by a test
  logic [31:0] resp_header = 32'd0;
  logic [31:0] resp_data[0:3];

  // Background command traffic
  bit          traffic_on = 1'b0;
  logic [31:0] traffic_expect[$];
  longint      traffic_responses = 0;

  // Case contents
  string       case_name = "";
  logic  [7:0] case_samples[$];
  logic [31:0] cfg_words[$];
  int          cfg_first[0:MAX_SEARCHES];
  int          cfg_count[0:MAX_SEARCHES];
  int unsigned start_k[0:MAX_SEARCHES-1];
  int unsigned start_t[0:MAX_SEARCHES-1];
  logic [31:0] rpt_words[$];
  int          rpt_first[0:MAX_SEARCHES-1];
  int          rpt_count[0:MAX_SEARCHES-1];
  int          bin_positions[$];
  int          bin_first[0:MAX_SEARCHES-1];
  int          bin_count[0:MAX_SEARCHES-1];
  logic [31:0] bin_dwell_words[longint];
  logic [31:0] bin_final_words[longint];
  int          search_count = 0;
  bit          case_loaded = 1'b0;
  logic [31:0] cfg_shadow[0:MAX_SEARCHES][0:7];

  // Search state seen by the concurrent tasks
  bit          search_finished = 1'b0;
  int          lanes = 0;
  int          sample_cycles_seen = -1;
  int          last_phase_seen = 0;
  longint      bin_reads_judged = 0;
  longint      bin_reads_unjudged = 0;

  // Register reset values and writable bits
  logic [31:0] reg_reset[0:10];
  logic [31:0] reg_mask[0:10];

  initial begin
    for (int a = 0; a <= 10; a++) begin
      reg_reset[a] = 32'd0;
      reg_mask[a] = 32'd0;
    end
    reg_reset[1] = 32'd6400;
    reg_reset[3] = 32'd6400;
    reg_reset[4] = 32'd4;
    reg_reset[5] = 32'd3;
    reg_reset[7] = 32'd8;
    reg_mask[1] = 32'h1FFF;
    reg_mask[2] = 32'h1FFF;
    reg_mask[3] = 32'h1FFF;
    reg_mask[4] = 32'h000F;
    reg_mask[5] = 32'h0007;
    reg_mask[6] = 32'h003F;
    reg_mask[7] = 32'h00FF;
    for (int j = 0; j < 4; j++)
      resp_data[j] = 32'd0;
    for (int j = 0; j < 256; j++)
      rx_packet[j] = 32'd0;
    for (int s = 0; s <= MAX_SEARCHES; s++) begin
      cfg_first[s] = 0;
      cfg_count[s] = 0;
      for (int a = 0; a < 8; a++)
        cfg_shadow[s][a] = 32'd0;
    end
    for (int s = 0; s < MAX_SEARCHES; s++) begin
      start_k[s] = 0;
      start_t[s] = 0;
      rpt_first[s] = 0;
      rpt_count[s] = 0;
      bin_first[s] = 0;
      bin_count[s] = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Reporting

  function automatic string stamp();
    return $sformatf("[%10.3f us]", $realtime / 1000.0);
  endfunction

  function automatic void note(string text);
    $display("%s %s", stamp(), text);
  endfunction

  function automatic void fail(string label, string text);
    errors++;
    checks++;
    if (first_failure == "")
      first_failure = $sformatf("%s: %s", label, text);
    if (errors <= 60)
      $display("%s CHECK FAIL %s: %s", stamp(), label, text);
    else if (errors == 61)
      $display("%s further check failures are counted only", stamp());
  endfunction

  function automatic void check(bit ok, string label, string text);
    if (ok)
      checks++;
    else
      fail(label, text);
  endfunction

  task automatic finish_run();
    note($sformatf("end of %s: %0d checks, %0d failed, %0d samples taken, %0d dropped in resets, %0d report words, simulated %0.3f ms",
                   test_name, checks, errors, samples_total, samples_dropped, reports_received, $realtime / 1.0e6));
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else if (checks == 0)
      $display("BENCH FAIL no check ran");
    else
      $display("BENCH FAIL %0d of %0d checks failed, first %s", errors, checks, first_failure);
    $finish;
  endtask

  // Stop the run from one process, so that the report code is not expanded at every call
  task automatic abandon(string label, string text);
    fail(label, text);
    abandon_flag = 1'b1;
    forever
      @(posedge core_clk);
  endtask

  initial begin
    wait (abandon_flag);
    note($sformatf("run abandoned during %s", stage));
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // Clocks

  task automatic run_core_clock();
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
      if (core_clk && core_first_rise == 0.0)
        core_first_rise = $realtime;
    end
  endtask

  task automatic run_sample_clock();
    #(SAMPLE_PHASE);
    forever begin
      #(SAMPLE_PERIOD / 2.0);
      sample_clk = ~sample_clk;
      if (sample_clk && sample_first_rise == 0.0)
        sample_first_rise = $realtime;
    end
  endtask

  function automatic realtime distance_to_edge(realtime t, realtime first, realtime period);
    realtime phase = t - first;
    phase = phase - $floor(phase / period) * period;
    return (phase < period - phase) ? phase : period - phase;
  endfunction

  // Resets never change within a quarter nanosecond of a clock edge, so every edge sees them settled
  function automatic realtime clear_of_edges(realtime t);
    realtime moved = t;
    for (int tries = 0; tries < 16; tries++) begin
      if (distance_to_edge(moved, core_first_rise, period_ns / 2.0) < 0.25 ||
          distance_to_edge(moved, sample_first_rise, SAMPLE_PERIOD / 2.0) < 0.25)
        moved = moved + 0.31;
      else
        break;
    end
    return moved;
  endfunction

  task automatic wait_until(realtime t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Next edge with smp_valid high at or after a time
  function automatic realtime next_valid_edge(realtime t);
    realtime step = 8.0 * SAMPLE_PERIOD;
    realtime k = $ceil((t - valid_edge_time) / step);
    if (k < 0.0)
      k = 0.0;
    return valid_edge_time + k * step;
  endfunction

  // ---------------------------------------------------------------------------
  // Sample link

  always @(negedge write_reset_n) begin
    write_sync = 2'b00;
    samples_taken = 0;
  end

  function automatic logic [7:0] sample_value(int unsigned index);
    if (!sample_from_case)
      return 8'($urandom);
    if (index < case_samples.size())
      return case_samples[index];
    return 8'h00;
  endfunction

  always @(posedge sample_clk) begin
    sample_edges++;
    if (write_reset_n) begin
      if (smp_valid) begin
        if (write_sync[1]) begin
          samples_taken++;
          samples_total++;
          last_take_edge = sample_edges;
        end else begin
          samples_dropped++;
        end
      end
      write_sync = {write_sync[0], 1'b1};
    end else begin
      write_sync = 2'b00;
      samples_taken = 0;
      if (smp_valid)
        samples_dropped++;
    end

    // Drive one sample in eight cycles, or one in every cycle of a burst
    cadence = (cadence + 1) % 8;
    if (burst_left > 0) begin
      burst_left--;
      smp_valid <= 1'b1;
      {smp_i, smp_q} <= sample_value(samples_taken);
    end else if (cadence == 0 && sample_enable) begin
      smp_valid <= 1'b1;
      {smp_i, smp_q} <= sample_value(samples_taken);
      valid_edge_time = $realtime + SAMPLE_PERIOD;
    end else begin
      smp_valid <= 1'b0;
      {smp_i, smp_q} <= 8'($urandom);
    end
  end

  task automatic wait_samples(int unsigned count);
    while (samples_taken < count)
      @(posedge sample_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Command and report links

  function automatic int report_length(logic [7:0] kind);
    case (kind)
      RPT_REG_DATA:   return 1;
      RPT_BIN_DATA:   return 1;
      RPT_STATUS:     return 3;
      RPT_CANDIDATE:  return 8;
      RPT_SEARCH_END: return 2;
      RPT_ERROR:      return 1;
      default:        return -1;
    endcase
  endfunction

  task automatic receive_word(logic [31:0] word);
    int expected_length = 0;
    if (rx_count == 0) begin
      expected_length = report_length(word[31:24]);
      rx_length = int'(word[23:16]);
      if (expected_length < 0)
        fail("link.report_type", $sformatf("report header %08h has an unknown type", word));
      else if (expected_length != rx_length)
        fail("link.report_length", $sformatf("report header %08h, length %0d expected", word, expected_length));
    end
    rx_packet[rx_count] = word;
    rx_count++;
    if (rx_count == rx_length + 1) begin
      for (int j = 0; j < rx_count; j++) begin
        if (rx_packet[0][31:24] == RPT_CANDIDATE || rx_packet[0][31:24] == RPT_SEARCH_END)
          search_words.push_back(rx_packet[j]);
        else
          response_words.push_back(rx_packet[j]);
      end
      rx_count = 0;
    end
  endtask

  function automatic bit next_rpt_ready();
    if (rpt_block)
      return 1'b0;
    case (rpt_mode)
      1: return $urandom_range(99) < 70;
      2: begin
        if (rpt_stretch == 0) begin
          rpt_stretch_level = ~rpt_stretch_level;
          rpt_stretch = rpt_stretch_level ? $urandom_range(200, 10) : $urandom_range(400, 20);
        end
        rpt_stretch--;
        return rpt_stretch_level;
      end
      3: return rpt_budget > 0;
      default: return 1'b1;
    endcase
  endfunction

  always @(posedge core_clk) begin
    core_edges++;
    if (!core_rst_n) begin
      if (reset_checks_armed) begin
        if (cmd_ready)
          fail("reset.cmd_ready", "cmd_ready high during core reset");
        if (rpt_valid)
          fail("reset.rpt_valid", "rpt_valid high during core reset");
      end
      rx_count = 0;
      rpt_wait = 1'b0;
      cmd_remaining = 0;
    end else begin

      // Count a command word that moved
      if (cmd_valid && cmd_ready) begin
        if (cmd_queue.size() != 0)
          void'(cmd_queue.pop_front());
        if (cmd_remaining == 0) begin
          headers_accepted++;
          header_edge = core_edges;
          header_samples = samples_taken;
          cmd_remaining = int'(cmd_data[23:16]);
        end else begin
          cmd_remaining--;
        end
      end

      // Check a held report word and take a moved one
      if (rpt_wait && !(rpt_valid && rpt_data == rpt_wait_data))
        fail("link.rpt_hold", $sformatf("report word %08h withdrawn or changed to %08h (valid %0d) before it was taken",
                                        rpt_wait_data, rpt_data, rpt_valid));
      rpt_wait = rpt_valid && !rpt_ready;
      rpt_wait_data = rpt_data;
      if (rpt_valid && rpt_ready) begin
        reports_received++;
        if (rpt_budget > 0)
          rpt_budget--;
        receive_word(rpt_data);
      end
    end

    // Present the next words
    rpt_ready <= next_rpt_ready();
    if (cmd_queue.size() != 0 && !(cmd_gap_percent > 0 && $urandom_range(99) < cmd_gap_percent)) begin
      cmd_valid <= 1'b1;
      cmd_data <= cmd_queue[0];
    end else begin
      cmd_valid <= 1'b0;
      cmd_data <= $urandom;
    end
  end

  task automatic wait_cmd_drained(string label);
    int cycles = 0;
    while (cmd_queue.size() != 0) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > 20000)
        abandon(label, "command words not accepted within 20000 cycles");
    end
  endtask

  task automatic push_word(logic [31:0] word);
    cmd_queue.push_back(word);
  endtask

  // Take one whole response packet, in order
  task automatic take_response(string label, int timeout = 4000);
    int cycles = 0;
    int length = 0;
    while (response_words.size() == 0) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > timeout)
        abandon(label, $sformatf("no response within %0d cycles", timeout));
    end
    resp_header = response_words.pop_front();
    length = int'(resp_header[23:16]);
    for (int j = 0; j < length; j++) begin
      if (response_words.size() == 0)
        abandon(label, "response cut short");
      if (j < 4)
        resp_data[j] = response_words.pop_front();
      else
        void'(response_words.pop_front());
    end
  endtask

  task automatic expect_silence(string label, int cycles);
    core_cycles(cycles);
    check(response_words.size() == 0, label,
          $sformatf("unexpected response %08h", response_words.size() ? response_words[0] : 32'd0));
    response_words.delete();
  endtask

  task automatic read_reg(logic [15:0] address, output logic [31:0] value, input string label = "read_reg");
    push_word({OP_READ_REG, 8'd0, address});
    take_response(label);
    check(resp_header == {RPT_REG_DATA, 8'd1, address}, label,
          $sformatf("READ_REG %0h answered by %08h", address, resp_header));
    value = resp_data[0];
  endtask

  task automatic expect_reg(logic [15:0] address, logic [31:0] expected, string label);
    logic [31:0] value = 32'd0;
    read_reg(address, value, label);
    check(value == expected, label, $sformatf("register %0h reads %08h, expected %08h", address, value, expected));
  endtask

  task automatic write_reg(logic [15:0] address, logic [31:0] value);
    push_word({OP_WRITE_REG, 8'd1, address});
    push_word(value);
  endtask

  task automatic expect_error(logic [7:0] code, logic [31:0] header, string label);
    take_response(label);
    check(resp_header == {RPT_ERROR, 8'd1, 8'd0, code} && resp_data[0] == header, label,
          $sformatf("command %08h answered by %08h %08h, expected error %0d", header, resp_header, resp_data[0], code));
  endtask

  task automatic read_status(output logic [31:0] status, output logic [31:0] cycles, output logic [31:0] count,
                             input string label);
    push_word({OP_READ_STATUS, 24'd0});
    take_response(label);
    check(resp_header == {RPT_STATUS, 8'd3, 16'd0}, label, $sformatf("READ_STATUS answered by %08h", resp_header));
    status = resp_data[0];
    cycles = resp_data[1];
    count = resp_data[2];
  endtask

  function automatic int expected_sample_cycles();
    return (lanes == 0) ? 0 : 4 * ((32 + lanes - 1) / lanes);
  endfunction

  task automatic read_id(string label);
    logic [31:0] value = 32'd0;
    read_reg(REG_ID, value, label);
    check(value[31:8] == 24'h435301, label, $sformatf("ID %08h, expected 435301xx", value));
    check(value[7:0] >= 3 && value[7:0] <= 5, label, $sformatf("LANES %0d outside 3 to 5", value[7:0]));
    lanes = int'(value[7:0]);
  endtask

  // ---------------------------------------------------------------------------
  // Background traffic: read commands with their responses checked in order

  task automatic run_traffic();
    int choice = 0;
    logic [15:0] argument = 16'd0;
    int length = 0;
    logic [31:0] header = 32'd0;
    forever begin
      @(posedge core_clk);
      if (traffic_on && core_rst_n && cmd_queue.size() == 0 && traffic_expect.size() < 6) begin
        choice = $urandom_range(2);
        if (choice == 0) begin
          argument = 16'($urandom_range(10));
          push_word({OP_READ_REG, 8'd0, argument});
          traffic_expect.push_back({RPT_REG_DATA, 8'd1, argument});
        end else if (choice == 1) begin
          push_word({OP_READ_STATUS, 24'd0});
          traffic_expect.push_back({RPT_STATUS, 8'd3, 16'd0});
        end else begin
          argument = 16'($urandom_range(6399));
          push_word({OP_READ_BIN, 8'd0, argument});
          traffic_expect.push_back({RPT_BIN_DATA, 8'd1, argument});
        end
      end
      while (traffic_expect.size() != 0 && response_words.size() != 0) begin
        header = response_words.pop_front();
        length = int'(header[23:16]);
        for (int j = 0; j < length && response_words.size() != 0; j++)
          void'(response_words.pop_front());
        check(header == traffic_expect[0], "traffic.order",
              $sformatf("response %08h where %08h was due", header, traffic_expect[0]));
        void'(traffic_expect.pop_front());
        traffic_responses++;
      end
    end
  endtask

  task automatic traffic_stop(string label);
    int cycles = 0;
    traffic_on = 1'b0;
    while (traffic_expect.size() != 0 || cmd_queue.size() != 0) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > 40000)
        abandon(label, $sformatf("%0d background responses missing", traffic_expect.size()));
    end
    core_cycles(2);
    check(response_words.size() == 0, label, "response left over after background traffic");
    response_words.delete();
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  task automatic flush_core_side();
    cmd_queue.delete();
    response_words.delete();
    search_words.delete();
    traffic_expect.delete();
    rx_count = 0;
    rpt_wait = 1'b0;
    cmd_remaining = 0;
  endtask

  // Background traffic and command gaps stop at a core reset, because its commands and responses are lost there
  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    core_reset_count++;
    overflow_total = 0;
    traffic_on = 1'b0;
    cmd_gap_percent = 0;
    flush_core_side();
    #0.1;
    check(!cmd_ready && !rpt_valid, "reset.assertion",
          $sformatf("cmd_ready %0d rpt_valid %0d just after core reset assertion", cmd_ready, rpt_valid));
  endtask

  task automatic release_core_reset();
    core_rst_n = 1'b1;
    core_release_edge = core_edges;
  endtask

  // Core reset of the minimum length from a chosen time, with a header waiting on cmd_valid through it
  task automatic core_reset_at(realtime t, bit post_header);
    realtime start = clear_of_edges(t);
    wait_until(start);
    assert_core_reset();
    if (post_header)
      push_word({OP_READ_REG, 8'd0, REG_SUBFRAME_CHIPS});
    wait_until(clear_of_edges(start + RESET_LENGTH));
    release_core_reset();
  endtask

  task automatic sample_reset_at(realtime t);
    realtime start = clear_of_edges(t);
    wait_until(start);
    sample_rst_n = 1'b0;
    wait_until(clear_of_edges(start + RESET_LENGTH));
    sample_rst_n = 1'b1;
  endtask

  // First header after a core reset, taken on the first edges after the two-edge release
  task automatic check_first_header(string label);
    longint edge_after = 0;
    take_response(label);
    edge_after = header_edge - core_release_edge;
    check(resp_header == {RPT_REG_DATA, 8'd1, REG_SUBFRAME_CHIPS} && resp_data[0] == 32'd6400, label,
          $sformatf("header waiting through the reset answered by %08h %08h", resp_header, resp_data[0]));
    check(edge_after >= 1 && edge_after <= 4, label,
          $sformatf("header waiting through the reset taken on edge %0d after release", edge_after));
  endtask

  // SAMPLE_COUNT read where no sample is in flight, so it must equal the bench's count
  task automatic check_sample_count(string label);
    int saved_mode = rpt_mode;
    int unsigned snapshot = 0;
    logic [31:0] value = 32'd0;
    bit judged = 1'b0;
    rpt_mode = 0;
    wait (samples_taken >= 1);
    for (int tries = 0; tries < 8 && !judged; tries++) begin
      while (sample_edges - last_take_edge != 3)
        @(posedge sample_clk);
      snapshot = samples_taken;
      read_reg(REG_SAMPLE_COUNT, value, label);
      if (samples_taken == snapshot) begin
        check(value == snapshot, label, $sformatf("SAMPLE_COUNT %0d, %0d samples sent since release", value, snapshot));
        judged = 1'b1;
      end
    end
    if (!judged)
      fail(label, "no quiet window to read SAMPLE_COUNT");
    rpt_mode = saved_mode;
  endtask

  // Every register at its reset value
  task automatic check_reset_registers(string label);
    logic [31:0] value = 32'd0;
    int unsigned taken_before = 0;
    read_id(label);
    for (int a = 1; a <= 8; a++)
      expect_reg(16'(a), reg_reset[a], label);
    taken_before = samples_taken;
    read_reg(REG_SAMPLE_CYCLES, value, label);
    if (taken_before >= 3)
      check(value == 32'(expected_sample_cycles()), label,
            $sformatf("SAMPLE_CYCLES %0d after %0d samples, expected %0d", value, taken_before, expected_sample_cycles()));
    else
      check(value == 0 || value == 32'(expected_sample_cycles()), label, $sformatf("SAMPLE_CYCLES %0d", value));
  endtask

  // Configuration registers as the case wrote them
  task automatic check_case_registers(int group, string label);
    for (int a = 1; a <= 7; a++)
      expect_reg(16'(a), cfg_shadow[group][a], label);
  endtask

  // ---------------------------------------------------------------------------
  // Case file

  task automatic load_case(string path);
    int fd = 0;
    int items = 0;
    string line = "";
    string tag = "";
    logic [31:0] word = 32'd0;
    logic [31:0] position = 32'd0;
    int unsigned value_k = 0;
    int unsigned value_t = 0;
    int subframe = 0;
    int group = 0;
    fd = $fopen(path, "r");
    if (fd == 0)
      abandon("case.open", $sformatf("cannot open %s", path));
    cfg_first[0] = 0;
    while ($fgets(line, fd) > 0) begin
      tag = "";
      items = $sscanf(line, "%s", tag);
      if (items < 1 || tag.len() == 0 || tag.substr(0, 0) == "#")
        continue;
      if (tag == "case") begin
        items = $sscanf(line, "%s %s", tag, case_name);
      end else if (tag == "cfg") begin
        items = $sscanf(line, "%s %h", tag, word);
        cfg_words.push_back(word);
        cfg_count[group]++;
      end else if (tag == "smp") begin
        items = $sscanf(line, "%s %h", tag, word);
        case_samples.push_back(word[7:0]);
      end else if (tag == "start") begin
        items = $sscanf(line, "%s %d %h", tag, value_k, value_t);
        if (search_count >= MAX_SEARCHES)
          abandon("case.searches", "too many searches in the case");
        start_k[search_count] = value_k;
        start_t[search_count] = value_t;
        rpt_first[search_count] = rpt_words.size();
        bin_first[search_count] = bin_positions.size();
        if (value_k + 8 >= value_t)
          fail("case.start", $sformatf("START after sample %0d is too late for T %0d", value_k, value_t));
        search_count++;
        group = search_count;
        cfg_first[group] = cfg_words.size();
      end else if (tag == "rpt") begin
        items = $sscanf(line, "%s %h", tag, word);
        rpt_words.push_back(word);
        if (search_count > 0)
          rpt_count[search_count - 1]++;
      end else if (tag == "bin_dwell") begin
        items = $sscanf(line, "%s %d %h %h", tag, subframe, position, word);
        if (search_count > 0)
          bin_dwell_words[(longint'(search_count - 1) * 16 + subframe) * 8192 + longint'(position)] = word;
      end else if (tag == "bin") begin
        items = $sscanf(line, "%s %h %h", tag, position, word);
        if (search_count > 0) begin
          bin_final_words[longint'(search_count - 1) * 8192 + longint'(position)] = word;
          bin_positions.push_back(int'(position));
          bin_count[search_count - 1]++;
        end
      end else if (tag == "end") begin
        break;
      end else begin
        fail("case.item", $sformatf("unknown item '%s'", tag));
      end
    end
    $fclose(fd);
    if (search_count == 0)
      abandon("case.searches", "the case holds no search");
    build_shadows();
    case_loaded = 1'b1;
    note($sformatf("case %s from %s: %0d samples, %0d searches, %0d cfg words, %0d report words, %0d bins",
                   case_name, path, case_samples.size(), search_count, cfg_words.size(), rpt_words.size(),
                   bin_positions.size()));
  endtask

  // Register values each search runs with, from the case's command words
  task automatic build_shadows();
    logic [31:0] regs[0:7];
    logic [31:0] header = 32'd0;
    int index = 0;
    for (int a = 0; a < 8; a++)
      regs[a] = reg_reset[a];
    for (int g = 0; g <= search_count; g++) begin
      index = cfg_first[g];
      while (index < cfg_first[g] + cfg_count[g]) begin
        header = cfg_words[index];
        if (header[31:24] == OP_WRITE_REG && header[23:16] == 8'd1 && header[15:0] >= 1 && header[15:0] <= 7 &&
            index + 1 < cfg_first[g] + cfg_count[g])
          regs[header[2:0]] = cfg_words[index + 1] & reg_mask[header[2:0]];
        index += 1 + int'(header[23:16]);
      end
      for (int a = 0; a < 8; a++)
        cfg_shadow[g][a] = regs[a];
    end
  endtask

  task automatic push_cfg_group(int group);
    for (int j = cfg_first[group]; j < cfg_first[group] + cfg_count[group]; j++)
      push_word(cfg_words[j]);
  endtask

  function automatic int search_subframe_samples(int s);
    return 2 * int'(cfg_shadow[s][1]);
  endfunction

  function automatic int search_dwell(int s);
    return int'(cfg_shadow[s][4]);
  endfunction

  // ---------------------------------------------------------------------------
  // Searches

  task automatic start_search(int s);
    stage = $sformatf("search %0d start", s);
    wait_samples(start_k[s] + 1);
    push_word({OP_START, 8'd1, 16'd0});
    push_word(start_t[s]);
    wait_cmd_drained("search.start");
    check(samples_taken + 2 <= start_t[s], "search.start_time",
          $sformatf("START taken with %0d samples in, too late for T %0d", samples_taken, start_t[s]));
    note($sformatf("search %0d: START T=%0d after sample %0d (P=%0d ws=%0d wl=%0d D=%0d)", s, start_t[s], start_k[s],
                   cfg_shadow[s][1], cfg_shadow[s][2], cfg_shadow[s][3], cfg_shadow[s][4]));
  endtask

  function automatic void check_candidate_fields(int s, logic [31:0] header, logic [31:0] word0, logic [31:0] word1,
                                                 logic [31:0] word2);
    int position = int'(word0[12:0]);
    check(header[15:3] == 13'd0, "candidate.rank", $sformatf("header %08h", header));
    check(word0[15:13] == 3'd0 && word0[23:21] == 3'd0 && word0[27] == 1'b0 && word0[31:30] == 2'b00,
          "candidate.unused", $sformatf("word 0 %08h has unused bits set", word0));
    check(word1[31:24] == 8'd0, "candidate.unused", $sformatf("word 1 %08h has unused bits set", word1));
    check(word2[7:6] == 2'd0 && word2[31:24] == 8'd0, "candidate.unused",
          $sformatf("word 2 %08h has unused bits set", word2));
    check(position >= int'(cfg_shadow[s][2]) && position < int'(cfg_shadow[s][2] + cfg_shadow[s][3]),
          "candidate.position", $sformatf("position %0d outside the window", position));
  endfunction

  // Consume the search's reports, taking any ending when expected_status is -1
  task automatic finish_search(int s, int expected_status, bit compare, output int status, output int candidates);
    int base = rpt_first[s];
    int expected_words = rpt_count[s];
    int length = 0;
    int mismatches = 0;
    int index = 0;
    int resets = core_reset_count;
    longint end_sample = 0;
    logic [31:0] packet[0:8];
    logic [31:0] want = 32'd0;
    status = -1;
    candidates = 0;
    for (int j = 0; j < 9; j++)
      packet[j] = 32'd0;
    end_sample = longint'(start_t[s]) + longint'(search_dwell(s) + 4) * search_subframe_samples(s) + 1500;
    stage = $sformatf("search %0d reports", s);
    forever begin
      while (search_words.size() == 0 || search_words.size() < int'(search_words[0][23:16]) + 1) begin
        @(posedge core_clk);
        if (core_reset_count != resets)
          return;
        if (samples_taken > end_sample)
          abandon("search.end", $sformatf("search %0d: no SEARCH_END by sample %0d", s, samples_taken));
      end
      length = int'(search_words[0][23:16]);
      for (int j = 0; j <= length; j++) begin
        if (j < 9)
          packet[j] = search_words.pop_front();
        else
          void'(search_words.pop_front());
      end
      if (compare) begin
        for (int j = 0; j <= length && j < 9; j++) begin
          if (packet[0][31:24] == RPT_SEARCH_END && expected_status != 0)
            break;
          index = (packet[0][31:24] == RPT_CANDIDATE) ? candidates * 9 + j : expected_words - 3 + j;
          want = (index >= 0 && index < expected_words) ? rpt_words[base + index] : 32'd0;
          if (index < 0 || index >= expected_words || packet[j] != want) begin
            mismatches++;
            fail("search.report", $sformatf("search %0d report word %0d: %08h, expected %08h", s, index, packet[j], want));
          end else begin
            checks++;
          end
        end
      end
      if (packet[0][31:24] == RPT_CANDIDATE) begin
        check(packet[0][15:0] == 16'(candidates), "candidate.order",
              $sformatf("CANDIDATE rank %0d where %0d was due", packet[0][15:0], candidates));
        check_candidate_fields(s, packet[0], packet[1], packet[2], packet[3]);
        candidates++;
        continue;
      end
      status = int'(packet[0][15:0]);
      check(packet[1] == start_t[s], "search_end.t", $sformatf("SEARCH_END T %0d, expected %0d", packet[1], start_t[s]));
      check(packet[2] == 32'(candidates), "search_end.count",
            $sformatf("SEARCH_END counts %0d candidates, %0d were sent", packet[2], candidates));
      if (expected_status >= 0)
        check(status == expected_status, "search_end.status",
              $sformatf("SEARCH_END status %0d, expected %0d", status, expected_status));
      if (compare && expected_status == 0)
        check(candidates * 9 + 3 == expected_words, "search.report_count",
              $sformatf("%0d CANDIDATE reports, the case has %0d", candidates, (expected_words - 3) / 9));
      note($sformatf("search %0d: SEARCH_END status %0d with %0d candidates, %0d word mismatches", s, status,
                     candidates, mismatches));
      return;
    end
  endtask

  // Search phase that the STATUS register can show when the search has taken n samples
  function automatic int phase_at(int s, longint n);
    longint dwell_end = longint'(search_dwell(s)) * search_subframe_samples(s);
    if (n <= 0)
      return 0;
    if (n <= dwell_end)
      return 1;
    if (n <= dwell_end + 4 * longint'(search_subframe_samples(s)))
      return 2;
    return 3;
  endfunction

  task automatic poll_status(int s);
    logic [31:0] status = 32'd0;
    logic [31:0] cycles = 32'd0;
    logic [31:0] count = 32'd0;
    longint first = 0;
    longint last = 0;
    int phase = 0;
    read_status(status, cycles, count, "status.poll");
    first = longint'(header_samples) - longint'(start_t[s]) - BIN_SLACK;
    last = longint'(samples_taken) - longint'(start_t[s]);
    phase = int'(status[2:1]);
    check(status[31:16] == 16'd0 && status[7:3] == 5'd0 && status[15:8] == 8'(overflow_total), "status.bits",
          $sformatf("STATUS %08h, overflow count %0d expected", status, overflow_total));
    if (search_finished)
      return;
    if (status[0] == 1'b0) begin
      check(phase_at(s, last) == 3, "status.running",
            $sformatf("STATUS %08h with %0d search samples taken", status, last));
      return;
    end
    check(phase >= phase_at(s, first) && phase <= phase_at(s, last), "status.phase",
          $sformatf("STATUS phase %0d with %0d to %0d search samples taken", phase, first, last));
    check(phase >= last_phase_seen, "status.phase_order", $sformatf("STATUS phase %0d after %0d", phase, last_phase_seen));
    last_phase_seen = phase;
  endtask

  // READ_BIN during the dwell: the bin after the previous or the current update
  task automatic bin_read_during_dwell(int s);
    int position = 0;
    int subframe_samples = search_subframe_samples(s);
    int dwell = search_dwell(s);
    longint first = 0;
    longint last = 0;
    int applied_low = 0;
    int applied_high = 0;
    longint due = 0;
    bit matched = 1'b0;
    logic [31:0] word = 32'd0;
    if (bin_count[s] == 0)
      return;
    position = bin_positions[bin_first[s] + $urandom_range(bin_count[s] - 1)];
    push_word({OP_READ_BIN, 8'd0, 16'(position)});
    take_response("binread.response");
    check(resp_header == {RPT_BIN_DATA, 8'd1, 16'(position)}, "binread.header",
          $sformatf("READ_BIN %0d answered by %08h", position, resp_header));
    word = resp_data[0];
    first = longint'(header_samples) - longint'(start_t[s]) - BIN_SLACK;
    last = longint'(samples_taken) - longint'(start_t[s]);
    for (int f = 0; f < dwell; f++) begin
      due = longint'(f) * subframe_samples + 2 * position + 2;
      if (first >= due)
        applied_low++;
      if (last >= due)
        applied_high++;
    end
    if (applied_low == 0) begin
      bin_reads_unjudged++;
      return;
    end
    check(word[31:29] == 3'd0, "binread.unused", $sformatf("bin %0d word %08h", position, word));
    for (int u = applied_low; u <= applied_high; u++)
      if (bin_dwell_words.exists((longint'(s) * 16 + u - 1) * 8192 + position) &&
          bin_dwell_words[(longint'(s) * 16 + u - 1) * 8192 + position] == word)
        matched = 1'b1;
    bin_reads_judged++;
    check(matched, "binread.value",
          $sformatf("READ_BIN %0d = %08h matches no bin after dwell subframes %0d to %0d", position, word,
                    applied_low - 1, applied_high - 1));
  endtask

  // Commands beside a running search (mode 1 status polls, mode 2 bin reads in the dwell)
  task automatic search_side(int s, int mode);
    longint dwell_end = 0;
    longint n = 0;
    dwell_end = longint'(start_t[s]) + longint'(search_dwell(s)) * search_subframe_samples(s);
    last_phase_seen = 0;
    while (!search_finished && mode != 0) begin
      if (mode == 1) begin
        repeat ($urandom_range(6000, 1500)) begin
          @(posedge core_clk);
          if (search_finished)
            break;
        end
        if (!search_finished)
          poll_status(s);
      end else begin
        core_cycles($urandom_range(150));
        n = longint'(samples_taken);
        if (n > longint'(start_t[s]) + search_subframe_samples(s) + BIN_SLACK && n < dwell_end)
          bin_read_during_dwell(s);
        else if (n >= dwell_end)
          break;
      end
    end
  endtask

  // Every window position after the search. An earlier search of the case stops when its successor is due.
  task automatic check_bins(int s, int unsigned next_start);
    int read_count = 0;
    int position = 0;
    for (int j = 0; j < bin_count[s]; j++) begin
      if (next_start != 0 && samples_taken + 10 >= next_start) begin
        note($sformatf("search %0d: only %0d of %0d bins read, the next START is due", s, read_count, bin_count[s]));
        return;
      end
      position = bin_positions[bin_first[s] + j];
      push_word({OP_READ_BIN, 8'd0, 16'(position)});
      take_response("bins.response");
      check(resp_header == {RPT_BIN_DATA, 8'd1, 16'(position)} &&
            resp_data[0] == bin_final_words[longint'(s) * 8192 + position], "bins.value",
            $sformatf("search %0d bin %0d: %08h %08h, expected %08h", s, position, resp_header, resp_data[0],
                      bin_final_words[longint'(s) * 8192 + position]));
      read_count++;
    end
    note($sformatf("search %0d: %0d bins read back", s, read_count));
  endtask

  task automatic check_idle_status(string label, output logic [31:0] cycles);
    logic [31:0] status = 32'd0;
    logic [31:0] count = 32'd0;
    read_status(status, cycles, count, label);
    check(status[0] == 1'b0 && status[15:8] == 8'(overflow_total) && status[31:16] == 16'd0 && status[7:3] == 5'd0,
          label, $sformatf("STATUS %08h after the search, overflow count %0d expected", status, overflow_total));
    check(cycles == 32'(expected_sample_cycles()), label,
          $sformatf("SAMPLE_CYCLES %0d, expected %0d", cycles, expected_sample_cycles()));
  endtask

  // One search of the case, START to SEARCH_END, with commands beside it
  task automatic run_case_search(int s, int side_mode, bit read_bins);
    int status = 0;
    int candidates = 0;
    logic [31:0] cycles = 32'd0;
    search_finished = 1'b0;
    start_search(s);
    fork
      begin
        finish_search(s, 0, 1'b1, status, candidates);
        search_finished = 1'b1;
      end
      search_side(s, side_mode);
    join
    check_idle_status("search.status", cycles);
    if (int'(cycles) > sample_cycles_seen)
      sample_cycles_seen = int'(cycles);
    if (read_bins && bin_count[s] != 0)
      check_bins(s, (s + 1 < search_count) ? start_k[s + 1] : 0);
  endtask

  // All searches of the case from sample 0, configuration first when the core was reset
  task automatic replay_case(int side_mode, bit read_bins, bit send_cfg);
    if (send_cfg)
      push_cfg_group(0);
    sample_from_case = 1'b1;
    sample_enable = 1'b1;
    for (int s = 0; s < search_count; s++) begin
      if (s > 0)
        push_cfg_group(s);
      run_case_search(s, side_mode, read_bins);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  task automatic initial_reset();
    stage = "initial reset";
    #1.0;
    core_rst_n = 1'b0;
    sample_rst_n = 1'b0;
    core_cycles(3);
    reset_checks_armed = 1'b1;
    wait_until(clear_of_edges(250.0));
    core_rst_n = 1'b1;
    sample_rst_n = 1'b1;
    core_release_edge = core_edges;
    core_cycles(4);
  endtask

  task automatic run_search_test();
    stage = "configuration";
    read_id("search.id");
    push_cfg_group(0);
    wait_cmd_drained("search.cfg");
    check_case_registers(0, "search.cfg");
    sample_from_case = 1'b1;
    sample_enable = 1'b1;
    for (int s = 0; s < search_count; s++) begin
      if (s > 0)
        push_cfg_group(s);
      run_case_search(s, (test_name == "workload") ? 0 : (test_name == "binread") ? 2 : 1, 1'b1);
    end
    if (test_name == "binread") begin
      note($sformatf("%0d bin reads judged during the dwell, %0d before any update of their position",
                     bin_reads_judged, bin_reads_unjudged));
      check(bin_reads_judged >= 100, "binread.count", $sformatf("only %0d bin reads judged", bin_reads_judged));
    end
    if (test_name == "workload") begin
      $display("FIGURE sample_cycles %0d", sample_cycles_seen);
      check(sample_cycles_seen > 0 && sample_cycles_seen <= 45, "workload.sample_cycles",
            $sformatf("SAMPLE_CYCLES %0d, at most 45 allowed", sample_cycles_seen));
    end
  endtask

  // Reset times stepped through the cycles around a sample write and its crossing
  function automatic realtime sweep_offset(int step);
    return -SAMPLE_PERIOD + real'(step) * (period_ns / 2.0 + 0.173);
  endfunction

  function automatic int sweep_steps();
    return int'($floor((3.0 * SAMPLE_PERIOD) / (period_ns / 2.0 + 0.173))) + 1;
  endfunction

  // Assertion time of a reset step. The first steps move the assertion across a sample write.
  // The last twelve place the release so that the next sample falls on edge 1 to 4 after it,
  // where edges 1 and 2 must drop the sample and edge 3 must take it as sample 0.
  function automatic realtime reset_step_time(int step);
    int late = step - sweep_steps();
    if (late < 0)
      return next_valid_edge($realtime + SAMPLE_PERIOD * 2.0) + sweep_offset(step);
    return next_valid_edge($realtime + SAMPLE_PERIOD * 6.0) -
           (real'(late / 3) + 0.2 + 0.3 * real'(late % 3)) * SAMPLE_PERIOD - RESET_LENGTH;
  endfunction

  function automatic string reset_step_name(int step);
    int late = step - sweep_steps();
    if (late < 0)
      return $sformatf("asserted %0.2f ns from a sample write", sweep_offset(step));
    return $sformatf("released with the next sample on edge %0d after release", late / 3 + 1);
  endfunction

  task automatic run_reset_core_test();
    realtime t = 0.0;
    read_id("reset_core.id");
    sample_from_case = 1'b0;
    sample_enable = 1'b1;
    rpt_mode = 1;
    for (int step = 0; step < sweep_steps() + 12; step++) begin
      stage = $sformatf("core reset %0d", step);
      push_cfg_group(0);
      traffic_on = 1'b1;
      core_cycles($urandom_range(400, 150));
      t = reset_step_time(step);
      core_reset_at(t, 1'b1);
      traffic_on = 1'b0;
      check_first_header("reset_core.first_header");
      check_sample_count("reset_core.sample_count");
      check_reset_registers("reset_core.registers");
      check(search_words.size() == 0, "reset_core.reports", "search report after a core reset");
      note($sformatf("core reset %0d %s checked, %0d background responses so far", step, reset_step_name(step),
                     traffic_responses));
    end

    // Replay from a reset whose first sample lands on the first edge after release
    stage = "core reset replay";
    push_cfg_group(0);
    traffic_on = 1'b1;
    core_cycles(300);
    t = next_valid_edge($realtime + 4.0 * SAMPLE_PERIOD) - 2.5 * SAMPLE_PERIOD - RESET_LENGTH;
    sample_from_case = 1'b1;
    core_reset_at(t, 1'b1);
    traffic_on = 1'b0;
    check_first_header("reset_core.replay_header");
    rpt_mode = 0;
    note("core reset replay of the case");
    replay_case(1, 1'b1, 1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Sample FIFO overflow

  // Send a sample on every sample_clk edge, eight times the DFE's rate, and leave the regular stream paused
  task automatic send_burst(int length);
    sample_enable = 1'b0;
    @(posedge sample_clk);
    burst_left = length;
    wait (burst_left == 0);
    @(posedge sample_clk);
  endtask

  // Judge a burst once the FIFO has drained. Every sample sent since taken_before is either in SAMPLE_COUNT
  // or counted as an overflow, and the bench count follows SAMPLE_COUNT from here on.
  task automatic check_burst(int unsigned taken_before, string label);
    logic [31:0] status = 32'd0;
    logic [31:0] cycles = 32'd0;
    logic [31:0] count = 32'd0;
    int sent = 0;
    int accepted = 0;
    int dropped = 0;
    real ideal = 0.0;
    core_cycles(12 * expected_sample_cycles());
    read_status(status, cycles, count, label);
    sent = int'(samples_taken - taken_before);
    accepted = int'(count - taken_before);
    dropped = int'(status[15:8]) - overflow_total;
    ideal = 8.0 + real'(sent) * SAMPLE_PERIOD / (real'(expected_sample_cycles()) * period_ns);
    note($sformatf("%s: %0d samples sent, %0d taken into the window (%0.1f by an ideal FIFO), overflow count %0d to %0d",
                   label, sent, accepted, ideal, overflow_total, status[15:8]));
    check(status[0] == 1'b0 && status[2:1] == 2'd0, label, $sformatf("STATUS %08h after the overflow", status));
    check(dropped >= 1 || overflow_total == 255, label,
          $sformatf("overflow count %0d after a burst of %0d samples", status[15:8], sent));

    // The read pointer reaches the write side through two sample_clk flops, so a freed entry is seen
    // up to three samples late and a burst may lose that many more than an ideal FIFO.
    check(real'(accepted) >= ideal - 4.0 && real'(accepted) <= ideal + 1.0, label,
          $sformatf("%0d of %0d burst samples taken, an eight-entry FIFO takes about %0.1f", accepted, sent, ideal));
    if (status[15:8] != 8'd255)
      check(dropped == sent - accepted, label,
            $sformatf("%0d samples lost but the overflow count rose by %0d", sent - accepted, dropped));
    else
      check(overflow_total + sent - accepted >= 255, label,
            $sformatf("overflow count held at 255 after only %0d overflows", overflow_total + sent - accepted));
    samples_taken = count;
    overflow_total = int'(status[15:8]);
  endtask

  task automatic expect_overflow_count(string label);
    logic [31:0] status = 32'd0;
    logic [31:0] cycles = 32'd0;
    logic [31:0] count = 32'd0;
    read_status(status, cycles, count, label);
    check(status[15:8] == 8'(overflow_total), label,
          $sformatf("overflow count %0d, expected %0d", status[15:8], overflow_total));
  endtask

  task automatic restart_samples();
    realtime t = next_valid_edge($realtime + 4.0 * SAMPLE_PERIOD) - 2.5 * SAMPLE_PERIOD - RESET_LENGTH;
    sample_enable = 1'b1;
    sample_reset_at(t);
  endtask

  task automatic run_overflow_checks();
    int status = 0;
    int candidates = 0;
    int unsigned taken_before = 0;
    longint confirm_sample = 0;

    // Overflow the FIFO with no search running
    stage = "overflow while idle";
    check_sample_count("overflow.idle");
    taken_before = samples_taken;
    send_burst(40);
    check_burst(taken_before, "overflow.idle");
    check(search_words.size() == 0, "overflow.idle", "search report from an overflow with no search running");

    // Abort a search in the dwell by an overflow
    stage = "overflow in the dwell";
    sample_from_case = 1'b1;
    restart_samples();
    expect_overflow_count("overflow.sample_reset");
    search_finished = 1'b0;
    start_search(0);
    wait_samples(start_t[0] + $urandom_range(search_dwell(0) * search_subframe_samples(0) - 1, 1));
    taken_before = samples_taken;
    fork
      finish_search(0, 3, 1'b1, status, candidates);
      send_burst(24);
    join
    check(candidates == 0, "overflow.dwell", $sformatf("%0d candidates from a search aborted in the dwell", candidates));
    check_burst(taken_before, "overflow.dwell");

    // Abort a search in confirmation by an overflow, with its reports held on the link
    stage = "overflow in the report";
    restart_samples();
    search_finished = 1'b0;
    start_search(0);
    confirm_sample = longint'(start_t[0]) + longint'(search_dwell(0) + 4) * search_subframe_samples(0) + 1;
    fork
      finish_search(0, 3, 1'b1, status, candidates);
      begin
        wait_samples(int'(confirm_sample));
        rpt_block = 1'b1;
        while (!(rpt_valid && rpt_data[31:24] == RPT_CANDIDATE))
          @(posedge core_clk);
        core_cycles($urandom_range(3000));
        taken_before = samples_taken;
        send_burst(24);
        core_cycles(20);
        rpt_block = 1'b0;
      end
    join
    note($sformatf("search aborted by an overflow in the report after %0d candidates", candidates));
    check(candidates >= 1 && candidates < 8, "overflow.report",
          $sformatf("%0d candidates from a search aborted in the report", candidates));
    check_burst(taken_before, "overflow.report");

    // Hold the count at 255
    stage = "overflow count limit";
    taken_before = samples_taken;
    send_burst(320);
    check_burst(taken_before, "overflow.limit");
    check(overflow_total == 255, "overflow.limit", $sformatf("overflow count %0d after a long burst", overflow_total));
    taken_before = samples_taken;
    send_burst(20);
    check_burst(taken_before, "overflow.limit");
    sample_enable = 1'b1;
  endtask

  // Send ABORT while confirmation reads the candidate memory for rank 1, one cycle later in each of four searches.
  // With the sample stream paused the confirmation timeline is fixed by the rank 0 report, so the four
  // aborts stop the memory read counter at four consecutive words. The rank 0 report of the following
  // search is compared with the case, which shows any read strobe issued outside a read pass.
  task automatic run_read_pass_aborts();
    int status = 0;
    int candidates = 0;
    int saved_mode = rpt_mode;
    longint confirm_sample = 0;
    rpt_mode = 0;
    sample_from_case = 1'b1;
    for (int offset = 0; offset < 4; offset++) begin
      stage = $sformatf("abort in a read pass, offset %0d", offset);
      restart_samples();
      search_finished = 1'b0;
      start_search(0);
      confirm_sample = longint'(start_t[0]) + longint'(search_dwell(0) + 4) * search_subframe_samples(0) + 1;
      fork
        finish_search(0, 1, 1'b1, status, candidates);
        begin
          wait_samples(int'(confirm_sample));
          sample_enable = 1'b0;
          while (!(rpt_valid && rpt_ready && rpt_data == {RPT_CANDIDATE, 8'd8, 16'd0}))
            @(posedge core_clk);
          core_cycles(READ_PASS_DELAY + offset);
          push_word({OP_ABORT, 24'd0});
        end
      join
      sample_enable = 1'b1;
      check(status == 1 && candidates == 1, "reset_sample.read_pass_abort",
            $sformatf("ABORT in the confirmation of rank 1 ended with status %0d after %0d candidates", status,
                      candidates));
    end
    rpt_mode = saved_mode;
  endtask

  task automatic run_reset_sample_test();
    realtime t = 0.0;
    int status = 0;
    int candidates = 0;
    longint confirm_sample = 0;
    read_id("reset_sample.id");
    push_cfg_group(0);
    wait_cmd_drained("reset_sample.cfg");
    sample_from_case = 1'b0;
    sample_enable = 1'b1;
    rpt_mode = 1;
    for (int step = 0; step < sweep_steps() + 12; step++) begin
      stage = $sformatf("sample reset %0d", step);
      traffic_on = 1'b1;
      core_cycles($urandom_range(400, 150));
      t = reset_step_time(step);
      sample_reset_at(t);
      core_cycles($urandom_range(60, 10));
      traffic_stop("reset_sample.links");
      check_sample_count("reset_sample.sample_count");
      check_case_registers(0, "reset_sample.registers");
      check(search_words.size() == 0, "reset_sample.reports", "search report without a search");
      note($sformatf("sample reset %0d %s checked, %0d background responses so far", step, reset_step_name(step),
                     traffic_responses));
    end

    // Abort a search in the dwell by a sample reset
    stage = "sample reset in the dwell";
    sample_from_case = 1'b1;
    t = next_valid_edge($realtime + 4.0 * SAMPLE_PERIOD) - 2.5 * SAMPLE_PERIOD - RESET_LENGTH;
    sample_reset_at(t);
    search_finished = 1'b0;
    start_search(0);
    fork
      finish_search(0, 2, 1'b1, status, candidates);
      begin
        wait_samples(start_t[0] + $urandom_range(search_dwell(0) * search_subframe_samples(0) - 1, 1));
        sample_reset_at(clear_of_edges($realtime + $urandom_range(300) * 1.0));
      end
    join
    check(candidates == 0, "reset_sample.dwell_abort", $sformatf("%0d candidates from a search aborted in the dwell",
                                                                candidates));
    check_sample_count("reset_sample.sample_count");
    check_case_registers(0, "reset_sample.registers");

    // Abort a search in its report by a sample reset
    stage = "sample reset in the report";
    search_finished = 1'b0;
    start_search(0);
    confirm_sample = longint'(start_t[0]) + longint'(search_dwell(0) + 4) * search_subframe_samples(0) + 1;
    fork
      finish_search(0, 2, 1'b1, status, candidates);
      begin
        wait_samples(int'(confirm_sample));
        rpt_block = 1'b1;
        while (!(rpt_valid && rpt_data[31:24] == RPT_CANDIDATE))
          @(posedge core_clk);
        core_cycles($urandom_range(3000));
        sample_reset_at(clear_of_edges($realtime + 1.0));
        core_cycles(20);
        rpt_block = 1'b0;
      end
    join
    note($sformatf("search aborted in the report after %0d candidates", candidates));
    check(candidates >= 1, "reset_sample.report_abort", "CANDIDATE report waiting on the link was not completed");
    check_case_registers(0, "reset_sample.registers");

    run_read_pass_aborts();
    run_overflow_checks();

    // Replay from a sample reset whose first sample lands on the first edge after release
    stage = "sample reset replay";
    t = next_valid_edge($realtime + 4.0 * SAMPLE_PERIOD) - 2.5 * SAMPLE_PERIOD - RESET_LENGTH;
    sample_reset_at(t);
    note("sample reset replay of the case");
    replay_case(1, 1'b1, 1'b0);

    // Clear the overflow count by a core reset
    stage = "core reset after overflows";
    core_reset_at($realtime + 1.0, 1'b1);
    check_first_header("overflow.core_reset");
    expect_reg(REG_STATUS, 32'd0, "overflow.core_reset");
  endtask

  task automatic run_reset_both_test();
    realtime t = 0.0;
    realtime offset = 0.0;
    int activity = 0;
    int searches_left = 2;
    longint span = 0;
    read_id("reset_both.id");
    sample_enable = 1'b1;
    for (int round = 0; round < 5; round++) begin
      activity = $urandom_range(2);
      if (activity == 1 && searches_left == 0)
        activity = 0;
      if (activity == 1)
        searches_left--;
      offset = (round == 0) ? 0.0 : real'($urandom_range(300)) - 150.0;
      stage = $sformatf("both resets %0d, activity %0d", round, activity);
      push_cfg_group(0);
      wait_cmd_drained("reset_both.cfg");
      rpt_mode = $urandom_range(2);
      if (activity == 0) begin
        sample_from_case = 1'b0;
        traffic_on = 1'b1;
        core_cycles($urandom_range(3000, 100));
      end else if (activity == 1) begin
        sample_from_case = 1'b1;
        t = next_valid_edge($realtime + 4.0 * SAMPLE_PERIOD) - 2.5 * SAMPLE_PERIOD - RESET_LENGTH;
        sample_reset_at(t);
        search_finished = 1'b0;
        start_search(0);
        span = longint'(search_dwell(0) + 4) * search_subframe_samples(0) + 400;
        traffic_on = ($urandom_range(1) == 1);
        wait_samples(start_t[0] + int'($urandom_range(int'(span))));
      end else begin
        sample_from_case = 1'b0;
        rpt_block = 1'b1;
        for (int j = 0; j < 6; j++)
          push_word({OP_READ_STATUS, 24'd0});
        cmd_gap_percent = 30;
        for (int j = 0; j < 4; j++) begin
          push_word({OP_WRITE_CODE, 8'd2, 16'(j)});
          push_word($urandom);
          push_word($urandom);
        end
        core_cycles($urandom_range(80, 5));
      end
      t = clear_of_edges($realtime + 160.0 + real'($urandom_range(500)) / 100.0);
      fork
        core_reset_at(t, 1'b1);
        sample_reset_at(t + offset);
      join
      rpt_block = 1'b0;
      cmd_gap_percent = 0;
      rpt_mode = 0;
      check_first_header("reset_both.first_header");
      wait_until($realtime + 3.0 * SAMPLE_PERIOD);
      check_sample_count("reset_both.sample_count");
      check_reset_registers("reset_both.registers");
      core_cycles(200);
      check(search_words.size() == 0, "reset_both.reports", "search report after both resets");
      note($sformatf("both resets %0d, sample reset %0.1f ns after the core reset, checked", round, offset));
    end

    // Replay from both resets together, first sample on the first edge after release
    stage = "both resets replay";
    sample_from_case = 1'b1;
    t = next_valid_edge($realtime + 4.0 * SAMPLE_PERIOD) - 2.5 * SAMPLE_PERIOD - RESET_LENGTH;
    fork
      core_reset_at(t, 1'b1);
      sample_reset_at(t);
    join
    check_first_header("reset_both.replay_header");
    note("replay of the case after both resets");
    replay_case(1, 1'b1, 1'b1);
  endtask

  // Link run tasks
  task automatic framing_probe(string label);
    expect_reg(REG_ID, {24'h435301, 8'(lanes)}, label);
  endtask

  task automatic malformed(logic [31:0] header, int payload, logic [7:0] code, string label);
    push_word(header);
    for (int j = 0; j < payload; j++)
      push_word({OP_READ_REG, 8'd0, 16'(j % 8)});
    expect_error(code, header, label);
    framing_probe(label);
  endtask

  task automatic set_search_config(int subframe, int window_start, int window_chips, int dwell);
    write_reg(REG_SUBFRAME_CHIPS, 32'(subframe));
    write_reg(REG_WINDOW_START, 32'(window_start));
    write_reg(REG_WINDOW_CHIPS, 32'(window_chips));
    write_reg(REG_DWELL, 32'(dwell));
    wait_cmd_drained("link.config");
  endtask

  task automatic restore_defaults();
    for (int a = 1; a <= 7; a++)
      write_reg(16'(a), reg_reset[a]);
    wait_cmd_drained("link.defaults");
  endtask

  task automatic start_link_search(int s, int unsigned lead);
    logic [31:0] count = 32'd0;
    read_reg(REG_SAMPLE_COUNT, count, "link.count");
    start_t[s] = count + lead;
    push_word({OP_START, 8'd1, 16'd0});
    push_word(start_t[s]);
    wait_cmd_drained("link.start");
  endtask

  task automatic run_link_test();
    logic [31:0] value = 32'd0;
    logic [31:0] status = 32'd0;
    logic [31:0] cycles = 32'd0;
    logic [31:0] count = 32'd0;
    int result = 0;
    int candidates = 0;
    int accepted = 0;
    longint headers_before = 0;
    logic [31:0] link_values[0:7] = '{32'd0, 32'd256, 32'd0, 32'd128, 32'd1, 32'd3, 32'd0, 32'd8};

    stage = "link registers";
    sample_from_case = 1'b0;
    sample_enable = 1'b1;
    check_reset_registers("link.reset_values");

    // Check writable bits and read-back
    for (int a = 1; a <= 7; a++) begin
      write_reg(16'(a), 32'hFFFF_FFFF);
      expect_reg(16'(a), reg_mask[a], "link.write_mask");
      write_reg(16'(a), 32'h5A5A_5A5A ^ 32'(a * 32'h1111));
      expect_reg(16'(a), (32'h5A5A_5A5A ^ 32'(a * 32'h1111)) & reg_mask[a], "link.write_value");
    end
    restore_defaults();

    // Refuse writes to read-only registers
    for (int a = 0; a <= 10; a++) begin
      if (a >= 1 && a <= 7)
        continue;
      malformed({OP_WRITE_REG, 8'd1, 16'(a)}, 1, 8'd5, "link.read_only");
    end
    expect_reg(REG_ID, {24'h435301, 8'(lanes)}, "link.read_only");
    expect_reg(REG_STATUS, 32'd0, "link.read_only");

    // Refuse arguments out of range
    stage = "link arguments";
    malformed({OP_READ_REG, 8'd0, 16'h000B}, 0, 8'd3, "link.range");
    malformed({OP_READ_REG, 8'd0, 16'hFFFF}, 0, 8'd3, "link.range");
    malformed({OP_WRITE_REG, 8'd1, 16'h000B}, 1, 8'd3, "link.range");
    malformed({OP_WRITE_REG, 8'd1, 16'h8001}, 1, 8'd3, "link.range");
    malformed({OP_READ_BIN, 8'd0, 16'd6400}, 0, 8'd3, "link.range");
    malformed({OP_READ_BIN, 8'd0, 16'hFFFF}, 0, 8'd3, "link.range");
    malformed({OP_WRITE_CODE, 8'd2, 16'd32}, 2, 8'd3, "link.range");
    push_word({OP_READ_BIN, 8'd0, 16'd6399});
    take_response("link.range");
    check(resp_header == {RPT_BIN_DATA, 8'd1, 16'd6399}, "link.range",
          $sformatf("READ_BIN 6399 answered by %08h %08h", resp_header, resp_data[0]));

    // Discard the payload of unknown opcodes
    stage = "link unknown opcodes";
    malformed({8'h00, 8'd0, 16'h0001}, 0, 8'd1, "link.unknown");
    malformed({8'h08, 8'd2, 16'h0000}, 2, 8'd1, "link.unknown");
    malformed({8'h7F, 8'd1, 16'h1234}, 1, 8'd1, "link.unknown");
    malformed({8'h81, 8'd3, 16'h0001}, 3, 8'd1, "link.unknown");
    malformed({8'hFF, 8'd255, 16'hFFFF}, 255, 8'd1, "link.unknown");

    // Refuse wrong lengths
    stage = "link lengths";
    malformed({OP_WRITE_REG, 8'd0, REG_SUBFRAME_CHIPS}, 0, 8'd2, "link.length");
    malformed({OP_WRITE_REG, 8'd2, REG_SUBFRAME_CHIPS}, 2, 8'd2, "link.length");
    malformed({OP_READ_REG, 8'd1, REG_SUBFRAME_CHIPS}, 1, 8'd2, "link.length");
    malformed({OP_WRITE_CODE, 8'd1, 16'd0}, 1, 8'd2, "link.length");
    malformed({OP_WRITE_CODE, 8'd3, 16'd0}, 3, 8'd2, "link.length");
    malformed({OP_READ_BIN, 8'd1, 16'd0}, 1, 8'd2, "link.length");
    malformed({OP_START, 8'd0, 16'd0}, 0, 8'd2, "link.length");
    malformed({OP_START, 8'd2, 16'd0}, 2, 8'd2, "link.length");
    malformed({OP_ABORT, 8'd1, 16'd0}, 1, 8'd2, "link.length");
    malformed({OP_READ_STATUS, 8'd3, 16'd0}, 3, 8'd2, "link.length");

    // Refuse writes to CARRIER_STEP right after an accepted write, whose value is still in the payload register
    write_reg(REG_MARGIN, 32'h0000_002A);
    malformed({OP_WRITE_REG, 8'd0, REG_CARRIER_STEP}, 0, 8'd2, "link.length");
    malformed({OP_WRITE_REG, 8'd1, 16'h000E}, 1, 8'd3, "link.range");
    expect_reg(REG_CARRIER_STEP, reg_reset[6], "link.refused_write");
    write_reg(REG_MARGIN, reg_reset[7]);
    read_status(status, cycles, count, "link.length");
    check(status == 32'd0, "link.length", $sformatf("STATUS %08h after refused commands", status));

    // Refuse invalid configurations at START
    stage = "link configuration";
    begin
      int bad[5][4] = '{'{255, 0, 128, 1}, '{6401, 0, 128, 1}, '{256, 0, 127, 1}, '{256, 129, 128, 1},
                        '{256, 0, 128, 16}};
      for (int j = 0; j < 5; j++) begin
        set_search_config(bad[j][0], bad[j][1], bad[j][2], bad[j][3]);
        read_reg(REG_SAMPLE_COUNT, count, "link.config");
        push_word({OP_START, 8'd1, 16'd0});
        push_word(count + 200);
        expect_error(8'd6, {OP_START, 8'd1, 16'd0}, "link.config");
        read_status(status, cycles, count, "link.config");
        check(status[0] == 1'b0, "link.config", "search running after a refused START");
      end
    end

    // Refuse a late START
    stage = "link late start";
    set_search_config(256, 0, 128, 1);
    cfg_shadow[0][1] = 32'd256;
    cfg_shadow[0][2] = 32'd0;
    cfg_shadow[0][3] = 32'd128;
    cfg_shadow[0][4] = 32'd1;
    wait_samples(40);
    read_reg(REG_SAMPLE_COUNT, count, "link.late");
    for (int j = 0; j < 4; j++) begin
      value = (j == 0) ? count : (j == 1) ? count + 1 : (j == 2) ? count - 10 : count + 32'h8000_0000 + 32'd100;
      push_word({OP_START, 8'd1, 16'd0});
      push_word(value);
      expect_error(8'd7, {OP_START, 8'd1, 16'd0}, "link.late");
    end
    read_status(status, cycles, count, "link.late");
    check(status[0] == 1'b0, "link.late", "search running after a late START");

    // Ignore ABORT while idle
    push_word({OP_ABORT, 24'd0});
    framing_probe("link.abort_idle");

    // Refuse changes while a search runs, then abort it
    stage = "link busy";
    search_finished = 1'b0;
    start_link_search(0, 30);
    read_status(status, cycles, count, "link.busy");
    check(status[0] == 1'b1, "link.busy", $sformatf("STATUS %08h after START", status));

    // Put an accepted command before each refused write, so that no refusal rests on the previous one
    for (int a = 1; a <= 7; a++) begin
      framing_probe("link.busy");
      push_word({OP_WRITE_REG, 8'd1, 16'(a)});
      push_word(32'd300 + 32'(a));
      expect_error(8'd4, {OP_WRITE_REG, 8'd1, 16'(a)}, "link.busy");
    end
    expect_reg(REG_SUBFRAME_CHIPS, 32'd256, "link.busy");
    expect_reg(REG_WINDOW_CHIPS, 32'd128, "link.busy");
    expect_reg(REG_DWELL, 32'd1, "link.busy");
    expect_reg(REG_WINDOW_START, 32'd0, "link.busy");
    expect_reg(REG_LEAK, reg_reset[5], "link.busy");
    expect_reg(REG_CARRIER_STEP, reg_reset[6], "link.busy");
    expect_reg(REG_MARGIN, reg_reset[7], "link.busy");
    push_word({OP_WRITE_CODE, 8'd2, 16'd5});
    push_word(32'hFFFF_0000);
    push_word(32'h0000_FFFF);
    expect_error(8'd4, {OP_WRITE_CODE, 8'd2, 16'd5}, "link.busy");
    read_reg(REG_SAMPLE_COUNT, count, "link.busy");
    push_word({OP_START, 8'd1, 16'd0});
    push_word(count + 5000);
    expect_error(8'd4, {OP_START, 8'd1, 16'd0}, "link.busy");
    push_word({OP_READ_BIN, 8'd0, 16'd17});
    take_response("link.busy");
    check(resp_header == {RPT_BIN_DATA, 8'd1, 16'd17}, "link.busy", $sformatf("READ_BIN answered by %08h", resp_header));
    push_word({OP_ABORT, 24'd0});
    finish_search(0, 1, 1'b0, result, candidates);
    check(result == 1, "link.abort", $sformatf("SEARCH_END status %0d after ABORT", result));
    read_status(status, cycles, count, "link.abort");
    check(status[0] == 1'b0, "link.abort", $sformatf("STATUS %08h after ABORT", status));
    push_word({OP_ABORT, 24'd0});
    framing_probe("link.abort_idle");

    // Run a whole search under long report stalls, with commands between its reports
    stage = "link search under back-pressure";
    search_finished = 1'b0;
    rpt_mode = 2;
    start_link_search(0, 20);
    fork
      begin
        finish_search(0, 0, 1'b0, result, candidates);
        search_finished = 1'b1;
      end
      begin
        while (!search_finished) begin
          core_cycles($urandom_range(1200, 200));
          if (!search_finished)
            expect_reg(REG_WINDOW_CHIPS, 32'd128, "link.interleave");
        end
      end
    join
    check(result == 0 && candidates == 8, "link.search",
          $sformatf("search ended with status %0d and %0d candidates", result, candidates));
    rpt_mode = 0;

    // Abort while the candidates wait on the report link
    stage = "link abort in the report";
    search_finished = 1'b0;
    start_link_search(0, 20);
    wait_samples(start_t[0] + 5 * 512 + 1);
    rpt_block = 1'b1;
    core_cycles(3000);
    push_word({OP_ABORT, 24'd0});
    core_cycles(200);
    rpt_block = 1'b0;
    finish_search(0, 1, 1'b0, result, candidates);
    note($sformatf("ABORT in the report phase after %0d candidates", candidates));
    check(result == 1 && candidates < 8, "link.abort_report",
          $sformatf("status %0d after %0d candidates", result, candidates));

    // Fill the report queue, then check that nothing is lost or reordered
    stage = "link report queue";
    rpt_block = 1'b1;
    core_cycles(4);
    headers_before = headers_accepted;
    for (int j = 0; j < 20; j++)
      push_word({OP_READ_REG, 8'd0, 16'(1 + j % 7)});
    core_cycles(600);
    accepted = int'(headers_accepted - headers_before);
    note($sformatf("%0d command headers taken while the report link was stalled", accepted));
    check(accepted >= 9 && accepted <= 10, "link.queue_full",
          $sformatf("%0d headers taken with the report link stalled, 9 expected from a 16-word queue", accepted));
    rpt_mode = 1;
    rpt_block = 1'b0;
    for (int j = 0; j < 20; j++) begin
      take_response("link.queue_order");
      check(resp_header == {RPT_REG_DATA, 8'd1, 16'(1 + j % 7)} && resp_data[0] == link_values[1 + j % 7],
            "link.queue_order", $sformatf("response %0d is %08h %08h", j, resp_header, resp_data[0]));
    end
    rpt_mode = 0;

    // Reset the core after each word of a command packet
    stage = "link command cut by reset";
    for (int cut = 1; cut <= 3; cut++) begin
      push_word({OP_WRITE_CODE, 8'd2, 16'd3});
      if (cut >= 2)
        push_word({OP_READ_REG, 8'd0, REG_DWELL});
      if (cut >= 3)
        push_word({OP_READ_REG, 8'd0, REG_LEAK});
      wait_cmd_drained("link.cmd_cut");
      core_cycles($urandom_range(3));
      core_reset_at($realtime + 1.0, 1'b1);
      check_first_header("link.cmd_cut");
      expect_silence("link.cmd_cut", 50);
    end
    for (int cut = 1; cut <= 2; cut++) begin
      push_word({OP_WRITE_REG, 8'd1, REG_DWELL});
      if (cut >= 2)
        push_word(32'd9);
      wait_cmd_drained("link.cmd_cut");
      core_reset_at($realtime + 1.0, 1'b1);
      check_first_header("link.cmd_cut");
      expect_reg(REG_DWELL, 32'd4, "link.cmd_cut");
    end

    // Reset the core after each word of a report packet
    stage = "link report cut by reset";
    for (int cut = 1; cut <= 3; cut++) begin
      rpt_block = 1'b1;
      push_word({OP_READ_STATUS, 24'd0});
      wait_cmd_drained("link.rpt_cut");
      core_cycles(20);
      rpt_block = 1'b0;
      rpt_budget = cut;
      rpt_mode = 3;
      core_cycles(20);
      core_reset_at($realtime + 1.0, 1'b1);
      rpt_mode = 0;
      rpt_budget = 0;
      check_first_header("link.rpt_cut");
      expect_silence("link.rpt_cut", 50);
    end
    rpt_block = 1'b1;
    push_word({OP_READ_REG, 8'd0, REG_ID});
    wait_cmd_drained("link.rpt_cut");
    core_cycles(20);
    rpt_block = 1'b0;
    rpt_budget = 1;
    rpt_mode = 3;
    core_cycles(20);
    core_reset_at($realtime + 1.0, 1'b1);
    rpt_mode = 0;
    rpt_budget = 0;
    check_first_header("link.rpt_cut");
    framing_probe("link.end");
  endtask

  // Report back-pressure of a search run: none, random, or long stretches
  function automatic int stall_mode();
    if (test_name == "workload")
      return 0;
    if (test_name == "binread")
      return 1;
    case (case_name)
      "normal":    return 0;
      "random_1":  return 1;
      "random_2":  return 2;
      "quadruple": return 2;
      default:     return 1;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_path));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    fork
      run_core_clock();
      run_sample_clock();
      run_traffic();
    join_none
    note($sformatf("run %s, case '%s', core period %0.3f ns, sample period %0.3f ns, seed %0d", test_name, case_path,
                   period_ns, SAMPLE_PERIOD, seed));

    if (case_path != "")
      load_case(case_path);
    else if (test_name != "link")
      abandon("case.missing", $sformatf("run %s needs +case", test_name));

    // Set the watchdog from the length of the case
    watchdog_ns = 15.0e6;
    if (case_loaded) begin
      longint last = 0;
      for (int s = 0; s < search_count; s++)
        last = longint'(start_t[s]) + longint'(search_dwell(s) + 4) * search_subframe_samples(s);
      watchdog_ns = 4.0e6 + real'(last) * 8.0 * SAMPLE_PERIOD *
                    ((test_name == "reset_sample") ? 12.0 : (test_name == "reset_both") ? 5.0 : 2.0);
    end
    fork
      begin
        #(watchdog_ns);
        abandon("watchdog", $sformatf("run still going after %0.3f ms", watchdog_ns / 1.0e6));
      end
    join_none

    initial_reset();
    run_go = 1'b1;
    if (test_name inside {"workload", "search", "binread", "reset_core", "reset_sample", "reset_both", "link"})
      wait (run_done);
    else
      fail("run.name", $sformatf("unknown run %s", test_name));
    core_cycles(50);
    check(response_words.size() == 0 && search_words.size() == 0, "run.leftover",
          $sformatf("%0d response and %0d search words never consumed", response_words.size(), search_words.size()));
    finish_run();
  end

  // Each run has its own process. Verilator expands every task call in place, and a single
  // process holding all runs takes many minutes to compile.
  initial begin
    wait (run_go);
    if (test_name inside {"workload", "search", "binread"}) begin
      rpt_mode = stall_mode();
      run_search_test();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "reset_core") begin
      run_reset_core_test();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "reset_sample") begin
      run_reset_sample_test();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "reset_both") begin
      run_reset_both_test();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "link") begin
      run_link_test();
      run_done = 1'b1;
    end
  end

endmodule
