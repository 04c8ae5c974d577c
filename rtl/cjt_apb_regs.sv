// APB register block

module cjt_apb_regs #(
  parameter int NUM_LANES = 16
) (
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_rst,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_mode,
  output logic        cfg_valid,
  output logic        cfg_enable,
  output logic [1:0]  cfg_num_trp_m1,
  output logic [4:0]  cfg_num_subbands,
  output logic [5:0]  cfg_n3,
  input  logic        ev_report_done,
  input  logic        ev_malformed,
  input  logic        ev_zero_power,
  input  logic        ev_discard,
  input  logic        core_busy
);

  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_CTRL = 10'd1;
  localparam logic [9:0] WORD_CONFIG = 10'd2;
  localparam logic [9:0] WORD_STATUS = 10'd3;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'd4;
  localparam logic [9:0] WORD_REPORTS = 10'd5;
  localparam logic [9:0] WORD_MALFORMED = 10'd6;

  localparam logic [13:0] CONFIG_RESET = {6'd19, 5'd19, 2'd3, 1'b0};

  logic [9:0]  word;
  logic        mapped;
  logic        read_only;
  logic        error;
  logic        access;
  logic        write;
  logic [31:0] read_value;

  logic        enable;
  logic [1:0]  num_trp_m1;
  logic [4:0]  num_subbands;
  logic [5:0]  n3;
  logic [3:1]  status_flags;
  logic [3:1]  irq_enable;
  logic [15:0] reports_count;
  logic [15:0] malformed_count;
  logic        busy_core;
  logic        busy;
  logic        core_apb_rst;
  logic        core_config_rst;

  logic        event_valid;
  logic [7:0]  event_reports;
  logic [7:0]  event_malformed;
  logic        event_zero_power;
  logic        event_discard;
  logic [3:1]  status_set;
  logic [3:1]  status_clear;

  // Decode the address
  assign word = apb_paddr[11:2];
  assign mapped = (apb_paddr[1:0] == 2'd0) && (word <= WORD_MALFORMED);
  assign read_only = (word == WORD_ID) || (word == WORD_REPORTS) || (word == WORD_MALFORMED);
  assign error = !mapped || (apb_pwrite && read_only);

  // Hold off transfers only while in reset
  assign apb_pready = !apb_rst;
  assign access = apb_psel && apb_penable && apb_pready;
  assign write = access && apb_pwrite && !error;

  // Select read data
  always_comb begin
    read_value = 32'd0;
    if (mapped) begin
      case (word)
        WORD_ID:         read_value = {24'h434A54, 8'(NUM_LANES)};
        WORD_CTRL:       read_value = {31'd0, enable};
        WORD_CONFIG:     read_value = {10'd0, n3, 3'd0, num_subbands, 6'd0, num_trp_m1};
        WORD_STATUS:     read_value = {28'd0, status_flags, busy};
        WORD_IRQ_ENABLE: read_value = {28'd0, irq_enable, 1'b0};
        WORD_REPORTS:    read_value = {16'd0, reports_count};
        WORD_MALFORMED:  read_value = {16'd0, malformed_count};
        default:         read_value = 32'd0;
      endcase
    end
  end

  // Register the response in the setup phase. It also loads in reset, so that an access held in wait states
  // through the reset completes with the reset values in the first cycle after it.
  always_ff @(posedge apb_pclk) begin
    if (apb_psel) begin
      apb_prdata <= read_value;
      apb_pslverr <= error;
    end else if (apb_rst) begin
      apb_prdata <= 32'd0;
      apb_pslverr <= 1'b0;
    end
  end

  // Control and configuration
  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      enable <= CONFIG_RESET[0];
      num_trp_m1 <= CONFIG_RESET[2:1];
      num_subbands <= CONFIG_RESET[7:3];
      n3 <= CONFIG_RESET[13:8];
    end else if (write) begin
      if (word == WORD_CTRL && apb_pstrb[0])
        enable <= apb_pwdata[0];
      if (word == WORD_CONFIG && apb_pstrb[0])
        num_trp_m1 <= apb_pwdata[1:0];
      if (word == WORD_CONFIG && apb_pstrb[1])
        num_subbands <= apb_pwdata[12:8];
      if (word == WORD_CONFIG && apb_pstrb[2])
        n3 <= apb_pwdata[21:16];
    end
  end

  // Interrupt enables
  always_ff @(posedge apb_pclk) begin
    if (apb_rst)
      irq_enable <= 3'd0;
    else if (write && word == WORD_IRQ_ENABLE && apb_pstrb[0])
      irq_enable <= apb_pwdata[3:1];
  end

  // Bring the APB reset into the core domain directly. The internal APB reset arrives two slow cycles late,
  // so without this the core could take the old word or accept a report while the registers are being reset.
  cjt_reset_sync u_core_apb_reset (
    .clk       (clk),
    .rst_n_in  (apb_presetn),
    .scan_mode (scan_mode),
    .rst       (core_apb_rst)
  );

  assign core_config_rst = core_rst || core_apb_rst;

  // Send the configuration word to the core
  cjt_config_crossing #(
    .WIDTH       (14),
    .RESET_VALUE (CONFIG_RESET)
  ) u_config_crossing (
    .apb_pclk       (apb_pclk),
    .apb_rst        (apb_rst),
    .config_word    ({n3, num_subbands, num_trp_m1, enable}),
    .config_written (write && (word == WORD_CTRL || word == WORD_CONFIG)),
    .clk            (clk),
    .core_rst       (core_config_rst),
    .cfg_valid      (cfg_valid),
    .cfg_word       ({cfg_n3, cfg_num_subbands, cfg_num_trp_m1, cfg_enable})
  );

  // Bring the core's events over
  cjt_event_crossing u_event_crossing (
    .clk              (clk),
    .core_rst         (core_rst),
    .clear            (core_apb_rst),
    .ev_report_done   (ev_report_done),
    .ev_malformed     (ev_malformed),
    .ev_zero_power    (ev_zero_power),
    .ev_discard       (ev_discard),
    .apb_pclk         (apb_pclk),
    .apb_rst          (apb_rst),
    .event_valid      (event_valid),
    .event_reports    (event_reports),
    .event_malformed  (event_malformed),
    .event_zero_power (event_zero_power),
    .event_discard    (event_discard)
  );

  // Count reports and malformed reports
  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      reports_count <= 16'd0;
      malformed_count <= 16'd0;
    end else if (event_valid) begin
      reports_count <= reports_count + 16'(event_reports);
      malformed_count <= malformed_count + 16'(event_malformed);
    end
  end

  // Update the sticky flags, a new event winning over a clear
  assign status_set = event_valid ? {event_discard, event_malformed != 8'd0, event_zero_power} : 3'd0;
  assign status_clear = (write && word == WORD_STATUS && apb_pstrb[0]) ? apb_pwdata[3:1] : 3'd0;

  always_ff @(posedge apb_pclk) begin
    if (apb_rst)
      status_flags <= 3'd0;
    else
      status_flags <= (status_flags & ~status_clear) | status_set;
  end

  // Register the busy level before it crosses, so that no combinational glitch is sampled
  always_ff @(posedge clk) begin
    if (core_rst)
      busy_core <= 1'b0;
    else
      busy_core <= core_busy;
  end

  cjt_sync #(
    .WIDTH (1)
  ) u_busy_sync (
    .clk (apb_pclk),
    .d   (busy_core),
    .q   (busy)
  );

  // Interrupt
  always_ff @(posedge apb_pclk) begin
    if (apb_rst)
      apb_irq <= 1'b0;
    else
      apb_irq <= |(status_flags & irq_enable);
  end

endmodule
