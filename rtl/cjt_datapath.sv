// Lane datapath

module cjt_datapath #(
  parameter int NUM_LANES = 16
) (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_enable,

  input  logic        issue_valid,
  input  logic [1:0]  issue_trp,
  input  logic [1:0]  issue_n1,
  input  logic [1:0]  issue_n2,
  input  logic        issue_pass,
  input  logic        issue_final,
  input  logic        issue_swap,
  input  logic        issue_layer,
  input  logic        issue_layer_first,
  input  logic        issue_layer_last,
  input  logic        issue_buf,
  input  logic [7:0]  issue_addr,
  input  logic        issue_subband_last,

  input  logic [47:0] table_rdata0,
  input  logic [47:0] table_rdata1,
  input  logic [47:0] table_rdata2,
  input  logic [47:0] table_rdata3,

  input  logic        load_start,
  input  logic        load_valid,
  input  logic [2:0]  load_pair,
  input  logic [22:0] load_coef0,
  input  logic [22:0] load_coef1,
  output logic        shadow_free,

  output logic        port_valid,
  output logic        port_buf,
  output logic [7:0]  port_addr,
  output logic [15:0] port_i,
  output logic [15:0] port_q,
  output logic        port_subband_last,

  output logic        power_valid,
  output logic        power_buf,
  output logic        power_layer,
  output logic [39:0] power_value,

  output logic        datapath_busy
);

  // Port position carried beside the lanes
  typedef struct packed {
    logic       buffer;
    logic [7:0] addr;
    logic       layer;
    logic       layer_first;
    logic       layer_last;
    logic       subband_last;
  } port_tag_t;

  logic [9:0]      stage_valid;
  port_tag_t       stage_tag [10];
  port_tag_t       port_tag;

  logic            swap_pending;
  logic [3:0]      broadcast_valid;
  logic [3:0]      broadcast_pass;
  logic [3:0]      broadcast_swap;
  logic [3:0][1:0] broadcast_n1;
  logic [3:0][1:0] broadcast_n2;
  logic [3:0][47:0] broadcast_phase;

  logic [NUM_LANES-1:0][17:0] term_i;
  logic [NUM_LANES-1:0][17:0] term_q;
  logic [NUM_LANES-1:0]       term_i_negative;
  logic [NUM_LANES-1:0]       term_q_negative;

  logic            quadrant_pass;
  logic            central_pass;
  logic            port_load;
  logic            accumulator_busy;

  // Carry valid and position (stages 0 to 9)
  always_ff @(posedge clk) begin
    if (core_rst)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[8:0], issue_valid};
  end

  always_ff @(posedge clk) begin
    stage_tag[0] <= '{issue_buf, issue_addr, issue_layer, issue_layer_first, issue_layer_last,
                      issue_subband_last};
    for (int stage = 1; stage < 10; stage++)
      stage_tag[stage] <= stage_tag[stage-1];
  end

  // Carry the pass only where a port can take two; only a final pass writes its port
  if (NUM_LANES < 16) begin : two_pass
    logic [8:0] stage_pass;
    logic [9:0] stage_final;

    always_ff @(posedge clk) begin
      stage_pass <= {stage_pass[7:0], issue_pass};
      stage_final <= {stage_final[8:0], issue_final};
    end

    assign quadrant_pass = stage_pass[7];
    assign central_pass = stage_pass[8];
    assign port_load = stage_valid[9] & stage_final[9];
  end else begin : one_pass
    assign quadrant_pass = 1'b0;
    assign central_pass = 1'b0;
    assign port_load = stage_valid[9];
  end

  // Select and broadcast the phases (stages 0 to 2)
  cjt_phase_broadcast #(
    .TWO_PASS (NUM_LANES < 16)
  ) broadcast (
    .clk             (clk),
    .core_rst        (core_rst),
    .issue_valid     (issue_valid),
    .issue_trp       (issue_trp),
    .issue_n1        (issue_n1),
    .issue_n2        (issue_n2),
    .issue_pass      (issue_pass),
    .issue_swap      (issue_swap),
    .table_rdata0    (table_rdata0),
    .table_rdata1    (table_rdata1),
    .table_rdata2    (table_rdata2),
    .table_rdata3    (table_rdata3),
    .swap_pending    (swap_pending),
    .broadcast_valid (broadcast_valid),
    .broadcast_pass  (broadcast_pass),
    .broadcast_swap  (broadcast_swap),
    .broadcast_n1    (broadcast_n1),
    .broadcast_n2    (broadcast_n2),
    .broadcast_phase (broadcast_phase)
  );

  // Keep the shadow still from the swap issue until the lanes have copied it
  assign shadow_free = !(issue_valid & issue_swap) & !swap_pending;

  // Check that loads wait while the shadow is held
  always @(posedge clk) begin
    if (!core_rst)
      assert (!((load_start || load_valid) && !shadow_free));
  end

  // Form the terms (stages 3 to 7), lane j in quadrant j mod 4
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : lanes
    cjt_term_lane #(
      .LANE      (lane),
      .NUM_LANES (NUM_LANES)
    ) term_lane (
      .clk             (clk),
      .core_rst        (core_rst),
      .scan_enable     (scan_enable),
      .load_start      (load_start),
      .load_valid      (load_valid),
      .load_pair       (load_pair),
      .load_coef0      (load_coef0),
      .load_coef1      (load_coef1),
      .bc_valid        (broadcast_valid[lane % 4]),
      .bc_pass         (broadcast_pass[lane % 4]),
      .bc_swap         (broadcast_swap[lane % 4]),
      .bc_n1           (broadcast_n1[lane % 4]),
      .bc_n2           (broadcast_n2[lane % 4]),
      .bc_phase        (broadcast_phase[lane % 4]),
      .term_i          (term_i[lane]),
      .term_q          (term_q[lane]),
      .term_i_negative (term_i_negative[lane]),
      .term_q_negative (term_q_negative[lane])
    );
  end

  // Sum the terms (stages 8 to 10)
  cjt_reduction_tree #(
    .NUM_LANES (NUM_LANES)
  ) tree (
    .clk             (clk),
    .term_i          (term_i),
    .term_q          (term_q),
    .term_i_negative (term_i_negative),
    .term_q_negative (term_q_negative),
    .quadrant_pass   (quadrant_pass),
    .central_load    (stage_valid[8]),
    .central_pass    (central_pass),
    .port_i          (port_i),
    .port_q          (port_q)
  );

  // Register the position for the buffer write
  always_ff @(posedge clk) begin
    if (core_rst)
      port_valid <= 1'b0;
    else
      port_valid <= port_load;
  end

  always_ff @(posedge clk) begin
    port_tag <= stage_tag[9];
  end

  assign port_buf = port_tag.buffer;
  assign port_addr = port_tag.addr;
  assign port_subband_last = port_tag.subband_last;

  // Accumulate the power (stages 11 to 13)
  cjt_power_accumulator power_accumulator (
    .clk              (clk),
    .core_rst         (core_rst),
    .port_valid       (port_valid),
    .port_i           (port_i),
    .port_q           (port_q),
    .port_buf         (port_tag.buffer),
    .port_layer       (port_tag.layer),
    .port_layer_first (port_tag.layer_first),
    .port_layer_last  (port_tag.layer_last),
    .power_valid      (power_valid),
    .power_buf        (power_buf),
    .power_layer      (power_layer),
    .power_value      (power_value),
    .accumulator_busy (accumulator_busy)
  );

  assign datapath_busy = |stage_valid | port_valid | accumulator_busy;

endmodule
