// CJT reconstructor testbench

`timescale 1ns / 1ps

module cjt_reconstructor_tb;

  localparam int MAX_SEGMENTS = 512;
  localparam int MAX_WORDS = 8192;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_ERRORS = 20;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 4;
  localparam real APB_HALF_PERIOD_NS = 5.0;
  localparam real APB_PHASE_NS = 3.3;

  // The configuration word reaches the core well within this many APB cycles after a write
  localparam int CONFIG_SETTLE_CYCLES = 30;

  // A first word may still move up to the fifth clk edge after apb_presetn falls
  localparam int WINDOW_LAST_EDGE = 5;
  localparam int WINDOW_FIRST_OFFSET = -2;
  localparam int WINDOW_LAST_OFFSET = 8;
  localparam int WINDOW_PHASES = 3;

  // An event still crossing to the APB domain may be lost when a reset starts within this time
  localparam real EVENT_MARGIN_NS = 1000.0;

  localparam int PROGRESS_LIMIT_CYCLES = 20000;
  localparam longint RUN_LIMIT_CYCLES = 400000;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_CONFIG = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_REPORTS = 12'h014;
  localparam logic [11:0] ADDR_MALFORMED = 12'h018;

  localparam logic [31:0] CONFIG_RESET = 32'h0013_1303;
  localparam logic [31:0] CONFIG_MASK = 32'h003F_1F03;
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_ZERO_POWER = 32'h2;
  localparam logic [31:0] STATUS_MALFORMED = 32'h4;
  localparam logic [31:0] STATUS_DISCARDED = 32'h8;

  // Ports
  logic clk;
  logic rst_n;
  logic apb_pclk;
  logic apb_presetn;
  logic report_valid;
  logic report_ready;
  logic [63:0] report_data;
  logic report_first;
  logic report_last;
  logic precoder_valid;
  logic precoder_ready;
  logic [63:0] precoder_data;
  logic precoder_last;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [2:0] apb_pprot;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic scan_enable;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  cjt_reconstructor dut (
    .clk(clk),
    .rst_n(rst_n),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .report_valid(report_valid),
    .report_ready(report_ready),
    .report_data(report_data),
    .report_first(report_first),
    .report_last(report_last),
    .precoder_valid(precoder_valid),
    .precoder_ready(precoder_ready),
    .precoder_data(precoder_data),
    .precoder_last(precoder_last),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .scan_enable(scan_enable),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Ports as sampled just before each rising edge
  logic report_ready_sampled;
  logic precoder_valid_sampled;
  logic precoder_ready_sampled;
  logic [63:0] precoder_data_sampled;
  logic precoder_last_sampled;
  logic apb_pready_sampled;
  logic [31:0] apb_prdata_sampled;
  logic apb_pslverr_sampled;

  // Run state
  string test_name;
  real period_ns;
  int lanes;
  int error_count;
  longint cycle;
  longint last_progress_cycle;
  int report_violations;
  int precoder_violations;

  // Case tables
  logic [159:0] segment_table [MAX_SEGMENTS];
  logic [67:0] word_table [MAX_WORDS];
  logic [67:0] beat_table [MAX_BEATS];
  int segment_count;

  // Report driver
  int send_queue [$];
  bit driver_busy;
  bit driver_hold;
  bit configure_hold;
  bit configuring;
  int gap_percent;
  int words_accepted [MAX_SEGMENTS];
  bit segment_started [MAX_SEGMENTS];
  bit segment_sent [MAX_SEGMENTS];
  bit report_done [MAX_SEGMENTS];
  longint report_done_cycle [MAX_SEGMENTS];
  real start_times [MAX_SEGMENTS];

  // Configuration as written over APB
  logic [31:0] programmed_config;
  bit programmed_enable;
  bit enable_expected_zero;
  bit apb_busy;
  longint enable_write_cycle;
  longint core_release_cycle;
  longint transfer_worst;

  // Expected output and status
  int expected_queue [$];
  int expected_beat;
  int completed_reports;
  real completion_times [$];
  real core_reset_times [$];
  real apb_reset_fall_time;
  real apb_reset_rise_time;
  int expected_malformed;
  bit expect_malformed_flag;
  bit expect_discarded_flag;
  bit expect_zero_power_flag;
  bit discarded_unknown;
  bit after_core_reset;

  // Precoder stream control
  int stall_percent;
  int ready_hold_cycles;
  bit ready_forced_low;

  // Throughput figures
  longint subband_start_cycles [$];
  int subband_start_segments [$];
  int long_stall_subbands;

  // Segment fields

  function automatic logic [31:0] segment_config(int s);
    return segment_table[s][159:128];
  endfunction

  function automatic int segment_word_first(int s);
    return int'(segment_table[s][127:112]);
  endfunction

  function automatic int segment_word_count(int s);
    return int'(segment_table[s][111:96]);
  endfunction

  function automatic int segment_beat_first(int s);
    return int'(segment_table[s][95:72]);
  endfunction

  function automatic int segment_beat_count(int s);
    return int'(segment_table[s][71:56]);
  endfunction

  function automatic int segment_malformed(int s);
    return int'(segment_table[s][55:48]);
  endfunction

  function automatic bit segment_checkpoint(int s);
    return segment_table[s][40];
  endfunction

  function automatic bit segment_discards(int s);
    return segment_table[s][41];
  endfunction

  function automatic bit segment_zero_power(int s);
    return segment_table[s][42];
  endfunction

  function automatic bit segment_discard_unknown(int s);
    return segment_table[s][43];
  endfunction

  function automatic int segment_role(int s);
    return int'(segment_table[s][7:0]);
  endfunction

  function automatic int segment_trps(int s);
    return int'(segment_table[s][129:128]) + 1;
  endfunction

  function automatic int segment_subbands(int s);
    return int'(segment_table[s][140:136]);
  endfunction

  function automatic int segment_beats_per_subband(int s);
    return segment_beat_count(s) / segment_subbands(s);
  endfunction

  // Count the lane-pass cycles of one subband for the lane count built
  function automatic int segment_issue_cycles(int s);
    int layers;
    int extra;
    layers = segment_beats_per_subband(s) / (16 * segment_trps(s));
    extra = 0;
    if (lanes < 16) extra = int'(segment_table[s][8 * (16 - lanes) + 7 -: 8]);
    return 32 * segment_trps(s) * layers + 16 * extra;
  endfunction

  // Reporting

  function automatic string beat_text(logic [63:0] data, logic last);
    return $sformatf("t %0d v %0d n %0d pair %0d I0 %0d Q0 %0d I1 %0d Q1 %0d last %0d", data[52:48], data[53],
                     data[55:54], data[59:56], $signed(data[11:0]), $signed(data[23:12]), $signed(data[35:24]),
                     $signed(data[47:36]), last);
  endfunction

  task automatic finish_now(string reason);
    $display("ERROR: %s: %s at %0d ns (cycle %0d)", test_name, reason, $time, cycle);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic note_error(string message);
    error_count++;
    $display("ERROR: %s at %0d ns (cycle %0d): %s", test_name, $time, cycle, message);
    if (error_count >= MAX_ERRORS) finish_now("too many errors");
  endtask

  task automatic progress(string message);
    $display("[%0d ns] %s: %s", $time, test_name, message);
  endtask

  // Clocks

  initial begin
    clk = 0;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = !clk;
  end

  initial begin
    apb_pclk = 0;
    #(APB_PHASE_NS);
    forever #(APB_HALF_PERIOD_NS) apb_pclk = !apb_pclk;
  end

  // Sample the outputs late in each cycle, so that no edge depends on the order of processes at that edge
  always @(negedge clk) begin
    #(period_ns * 0.4);
    report_ready_sampled = report_ready;
    precoder_valid_sampled = precoder_valid;
    precoder_ready_sampled = precoder_ready;
    precoder_data_sampled = precoder_data;
    precoder_last_sampled = precoder_last;
  end

  always @(negedge apb_pclk) begin
    #(APB_HALF_PERIOD_NS * 0.8);
    apb_pready_sampled = apb_pready;
    apb_prdata_sampled = apb_prdata;
    apb_pslverr_sampled = apb_pslverr;
  end

  initial begin
    cycle = 0;
    forever begin
      @(posedge clk);
      cycle++;
    end
  end

  // Watchdog
  initial begin
    last_progress_cycle = 0;
    forever begin
      @(posedge clk);
      if (cycle - last_progress_cycle > PROGRESS_LIMIT_CYCLES)
        finish_now($sformatf("watchdog, no transfer for %0d cycles", PROGRESS_LIMIT_CYCLES));
      if (cycle > RUN_LIMIT_CYCLES) finish_now("watchdog, run too long");
    end
  end

  // Stream rules
  cjt_stream_checker #(
    .WIDTH(66),
    .NAME("report stream")
  ) report_checker (
    .clk(clk),
    .in_reset(!rst_n),
    .valid(report_valid),
    .ready(report_ready_sampled),
    .payload({report_first, report_last, report_data}),
    .violations(report_violations)
  );

  cjt_stream_checker #(
    .WIDTH(65),
    .NAME("precoder stream")
  ) precoder_checker (
    .clk(clk),
    .in_reset(!rst_n),
    .valid(precoder_valid),
    .ready(precoder_ready),
    .payload({precoder_last_sampled, precoder_data_sampled}),
    .violations(precoder_violations)
  );

  // Judge no beat before the first reset has acted
  bit armed;

  // Ports quiet in reset
  int core_low_edges;
  int core_high_edges;
  int apb_low_edges;
  int apb_high_edges;

  always @(negedge rst_n) core_low_edges = 0;
  always @(posedge rst_n) core_high_edges = 0;
  always @(negedge apb_presetn) apb_low_edges = 0;
  always @(posedge apb_presetn) apb_high_edges = 0;

  // The internal reset follows a port by two edges, so the window starts at the fourth edge
  always @(posedge clk) begin
    if (!rst_n) begin
      if (core_low_edges >= 3) begin
        armed = 1;
        assert (!report_ready_sampled) else note_error("report_ready high during core reset");
        assert (!precoder_valid_sampled) else note_error("precoder_valid high during core reset");
      end
      core_low_edges++;
    end else begin
      if (core_high_edges < 2 && core_low_edges >= 3) begin
        assert (!report_ready_sampled) else note_error("report_ready high before the core reset ended");
        assert (!precoder_valid_sampled) else note_error("precoder_valid high before the core reset ended");
      end
      core_high_edges++;
    end
  end

  always @(posedge apb_pclk) begin
    if (!apb_presetn) begin
      if (apb_low_edges >= 3) begin
        assert (!apb_pready_sampled) else note_error("apb_pready high during APB reset");
      end
      apb_low_edges++;
    end else begin
      if (apb_high_edges < 2 && apb_low_edges >= 3) begin
        assert (!apb_pready_sampled) else note_error("apb_pready high before the APB reset ended");
      end
      apb_high_edges++;
    end
  end

  // Abandon every report at a core reset
  always @(posedge rst_n) begin
    core_release_cycle = cycle;
    if (expected_queue.size() != 0)
      progress($sformatf("core reset abandoned %0d reports", expected_queue.size()));
    expected_queue.delete();
    expected_beat = 0;
    after_core_reset = 1;
  end

  always @(negedge apb_presetn) begin
    programmed_enable = 0;
    programmed_config = CONFIG_RESET;
    enable_expected_zero = 0;
    expected_malformed = 0;
    expect_malformed_flag = 0;
    expect_discarded_flag = 0;
    expect_zero_power_flag = 0;
    apb_reset_fall_time = $realtime;
  end

  always @(posedge apb_presetn) apb_reset_rise_time = $realtime;

  // Report driver

  function automatic bit needs_configure(int s);
    return programmed_config != segment_config(s) || !programmed_enable;
  endfunction

  task automatic word_accepted(int s, logic [67:0] entry);
    last_progress_cycle = cycle;
    words_accepted[s]++;
    if (entry[65]) begin
      if (enable_expected_zero) note_error($sformatf("segment %0d started while the enable is 0", s));
      segment_started[s] = 1;
      start_times[s] = $realtime;
      after_core_reset = 0;
      if (segment_beat_count(s) > 0) expected_queue.push_back(s);
    end else if (after_core_reset) begin
      expect_discarded_flag = 1;
    end
  endtask

  // The first word waits for the configuration word, which must arrive within the transfer time
  task automatic check_transfer_time(string after, longint cycles);
    if (real'(cycles) * period_ns > 2.0 * APB_HALF_PERIOD_NS * CONFIG_SETTLE_CYCLES)
      note_error($sformatf("first word accepted %0d cycles after the %s", cycles, after));
    if (cycles > transfer_worst) begin
      transfer_worst = cycles;
      progress($sformatf("first word accepted %0d cycles after the %s", cycles, after));
    end
  endtask

  task automatic send_segment(int s);
    int first_word;
    int count;
    bit opens;
    logic [67:0] entry;
    first_word = segment_word_first(s);
    count = segment_word_count(s);
    opens = word_table[first_word][65];

    // Change an enabled configuration with no word presented
    if (opens && programmed_enable && programmed_config != segment_config(s) && !configure_hold) begin
      report_valid = 0;
      configure(segment_config(s));
      @(negedge clk);
    end

    for (int k = 0; k < count; k++) begin
      while (gap_percent > 0 && $urandom_range(99, 0) < gap_percent) begin
        report_valid = 0;
        @(negedge clk);
      end
      entry = word_table[first_word + k];
      report_valid = 1;
      report_first = entry[65];
      report_last = entry[64];
      report_data = entry[63:0];

      // Hold a first word while the enable is 0, and enable once allowed
      if (k == 0 && opens) begin
        bit enabled_here;
        longint presented;
        enabled_here = 0;
        presented = cycle;
        forever begin
          if (!programmed_enable && !configure_hold && !configuring) begin
            configuring = 1;
            enabled_here = 1;
            fork
              configure(segment_config(s));
            join_none
          end
          @(posedge clk);
          if (report_ready_sampled) break;
        end
        if (enabled_here) check_transfer_time("enable write", cycle - enable_write_cycle);
        else if (presented <= core_release_cycle + 4 && core_release_cycle > 0)
          check_transfer_time("core reset", cycle - core_release_cycle);
      end else begin
        int waits;
        waits = 0;
        forever begin
          @(posedge clk);
          if (report_ready_sampled) break;

          // A word without report_first waits at most one cycle once the core is out of reset
          if (rst_n && core_high_edges > 4) waits++;
          else waits = 0;
          if (waits == 2) note_error($sformatf("word %0d of segment %0d without report_first held off", k, s));
        end
      end
      word_accepted(s, entry);
      if (k + 1 < count) @(negedge clk);
    end
    segment_sent[s] = 1;

    // Account for the status events of the segment
    expected_malformed += segment_malformed(s);
    if (segment_malformed(s) != 0) expect_malformed_flag = 1;
    if (segment_discards(s)) expect_discarded_flag = 1;
    if (segment_zero_power(s)) expect_zero_power_flag = 1;
    if (segment_discard_unknown(s)) discarded_unknown = 1;
  endtask

  initial begin
    report_valid = 0;
    report_first = 0;
    report_last = 0;
    report_data = '0;
    driver_busy = 0;
    forever begin
      @(negedge clk);
      if (send_queue.size() != 0 && !driver_hold) begin
        driver_busy = 1;
        send_segment(send_queue.pop_front());
        driver_busy = 0;
      end else begin
        report_valid = 0;
        report_first = 0;
        report_last = 0;
      end
    end
  end

  // Precoder ready
  initial begin
    precoder_ready = 1;
    forever begin
      @(negedge clk);
      if (ready_forced_low) begin
        precoder_ready = 0;
      end else if (ready_hold_cycles > 0) begin
        precoder_ready = 0;
        ready_hold_cycles--;
      end else if (stall_percent > 0) begin
        precoder_ready = $urandom_range(99, 0) >= stall_percent;
      end else begin
        precoder_ready = 1;
      end
    end
  end

  // Beat comparison

  task automatic long_stall_hook(int s, int index);
    int per_subband;
    int position;
    int target;
    per_subband = segment_beats_per_subband(s);
    position = index % per_subband;
    if (position == 0) long_stall_subbands++;

    // Stall around the end of each subband and once in the middle, rotating the position
    case (long_stall_subbands % 6)
      0: target = per_subband - 3;
      1: target = per_subband - 2;
      2: target = per_subband - 1;
      3: target = 0;
      4: target = per_subband / 2 - 1;
      default: target = 1;
    endcase
    if (position == target) begin
      ready_hold_cycles = $urandom_range(600, 300);
      progress($sformatf("precoder_ready low for %0d cycles after beat %0d of subband %0d of segment %0d",
                         ready_hold_cycles, position, index / per_subband, s));
    end
  endtask

  task automatic check_beat();
    int s;
    int index;
    logic [67:0] expected;
    last_progress_cycle = cycle;
    if (expected_queue.size() == 0) begin
      note_error($sformatf("beat with no report pending: %h (%s)", precoder_data_sampled,
                           beat_text(precoder_data_sampled, precoder_last_sampled)));
      return;
    end
    s = expected_queue[0];
    index = segment_beat_first(s) + expected_beat;
    expected = beat_table[index];
    if (precoder_data_sampled !== expected[63:0] || precoder_last_sampled !== expected[64]) begin
      note_error($sformatf("segment %0d beat %0d: expected %h (%s), seen %h (%s)", s, expected_beat,
                           expected[63:0], beat_text(expected[63:0], expected[64]), precoder_data_sampled,
                           beat_text(precoder_data_sampled, precoder_last_sampled)));
    end

    // Record subband starts for the throughput figures
    if (expected_beat % segment_beats_per_subband(s) == 0) begin
      subband_start_cycles.push_back(cycle);
      subband_start_segments.push_back(s);
    end
    if (test_name == "long_stall") long_stall_hook(s, expected_beat);

    expected_beat++;
    if (expected_beat == segment_beat_count(s)) begin
      void'(expected_queue.pop_front());
      expected_beat = 0;
      completed_reports++;
      completion_times.push_back($realtime);
      report_done[s] = 1;
      report_done_cycle[s] = cycle;
      progress($sformatf("segment %0d complete, %0d beats", s, segment_beat_count(s)));
    end
  endtask

  always @(posedge clk) begin
    if (armed && precoder_valid_sampled && precoder_ready_sampled) check_beat();
  end

  // APB master

  task automatic take_apb();
    while (apb_busy) @(posedge apb_pclk);
    apb_busy = 1;
  endtask

  // A caller that holds the bus passes locked; first_cycle starts the setup phase at once
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [3:0] strobe, output logic [31:0] rdata, output logic slverr,
                            input bit locked = 0, input bit first_cycle = 0);
    int waits;
    bit waits_allowed;
    if (!locked) take_apb();
    if (!first_cycle) @(negedge apb_pclk);

    // Wait states are allowed only while the internal APB reset may still be asserted
    waits_allowed = first_cycle || (apb_high_edges < 4 && apb_low_edges >= 3);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : $urandom();
    apb_pstrb = write ? strobe : 4'b0000;
    apb_pprot = 3'($urandom_range(7, 0));
    @(negedge apb_pclk);
    apb_penable = 1;
    waits = 0;
    forever begin
      @(posedge apb_pclk);
      if (apb_pready_sampled) break;
      waits++;
      if (waits > 200) begin
        note_error($sformatf("APB access to %h never completed", addr));
        break;
      end
    end
    rdata = apb_prdata_sampled;
    slverr = apb_pslverr_sampled;
    if (waits > 0 && !waits_allowed) note_error($sformatf("APB access to %h took %0d wait states", addr, waits));
    last_progress_cycle = cycle;
    @(negedge apb_pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    if (!locked) apb_busy = 0;
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe = 4'hF,
                           bit expect_error = 0, bit locked = 0);
    logic [31:0] rdata;
    logic slverr;
    apb_access(1, addr, data, strobe, rdata, slverr, locked);
    assert (slverr == expect_error)
    else note_error($sformatf("write to %h: PSLVERR %0d, expected %0d", addr, slverr, expect_error));
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data, input bit expect_error = 0);
    logic slverr;
    apb_access(0, addr, '0, 4'h0, data, slverr);
    assert (slverr == expect_error)
    else note_error($sformatf("read of %h: PSLVERR %0d, expected %0d", addr, slverr, expect_error));
  endtask

  task automatic apb_check(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = '1, string what = "");
    logic [31:0] data;
    apb_read(addr, data);
    assert ((data & mask) == (expected & mask))
    else note_error($sformatf("register %h%s: read %h, expected %h under mask %h", addr, what, data, expected, mask));
  endtask

  task automatic apb_cycles(int count);
    repeat (count) @(posedge apb_pclk);
  endtask

  // Write CONFIG before the enable, under one bus hold, so that no reset falls between them
  task automatic configure(logic [31:0] config_word);
    configuring = 1;
    take_apb();
    programmed_config = config_word;
    programmed_enable = 1;
    enable_expected_zero = 0;
    apb_write(ADDR_CONFIG, config_word, 4'hF, 0, 1);
    apb_write(ADDR_CTRL, 32'h1, 4'hF, 0, 1);
    enable_write_cycle = cycle;
    apb_busy = 0;
    apb_cycles(CONFIG_SETTLE_CYCLES);
    configuring = 0;
  endtask

  task automatic clear_status(logic [31:0] bits);
    apb_write(ADDR_STATUS, bits);
    if (bits & STATUS_MALFORMED) expect_malformed_flag = 0;
    if (bits & STATUS_DISCARDED) begin
      expect_discarded_flag = 0;
      discarded_unknown = 0;
    end
    if (bits & STATUS_ZERO_POWER) expect_zero_power_flag = 0;
  endtask

  // Resets

  task automatic core_reset_pulse(int cycles, real fraction = -1.0);
    if (fraction < 0.0) fraction = real'($urandom_range(90, 10)) / 100.0;
    @(posedge clk);
    #(period_ns * fraction);
    rst_n = 0;
    core_reset_times.push_back($realtime);
    repeat (cycles) @(posedge clk);
    #(period_ns * fraction);
    rst_n = 1;
    repeat (2) @(posedge clk);
  endtask

  task automatic apb_reset_pulse(int cycles, real fraction = -1.0);
    if (fraction < 0.0) fraction = real'($urandom_range(90, 10)) / 100.0;
    take_apb();
    @(posedge apb_pclk);
    #(2.0 * APB_HALF_PERIOD_NS * fraction);
    apb_presetn = 0;
    repeat (cycles) @(posedge apb_pclk);
    #(2.0 * APB_HALF_PERIOD_NS * fraction);
    apb_presetn = 1;
    apb_busy = 0;
  endtask

  // Release at a falling APB edge and start a read of a register in that same cycle
  task automatic apb_reset_then_read(logic [11:0] addr, logic [31:0] expected);
    logic [31:0] data;
    logic slverr;
    take_apb();
    @(negedge apb_pclk);
    apb_presetn = 0;
    repeat (APB_RESET_CYCLES) @(negedge apb_pclk);
    apb_presetn = 1;
    apb_access(0, addr, '0, 4'h0, data, slverr, 1, 1);
    apb_busy = 0;
    assert (!slverr && data == expected)
    else note_error($sformatf("first access after APB reset: read %h (PSLVERR %0d), expected %h", data, slverr,
                              expected));
  endtask

  task automatic both_resets_pulse(int variant);
    fork
      begin
        if (variant == 2) repeat (3) @(posedge clk);
        core_reset_pulse(variant == 1 ? 4 * CORE_RESET_CYCLES + 8 : CORE_RESET_CYCLES);
      end
      apb_reset_pulse(APB_RESET_CYCLES);
    join
  endtask

  // Traffic tasks

  task automatic push_segment(int s);
    send_queue.push_back(s);
  endtask

  task automatic wait_traffic_done();
    longint start;
    start = cycle;
    while (send_queue.size() != 0 || driver_busy || expected_queue.size() != 0) begin
      @(posedge clk);
      if (cycle - start > 200000) finish_now("traffic never drained");
    end
  endtask

  task automatic wait_core_idle();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      polls++;
      if (polls > 2000) begin
        note_error("STATUS.busy never fell");
        break;
      end
    end while (status & STATUS_BUSY);
    apb_cycles(40);
  endtask

  // Wait until one report is in output and the next has been received whole
  task automatic wait_two_alive();
    while (!(expected_queue.size() >= 2 && expected_beat > 0 && segment_sent[expected_queue[1]])) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_words(int s, int count);
    wait (words_accepted[s] >= count);
  endtask

  // Check counters and sticky flags against what the runs so far imply
  task automatic check_status(string where);
    logic [31:0] status;
    logic [31:0] malformed_count;
    apb_read(ADDR_STATUS, status);
    apb_read(ADDR_MALFORMED, malformed_count);
    assert (malformed_count == 32'(expected_malformed & 16'hFFFF))
    else note_error($sformatf("%s: MALFORMED %0d, expected %0d", where, malformed_count, expected_malformed));
    assert (status[2] == expect_malformed_flag)
    else note_error($sformatf("%s: STATUS.malformed %0d, expected %0d", where, status[2], expect_malformed_flag));
    assert (status[1] == expect_zero_power_flag)
    else note_error($sformatf("%s: STATUS.zero_power %0d, expected %0d", where, status[1], expect_zero_power_flag));
    if (discarded_unknown) begin
      clear_status(STATUS_DISCARDED);
    end else begin
      assert (status[3] == expect_discarded_flag)
      else note_error($sformatf("%s: STATUS.discarded %0d, expected %0d", where, status[3], expect_discarded_flag));
    end
    assert (status[31:4] == 0) else note_error($sformatf("%s: STATUS reserved bits %h", where, status));
  endtask

  task automatic check_reports(string where);
    logic [31:0] count;
    int lower;
    int upper;
    bit lost;
    lower = 0;
    upper = 0;
    foreach (completion_times[i]) begin
      if (completion_times[i] > apb_reset_fall_time - EVENT_MARGIN_NS) upper++;
      lost = completion_times[i] < apb_reset_rise_time + 100.0;
      foreach (core_reset_times[j]) begin
        if (completion_times[i] <= core_reset_times[j] && completion_times[i] > core_reset_times[j] - EVENT_MARGIN_NS)
          lost = 1;
      end
      if (!lost) lower++;
    end
    apb_read(ADDR_REPORTS, count);
    assert (count[31:16] == 0 && int'(count) >= (lower & 16'hFFFF) && int'(count) <= (upper & 16'hFFFF))
    else note_error($sformatf("%s: REPORTS %0d, expected %0d to %0d", where, count, lower, upper));
  endtask

  task automatic finish_run();
    wait_traffic_done();
    wait_core_idle();
    check_status("end of run");
    check_reports("end of run");
    apb_check(ADDR_STATUS, 32'h0, STATUS_BUSY, " (busy at the end)");
    if (report_violations != 0 || precoder_violations != 0) begin
      error_count += report_violations + precoder_violations;
      $display("ERROR: %s: %0d report stream and %0d precoder stream rule violations", test_name,
               report_violations, precoder_violations);
    end
    progress($sformatf("%0d reports completed, %0d cycles, %0d errors", completed_reports, cycle, error_count));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Power-up and register basics

  task automatic power_up(int core_cycles, int apb_cycles_low);
    fork
      begin
        repeat (core_cycles) @(posedge clk);
        #(period_ns * 0.6);
        rst_n = 1;
      end
      begin
        repeat (apb_cycles_low) @(posedge apb_pclk);
        #(2.0 * APB_HALF_PERIOD_NS * 0.6);
        apb_presetn = 1;
      end
    join
    apb_cycles(4);
  endtask

  task automatic read_id();
    logic [31:0] id;
    apb_read(ADDR_ID, id);
    lanes = int'(id[7:0]);
    assert (id[31:8] == 24'h434A54) else note_error($sformatf("ID %h", id));
    assert (lanes >= 12 && lanes <= 16) else note_error($sformatf("lane count %0d out of range", lanes));
    if (lanes < 12 || lanes > 16) lanes = 16;
    progress($sformatf("ID %h, %0d lanes", id, lanes));
  endtask

  // Runs

  task automatic run_workload();
    longint interval;
    longint worst;
    longint bound;
    longint stall;
    longint stall_min;
    longint stall_max;
    longint stall_sum;
    int stall_count;
    logic [31:0] status;
    for (int s = 0; s < segment_count; s++) push_segment(s);

    // Busy must show while the second report runs
    wait (segment_started[1]);
    apb_read(ADDR_STATUS, status);
    assert (status & STATUS_BUSY) else note_error("STATUS.busy low while a report is in progress");
    wait_traffic_done();

    worst = 0;
    for (int s = 1; s < segment_count; s++) begin
      interval = report_done_cycle[s] - report_done_cycle[s - 1];
      progress($sformatf("report %0d finished %0d cycles after report %0d", s, interval, s - 1));
      if (interval > worst) worst = interval;
    end
    stall_min = 1 << 30;
    stall_max = 0;
    stall_sum = 0;
    stall_count = 0;
    for (int i = 1; i < subband_start_cycles.size(); i++) begin
      stall = subband_start_cycles[i] - subband_start_cycles[i - 1] - segment_issue_cycles(subband_start_segments[i]);
      if (stall < stall_min) stall_min = stall;
      if (stall > stall_max) stall_max = stall;
      stall_sum += stall;
      stall_count++;
    end
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE report_cycles %0d", worst);

    // Hold the interval to the bound for the lane count: 6,400 with 16 lanes, 8,200 with 12 to 15
    bound = (lanes == 16) ? 6400 : 8200;
    assert (worst <= bound)
    else note_error($sformatf("report_cycles %0d over the bound of %0d for %0d lanes", worst, bound, lanes));
    $display("stall cycles per subband: min %0d, mean %0.1f, max %0d over %0d subbands", stall_min,
             real'(stall_sum) / real'(stall_count), stall_max, stall_count);
  endtask

  task automatic run_backpressure();
    int stalls [5] = '{0, 20, 50, 80, 95};
    int gaps [4] = '{0, 25, 60, 90};
    for (int s = 0; s < segment_count; s++) push_segment(s);
    fork
      begin
        while (!report_done[segment_count - 1]) begin
          stall_percent = stalls[$urandom_range(4, 0)];
          gap_percent = gaps[$urandom_range(3, 0)];
          repeat ($urandom_range(1500, 300)) @(posedge clk);
        end
        stall_percent = 0;
        gap_percent = 0;
      end
    join_none
  endtask

  task automatic run_long_stall();
    for (int s = 0; s < segment_count; s++) push_segment(s);
  endtask

  task automatic run_small();
    for (int s = 0; s < segment_count; s++) push_segment(s);
    wait (segment_started[segment_count / 2]);
    stall_percent = 30;
  endtask

  task automatic run_malformed();
    for (int s = 0; s < segment_count; s++) begin
      if (s > 0 && !segment_checkpoint(s - 1)) begin
        progress($sformatf("segment %0d interrupts a report while the enable is 0", s));
        configure_hold = 1;
        programmed_enable = 0;
        apb_write(ADDR_CTRL, 32'h0);
        apb_cycles(CONFIG_SETTLE_CYCLES);
        enable_expected_zero = 1;
        push_segment(s);
        repeat (500) @(posedge clk);
        configure_hold = 0;
      end else begin
        push_segment(s);
      end
      wait (segment_sent[s]);
      if (segment_checkpoint(s)) begin
        wait_traffic_done();
        wait_core_idle();
        check_status($sformatf("after segment %0d", s));
        check_reports($sformatf("after segment %0d", s));
      end
    end
  endtask

  task automatic run_apb();
    logic [31:0] data;

    // Reset values and the ID register
    progress("reset values");
    apb_check(ADDR_CTRL, 32'h0);
    apb_check(ADDR_CONFIG, CONFIG_RESET);
    apb_check(ADDR_STATUS, 32'h0);
    apb_check(ADDR_IRQ_ENABLE, 32'h0);
    apb_check(ADDR_REPORTS, 32'h0);
    apb_check(ADDR_MALFORMED, 32'h0);
    assert (!apb_irq) else note_error("apb_irq high after reset");

    // Read-only registers
    progress("writes to read-only registers");
    apb_write(ADDR_ID, 32'h0, 4'hF, 1);
    apb_check(ADDR_ID, {24'h434A54, 8'(lanes)});
    apb_write(ADDR_REPORTS, 32'hFFFF, 4'hF, 1);
    apb_check(ADDR_REPORTS, 32'h0);
    apb_write(ADDR_MALFORMED, 32'hFFFF, 4'hF, 1);
    apb_check(ADDR_MALFORMED, 32'h0);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_check(ADDR_STATUS, 32'h0);

    // Read-write registers and their unused bits
    progress("read-write registers");
    apb_write(ADDR_CTRL, 32'hFFFF_FFFF);
    apb_check(ADDR_CTRL, 32'h1);
    apb_write(ADDR_CTRL, 32'hFFFF_FFFE);
    apb_check(ADDR_CTRL, 32'h0);
    apb_write(ADDR_CONFIG, 32'hFFFF_FFFF);
    apb_check(ADDR_CONFIG, CONFIG_MASK);
    apb_write(ADDR_CONFIG, 32'h0);
    apb_check(ADDR_CONFIG, 32'h0);
    apb_write(ADDR_CONFIG, 32'h5A2A_1502);
    apb_check(ADDR_CONFIG, 32'h5A2A_1502 & CONFIG_MASK);
    apb_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    apb_check(ADDR_IRQ_ENABLE, 32'hE);
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
    apb_check(ADDR_IRQ_ENABLE, 32'h0);

    // Byte strobes
    progress("byte strobes");
    apb_write(ADDR_CONFIG, CONFIG_RESET);
    apb_write(ADDR_CONFIG, 32'hFFFF_FF01, 4'b0001);
    apb_check(ADDR_CONFIG, 32'h0013_1301);
    apb_write(ADDR_CONFIG, 32'hFFFF_05FF, 4'b0010);
    apb_check(ADDR_CONFIG, 32'h0013_0501);
    apb_write(ADDR_CONFIG, 32'hFF25_FFFF, 4'b0100);
    apb_check(ADDR_CONFIG, 32'h0025_0501);
    apb_write(ADDR_CONFIG, 32'h0000_0000, 4'b1000);
    apb_check(ADDR_CONFIG, 32'h0025_0501);
    apb_write(ADDR_CONFIG, 32'h0000_0000, 4'b0000);
    apb_check(ADDR_CONFIG, 32'h0025_0501);
    apb_write(ADDR_CTRL, 32'h1, 4'b1110);
    apb_check(ADDR_CTRL, 32'h0);
    apb_write(ADDR_IRQ_ENABLE, 32'hFFFF_FF0E, 4'b1110);
    apb_check(ADDR_IRQ_ENABLE, 32'h0);
    apb_write(ADDR_IRQ_ENABLE, 32'h0000_0004, 4'b0001);
    apb_check(ADDR_IRQ_ENABLE, 32'h4);
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
    apb_write(ADDR_CONFIG, CONFIG_RESET);

    // Unmapped and misaligned addresses
    progress("unmapped and misaligned addresses");
    for (int i = 0; i < 8; i++) begin
      logic [11:0] addr;
      case (i)
        0: addr = 12'h01C;
        1: addr = 12'h020;
        2: addr = 12'h03C;
        3: addr = 12'h0FC;
        4: addr = 12'h100;
        5: addr = 12'h404;
        6: addr = 12'h808;
        default: addr = 12'hFFC;
      endcase
      apb_read(addr, data, 1);
      assert (data == 0) else note_error($sformatf("unmapped read of %h returned %h", addr, data));
      apb_write(addr, 32'hFFFF_FFFF, 4'hF, 1);
    end
    for (int offset = 1; offset < 4; offset++) begin
      apb_read(ADDR_CONFIG + 12'(offset), data, 1);
      assert (data == 0) else note_error($sformatf("misaligned read returned %h", data));
      apb_write(ADDR_CTRL + 12'(offset), 32'h1, 4'hF, 1);
      apb_write(ADDR_CONFIG + 12'(offset), 32'h0, 4'hF, 1);
      apb_write(ADDR_IRQ_ENABLE + 12'(offset), 32'hE, 4'hF, 1);
    end
    apb_check(ADDR_CTRL, 32'h0, '1, " after misaligned writes");
    apb_check(ADDR_CONFIG, CONFIG_RESET, '1, " after misaligned writes");
    apb_check(ADDR_IRQ_ENABLE, 32'h0, '1, " after misaligned writes");

    // Report counter and busy
    progress("traffic and status events");
    push_segment(0);
    wait_traffic_done();
    wait_core_idle();
    apb_check(ADDR_REPORTS, 32'h1);
    apb_check(ADDR_STATUS, 32'h0);

    // Malformed report, its flag and its interrupt
    push_segment(1);
    wait_traffic_done();
    wait_core_idle();
    apb_check(ADDR_MALFORMED, 32'h1);
    apb_check(ADDR_STATUS, STATUS_MALFORMED);
    assert (!apb_irq) else note_error("apb_irq high with IRQ_ENABLE 0");
    apb_write(ADDR_IRQ_ENABLE, 32'hA);
    apb_cycles(3);
    assert (!apb_irq) else note_error("apb_irq high with the malformed interrupt disabled");
    apb_write(ADDR_IRQ_ENABLE, 32'h4);
    apb_cycles(3);
    assert (apb_irq) else note_error("apb_irq low with STATUS.malformed enabled");
    apb_write(ADDR_STATUS, STATUS_MALFORMED, 4'b1110);
    apb_check(ADDR_STATUS, STATUS_MALFORMED, '1, " after a masked clear");
    assert (apb_irq) else note_error("apb_irq fell after a masked clear");
    apb_write(ADDR_STATUS, STATUS_ZERO_POWER | STATUS_DISCARDED);
    apb_check(ADDR_STATUS, STATUS_MALFORMED, '1, " after clearing other bits");
    clear_status(STATUS_MALFORMED);
    apb_check(ADDR_STATUS, 32'h0);
    apb_cycles(3);
    assert (!apb_irq) else note_error("apb_irq high after STATUS.malformed was cleared");

    // Discarded word
    push_segment(2);
    wait_traffic_done();
    wait_core_idle();
    apb_check(ADDR_STATUS, STATUS_DISCARDED);
    apb_write(ADDR_IRQ_ENABLE, 32'h8);
    apb_cycles(3);
    assert (apb_irq) else note_error("apb_irq low with STATUS.discarded enabled");

    // Zero-power layer, with two flags set
    push_segment(3);
    wait_traffic_done();
    wait_core_idle();
    apb_check(ADDR_STATUS, STATUS_DISCARDED | STATUS_ZERO_POWER);
    apb_check(ADDR_REPORTS, 32'h2);
    clear_status(STATUS_DISCARDED);
    apb_cycles(3);
    assert (!apb_irq) else note_error("apb_irq high with only zero_power set and not enabled");
    apb_write(ADDR_IRQ_ENABLE, 32'h2);
    apb_cycles(3);
    assert (apb_irq) else note_error("apb_irq low with STATUS.zero_power enabled");
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
    apb_cycles(3);
    assert (!apb_irq) else note_error("apb_irq high after IRQ_ENABLE was cleared");

    // APB reset with an access in its first cycle
    progress("APB reset and an access in the first cycle after it");
    apb_write(ADDR_IRQ_ENABLE, 32'hE);
    apb_write(ADDR_CONFIG, 32'h0005_0200);
    apb_reset_then_read(ADDR_CONFIG, CONFIG_RESET);
    assert (!apb_irq) else note_error("apb_irq high after APB reset");
    apb_check(ADDR_CTRL, 32'h0);
    apb_check(ADDR_STATUS, 32'h0);
    apb_check(ADDR_IRQ_ENABLE, 32'h0);
    apb_check(ADDR_REPORTS, 32'h0);
    apb_check(ADDR_MALFORMED, 32'h0);
    apb_reset_then_read(ADDR_ID, {24'h434A54, 8'(lanes)});
    apb_cycles(CONFIG_SETTLE_CYCLES);

    // Run the last report with scan_mode set, where each reset comes straight from its port
    progress("scan_mode 1, scan_enable 0: resets bypass their synchronizers");
    scan_mode = 1;
    apb_check(ADDR_ID, {24'h434A54, 8'(lanes)}, '1, " (scan_mode 1)");
    push_segment(4);
  endtask

  // Resets during a configuration transfer, one offset a step
  task automatic reset_sweep(int kind);
    int step;
    step = 0;
    for (int s = 0; s < segment_count; s++) begin
      if (segment_role(s) != 1) continue;
      wait_traffic_done();
      programmed_config = segment_config(s);
      apb_write(ADDR_CONFIG, segment_config(s));
      repeat ((kind == 0 ? 1 : 3) * step) @(posedge clk);
      case (kind)
        0: core_reset_pulse(CORE_RESET_CYCLES);
        1: apb_reset_pulse(APB_RESET_CYCLES);
        default: both_resets_pulse(0);
      endcase
      if (kind != 0) apb_cycles(CONFIG_SETTLE_CYCLES);
      push_segment(s);
      step++;
    end
    progress($sformatf("reset sweep of %0d steps queued", step));
  endtask

  task automatic run_core_reset();
    int traffic_end;
    traffic_end = 0;
    while (segment_role(traffic_end) == 0) traffic_end++;
    for (int s = 0; s < traffic_end; s++) push_segment(s);

    // Tail of an interrupted report
    wait_words(1, 2);
    progress("core reset while a report is received");
    core_reset_pulse(CORE_RESET_CYCLES);

    // Precoder beat held with ready low
    wait (segment_started[3]);
    @(negedge clk);
    ready_forced_low = 1;
    @(posedge clk iff precoder_valid_sampled);
    repeat (2) @(posedge clk);
    progress("core reset with a beat waiting on precoder_ready");
    core_reset_pulse(CORE_RESET_CYCLES);
    ready_forced_low = 0;

    // One report in output and the next queued
    wait_two_alive();
    progress("core reset with one report running and one queued");
    core_reset_pulse(CORE_RESET_CYCLES);

    // A first word in the first cycle after the reset
    wait (segment_sent[6]);
    driver_hold = 1;
    wait (!driver_busy);
    progress("core reset with a report in the first cycle after it");
    @(posedge clk);
    #(period_ns * 0.5);
    rst_n = 0;
    core_reset_times.push_back($realtime);
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    driver_hold = 0;
    @(negedge clk);
    rst_n = 1;
    wait_traffic_done();

    progress("core reset in each cycle of a configuration transfer");
    reset_sweep(0);
  endtask

  task automatic apb_reset_mid_traffic(string where);
    configure_hold = 1;
    progress($sformatf("APB reset %s", where));
    apb_reset_pulse(APB_RESET_CYCLES);
    apb_check(ADDR_CTRL, 32'h0);
    apb_check(ADDR_CONFIG, CONFIG_RESET);
    apb_check(ADDR_IRQ_ENABLE, 32'h0);
    apb_cycles(CONFIG_SETTLE_CYCLES);

    // No report may start until the enable is written again
    enable_expected_zero = 1;
    repeat (1500) @(posedge clk);
    configure_hold = 0;
  endtask

  // Clear a segment's progress so that it can be sent again
  task automatic rearm_segment(int s);
    words_accepted[s] = 0;
    segment_started[s] = 0;
    segment_sent[s] = 0;
    report_done[s] = 0;
  endtask

  // Present a first word for the clk edge offset after apb_presetn falls, the fall at phase within its cycle
  task automatic apb_reset_window_step(int s, int offset, real phase, output bit accepted, output int start_edge);
    int lead;
    real fall_time;
    string where;
    where = $sformatf("word for edge %0d, fall at phase %0.1f", offset, phase);

    // Enable the block on the report's configuration
    wait_traffic_done();
    rearm_segment(s);
    if (needs_configure(s)) configure(segment_config(s));

    // Hold the bus and the driver, then align to a clk edge
    take_apb();
    driver_hold = 1;
    push_segment(s);
    @(posedge clk);
    lead = (offset > 0 ? offset : 0) + 2;

    // Release the driver just before the falling clk edge at which it presents the word
    fork
      begin
        #((real'(lead - offset) + phase) * period_ns);
        fall_time = $realtime;
        apb_presetn = 0;
        #(2.0 * APB_HALF_PERIOD_NS * APB_RESET_CYCLES);
        apb_presetn = 1;
      end
      begin
        #((real'(lead) - 0.75) * period_ns);
        driver_hold = 0;
      end
    join
    apb_busy = 0;
    apb_cycles(CONFIG_SETTLE_CYCLES);

    // Number the edge of an acceptance before the enable is written again, 1 being the first after the fall
    accepted = segment_started[s];
    start_edge = 0;
    if (accepted) begin
      start_edge = int'($floor((start_times[s] - fall_time) / period_ns)) + 1;
      progress($sformatf("%s: accepted at edge %0d", where, start_edge));
      if (start_edge > WINDOW_LAST_EDGE)
        note_error($sformatf("segment %0d started at edge %0d after apb_presetn fell", s, start_edge));
    end else begin
      progress($sformatf("%s: held off, enabling again", where));
      configure(segment_config(s));
      if (!segment_started[s]) note_error($sformatf("segment %0d not started after the enable was written", s));
    end

    // Compare every beat with the model
    wait_traffic_done();
    if (!report_done[s]) note_error($sformatf("segment %0d did not complete", s));
  endtask

  task automatic apb_reset_window_sweep();
    real phases [WINDOW_PHASES] = '{0.2, 0.5, 0.8};
    int reports [$];
    int accepted_count [WINDOW_LAST_OFFSET - WINDOW_FIRST_OFFSET + 1];
    int latest_edge;
    int step;
    bit accepted;
    int start_edge;
    for (int s = 0; s < segment_count; s++) begin
      if (segment_role(s) == 2) reports.push_back(s);
    end
    if (reports.size() == 0) finish_now("no reports for the APB reset window");

    // Sweep every offset at each phase, one reset a step
    configure_hold = 1;
    foreach (accepted_count[i]) accepted_count[i] = 0;
    latest_edge = WINDOW_FIRST_OFFSET - 1;
    step = 0;
    foreach (phases[p]) begin
      for (int offset = WINDOW_FIRST_OFFSET; offset <= WINDOW_LAST_OFFSET; offset++) begin
        apb_reset_window_step(reports[step % reports.size()], offset, phases[p], accepted, start_edge);
        if (accepted) begin
          accepted_count[offset - WINDOW_FIRST_OFFSET]++;
          if (start_edge > latest_edge) latest_edge = start_edge;
        end
        step++;
      end
    end
    configure_hold = 0;

    // Print the accepted offsets
    for (int offset = WINDOW_FIRST_OFFSET; offset <= WINDOW_LAST_OFFSET; offset++) begin
      progress($sformatf("word for edge %0d: accepted in %0d of %0d phases", offset,
                         accepted_count[offset - WINDOW_FIRST_OFFSET], WINDOW_PHASES));
    end
    progress($sformatf("APB reset window: %0d steps, latest acceptance at edge %0d after the fall", step,
                       latest_edge));
  endtask

  task automatic run_apb_reset();
    int traffic_end;
    traffic_end = 0;
    while (segment_role(traffic_end) == 0) traffic_end++;
    for (int s = 0; s < traffic_end; s++) push_segment(s);

    wait_words(1, 2);
    apb_reset_mid_traffic("while a report is received");
    wait_two_alive();
    apb_reset_mid_traffic("with one report running and one queued");
    wait (segment_started[6]);
    @(posedge clk iff precoder_valid_sampled);
    apb_reset_mid_traffic("during output");
    wait_traffic_done();

    progress("APB reset in each cycle of a configuration transfer");
    reset_sweep(1);
    wait_traffic_done();

    progress("first word of a report in each cycle around the fall of apb_presetn");
    apb_reset_window_sweep();
  endtask

  task automatic run_both_resets();
    int traffic_end;
    traffic_end = 0;
    while (segment_role(traffic_end) == 0) traffic_end++;
    for (int s = 0; s < traffic_end; s++) push_segment(s);

    // Resets at random points of the traffic
    for (int variant = 0; variant < 3; variant++) begin
      repeat ($urandom_range(2500, 200)) @(posedge clk);
      progress($sformatf("both resets, variant %0d", variant));
      both_resets_pulse(variant);
      discarded_unknown = 1;
    end
    wait_traffic_done();

    progress("both resets in each cycle of a configuration transfer");
    reset_sweep(2);
  endtask

  task automatic run_config_change();
    stall_percent = 20;
    for (int s = 0; s < segment_count; s++) begin
      push_segment(s);
      if (s == 4) begin
        repeat (800) @(posedge clk);
        configure_hold = 0;
      end
      wait (segment_started[s]);

      // Change the registers while the report is received
      if (s == 3) begin
        configure_hold = 1;
        driver_hold = 1;
        programmed_enable = 0;
        apb_write(ADDR_CTRL, 32'h0);
        apb_cycles(CONFIG_SETTLE_CYCLES);
        enable_expected_zero = 1;
        driver_hold = 0;
      end
      programmed_config = {10'h0, 6'($urandom_range(38, 1)), 3'h0, 5'($urandom_range(19, 1)), 6'h0,
                           2'($urandom_range(3, 0))};
      apb_write(ADDR_CONFIG, programmed_config);
      wait (segment_sent[s]);

      // Change them again while it is processed
      programmed_config = {10'h0, 6'($urandom_range(38, 1)), 3'h0, 5'($urandom_range(19, 1)), 6'h0,
                           2'($urandom_range(3, 0))};
      apb_write(ADDR_CONFIG, programmed_config);
    end
  endtask

  task automatic run_zero_power();
    for (int s = 0; s < segment_count; s++) begin
      push_segment(s);
      wait_traffic_done();
      wait_core_idle();
      check_status($sformatf("after segment %0d", s));
      if (expect_zero_power_flag) begin
        apb_write(ADDR_IRQ_ENABLE, 32'h2);
        apb_cycles(3);
        assert (apb_irq) else note_error("apb_irq low with STATUS.zero_power enabled");
        clear_status(STATUS_ZERO_POWER);
        apb_cycles(3);
        assert (!apb_irq) else note_error("apb_irq high after STATUS.zero_power was cleared");
        apb_write(ADDR_IRQ_ENABLE, 32'h0);
      end
    end
  endtask

  // Main sequence

  task automatic load_cases();
    string base;
    base = {"tests/cases/", test_name};
    foreach (segment_table[i]) segment_table[i] = '1;
    $readmemh({base, "_segments.hex"}, segment_table);
    $readmemh({base, "_words.hex"}, word_table);
    $readmemh({base, "_beats.hex"}, beat_table);
    segment_count = 0;
    while (segment_count < MAX_SEGMENTS && segment_table[segment_count] != '1) segment_count++;
    if (segment_count == 0) finish_now({"no cases in ", base, "_segments.hex"});
    progress($sformatf("%0d segments loaded", segment_count));
  endtask

  initial begin
    rst_n = 0;
    apb_presetn = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;
    scan_enable = 0;
    scan_mode = 0;
    scan_in = '0;
    error_count = 0;
    report_ready_sampled = 0;
    precoder_valid_sampled = 0;
    precoder_ready_sampled = 0;
    precoder_data_sampled = '0;
    precoder_last_sampled = 0;
    apb_pready_sampled = 0;
    apb_prdata_sampled = '0;
    apb_pslverr_sampled = 0;
    armed = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    apb_low_edges = 0;
    apb_high_edges = 0;
    apb_busy = 0;
    driver_hold = 0;
    configure_hold = 0;
    configuring = 0;
    gap_percent = 0;
    stall_percent = 0;
    ready_hold_cycles = 0;
    ready_forced_low = 0;
    programmed_config = CONFIG_RESET;
    programmed_enable = 0;
    enable_expected_zero = 0;
    enable_write_cycle = 0;
    core_release_cycle = 0;
    transfer_worst = 0;
    expected_beat = 0;
    completed_reports = 0;
    apb_reset_fall_time = -1.0e9;
    apb_reset_rise_time = -1.0e9;
    expected_malformed = 0;
    expect_malformed_flag = 0;
    expect_discarded_flag = 0;
    expect_zero_power_flag = 0;
    discarded_unknown = 0;
    after_core_reset = 0;
    long_stall_subbands = -1;
    lanes = 16;
    foreach (words_accepted[i]) begin
      words_accepted[i] = 0;
      segment_started[i] = 0;
      segment_sent[i] = 0;
      report_done[i] = 0;
      report_done_cycle[i] = 0;
      start_times[i] = 0.0;
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    progress($sformatf("clk period %0.3f ns", period_ns));
    load_cases();

    // The reset run starts from power-up at the minimum reset lengths
    if (test_name == "both_resets") power_up(CORE_RESET_CYCLES, APB_RESET_CYCLES);
    else power_up(32, 8);
    after_core_reset = 0;
    read_id();

    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "long_stall": run_long_stall();
      "small": run_small();
      "malformed": run_malformed();
      "apb": run_apb();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "both_resets": run_both_resets();
      "config_change": run_config_change();
      "zero_power": run_zero_power();
      default: finish_now({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
