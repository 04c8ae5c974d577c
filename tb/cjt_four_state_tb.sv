// Four-state power-up bench

`timescale 1ns / 1ps

module cjt_four_state_tb;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 4;
  localparam real CORE_PERIOD_NS = 1.0;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real APB_PHASE_NS = 3.3;
  localparam int REPORT_WORDS = 4;
  localparam int CASE_WORDS = 1024;
  localparam int REPORT_BEATS = 16;
  localparam logic [31:0] REPORT_CONFIG = 32'h0001_0100;
  localparam real TIMEOUT_NS = 20000.0;
  localparam int ERROR_PRINTS = 10;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_CONFIG = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_REPORTS = 12'h014;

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

  // Run state
  string order;
  bit core_checked;
  bit apb_checked;
  int core_samples;
  int apb_samples;
  int unknowns;
  int beats;
  bit last_seen;
  logic [67:0] words [CASE_WORDS];

  task automatic unknown(string what);
    if (unknowns < ERROR_PRINTS)
      $display("four-state: %0.1f ns: %s is unknown", $realtime, what);
    unknowns++;
  endtask

  // Run the core clock at 1 ns and the APB clock at 10 ns, out of phase
  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD_NS / 2) clk = ~clk;
  end

  initial begin
    apb_pclk = 1'b0;
    #(APB_PHASE_NS);
    forever #(APB_PERIOD_NS / 2) apb_pclk = ~apb_pclk;
  end

  // Check the core outputs in mid-cycle
  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown(report_ready))
        unknown("report_ready");
      if ($isunknown(precoder_valid))
        unknown("precoder_valid");
      if ($isunknown(precoder_last))
        unknown("precoder_last");
      if (precoder_valid === 1'b1 && $isunknown(precoder_data))
        unknown("precoder_data while precoder_valid is 1");
    end
  end

  // Check the APB outputs in mid-cycle
  always @(negedge apb_pclk) begin
    if (apb_checked) begin
      apb_samples++;
      if ($isunknown(apb_pready))
        unknown("apb_pready");
      if ($isunknown(apb_pslverr))
        unknown("apb_pslverr");
      if ($isunknown(apb_irq))
        unknown("apb_irq");
      if (apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1 && $isunknown(apb_prdata))
        unknown("apb_prdata on a completed read");
    end
  end

  // Count the output beats
  always @(posedge clk) begin
    if (core_checked && precoder_valid === 1'b1 && precoder_ready) begin
      beats++;
      if (precoder_last === 1'b1)
        last_seen = 1'b1;
    end
  end

  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    do
      @(posedge apb_pclk);
    while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] ignored;
    apb_access(1'b1, addr, data, ignored);
    $display("four-state: wrote %h to %h", data, addr);
  endtask

  task automatic apb_read(logic [11:0] addr);
    logic [31:0] data;
    apb_access(1'b0, addr, '0, data);
    $display("four-state: read %h from %h", data, addr);
  endtask

  // Hold a reset for exactly its minimum length from power-up, then open its checks
  task automatic core_reset(int extra_cycles);
    #(CORE_RESET_CYCLES * CORE_PERIOD_NS);
    core_checked = 1'b1;
    $display("four-state: rst_n low for %0d clk cycles, core outputs checked from %0.1f ns", CORE_RESET_CYCLES,
      $realtime);
    #(extra_cycles * CORE_PERIOD_NS);
    rst_n = 1'b1;
    $display("four-state: rst_n released at %0.1f ns", $realtime);
  endtask

  task automatic apb_reset(int extra_cycles);
    #(APB_RESET_CYCLES * APB_PERIOD_NS);
    apb_checked = 1'b1;
    $display("four-state: apb_presetn low for %0d apb_pclk cycles, APB outputs checked from %0.1f ns",
      APB_RESET_CYCLES, $realtime);
    #(extra_cycles * APB_PERIOD_NS);
    apb_presetn = 1'b1;
    $display("four-state: apb_presetn released at %0.1f ns", $realtime);
  endtask

  // Stop a run that hangs
  initial begin
    #(TIMEOUT_NS);
    $display("four-state: timeout after %0.1f ns, %0d of %0d beats", $realtime, beats, REPORT_BEATS);
    $display("four-state: FAIL");
    $finish;
  end

  initial begin
    core_checked = 1'b0;
    apb_checked = 1'b0;
    core_samples = 0;
    apb_samples = 0;
    unknowns = 0;
    beats = 0;
    last_seen = 1'b0;
    $readmemh("tests/cases/small_words.hex", words);
    if (!$value$plusargs("order=%s", order))
      order = "core_first";

    // Assert both resets at power-up with every register unknown
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    scan_enable = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    report_valid = 1'b0;
    report_data = '0;
    report_first = 1'b0;
    report_last = 1'b0;
    precoder_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;

    // Release the resets at their minimum lengths, in the order asked for
    $display("four-state: power-up, release order %s", order);
    if (order == "core_first") begin
      fork
        core_reset(0);
        apb_reset(0);
      join
    end else if (order == "apb_first") begin
      fork
        core_reset(APB_RESET_CYCLES * 10 + CORE_RESET_CYCLES);
        apb_reset(0);
      join
    end else begin
      $display("four-state: unknown order %s", order);
      unknowns++;
    end
    if ($isunknown(words[0]) || words[0][65] !== 1'b1) begin
      $display("four-state: tests/cases/small_words.hex does not start with a first word");
      unknowns++;
    end

    // Configure one TRP, one layer and one subband, then send the small report
    apb_read(ADDR_ID);
    apb_write(ADDR_CONFIG, REPORT_CONFIG);
    apb_write(ADDR_CTRL, 32'h1);
    repeat (40) @(posedge apb_pclk);
    for (int k = 0; k < REPORT_WORDS; k++) begin
      @(negedge clk);
      report_valid = 1'b1;
      report_first = words[k][65];
      report_last = words[k][64];
      report_data = words[k][63:0];
      do
        @(posedge clk);
      while (report_ready !== 1'b1);
    end
    @(negedge clk);
    report_valid = 1'b0;
    report_first = 1'b0;
    report_last = 1'b0;
    $display("four-state: sent %0d report words", REPORT_WORDS);

    // Wait for the precoder beats, then read the status
    wait (last_seen);
    repeat (30) @(posedge apb_pclk);
    apb_read(ADDR_STATUS);
    apb_read(ADDR_REPORTS);

    $display("four-state: %0d core samples, %0d APB samples, %0d beats, %0d unknown", core_samples, apb_samples, beats,
      unknowns);
    if (unknowns == 0 && beats == REPORT_BEATS)
      $display("four-state: PASS");
    else
      $display("four-state: FAIL");
    $finish;
  end

endmodule
