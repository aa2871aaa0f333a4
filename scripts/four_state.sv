// Four-state run with traffic

`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD = 8.68;
  localparam real SAMPLE_PERIOD = 48.828;
  localparam real SAMPLE_PHASE = 7.319;
  localparam real RESET_LENGTH = 200.0;
  localparam real RELEASE_OFFSET = 3.1;
  localparam int SETTLE_CYCLES = 2;
  localparam int IDLE_CYCLES = 200;
  localparam int TAIL_CYCLES = 300;
  localparam int RESPONSE_CYCLES = 20000;
  localparam int STOP_AFTER_FAIL = 100;

  // Search over a 128-chip window, aborted once the dwell has written every bin of it
  // A whole search needs more than 130,000 core cycles, and Icarus runs about 150 a second on the final netlist,
  // so the search is aborted to bring SEARCH_END early. No CANDIDATE report is judged.
  localparam int SUBFRAME_CHIPS = 256;
  localparam int WINDOW_START = 0;
  localparam int WINDOW_CHIPS = 128;
  localparam int DWELL = 1;
  localparam int LEAK = 3;
  localparam int CARRIER_STEP = 8;
  localparam int MARGIN = 8;
  localparam int START_LEAD = 16;
  localparam int STATUS_EVERY = 64;
  localparam int REFUSED_AT = 40;
  localparam int EARLY_BINS_AT = 48;
  localparam int ABORT_AT = 288;
  localparam int END_BY = 400;

  // Report sink: ready three cycles in four, with a stall over each burst of bin reads
  localparam int EARLY_BINS = 8;
  localparam int LATE_BINS = 16;
  localparam int STALL_CYCLES = 160;

  localparam logic [7:0] OP_WRITE_REG = 8'h01;
  localparam logic [7:0] OP_READ_REG = 8'h02;
  localparam logic [7:0] OP_WRITE_CODE = 8'h03;
  localparam logic [7:0] OP_READ_BIN = 8'h04;
  localparam logic [7:0] OP_START = 8'h05;
  localparam logic [7:0] OP_ABORT = 8'h06;
  localparam logic [7:0] OP_READ_STATUS = 8'h07;
  localparam logic [7:0] RPT_REG_DATA = 8'h81;
  localparam logic [7:0] RPT_BIN_DATA = 8'h82;
  localparam logic [7:0] RPT_STATUS = 8'h83;
  localparam logic [7:0] RPT_CANDIDATE = 8'h90;
  localparam logic [7:0] RPT_SEARCH_END = 8'h91;
  localparam logic [7:0] RPT_ERROR = 8'hE0;
  localparam logic [15:0] REG_ID = 16'h00;
  localparam logic [15:0] REG_CARRIER_STEP = 16'h06;
  localparam logic [15:0] REG_SAMPLE_CYCLES = 16'h09;
  localparam logic [15:0] REG_SAMPLE_COUNT = 16'h0A;
  localparam logic [15:0] ERROR_BUSY = 16'd4;
  localparam logic [15:0] END_ABORTED = 16'd1;

  // Hold every data input at X while its valid or scan_en is low
  logic        core_clk = 1'b0;
  logic        sample_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        sample_rst_n = 1'b0;
  logic        cmd_valid = 1'b0;
  logic [31:0] cmd_data = 'x;
  logic        rpt_ready = 1'b0;
  logic        smp_valid = 1'b0;
  logic [3:0]  smp_i = 'x;
  logic [3:0]  smp_q = 'x;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 'x;
  wire         cmd_ready;
  wire         rpt_valid;
  wire  [31:0] rpt_data;
  wire  [7:0]  scan_out;

  cleavers_cs dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_ready(cmd_ready),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_ready(rpt_ready),
    .sample_clk(sample_clk),
    .sample_rst_n(sample_rst_n),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #(SAMPLE_PHASE);
    forever #(SAMPLE_PERIOD / 2) sample_clk = ~sample_clk;
  end

  // Release both resets together, off either clock's edge
  initial begin
    #(RESET_LENGTH + RELEASE_OFFSET);
    core_rst_n = 1'b1;
    sample_rst_n = 1'b1;
    $display("four_state: both resets released at %0.3f ns", $realtime);
  end

  function automatic logic [31:0] xorshift(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Drive one random sample in eight sample clocks, on the falling edge
  bit          samples_on = 1'b0;
  int          cadence = 0;
  int          samples_sent = 0;
  logic [31:0] sample_random = 32'h1f2e_3d4c;

  always @(negedge sample_clk) begin
    if (samples_on && cadence == 0) begin
      sample_random = xorshift(sample_random);
      smp_valid = 1'b1;
      {smp_i, smp_q} = sample_random[7:0];
      samples_sent++;
    end else begin
      smp_valid = 1'b0;
      {smp_i, smp_q} = 'x;
    end
    cadence = (cadence + 1) % 8;
  end

  // Record the handshakes as the rising edge sees them
  bit          cmd_moved = 1'b0;
  bit          rpt_moved = 1'b0;
  logic [31:0] rpt_word;
  int          cmd_waits = 0;
  int          rpt_waits = 0;

  always @(posedge core_clk) begin
    cmd_moved = cmd_valid === 1'b1 && cmd_ready === 1'b1;
    rpt_moved = rpt_valid === 1'b1 && rpt_ready === 1'b1;
    rpt_word = rpt_data;
    if (cmd_valid === 1'b1 && cmd_ready === 1'b0) cmd_waits++;
    if (rpt_valid === 1'b1 && rpt_ready === 1'b0) rpt_waits++;
  end

  // Command source and report sink
  logic [31:0] cmd_queue[$];
  logic [31:0] link_random = 32'h6a09_e667;
  int          cmd_packets = 0;
  int          cmd_left = 0;
  int          start_samples = -1;
  int          stall_left = 0;
  int          report_words = 0;
  int          expected_words = 0;
  int          packet_left = 0;
  int          packet_index = 0;
  logic [31:0] packet[0:8];
  int          errors_seen = 0;
  logic [31:0] error_packet[0:1];
  bit          search_ended = 1'b0;
  logic [31:0] search_end[0:2];
  int          bad_framing = 0;

  function automatic int report_length(logic [7:0] kind);
    case (kind)
      RPT_REG_DATA, RPT_BIN_DATA, RPT_ERROR: return 1;
      RPT_STATUS: return 3;
      RPT_CANDIDATE: return 8;
      RPT_SEARCH_END: return 2;
      default: return -1;
    endcase
  endfunction

  // Parse no further once a header is bad, because the packet boundaries are lost
  task automatic take_report(logic [31:0] word);
    report_words++;
    if (bad_framing > 0)
      return;
    if (packet_left == 0) begin
      packet_index = 0;
      if ($isunknown(word) || report_length(word[31:24]) != int'(word[23:16])) begin
        bad_framing++;
        $display("four_state: FAIL at %0.3f ns report header %h has an unknown type or a wrong length", $realtime, word);
        return;
      end
      packet_left = int'(word[23:16]);
    end else begin
      packet_left--;
    end
    packet[packet_index] = word;
    packet_index++;
    if (packet_left != 0)
      return;

    // Keep the packets that the verdict looks at
    if (packet[0][31:24] == RPT_SEARCH_END) begin
      search_ended = 1'b1;
      for (int j = 0; j < 3; j++)
        search_end[j] = packet[j];
      $display("four_state: SEARCH_END %h %h %h at %0.3f ns", packet[0], packet[1], packet[2], $realtime);
    end
    if (packet[0][31:24] == RPT_ERROR) begin
      errors_seen++;
      for (int j = 0; j < 2; j++)
        error_packet[j] = packet[j];
      $display("four_state: ERROR %h for command %h at %0.3f ns", packet[0], packet[1], $realtime);
    end
  endtask

  // Queue a command, and count the report words that its response will bring
  task automatic send(logic [31:0] header);
    cmd_queue.push_back(header);
    case (header[31:24])
      OP_READ_REG, OP_READ_BIN: expected_words += 2;
      OP_READ_STATUS: expected_words += 4;
      default: ;
    endcase
  endtask

  task automatic send_payload(logic [31:0] word);
    cmd_queue.push_back(word);
  endtask

  task automatic write_reg(logic [15:0] address, int value);
    send({OP_WRITE_REG, 8'd1, address});
    send_payload(32'(value));
  endtask

  always @(negedge core_clk) begin
    if (core_rst_n) begin

      // Retire the words that moved
      if (rpt_moved)
        take_report(rpt_word);
      if (cmd_moved) begin
        if (cmd_left == 0) begin
          cmd_packets++;
          cmd_left = int'(cmd_data[23:16]);
          if (cmd_data[31:24] == OP_START)
            start_samples = samples_sent;
        end else begin
          cmd_left--;
        end
        void'(cmd_queue.pop_front());
        cmd_valid = 1'b0;
        cmd_data = 'x;
      end

      // Present the next word after a gap in one cycle of four
      link_random = xorshift(link_random);
      if (!cmd_valid && cmd_queue.size() != 0 && link_random[3:2] != 2'b00) begin
        cmd_valid = 1'b1;
        cmd_data = cmd_queue[0];
      end
      if (stall_left > 0) begin
        stall_left--;
        rpt_ready = 1'b0;
      end else begin
        rpt_ready = link_random[1:0] != 2'b00;
      end
    end
  end

`ifdef FORCE_X_REPORT
  // Spoil one report word of the search to prove the check
  initial begin
    wait (start_samples >= 0);
    do @(negedge core_clk); while (rpt_valid !== 1'b1);
    force dut.rpt_data[13] = 1'bx;
    $display("four_state: rpt_data[13] forced to X at %0.3f ns while rpt_valid is high", $realtime);
    do @(negedge core_clk); while (!rpt_moved);
    release dut.rpt_data[13];
  end
`endif

  // Judge cmd_ready, rpt_valid and scan_out on every core cycle, rpt_data while rpt_valid is high
  int during_reset = 0;
  int after_release = 0;
  int bad_reset = 0;
  int bad_release = 0;
  int bad_data = 0;
  int since_fail = -1;

  function automatic string unknown_bits(logic [31:0] word);
    string text = "";
    for (int b = 31; b >= 0; b--)
      if ($isunknown(word[b]))
        text = {text, $sformatf(" %0d", b)};
    return text;
  endfunction

  task automatic judge(input bit released);
    logic [9:0] control;
    control = {cmd_ready, rpt_valid, scan_out};
    if ($isunknown(control)) begin
      if (released) bad_release++;
      else bad_reset++;
      if (released ? bad_release <= 5 : bad_reset <= 5)
        $display("four_state: FAIL at %0.3f ns cmd_ready %b rpt_valid %b scan_out %b", $realtime, cmd_ready, rpt_valid,
                 scan_out);
    end
    if (rpt_valid === 1'b1 && $isunknown(rpt_data)) begin
      bad_data++;
      if (bad_data <= 5)
        $display("four_state: FAIL at %0.3f ns rpt_data %h while rpt_valid is high, unknown bits%s", $realtime,
                 rpt_data, unknown_bits(rpt_data));
    end
    if (released) after_release++;
    else during_reset++;
  endtask

  initial begin
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    forever begin
      judge(core_rst_n);
      @(negedge core_clk);
    end
  end

  // Stop soon after the first failure, because the rest of the run would take minutes and show nothing new
  always @(negedge core_clk) begin
    if (since_fail >= 0)
      since_fail++;
    else if (bad_reset + bad_release + bad_data + bad_framing > 0)
      since_fail = 0;
    if (since_fail == STOP_AFTER_FAIL) begin
      $display("four_state: FAIL, stopped %0d cycles after the first failure, at sample %0d with %0d report words seen",
               STOP_AFTER_FAIL, samples_sent, report_words);
      $display("four_state: %0d cycles in reset and %0d after release with an unknown control, %0d unknown report words",
               bad_reset, bad_release, bad_data);
      $finish_and_return(1);
    end
  end

  task automatic progress(string label);
    $display("four_state: %s at %0.1f us, %0d cycles, %0d commands, %0d samples, %0d report words", label,
             $realtime / 1000.0, after_release, cmd_packets, samples_sent, report_words);
    $fflush();
  endtask

  task automatic give_up(string text);
    $display("four_state: FAIL, %s", text);
    $finish_and_return(1);
  endtask

  // Wait for the queue to drain and every expected word to arrive
  task automatic settle(string label);
    for (int cycles = 0; cmd_queue.size() != 0 || report_words < expected_words; cycles++) begin
      if (cycles == RESPONSE_CYCLES)
        give_up($sformatf("%s: %0d command words queued and %0d of %0d report words after %0d cycles", label,
                          cmd_queue.size(), report_words, expected_words, cycles));
      @(negedge core_clk);
    end
  endtask

  task automatic wait_sample(int number);
    while (samples_sent < number)
      @(negedge core_clk);
  endtask

  initial begin
    logic [31:0] code_random;
    logic [31:0] start_sample;
    int next_status;
    int failed;

    // Reset, then idle with the data inputs at X
    wait (core_rst_n);
    $display("four_state: %0d core cycles judged in reset, %0d with an unknown output", during_reset, bad_reset);
    repeat (IDLE_CYCLES) @(negedge core_clk);
    $display("four_state: %0d idle core cycles judged after release, %0d with an unknown output", after_release,
             bad_release);

    // Check that the core came out of reset at all
    if (cmd_ready !== 1'b1)
      give_up($sformatf("cmd_ready is %b after release, so the core never left reset", cmd_ready));

    // Configure the search and a random code table
    samples_on = 1'b1;
    send({OP_READ_REG, 8'd0, REG_ID});
    write_reg(16'h01, SUBFRAME_CHIPS);
    write_reg(16'h02, WINDOW_START);
    write_reg(16'h03, WINDOW_CHIPS);
    write_reg(16'h04, DWELL);
    write_reg(16'h05, LEAK);
    write_reg(16'h06, CARRIER_STEP);
    write_reg(16'h07, MARGIN);
    code_random = 32'h3c6e_f372;
    for (int code = 0; code < 32; code++) begin
      send({OP_WRITE_CODE, 8'd2, 16'(code)});
      repeat (2) begin
        code_random = xorshift(code_random);
        send_payload(code_random);
      end
    end
    send({OP_READ_STATUS, 24'd0});
    settle("configuration");
    progress("configured");

    // Start the search a few samples ahead
    start_sample = samples_sent + START_LEAD;
    send({OP_START, 8'd1, 16'd0});
    send_payload(start_sample);
    settle("START");
    if (start_samples + 2 > int'(start_sample))
      give_up($sformatf("START taken at sample %0d, too late for T %0d", start_samples, start_sample));
    progress($sformatf("START with T %0d taken", start_sample));

    // Read status on the way, send one refused write, read bins already written, then abort
    next_status = start_sample + STATUS_EVERY;
    for (int number = start_sample; number <= start_sample + ABORT_AT; number++) begin
      wait_sample(number);
      // CARRIER_STEP is refused during a search in every interface revision
      if (number == start_sample + REFUSED_AT) begin
        write_reg(REG_CARRIER_STEP, 1);
        expected_words += 2;
      end
      if (number == start_sample + EARLY_BINS_AT) begin
        stall_left = STALL_CYCLES;
        for (int j = 0; j < EARLY_BINS; j++)
          send({OP_READ_BIN, 8'd0, 16'(WINDOW_START + j)});
      end
      if (number == next_status) begin
        send({OP_READ_STATUS, 24'd0});
        send({OP_READ_REG, 8'd0, REG_SAMPLE_COUNT});
        progress("searching");
        next_status += STATUS_EVERY;
      end
    end
    send({OP_ABORT, 24'd0});
    expected_words += 3;
    while (!search_ended) begin
      if (samples_sent > start_sample + END_BY)
        give_up($sformatf("no SEARCH_END by sample %0d", samples_sent));
      @(negedge core_clk);
    end
    progress("search ended");

    // Read back bins across the window into a stalled sink, so that the report queue fills
    stall_left = STALL_CYCLES;
    for (int j = 0; j < LATE_BINS; j++)
      send({OP_READ_BIN, 8'd0, 16'(WINDOW_START + j * (WINDOW_CHIPS / LATE_BINS) + j % 8)});
    send({OP_READ_REG, 8'd0, REG_SAMPLE_CYCLES});
    send({OP_READ_STATUS, 24'd0});
    settle("read-back");
    repeat (TAIL_CYCLES) @(negedge core_clk);
    progress("done");

    // Verdict
    if (report_words != expected_words) begin
      $display("four_state: FAIL, %0d report words seen, %0d expected", report_words, expected_words);
      bad_framing++;
    end
    if (search_end[0] !== {RPT_SEARCH_END, 8'd2, END_ABORTED} || search_end[1] !== start_sample ||
        search_end[2] !== 32'd0) begin
      $display("four_state: FAIL, SEARCH_END %h %h %h, expected the aborted search", search_end[0], search_end[1],
               search_end[2]);
      bad_framing++;
    end
    if (errors_seen != 1 || error_packet[0] !== {RPT_ERROR, 8'd1, ERROR_BUSY} ||
        error_packet[1] !== {OP_WRITE_REG, 8'd1, REG_CARRIER_STEP}) begin
      $display("four_state: FAIL, %0d ERROR reports, only the refused CARRIER_STEP write may give one", errors_seen);
      bad_framing++;
    end
    $display("four_state: %0d core cycles judged after release, %0d with an unknown output, %0d unknown report words",
             after_release, bad_release, bad_data);
    $display("four_state: back-pressure on %0d cycles of the report link and %0d of the command link", rpt_waits,
             cmd_waits);
    failed = bad_reset + bad_release + bad_data + bad_framing;
    if (failed)
      give_up($sformatf("%0d misses", failed));
    $display("four_state: PASS %0d cycles checked, %0d commands sent, %0d samples sent, %0d report words seen",
             after_release, cmd_packets, samples_sent, report_words);
    $finish;
  end

endmodule
