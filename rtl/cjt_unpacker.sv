// Report unpacker

module cjt_unpacker #(
  parameter int NUM_LANES = 16
) (
  input  logic            clk,
  input  logic            core_rst,
  input  logic            scan_enable,

  input  logic            parse_valid,
  input  logic            parse_slot,
  input  logic [6:0]      parse_last_word,
  output logic            parse_take,
  input  logic [1:0][1:0] copy_num_trp_m1,
  input  logic [1:0][4:0] copy_num_subbands,
  input  logic [1:0][5:0] copy_n3,

  output logic            parser_read_enable,
  output logic            parser_read_slot,
  output logic [6:0]      parser_read_addr,
  output logic            loader_read_enable,
  output logic            loader_read_slot,
  output logic [6:0]      loader_read_addr,
  input  logic [63:0]     queue_read_data0,
  input  logic [63:0]     queue_read_data1,

  output logic            store_write_enable,
  output logic            store_write_slot,
  output logic [6:0]      store_write_addr,
  output logic [63:0]     store_write_data,

  output logic            drop_valid,
  output logic            drop_slot,

  output logic            param_valid,
  output logic            param_slot,
  output logic [1:0]      param_trp,
  output logic            param_layer,
  output logic [3:0]      param_delay,
  output logic [3:0]      param_phase,
  output logic [23:0]     param_basis,
  output logic [4:0]      param_num_subbands,
  output logic [5:0]      param_n3,
  input  logic            param_take,
  input  logic            builder_busy,

  output logic            group_valid,
  output logic            group_two_pass,
  output logic            group_first,
  output logic            group_slot,
  output logic            group_layers,
  input  logic            group_take,

  output logic            load_start,
  output logic            load_valid,
  output logic [2:0]      load_pair,
  output logic [22:0]     load_coef0,
  output logic [22:0]     load_coef1,
  input  logic            shadow_free
);

  logic unit_clk;
  logic parser_active;
  logic loader_active;
  logic parsed_valid;
  logic parsed_slot;
  logic parsed_layers;
  logic parsed_take;

  // Gate the unit clock. Reset holds the gate open so that every flip-flop sees the synchronous reset.
  cjt_clock_gate u_gate (
    .clk         (clk),
    .enable      (core_rst || parse_valid || parser_active || loader_active),
    .test_enable (scan_enable),
    .gated_clk   (unit_clk)
  );

  // Parse and check reports
  cjt_report_parser u_parser (
    .clk                (unit_clk),
    .core_rst           (core_rst),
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
    .parsed_valid       (parsed_valid),
    .parsed_slot        (parsed_slot),
    .parsed_layers      (parsed_layers),
    .parsed_take        (parsed_take),
    .active             (parser_active)
  );

  // Load the lane shadows
  cjt_lane_loader #(
    .NUM_LANES (NUM_LANES)
  ) u_loader (
    .clk                (unit_clk),
    .core_rst           (core_rst),
    .parsed_valid       (parsed_valid),
    .parsed_slot        (parsed_slot),
    .parsed_layers      (parsed_layers),
    .parsed_take        (parsed_take),
    .copy_num_trp_m1    (copy_num_trp_m1),
    .copy_num_subbands  (copy_num_subbands),
    .loader_read_enable (loader_read_enable),
    .loader_read_slot   (loader_read_slot),
    .loader_read_addr   (loader_read_addr),
    .queue_read_data0   (queue_read_data0),
    .queue_read_data1   (queue_read_data1),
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
    .shadow_free        (shadow_free),
    .active             (loader_active)
  );

endmodule
