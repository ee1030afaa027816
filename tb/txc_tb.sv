// ------------------------------------------------------------------
// txc_tb.sv
// Self-checking top-level testbench of the compositor
// ------------------------------------------------------------------

`timescale 1ns/1ps

module txc_tb;

  // ------------------------------------------------------------------
  // Case files and video timing
  // ------------------------------------------------------------------

  localparam int STIMULUS_WORDS = 1 << 18;
  localparam int EXPECT_WORDS   = 1 << 20;
  localparam int MAX_LINES      = 1 << 14;

  localparam int FIRST_STROBE_EDGE = 1000;
  localparam int KEY_DELAY         = 64;
  localparam int LINE_PIXELS       = 1920;
  localparam int LAST_PERIOD_EDGES = 2200;
  localparam int CYCLES_LIMIT      = 1940;

  localparam real INITIAL_RESET_NS = 200.0;
  localparam real ARM_NS           = 100.0;
  localparam real COMMAND_LIMIT_NS = 100000.0;
  localparam real DRIVE_NS         = 0.001;
  localparam int  REPORT_LIMIT     = 8;

  // Edges after a reset release at which a port still refuses every transfer
  localparam int CORE_RELEASE_EDGES = 3;
  localparam int AXI_RELEASE_EDGES  = 3;

  // Edge after a core reset alone at which ld_ready is first high
  localparam int CORE_OPEN_EDGE     = 6;

  localparam logic [31:0] TRANSPARENT = {2'b00, 10'd0, 10'd64, 10'd512};

  // Command codes
  localparam logic [7:0] COMMAND_END    = 8'h00;
  localparam logic [7:0] COMMAND_LOAD   = 8'h01;
  localparam logic [7:0] COMMAND_WRITE  = 8'h02;
  localparam logic [7:0] COMMAND_READ   = 8'h03;
  localparam logic [7:0] COMMAND_MASK   = 8'h04;
  localparam logic [7:0] COMMAND_WAIT   = 8'h05;
  localparam logic [7:0] COMMAND_FIGURE = 8'h06;
  localparam logic [7:0] COMMAND_RESET  = 8'h07;
  localparam logic [7:0] COMMAND_IDLE   = 8'h08;
  localparam logic [7:0] COMMAND_VIDEO  = 8'h10;
  localparam logic [7:0] COMMAND_CLOCKS = 8'h11;

  // Expected line headers
  localparam logic [3:0] LINE_OUTPUT  = 4'hC;
  localparam logic [3:0] LINE_LAGGING = 4'hB;
  localparam logic [3:0] LINE_BLANK   = 4'hA;
  localparam logic [3:0] LINE_SKIPPED = 4'hE;
  localparam logic [3:0] LINE_END     = 4'hF;

  localparam logic [7:0] LINE_CYCLES_MAX_ADDRESS = 8'h20;

  // Interface of the last finished command
  localparam int EDGE_NONE  = 0;
  localparam int EDGE_CORE  = 1;
  localparam int EDGE_AXI   = 2;
  localparam int EDGE_PIXEL = 3;

  // ------------------------------------------------------------------
  // Ports of the block
  // ------------------------------------------------------------------

  logic        clk_core         = 1'b0;
  logic        clk_axi          = 1'b0;
  logic        clk_pix          = 1'b0;
  logic        rst_core_n       = 1'b0;
  logic        rst_axi_n        = 1'b0;
  logic        rst_pix_n        = 1'b0;

  logic [31:0] ld_data          = '0;
  logic        ld_valid         = 1'b0;
  wire         ld_ready;

  logic [7:0]  s_axi_awaddr     = '0;
  logic        s_axi_awvalid    = 1'b0;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata      = '0;
  logic [3:0]  s_axi_wstrb      = '0;
  logic        s_axi_wvalid     = 1'b0;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready     = 1'b0;
  logic [7:0]  s_axi_araddr     = '0;
  logic        s_axi_arvalid    = 1'b0;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready     = 1'b0;

  logic        vid_line_strobe  = 1'b0;
  logic        vid_field_strobe = 1'b0;
  wire  [9:0]  mix_key;
  wire  [19:0] mix_fill;

  logic [7:0]  scan_in          = '0;
  wire  [7:0]  scan_out;
  logic        scan_en          = 1'b0;
  logic        test_mode        = 1'b0;

  txc dut (
    .clk_core         (clk_core),
    .clk_axi          (clk_axi),
    .clk_pix          (clk_pix),
    .rst_core_n       (rst_core_n),
    .rst_axi_n        (rst_axi_n),
    .rst_pix_n        (rst_pix_n),
    .ld_data          (ld_data),
    .ld_valid         (ld_valid),
    .ld_ready         (ld_ready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .vid_line_strobe  (vid_line_strobe),
    .vid_field_strobe (vid_field_strobe),
    .mix_key          (mix_key),
    .mix_fill         (mix_fill),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .scan_en          (scan_en),
    .test_mode        (test_mode)
  );

  // ------------------------------------------------------------------
  // Bench state
  // ------------------------------------------------------------------

  logic [63:0] stimulus       [STIMULUS_WORDS];
  logic [31:0] expected_words [EXPECT_WORDS];
  logic [3:0]  line_kind      [MAX_LINES];
  int          line_start     [MAX_LINES];

  string       test_name        = "";
  int          core_period_ps   = 12121;
  int          pixel_period_ps  = 13468;
  int          line_period      = 0;
  int          lines_per_field  = 0;
  int          strobe_count     = 0;

  bit          checks_armed     = 1'b0;
  bit          released         = 1'b0;
  int          pixel_edge       = 0;
  event        pixel_tick;
  event        run_over;

  int          last_edge_kind   = EDGE_NONE;
  realtime     last_edge_time   = 0.0;
  logic [31:0] read_mask        = 32'hFFFF_FFFF;
  int          command_index    = 0;

  int          failures         = 0;
  int          mismatches       = 0;
  int          protocol_errors  = 0;
  longint      pixels_compared  = 0;
  int          lines_compared   = 0;
  int          empty_pixels     = 0;
  string       first_failures [REPORT_LIMIT];
  int          reported         = 0;
  string       stop_reason      = "";
  bit          protocol_seen [string];

  logic        ld_ready_seen    = 1'b0;
  logic        awready_seen     = 1'b0;
  logic        wready_seen      = 1'b0;
  logic        bvalid_seen      = 1'b0;
  logic [1:0]  bresp_seen       = '0;
  logic        arready_seen     = 1'b0;
  logic        rvalid_seen      = 1'b0;
  logic [31:0] rdata_seen       = '0;
  logic [1:0]  rresp_seen       = '0;

  // Next word of the lagging lines, as a line and a pixel (line -1 once every word has been shown)
  int          stream_line      = -1;
  int          stream_pixel     = 0;

  bit          write_waiting    = 1'b0;
  bit          read_waiting     = 1'b0;
  int          axi_settle       = 0;

  // Release times are set when a reset is asserted, so that the edge counters never race the release itself
  realtime     core_release_ns     = INITIAL_RESET_NS;
  realtime     axi_release_ns      = INITIAL_RESET_NS;
  int          core_released_edges = 0;
  int          core_open_edges     = 0;
  bit          core_reset_alone    = 1'b0;
  int          axi_released_edges  = 0;

  // ------------------------------------------------------------------
  // Failure records
  // ------------------------------------------------------------------

  function automatic void record_failure(string text);
    failures++;
    if (reported < REPORT_LIMIT) begin
      first_failures[reported] = $sformatf("%.3f ns: %s", $realtime, text);
      $display("%s", first_failures[reported]);
      reported++;
    end
  endfunction

  // Each broken rule is reported once and counted every time
  function automatic void protocol_error(string text);
    protocol_errors++;
    if (protocol_seen.exists(text))
      failures++;
    else
      record_failure({"protocol error: ", text});
    protocol_seen[text] = 1;
  endfunction

  function automatic string pixel_text(logic [31:0] word);
    return $sformatf("key %0d fill Y %0d C %0d", word[29:20], word[19:10], word[9:0]);
  endfunction

  task automatic finish_run();
    $display("BENCH SUMMARY test %s: %0d commands, %0d lines and %0d pixels compared, %0d with the FIFO empty, %0d mismatches, %0d protocol errors, %0d failures",
             test_name, command_index, lines_compared, pixels_compared, empty_pixels, mismatches, protocol_errors,
             failures);
    for (int index = 0; index < reported; index++)
      $display("failure %0d: %s", index + 1, first_failures[index]);
    if (stop_reason != "")
      $display("stopped at %s", stop_reason);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures, the first at %s", failures, first_failures[0]);
    $finish;

    // The simulator ends the time step after $finish, so the calling process stops here
    @(run_over);
  endtask

  // A failure that ends the run is printed last, whatever came before it
  task automatic fail_now(string text);
    record_failure(text);
    stop_reason = $sformatf("%.3f ns: %s", $realtime, text);
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Case files
  // ------------------------------------------------------------------

  task automatic read_case();
    for (int index = 0; index < STIMULUS_WORDS; index++)
      stimulus[index] = '0;
    for (int index = 0; index < EXPECT_WORDS; index++)
      expected_words[index] = '1;
    $readmemh($sformatf("tests/cases/%0s/stimulus.hex", test_name), stimulus);
    $readmemh($sformatf("tests/cases/%0s/expect.hex", test_name), expected_words);
  endtask

  // The first command sets the video timing and an optional second one the clocks, so both are read before time
  // advances and the clocks run at their case periods from the start.
  task automatic read_timing();
    real period_ns;

    if ($value$plusargs("period_ns=%f", period_ns))
      core_period_ps = $rtoi(period_ns * 1000.0 + 0.5);

    if (stimulus[0][63:56] != COMMAND_VIDEO)
      fail_now($sformatf("the first command is 0x%016h, not VIDEO", stimulus[0]));
    line_period     = int'(stimulus[0][15:0]);
    lines_per_field = int'(stimulus[0][31:16]);
    strobe_count    = int'(stimulus[0][47:32]);
    if (line_period < KEY_DELAY + LINE_PIXELS + 1)
      fail_now($sformatf("a line period of %0d edges cannot hold an output line", line_period));
    if (strobe_count > MAX_LINES)
      fail_now($sformatf("%0d line strobes exceed the bench's %0d", strobe_count, MAX_LINES));

    if (stimulus[1][63:56] == COMMAND_CLOCKS) begin
      if (stimulus[1][31:16] != 0)
        pixel_period_ps = int'(stimulus[1][31:16]);
      if (stimulus[1][15:0] != 0)
        core_period_ps = int'(stimulus[1][15:0]);
    end
    if (core_period_ps < 2 || pixel_period_ps < 2)
      fail_now("a clock period is under 2 ps");
  endtask

  // Each line strobe has a header, then 1,920 words when the line is output.
  task automatic index_expect();
    int position;
    logic [31:0] header;

    position = 0;
    for (int line = 0; line < strobe_count; line++) begin
      header = expected_words[position];
      if (header[27:0] != 28'(line) || !(header[31:28] inside {LINE_OUTPUT, LINE_LAGGING, LINE_BLANK, LINE_SKIPPED}))
        fail_now($sformatf("expect word %0d is 0x%08h, not the header of line %0d", position, header, line));
      line_kind[line]  = header[31:28];
      line_start[line] = position + 1;
      position += 1 + (header[31:28] inside {LINE_OUTPUT, LINE_LAGGING} ? LINE_PIXELS : 0);
      if (position >= EXPECT_WORDS)
        fail_now("the expect file overflows the bench's array");
    end
    if (expected_words[position] != {LINE_END, 28'd0})
      fail_now($sformatf("expect word %0d is 0x%08h, not the end mark", position, expected_words[position]));
  endtask

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  // clk_axi toggles in the same step as each rising clk_core edge, so both rise together with no delta between
  // them and the synchronous paths between the two domains see one edge.
  task automatic run_core_clocks();
    realtime high_ns;
    realtime low_ns;

    high_ns = real'(core_period_ps / 2) / 1000.0;
    low_ns  = real'(core_period_ps - core_period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      clk_core = 1'b1;
      clk_axi  = ~clk_axi;
      #(high_ns);
      clk_core = 1'b0;
    end
  endtask

  task automatic run_pixel_clock();
    realtime high_ns;
    realtime low_ns;

    high_ns = real'(pixel_period_ps / 2) / 1000.0;
    low_ns  = real'(pixel_period_ps - pixel_period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      clk_pix = 1'b1;
      #(high_ns);
      clk_pix = 1'b0;
    end
  endtask

  // ------------------------------------------------------------------
  // Strobes and output checker
  // ------------------------------------------------------------------

  function automatic int strobe_edge(int line);
    return FIRST_STROBE_EDGE + line * line_period;
  endfunction

  task automatic drive_strobes();
    int offset;
    int line;

    offset = pixel_edge + 1 - FIRST_STROBE_EDGE;
    line   = offset / line_period;
    if (offset >= 0 && offset % line_period == 0 && line < strobe_count) begin
      vid_line_strobe  = 1'b1;
      vid_field_strobe = lines_per_field != 0 && line % lines_per_field == 0;
    end
    else begin
      vid_line_strobe  = 1'b0;
      vid_field_strobe = 1'b0;
    end
  endtask

  // A lagging line shows the words of the lagging lines in order, and the transparent pixel at each edge where the
  // FIFO was empty. Words still in the FIFO when a window closes lead the next line's window.
  function automatic void next_stream_word();
    stream_pixel++;
    if (stream_pixel == LINE_PIXELS) begin
      stream_line++;
      stream_pixel = 0;
      if (stream_line == strobe_count || line_kind[stream_line] != LINE_LAGGING)
        stream_line = -1;
    end
  endfunction

  function automatic void check_lagging(int line, int pixel, logic [31:0] got);
    logic [31:0] wanted;

    if (pixel == 0 && (stream_line < 0 || line == 0 || line_kind[line - 1] != LINE_LAGGING)) begin
      stream_line  = line;
      stream_pixel = 0;
    end
    wanted = stream_line < 0 ? TRANSPARENT : expected_words[line_start[stream_line] + stream_pixel];
    pixels_compared++;

    if (got == wanted && stream_line >= 0) begin
      next_stream_word();
    end
    else if (got == TRANSPARENT) begin
      empty_pixels++;
    end
    else begin
      mismatches++;
      record_failure($sformatf("mismatch at edge %0d, lagging line %0d, pixel %0d: got %s, expected %s of line %0d pixel %0d",
                               pixel_edge, line, pixel, pixel_text(got), pixel_text(wanted), stream_line, stream_pixel));
    end
  endfunction

  // Edge E_k + j (j = 1 to the period) belongs to line k. Pixel x follows edge E_k + 64 + x.
  task automatic check_output();
    logic [31:0] got;
    logic [31:0] wanted;
    int          line;
    int          step;
    int          pixel;

    got = {2'b00, mix_key, mix_fill};

    if (!rst_pix_n) begin
      assert (got == TRANSPARENT)
      else protocol_error($sformatf("mix outputs carry %s while rst_pix_n is low", pixel_text(got)));
      return;
    end
    if (!released)
      return;

    line  = -1;
    pixel = -1;
    if (pixel_edge > FIRST_STROBE_EDGE && strobe_count > 0) begin
      line = (pixel_edge - FIRST_STROBE_EDGE - 1) / line_period;
      if (line > strobe_count - 1)
        line = strobe_count - 1;
      step = pixel_edge - strobe_edge(line);
      if (line == strobe_count - 1 && step > LAST_PERIOD_EDGES)
        return;
      if (line_kind[line] == LINE_SKIPPED)
        return;
      if (line_kind[line] inside {LINE_OUTPUT, LINE_LAGGING} && step >= KEY_DELAY && step < KEY_DELAY + LINE_PIXELS)
        pixel = step - KEY_DELAY;
      if (step == 1)
        lines_compared++;
      if (pixel >= 0 && line_kind[line] == LINE_LAGGING) begin
        check_lagging(line, pixel, got);
        return;
      end
    end
    else if (pixel_edge > FIRST_STROBE_EDGE) begin
      return;
    end

    wanted = pixel >= 0 ? expected_words[line_start[line] + pixel] : TRANSPARENT;
    pixels_compared++;
    if (got != wanted) begin
      mismatches++;
      record_failure($sformatf("mismatch at edge %0d, line %0d, pixel %0d: got %s, expected %s",
                               pixel_edge, line, pixel, pixel_text(got), pixel_text(wanted)));
    end
  endtask

  task automatic watch_pixels();
    forever begin
      @(posedge clk_pix);
      #(DRIVE_NS);
      if (released) begin
        pixel_edge++;
        drive_strobes();
        ->pixel_tick;
        if (strobe_count > 0 && pixel_edge > strobe_edge(strobe_count + 2))
          fail_now($sformatf("watchdog: edge %0d passed with command %0d still running", pixel_edge, command_index));
      end
      if (checks_armed)
        check_output();
    end
  endtask

  // ------------------------------------------------------------------
  // Command interfaces
  // ------------------------------------------------------------------

  // Inputs change one picosecond after the edge, and the ports are read through copies taken at the edge, so no
  // bench process races the block in the step of the edge.
  always @(posedge clk_core) begin
    ld_ready_seen <= ld_ready;
  end

  always @(posedge clk_axi) begin
    awready_seen <= s_axi_awready;
    wready_seen  <= s_axi_wready;
    bvalid_seen  <= s_axi_bvalid;
    bresp_seen   <= s_axi_bresp;
    arready_seen <= s_axi_arready;
    rvalid_seen  <= s_axi_rvalid;
    rdata_seen   <= s_axi_rdata;
    rresp_seen   <= s_axi_rresp;
  end

  task automatic core_edge();
    @(posedge clk_core);
    #(DRIVE_NS);
  endtask

  task automatic axi_edge();
    @(posedge clk_axi);
    #(DRIVE_NS);
  endtask

  // A command starts on the edge at which the previous one finished when it shares the interface, else on the next
  // edge of its own clock. Every clk_axi edge is also a clk_core edge.
  task automatic align_core();
    if (!(last_edge_time == $realtime && (last_edge_kind == EDGE_CORE || last_edge_kind == EDGE_AXI)))
      core_edge();
  endtask

  task automatic align_axi();
    if (!(last_edge_time == $realtime && last_edge_kind == EDGE_AXI))
      axi_edge();
  endtask

  function automatic void finished_at(int kind);
    last_edge_kind = kind;
    last_edge_time = $realtime;
  endfunction

  task automatic check_limit(realtime start, string what);
    if ($realtime - start > COMMAND_LIMIT_NS)
      fail_now($sformatf("watchdog: %s of command %0d waited over 100 us", what, command_index));
  endtask

  task automatic load_word(logic [31:0] word, bit keep_valid);
    realtime start;

    align_core();
    start    = $realtime;
    ld_data  = word;
    ld_valid = 1'b1;
    do begin
      core_edge();
      check_limit(start, "LOAD");
    end while (!ld_ready_seen);
    if (!keep_valid)
      ld_valid = 1'b0;
    finished_at(EDGE_CORE);
  endtask

  task automatic axi_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobes);
    realtime start;

    align_axi();
    start         = $realtime;
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = strobes == 4'h0 ? 4'hF : strobes;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    do begin
      axi_edge();
      check_limit(start, "AXI write address");
    end while (!(awready_seen && wready_seen));
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    do begin
      axi_edge();
      check_limit(start, "AXI write response");
    end while (!bvalid_seen);
    s_axi_bready = 1'b0;
    if (bresp_seen != 2'b00)
      record_failure($sformatf("AXI write to 0x%02h answered bresp %0d", address, bresp_seen));
    finished_at(EDGE_AXI);
  endtask

  task automatic axi_read(logic [7:0] address, output logic [31:0] data);
    realtime start;

    align_axi();
    start         = $realtime;
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    do begin
      axi_edge();
      check_limit(start, "AXI read address");
    end while (!arready_seen);
    s_axi_arvalid = 1'b0;
    // The address is no longer valid: the block must read the one it took
    s_axi_araddr  = ~address;
    do begin
      axi_edge();
      check_limit(start, "AXI read data");
    end while (!rvalid_seen);
    s_axi_rready = 1'b0;
    data = rdata_seen;
    if (rresp_seen != 2'b00)
      record_failure($sformatf("AXI read of 0x%02h answered rresp %0d", address, rresp_seen));
    finished_at(EDGE_AXI);
  endtask

  task automatic read_register(logic [7:0] address, logic [31:0] wanted);
    logic [31:0] data;

    axi_read(address, data);
    if ((data & read_mask) != (wanted & read_mask)) begin
      mismatches++;
      record_failure($sformatf("mismatch in AXI read of 0x%02h: got 0x%08h, expected 0x%08h under mask 0x%08h",
                               address, data, wanted, read_mask));
    end
  endtask

  task automatic read_figure(logic [31:0] wanted);
    logic [31:0] cycles;

    axi_read(LINE_CYCLES_MAX_ADDRESS, cycles);
    $display("FIGURE line_cycles %0d", cycles);
    if (cycles > CYCLES_LIMIT)
      record_failure($sformatf("LINE_CYCLES_MAX is %0d, over the limit of %0d", cycles, CYCLES_LIMIT));
    if (wanted != 0 && cycles != wanted) begin
      mismatches++;
      record_failure($sformatf("mismatch in LINE_CYCLES_MAX: got %0d, expected %0d", cycles, wanted));
    end
  endtask

  task automatic wait_for_edge(int line, int offset);
    int target;

    target = strobe_edge(line) + offset;
    if (pixel_edge < target) begin
      while (pixel_edge < target)
        @(pixel_tick);
      finished_at(EDGE_PIXEL);
    end
  endtask

  // The resets start on a clk_core edge and are asserted after the extra delay, so the case sets their phase
  // against every clock to within a picosecond.
  task automatic apply_reset(logic [2:0] domains, int length_ns, int delay_ps);
    align_core();
    if (delay_ps > 0)
      #(real'(delay_ps) / 1000.0);
    if (domains[0]) begin
      core_release_ns  = $realtime + real'(length_ns);
      core_reset_alone = !domains[2];
      rst_core_n       = 1'b0;
    end
    if (domains[1]) begin
      axi_release_ns = $realtime + real'(length_ns);
      rst_axi_n      = 1'b0;
    end
    if (domains[2])
      rst_pix_n = 1'b0;
    #(real'(length_ns));
    rst_core_n = 1'b1;
    rst_axi_n  = 1'b1;
    rst_pix_n  = 1'b1;
    finished_at(EDGE_NONE);
  endtask

  task automatic idle_cycles(int cycles);
    align_core();
    ld_valid = 1'b0;
    repeat (cycles)
      core_edge();
    finished_at(EDGE_CORE);
  endtask

  task automatic wait_for_end();
    if (strobe_count > 0)
      wait_for_edge(strobe_count - 1, LAST_PERIOD_EDGES);
    else
      wait_for_edge(0, 0);
  endtask

  // ------------------------------------------------------------------
  // Command thread
  // ------------------------------------------------------------------

  task automatic run_commands();
    logic [63:0] command;
    logic [7:0]  code;
    logic [31:0] unused;

    for (command_index = 0; command_index < STIMULUS_WORDS; command_index++) begin
      command = stimulus[command_index];
      code    = command[63:56];
      case (code)
        COMMAND_VIDEO:
          if (command_index != 0)
            fail_now($sformatf("VIDEO at command %0d", command_index));
        COMMAND_CLOCKS:
          if (command_index != 1)
            fail_now($sformatf("CLOCKS at command %0d", command_index));
        COMMAND_LOAD:
          load_word(command[31:0], stimulus[command_index + 1][63:56] == COMMAND_LOAD);
        COMMAND_WRITE:
          axi_write(command[39:32], command[31:0], command[43:40]);
        COMMAND_READ:
          read_register(command[39:32], command[31:0]);
        COMMAND_MASK:
          read_mask = command[31:0];
        COMMAND_WAIT:
          wait_for_edge(int'(command[47:32]), int'(command[31:0]));
        COMMAND_FIGURE:
          read_figure(command[31:0]);
        COMMAND_RESET:
          apply_reset(command[2:0], int'(command[31:8]), int'(command[47:32]));
        COMMAND_IDLE:
          idle_cycles(int'(command[31:0]));
        COMMAND_END: begin
          wait_for_end();
          finish_run();
        end
        default:
          fail_now($sformatf("command %0d is 0x%016h, of no known code", command_index, command));
      endcase
    end
    fail_now("the stimulus has no END");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      fail_now("no +test=NAME");
    read_case();
    read_timing();
    index_expect();
    $display("BENCH test %s: %0d line strobes every %0d edges, %0d a field; clk_core %0d ps, clk_pix %0d ps",
             test_name, strobe_count, line_period, lines_per_field, core_period_ps, pixel_period_ps);

    fork
      run_core_clocks();
      run_pixel_clock();
      watch_pixels();
    join_none

    #(ARM_NS);
    checks_armed = 1'b1;
    #(INITIAL_RESET_NS - ARM_NS);
    rst_core_n = 1'b1;
    rst_axi_n  = 1'b1;
    rst_pix_n  = 1'b1;
    released   = 1'b1;
    finished_at(EDGE_NONE);

    run_commands();
  end

  // ------------------------------------------------------------------
  // Port protocol assertions
  // ------------------------------------------------------------------

  // Outstanding AXI responses
  always @(posedge clk_axi or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      write_waiting <= 1'b0;
      read_waiting  <= 1'b0;
      axi_settle    <= 0;
    end
    else begin
      if (axi_settle < 4)
        axi_settle <= axi_settle + 1;
      if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready)
        write_waiting <= 1'b1;
      else if (s_axi_bvalid && s_axi_bready)
        write_waiting <= 1'b0;
      if (s_axi_arvalid && s_axi_arready)
        read_waiting <= 1'b1;
      else if (s_axi_rvalid && s_axi_rready)
        read_waiting <= 1'b0;
    end
  end

  // Ports in reset
  assert property (@(posedge clk_core) disable iff (!checks_armed)
                   !rst_core_n |-> !ld_ready)
  else protocol_error("ld_ready is high while rst_core_n is low");

  assert property (@(posedge clk_axi) disable iff (!checks_armed)
                   !rst_axi_n |-> !s_axi_awready && !s_axi_wready && !s_axi_arready)
  else protocol_error("an AXI ready is high while rst_axi_n is low");

  // Transfers after a reset release. An edge at the release instant counts as the first.
  always @(posedge clk_core) begin
    if ($realtime < core_release_ns)
      core_released_edges <= 0;
    else if (core_released_edges < CORE_RELEASE_EDGES)
      core_released_edges <= core_released_edges + 1;
  end

  always @(posedge clk_core) begin
    if ($realtime < core_release_ns)
      core_open_edges <= 0;
    else if (core_open_edges < CORE_OPEN_EDGE)
      core_open_edges <= core_open_edges + 1;
  end

  always @(posedge clk_axi) begin
    if ($realtime < axi_release_ns)
      axi_released_edges <= 0;
    else if (axi_released_edges < AXI_RELEASE_EDGES)
      axi_released_edges <= axi_released_edges + 1;
  end

  assert property (@(posedge clk_core) disable iff (!checks_armed)
                   core_released_edges < CORE_RELEASE_EDGES |-> !(ld_valid && ld_ready))
  else protocol_error("a load word was accepted within three clk_core edges of the rst_core_n release");

  // After a core reset alone the parser holds no word, so ld_ready opens at one exact edge
  assert property (@(posedge clk_core) disable iff (!checks_armed || !core_reset_alone)
                   $realtime >= core_release_ns && core_open_edges < CORE_OPEN_EDGE - 1 |-> !ld_ready)
  else protocol_error("ld_ready rose before the sixth clk_core edge after a core reset alone");

  assert property (@(posedge clk_core) disable iff (!checks_armed || !core_reset_alone)
                   core_open_edges == CORE_OPEN_EDGE - 1 |-> ld_ready)
  else protocol_error("ld_ready was low at the sixth clk_core edge after a core reset alone");

  assert property (@(posedge clk_axi) disable iff (!checks_armed)
                   axi_released_edges < AXI_RELEASE_EDGES
                   |-> !(s_axi_awvalid && s_axi_awready) && !(s_axi_wvalid && s_axi_wready)
                       && !(s_axi_arvalid && s_axi_arready))
  else protocol_error("an AXI transfer was accepted within three clk_axi edges of the rst_axi_n release");

  // Master valid held until ready
  assert property (@(posedge clk_axi) disable iff (!rst_axi_n)
                   s_axi_awvalid && !s_axi_awready |=> s_axi_awvalid && $stable(s_axi_awaddr))
  else protocol_error("awvalid or awaddr changed before awready");

  assert property (@(posedge clk_axi) disable iff (!rst_axi_n)
                   s_axi_wvalid && !s_axi_wready |=> s_axi_wvalid && $stable(s_axi_wdata))
  else protocol_error("wvalid or wdata changed before wready");

  assert property (@(posedge clk_axi) disable iff (!rst_axi_n)
                   s_axi_arvalid && !s_axi_arready |=> s_axi_arvalid && $stable(s_axi_araddr))
  else protocol_error("arvalid or araddr changed before arready");

  assert property (@(posedge clk_core) disable iff (!rst_core_n)
                   ld_valid && !ld_ready |=> ld_valid && $stable(ld_data))
  else protocol_error("ld_valid or ld_data changed before ld_ready");

  // Responses
  assert property (@(posedge clk_axi) disable iff (!rst_axi_n || !checks_armed)
                   s_axi_bvalid |-> write_waiting)
  else protocol_error("bvalid without an accepted write");

  assert property (@(posedge clk_axi) disable iff (!rst_axi_n || !checks_armed)
                   s_axi_rvalid |-> read_waiting)
  else protocol_error("rvalid without an accepted read");

  assert property (@(posedge clk_axi) disable iff (!rst_axi_n)
                   s_axi_bvalid && !s_axi_bready |=> s_axi_bvalid)
  else protocol_error("bvalid fell before bready");

  assert property (@(posedge clk_axi) disable iff (!rst_axi_n)
                   s_axi_rvalid && !s_axi_rready |=> s_axi_rvalid && $stable(s_axi_rdata))
  else protocol_error("rvalid or rdata changed before rready");

  // Write and read acceptance
  assert property (@(posedge clk_axi) disable iff (!rst_axi_n)
                   s_axi_awvalid && s_axi_wvalid |-> s_axi_awready == s_axi_wready)
  else protocol_error("awready and wready differ on a write");

  assert property (@(posedge clk_axi) disable iff (!rst_axi_n || axi_settle < 4)
                   s_axi_awvalid && s_axi_wvalid |-> (s_axi_awready && s_axi_wready) == !s_axi_bvalid)
  else protocol_error("a write was refused with no response waiting, or taken with one waiting");

  assert property (@(posedge clk_axi) disable iff (!rst_axi_n || axi_settle < 4)
                   !read_waiting |-> s_axi_arready)
  else protocol_error("arready is low with no read accepted and unanswered");

  // The read data registers load at the first edge after the read's
  // acceptance: rvalid and arready are low in the cycle after acceptance
  // and rvalid is high in the cycle after that
  assert property (@(posedge clk_axi) disable iff (!rst_axi_n)
                   $past(s_axi_arvalid && s_axi_arready) |-> !s_axi_rvalid && !s_axi_arready)
  else protocol_error("rvalid or arready was high in the cycle after the read was accepted");

  assert property (@(posedge clk_axi) disable iff (!rst_axi_n)
                   $past(s_axi_arvalid && s_axi_arready, 2) |-> s_axi_rvalid)
  else protocol_error("rvalid did not rise at the first edge after the read was accepted");

endmodule
