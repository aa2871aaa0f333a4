// Report-stream recorder for netlist comparison

`timescale 1ns/1ps

module compare_tb;

  localparam real SAMPLE_PERIOD = 48.828;
  localparam real SAMPLE_PHASE = 7.319;
  localparam real RESET_RELEASE = 250.0;
  localparam int MAX_CFG = 4096;
  localparam int MAX_SAMPLES = 65536;
  localparam int TRAILING_CYCLES = 3000;
  localparam logic [7:0] RPT_BIN_DATA = 8'h82;
  localparam logic [7:0] RPT_SEARCH_END = 8'h91;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        cmd_valid = 1'b0;
  logic [31:0] cmd_data = 32'd0;
  wire         cmd_ready;
  wire         rpt_valid;
  wire  [31:0] rpt_data;
  logic        rpt_ready = 1'b1;
  logic        sample_clk = 1'b0;
  logic        sample_rst_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic  [3:0] smp_i = 4'd0;
  logic  [3:0] smp_q = 4'd0;
  wire   [7:0] scan_out;

  // Scan inputs held in functional mode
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
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  real         period_ns = 8.68;
  string       case_path = "";
  string       label = "netlist";

  // Case contents
  logic [31:0] cfg_words[0:MAX_CFG-1];
  logic  [7:0] samples[0:MAX_SAMPLES-1];
  int          cfg_count = 0;
  int          sample_count = 0;
  int          start_k = -1;
  logic [31:0] start_t = 32'd0;
  int          subframe_chips = 6400;
  int          window_start = 0;
  int          window_chips = 6400;
  int          dwell = 4;

  // Link state
  logic [31:0] cmd_words[0:MAX_CFG+8191];
  int          cmd_total = 0;
  int          cmd_sent = 0;
  bit          samples_on = 1'b0;
  int          cadence = 0;
  int          samples_sent = 0;
  int          samples_taken = 0;
  longint      core_edges = 0;
  bit          armed = 1'b0;

  // Stream record
  int          words = 0;
  int          unknown_words = 0;
  int          unknown_controls = 0;
  int          packet_left = 0;
  logic  [7:0] packet_type = 8'd0;
  bit          end_seen = 1'b0;

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(SAMPLE_PHASE);
    forever #(SAMPLE_PERIOD / 2.0) sample_clk = ~sample_clk;
  end

  // Read the case
  task automatic load_case();
    int fd;
    int items;
    string line;
    string tag;
    logic [31:0] word;
    int unsigned value_k;
    fd = $fopen(case_path, "r");
    if (fd == 0) begin
      $display("STREAM FAIL cannot open case %s", case_path);
      $finish;
    end
    while ($fgets(line, fd) > 0) begin
      tag = "";
      items = $sscanf(line, "%s", tag);
      if (items < 1 || tag == "" || tag.substr(0, 0) == "#")
        continue;
      if (tag == "cfg" && start_k < 0) begin
        items = $sscanf(line, "%s %h", tag, word);
        cfg_words[cfg_count] = word;
        cfg_count++;
      end else if (tag == "smp") begin
        items = $sscanf(line, "%s %h", tag, word);
        samples[sample_count] = word[7:0];
        sample_count++;
      end else if (tag == "start" && start_k < 0) begin
        items = $sscanf(line, "%s %d %h", tag, value_k, word);
        start_k = int'(value_k);
        start_t = word;
      end
    end
    $fclose(fd);
    if (start_k < 0 || sample_count == 0) begin
      $display("STREAM FAIL case %s holds no search", case_path);
      $finish;
    end

    // Take P, the window and D from the configuration writes
    for (int j = 0; j + 1 < cfg_count; j++) begin
      if (cfg_words[j] == 32'h0101_0001)
        subframe_chips = int'(cfg_words[j + 1]);
      if (cfg_words[j] == 32'h0101_0002)
        window_start = int'(cfg_words[j + 1]);
      if (cfg_words[j] == 32'h0101_0003)
        window_chips = int'(cfg_words[j + 1]);
      if (cfg_words[j] == 32'h0101_0004)
        dwell = int'(cfg_words[j + 1]);
    end
  endtask

  // Sample link, one sample in eight sample clocks
  always @(posedge sample_clk) begin
    if (smp_valid)
      samples_taken++;
    cadence = (cadence + 1) % 8;
    if (samples_on && cadence == 0 && samples_sent < sample_count) begin
      smp_valid <= 1'b1;
      {smp_i, smp_q} <= samples[samples_sent];
      samples_sent++;
    end else begin
      smp_valid <= 1'b0;
      {smp_i, smp_q} <= 8'd0;
    end
  end

  // Command and report links
  always @(posedge core_clk) begin
    core_edges++;
    if (cmd_valid && cmd_ready)
      cmd_sent++;
    if (armed && ($isunknown(rpt_valid) || $isunknown(cmd_ready) || (rpt_valid && $isunknown(rpt_data)))) begin
      unknown_controls++;
      if (unknown_controls <= 10)
        $display("STREAM UNKNOWN at edge %0d: rpt_valid %b cmd_ready %b rpt_data %h", core_edges, rpt_valid,
                 cmd_ready, rpt_data);
    end
    if (armed && rpt_valid === 1'b1 && rpt_ready) begin
      if ($isunknown(rpt_data))
        unknown_words++;
      $display("WORD %0d %h", words, rpt_data);
      words++;
      if (packet_left == 0) begin
        packet_left = int'(rpt_data[23:16]);
        packet_type = rpt_data[31:24];
        if (packet_type != RPT_BIN_DATA)
          $display("[%10.3f us] %s: report header %h", $realtime / 1000.0, label, rpt_data);
      end else begin
        packet_left--;
      end
      if (packet_left == 0 && packet_type == RPT_SEARCH_END)
        end_seen = 1'b1;
    end
    if (cmd_sent < cmd_total) begin
      cmd_valid <= 1'b1;
      cmd_data <= cmd_words[cmd_sent];
    end else begin
      cmd_valid <= 1'b0;
      cmd_data <= 32'd0;
    end
  end

  task automatic wait_commands(int limit);
    int cycles = 0;
    while (cmd_sent < cmd_total) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > limit) begin
        $display("STREAM FAIL commands not taken within %0d cycles", limit);
        $finish;
      end
    end
  endtask

  initial begin
    longint search_samples;
    longint last_sample;
    realtime started;
    void'($value$plusargs("case=%s", case_path));
    void'($value$plusargs("label=%s", label));
    load_case();
    search_samples = longint'(dwell + 4) * 2 * subframe_chips;
    last_sample = longint'(start_t) + search_samples;
    $display("[%10.3f us] %s: case %s, %0d cfg words, %0d samples, START after sample %0d with T %0d, P %0d, D %0d",
             $realtime / 1000.0, label, case_path, cfg_count, sample_count, start_k, start_t, subframe_chips, dwell);
    if (last_sample + 8 > sample_count) begin
      $display("STREAM FAIL case ends at sample %0d, the search needs %0d", sample_count, last_sample + 8);
      $finish;
    end

    // Reset both domains
    #1.0;
    core_rst_n = 1'b0;
    sample_rst_n = 1'b0;
    #(RESET_RELEASE - 1.0);
    core_rst_n = 1'b1;
    sample_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    armed = 1'b1;

    // Send the configuration
    for (int j = 0; j < cfg_count; j++)
      cmd_words[j] = cfg_words[j];
    cmd_total = cfg_count;
    wait_commands(20 * cfg_count + 100);
    $display("[%10.3f us] %s: configuration taken", $realtime / 1000.0, label);

    // Start the samples once the write side is out of reset
    repeat (4) @(posedge sample_clk);
    samples_on = 1'b1;

    // Send START after sample K
    while (samples_taken < start_k + 1)
      @(posedge sample_clk);
    cmd_words[cmd_total] = 32'h0501_0000;
    cmd_words[cmd_total + 1] = start_t;
    cmd_total += 2;
    wait_commands(200);
    if (samples_taken + 2 > int'(start_t)) begin
      $display("STREAM FAIL START taken after sample %0d, too late for T %0d", samples_taken, start_t);
      $finish;
    end
    $display("[%10.3f us] %s: START taken after sample %0d", $realtime / 1000.0, label, samples_taken);

    // Record until SEARCH_END
    started = $realtime;
    while (!end_seen) begin
      @(posedge core_clk);
      if (samples_taken > last_sample + 600) begin
        $display("STREAM FAIL no SEARCH_END by sample %0d", samples_taken);
        $display("STREAM END %0d words, %0d unknown, %0d unknown controls", words, unknown_words, unknown_controls);
        $finish;
      end
    end
    $display("[%10.3f us] %s: search reported after %0.3f ms of search", $realtime / 1000.0, label,
             ($realtime - started) / 1.0e6);

    // Read back every bin of the window, whose values the candidates alone do not show
    repeat (200) @(posedge core_clk);
    for (int p = window_start; p < window_start + window_chips; p++) begin
      cmd_words[cmd_total] = {8'h04, 8'h00, 16'(p)};
      cmd_total++;
    end
    wait_commands(64 * window_chips + 100);
    repeat (TRAILING_CYCLES) @(posedge core_clk);
    $display("[%10.3f us] %s: %0d bins read back", $realtime / 1000.0, label, window_chips);
    $display("STREAM END %0d words, %0d unknown, %0d unknown controls", words, unknown_words, unknown_controls);
    $finish;
  end

endmodule
