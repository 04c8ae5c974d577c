// Frequency basis builder

module cjt_basis_builder (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_enable,

  input  logic        param_valid,
  input  logic        param_slot,
  input  logic [1:0]  param_trp,
  input  logic        param_layer,
  input  logic [3:0]  param_delay,
  input  logic [3:0]  param_phase,
  input  logic [23:0] param_basis,
  input  logic [4:0]  param_num_subbands,
  input  logic [5:0]  param_n3,
  output logic        param_take,
  output logic        builder_busy,

  input  logic [3:0]  table_read_enable,
  input  logic [6:0]  table_read_addr,
  output logic [47:0] table_rdata0,
  output logic [47:0] table_rdata1,
  output logic [47:0] table_rdata2,
  output logic [47:0] table_rdata3
);

  typedef enum logic [1:0] {
    B_IDLE,
    B_DIVIDE,
    B_WRITE
  } builder_state_t;

  builder_state_t state;

  logic        unit_clk;
  logic        slot;
  logic [1:0]  trp;
  logic        layer;
  logic [3:0]  phase;
  logic [4:0]  subbands_m1;
  logic [5:0]  n3;
  logic [4:0]  step;
  logic [4:0]  subband;

  logic [5:0]  numerator [4];
  logic [5:0]  remainder [4];
  logic [11:0] quotient [4];
  logic [5:0]  step_remainder [4];
  logic [11:0] step_quotient [4];
  logic [6:0]  trial [4];
  logic [7:0]  trial_difference [4];
  logic [6:0]  remainder_sum [4];
  logic [7:0]  remainder_difference [4];
  logic        carry [4];
  logic [11:0] quotient_sum [4];
  logic [47:0] phases;

  logic [3:0]  table_write_enable;
  logic [6:0]  table_write_addr;
  logic [47:0] table_write_data;
  logic [63:0] table_read_data [4];

  // Gate the unit clock, open in reset and until the last write leaves
  cjt_clock_gate u_gate (
    .clk         (clk),
    .enable      (core_rst || param_valid || state != B_IDLE || |table_write_enable),
    .test_enable (scan_enable),
    .gated_clk   (unit_clk)
  );

  // Take one (TRP, layer) at a time
  assign param_take = state == B_IDLE && param_valid;
  assign builder_busy = state != B_IDLE || |table_write_enable;

  // Divide 4096 * (k + d) by N3 for all four basis indices
  always_comb begin
    for (int f = 0; f < 4; f++) begin
      trial[f] = {step_remainder[f], numerator[f][5]};
      trial_difference[f] = {1'b0, trial[f]} - {2'd0, n3};
    end
  end

  // Step the phase by one subband. The carry selects between two sums to keep it off the adder.
  always_comb begin
    for (int f = 0; f < 4; f++) begin
      remainder_sum[f] = {1'b0, remainder[f]} + {1'b0, step_remainder[f]};
      remainder_difference[f] = {1'b0, remainder_sum[f]} - {2'd0, n3};
      carry[f] = !remainder_difference[f][7];
      quotient_sum[f] = quotient[f] + step_quotient[f];
    end
  end

  // Sequence the division and the writes
  always_ff @(posedge unit_clk) begin
    if (core_rst) begin
      state <= B_IDLE;
    end else begin
      case (state)
        B_IDLE: begin
          if (param_valid)
            state <= B_DIVIDE;
        end

        B_DIVIDE: begin
          if (step == 5'd17)
            state <= B_WRITE;
        end

        B_WRITE: begin
          if (subband == subbands_m1)
            state <= B_IDLE;
        end

        default: state <= B_IDLE;
      endcase
    end
  end

  // Latch, divide, then step through the subbands
  always_ff @(posedge unit_clk) begin
    case (state)
      B_IDLE: begin
        slot <= param_slot;
        trp <= param_trp;
        layer <= param_layer;
        phase <= param_phase;
        subbands_m1 <= param_num_subbands - 5'd1;
        n3 <= param_n3;
        step <= 5'd0;
        for (int f = 0; f < 4; f++) begin
          numerator[f] <= param_basis[6 * f +: 6] + {2'd0, param_delay};
          step_remainder[f] <= 6'd0;
          step_quotient[f] <= 12'd0;
        end
      end

      B_DIVIDE: begin
        step <= step + 5'd1;
        subband <= 5'd0;
        for (int f = 0; f < 4; f++) begin
          numerator[f] <= {numerator[f][4:0], 1'b0};
          if (!trial_difference[f][7]) begin
            step_remainder[f] <= trial_difference[f][5:0];
            step_quotient[f] <= {step_quotient[f][10:0], 1'b1};
          end else begin
            step_remainder[f] <= trial[f][5:0];
            step_quotient[f] <= {step_quotient[f][10:0], 1'b0};
          end
          remainder[f] <= {1'b0, n3[5:1]};
          quotient[f] <= 12'd0;
        end
      end

      B_WRITE: begin
        subband <= subband + 5'd1;
        for (int f = 0; f < 4; f++) begin
          remainder[f] <= carry[f] ? remainder_difference[f][5:0] : remainder_sum[f][5:0];
          quotient[f] <= carry[f] ? quotient_sum[f] + 12'd1 : quotient_sum[f];
        end
      end

      default: ;
    endcase
  end

  // Add the TRP phase offset
  always_comb begin
    for (int f = 0; f < 4; f++)
      phases[12 * f +: 12] = {quotient[f][11:8] + phase, quotient[f][7:0]};
  end

  // Write the TRP's table at {slot, layer, subband}
  always_ff @(posedge unit_clk) begin
    if (core_rst)
      table_write_enable <= 4'd0;
    else
      table_write_enable <= (state == B_WRITE) ? (4'd1 << trp) : 4'd0;
  end

  always_ff @(posedge unit_clk) begin
    if (state == B_WRITE) begin
      table_write_addr <= {slot, layer, subband};
      table_write_data <= phases;
    end
  end

  // Instantiate one table per TRP
  for (genvar n = 0; n < 4; n++) begin : g_table
    cjt_regfile_128x64 u_table (
      .clk          (clk),
      .scan_enable  (scan_enable),
      .write_enable (table_write_enable[n]),
      .write_addr   (table_write_addr),
      .write_data   ({16'd0, table_write_data}),
      .write_mask   ({64{1'b1}}),
      .read_enable  (table_read_enable[n]),
      .read_addr    (table_read_addr),
      .read_data    (table_read_data[n])
    );
  end

  assign table_rdata0 = table_read_data[0][47:0];
  assign table_rdata1 = table_read_data[1][47:0];
  assign table_rdata2 = table_read_data[2][47:0];
  assign table_rdata3 = table_read_data[3][47:0];

endmodule
