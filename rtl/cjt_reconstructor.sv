// CJT reconstructor top

module cjt_reconstructor #(
  parameter int NUM_LANES = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_pclk,
  input  logic        apb_presetn,

  input  logic        report_valid,
  output logic        report_ready,
  input  logic [63:0] report_data,
  input  logic        report_first,
  input  logic        report_last,

  output logic        precoder_valid,
  input  logic        precoder_ready,
  output logic [63:0] precoder_data,
  output logic        precoder_last,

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

  input  logic        scan_enable,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic            core_rst;
  logic            apb_rst;

  logic            cfg_valid;
  logic            cfg_enable;
  logic [1:0]      cfg_num_trp_m1;
  logic [4:0]      cfg_num_subbands;
  logic [5:0]      cfg_n3;
  logic            ev_malformed;
  logic            ev_discard;
  logic            ev_zero_power;
  logic            queue_busy;
  logic            core_busy;

  logic [1:0][1:0] copy_num_trp_m1;
  logic [1:0][4:0] copy_num_subbands;
  logic [1:0][5:0] copy_n3;

  logic            parse_valid;
  logic            parse_slot;
  logic [6:0]      parse_last_word;
  logic            parse_take;
  logic            parser_read_enable;
  logic            parser_read_slot;
  logic [6:0]      parser_read_addr;
  logic            loader_read_enable;
  logic            loader_read_slot;
  logic [6:0]      loader_read_addr;
  logic [63:0]     queue_read_data0;
  logic [63:0]     queue_read_data1;
  logic            store_write_enable;
  logic            store_write_slot;
  logic [6:0]      store_write_addr;
  logic [63:0]     store_write_data;
  logic            drop_valid;
  logic            drop_slot;

  logic            param_valid;
  logic            param_slot;
  logic [1:0]      param_trp;
  logic            param_layer;
  logic [3:0]      param_delay;
  logic [3:0]      param_phase;
  logic [23:0]     param_basis;
  logic [4:0]      param_num_subbands;
  logic [5:0]      param_n3;
  logic            param_take;
  logic            builder_busy;

  logic            group_valid;
  logic            group_two_pass;
  logic            group_first;
  logic            group_slot;
  logic            group_layers;
  logic            group_take;

  logic            load_start;
  logic            load_valid;
  logic [2:0]      load_pair;
  logic [22:0]     load_coef0;
  logic [22:0]     load_coef1;
  logic            shadow_free;

  logic            issue_valid;
  logic [1:0]      issue_trp;
  logic [1:0]      issue_n1;
  logic [1:0]      issue_n2;
  logic            issue_pass;
  logic            issue_final;
  logic            issue_swap;
  logic            issue_layer;
  logic            issue_layer_first;
  logic            issue_layer_last;
  logic            issue_buf;
  logic [7:0]      issue_addr;
  logic            issue_subband_last;
  logic [3:0]      table_read_enable;
  logic [6:0]      table_read_addr;
  logic [47:0]     table_rdata0;
  logic [47:0]     table_rdata1;
  logic [47:0]     table_rdata2;
  logic [47:0]     table_rdata3;

  logic            sb_start;
  logic            sb_buf;
  logic [4:0]      sb_subband;
  logic [1:0]      sb_num_trp_m1;
  logic            sb_layers;
  logic            sb_report_last;
  logic            sb_slot;
  logic [1:0]      buf_free;
  logic            report_done;
  logic            report_done_slot;
  logic            normalizer_busy;

  logic            port_valid;
  logic            port_buf;
  logic [7:0]      port_addr;
  logic [15:0]     port_i;
  logic [15:0]     port_q;
  logic            port_subband_last;
  logic            power_valid;
  logic            power_buf;
  logic            power_layer;
  logic [39:0]     power_value;
  logic            datapath_busy;

  logic            latency_pending;
  logic [4:0]      latency_count;

  // Synchronize the resets
  cjt_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  cjt_reset_sync u_apb_reset (
    .clk       (apb_pclk),
    .rst_n_in  (apb_presetn),
    .scan_mode (scan_mode),
    .rst       (apb_rst)
  );

  // Tie off scan outputs until the chains are stitched
  assign scan_out = 8'd0;

  // Connect registers and crossings
  cjt_apb_regs #(
    .NUM_LANES (NUM_LANES)
  ) u_apb_regs (
    .apb_pclk         (apb_pclk),
    .apb_presetn      (apb_presetn),
    .apb_rst          (apb_rst),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_pstrb        (apb_pstrb),
    .apb_pprot        (apb_pprot),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .apb_irq          (apb_irq),
    .clk              (clk),
    .core_rst         (core_rst),
    .scan_mode        (scan_mode),
    .cfg_valid        (cfg_valid),
    .cfg_enable       (cfg_enable),
    .cfg_num_trp_m1   (cfg_num_trp_m1),
    .cfg_num_subbands (cfg_num_subbands),
    .cfg_n3           (cfg_n3),
    .ev_report_done   (report_done),
    .ev_malformed     (ev_malformed),
    .ev_zero_power    (ev_zero_power),
    .ev_discard       (ev_discard),
    .core_busy        (core_busy)
  );

  // Queue incoming reports
  cjt_report_queue u_report_queue (
    .clk                (clk),
    .core_rst           (core_rst),
    .scan_enable        (scan_enable),
    .report_valid       (report_valid),
    .report_ready       (report_ready),
    .report_data        (report_data),
    .report_first       (report_first),
    .report_last        (report_last),
    .cfg_valid          (cfg_valid),
    .cfg_enable         (cfg_enable),
    .cfg_num_trp_m1     (cfg_num_trp_m1),
    .cfg_num_subbands   (cfg_num_subbands),
    .cfg_n3             (cfg_n3),
    .copy_num_trp_m1    (copy_num_trp_m1),
    .copy_num_subbands  (copy_num_subbands),
    .copy_n3            (copy_n3),
    .parse_valid        (parse_valid),
    .parse_slot         (parse_slot),
    .parse_last_word    (parse_last_word),
    .parse_take         (parse_take),
    .parser_read_enable (parser_read_enable),
    .parser_read_slot   (parser_read_slot),
    .parser_read_addr   (parser_read_addr),
    .loader_read_enable (loader_read_enable),
    .loader_read_slot   (loader_read_slot),
    .loader_read_addr   (loader_read_addr),
    .queue_read_data0   (queue_read_data0),
    .queue_read_data1   (queue_read_data1),
    .store_write_enable (store_write_enable),
    .store_write_slot   (store_write_slot),
    .store_write_addr   (store_write_addr),
    .store_write_data   (store_write_data),
    .drop_valid         (drop_valid),
    .drop_slot          (drop_slot),
    .report_done        (report_done),
    .report_done_slot   (report_done_slot),
    .ev_malformed       (ev_malformed),
    .ev_discard         (ev_discard),
    .core_busy          (queue_busy)
  );

  // Unpack reports
  cjt_unpacker #(
    .NUM_LANES (NUM_LANES)
  ) u_unpacker (
    .clk                (clk),
    .core_rst           (core_rst),
    .scan_enable        (scan_enable),
    .parse_valid        (parse_valid),
    .parse_slot         (parse_slot),
    .parse_last_word    (parse_last_word),
    .parse_take         (parse_take),
    .copy_num_trp_m1    (copy_num_trp_m1),
    .copy_num_subbands  (copy_num_subbands),
    .copy_n3            (copy_n3),
    .parser_read_enable (parser_read_enable),
    .parser_read_slot   (parser_read_slot),
    .parser_read_addr   (parser_read_addr),
    .loader_read_enable (loader_read_enable),
    .loader_read_slot   (loader_read_slot),
    .loader_read_addr   (loader_read_addr),
    .queue_read_data0   (queue_read_data0),
    .queue_read_data1   (queue_read_data1),
    .store_write_enable (store_write_enable),
    .store_write_slot   (store_write_slot),
    .store_write_addr   (store_write_addr),
    .store_write_data   (store_write_data),
    .drop_valid         (drop_valid),
    .drop_slot          (drop_slot),
    .param_valid        (param_valid),
    .param_slot         (param_slot),
    .param_trp          (param_trp),
    .param_layer        (param_layer),
    .param_delay        (param_delay),
    .param_phase        (param_phase),
    .param_basis        (param_basis),
    .param_num_subbands (param_num_subbands),
    .param_n3           (param_n3),
    .param_take         (param_take),
    .builder_busy       (builder_busy),
    .group_valid        (group_valid),
    .group_two_pass     (group_two_pass),
    .group_first        (group_first),
    .group_slot         (group_slot),
    .group_layers       (group_layers),
    .group_take         (group_take),
    .load_start         (load_start),
    .load_valid         (load_valid),
    .load_pair          (load_pair),
    .load_coef0         (load_coef0),
    .load_coef1         (load_coef1),
    .shadow_free        (shadow_free)
  );

  // Build the basis tables
  cjt_basis_builder u_basis_builder (
    .clk                (clk),
    .core_rst           (core_rst),
    .scan_enable        (scan_enable),
    .param_valid        (param_valid),
    .param_slot         (param_slot),
    .param_trp          (param_trp),
    .param_layer        (param_layer),
    .param_delay        (param_delay),
    .param_phase        (param_phase),
    .param_basis        (param_basis),
    .param_num_subbands (param_num_subbands),
    .param_n3           (param_n3),
    .param_take         (param_take),
    .builder_busy       (builder_busy),
    .table_read_enable  (table_read_enable),
    .table_read_addr    (table_read_addr),
    .table_rdata0       (table_rdata0),
    .table_rdata1       (table_rdata1),
    .table_rdata2       (table_rdata2),
    .table_rdata3       (table_rdata3)
  );

  // Issue ports
  cjt_sequencer u_sequencer (
    .clk                (clk),
    .core_rst           (core_rst),
    .group_valid        (group_valid),
    .group_two_pass     (group_two_pass),
    .group_first        (group_first),
    .group_slot         (group_slot),
    .group_layers       (group_layers),
    .group_take         (group_take),
    .copy_num_trp_m1    (copy_num_trp_m1),
    .copy_num_subbands  (copy_num_subbands),
    .buf_free           (buf_free),
    .issue_valid        (issue_valid),
    .issue_trp          (issue_trp),
    .issue_n1           (issue_n1),
    .issue_n2           (issue_n2),
    .issue_pass         (issue_pass),
    .issue_final        (issue_final),
    .issue_swap         (issue_swap),
    .issue_layer        (issue_layer),
    .issue_layer_first  (issue_layer_first),
    .issue_layer_last   (issue_layer_last),
    .issue_buf          (issue_buf),
    .issue_addr         (issue_addr),
    .issue_subband_last (issue_subband_last),
    .table_read_enable  (table_read_enable),
    .table_read_addr    (table_read_addr),
    .sb_start           (sb_start),
    .sb_buf             (sb_buf),
    .sb_subband         (sb_subband),
    .sb_num_trp_m1      (sb_num_trp_m1),
    .sb_layers          (sb_layers),
    .sb_report_last     (sb_report_last),
    .sb_slot            (sb_slot)
  );

  assign core_busy = queue_busy || datapath_busy || normalizer_busy;

  // Form and sum the terms
  cjt_datapath #(
    .NUM_LANES (NUM_LANES)
  ) u_datapath (
    .clk                (clk),
    .core_rst           (core_rst),
    .scan_enable        (scan_enable),
    .issue_valid        (issue_valid),
    .issue_trp          (issue_trp),
    .issue_n1           (issue_n1),
    .issue_n2           (issue_n2),
    .issue_pass         (issue_pass),
    .issue_final        (issue_final),
    .issue_swap         (issue_swap),
    .issue_layer        (issue_layer),
    .issue_layer_first  (issue_layer_first),
    .issue_layer_last   (issue_layer_last),
    .issue_buf          (issue_buf),
    .issue_addr         (issue_addr),
    .issue_subband_last (issue_subband_last),
    .table_rdata0       (table_rdata0),
    .table_rdata1       (table_rdata1),
    .table_rdata2       (table_rdata2),
    .table_rdata3       (table_rdata3),
    .load_start         (load_start),
    .load_valid         (load_valid),
    .load_pair          (load_pair),
    .load_coef0         (load_coef0),
    .load_coef1         (load_coef1),
    .shadow_free        (shadow_free),
    .port_valid         (port_valid),
    .port_buf           (port_buf),
    .port_addr          (port_addr),
    .port_i             (port_i),
    .port_q             (port_q),
    .port_subband_last  (port_subband_last),
    .power_valid        (power_valid),
    .power_buf          (power_buf),
    .power_layer        (power_layer),
    .power_value        (power_value),
    .datapath_busy      (datapath_busy)
  );

  // Normalize and send the precoder
  cjt_normalizer u_normalizer (
    .clk               (clk),
    .core_rst          (core_rst),
    .scan_enable       (scan_enable),
    .port_valid        (port_valid),
    .port_buf          (port_buf),
    .port_addr         (port_addr),
    .port_i            (port_i),
    .port_q            (port_q),
    .port_subband_last (port_subband_last),
    .power_valid       (power_valid),
    .power_buf         (power_buf),
    .power_layer       (power_layer),
    .power_value       (power_value),
    .sb_start          (sb_start),
    .sb_buf            (sb_buf),
    .sb_subband        (sb_subband),
    .sb_num_trp_m1     (sb_num_trp_m1),
    .sb_layers         (sb_layers),
    .sb_report_last    (sb_report_last),
    .sb_slot           (sb_slot),
    .buf_free          (buf_free),
    .report_done       (report_done),
    .report_done_slot  (report_done_slot),
    .ev_zero_power     (ev_zero_power),
    .normalizer_busy   (normalizer_busy),
    .precoder_valid    (precoder_valid),
    .precoder_ready    (precoder_ready),
    .precoder_data     (precoder_data),
    .precoder_last     (precoder_last)
  );

  // Check the latency from table address to accumulate. The pipeline never stalls, so the last port of
  // each layer stands for every port. Its power_valid comes one cycle after the accumulate, hence 17.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      latency_pending <= 1'b0;
      latency_count <= 5'd0;
    end else if (issue_valid && issue_layer_last && !issue_pass) begin
      latency_pending <= 1'b1;
      latency_count <= 5'd1;
    end else if (power_valid) begin
      latency_pending <= 1'b0;
      latency_count <= 5'd0;
    end else if (latency_pending && latency_count != 5'd31) begin
      latency_count <= latency_count + 5'd1;
    end
  end

  a_port_latency: assert property (@(posedge clk) disable iff (core_rst)
    !latency_pending || latency_count <= 5'd17);

endmodule
