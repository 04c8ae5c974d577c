// Lane shadow loader

module cjt_lane_loader #(
  parameter int NUM_LANES = 16
) (
  input  logic            clk,
  input  logic            core_rst,

  input  logic            parsed_valid,
  input  logic            parsed_slot,
  input  logic            parsed_layers,
  output logic            parsed_take,
  input  logic [1:0][1:0] copy_num_trp_m1,
  input  logic [1:0][4:0] copy_num_subbands,

  output logic            loader_read_enable,
  output logic            loader_read_slot,
  output logic [6:0]      loader_read_addr,
  input  logic [63:0]     queue_read_data0,
  input  logic [63:0]     queue_read_data1,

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
  input  logic            shadow_free,

  output logic            active
);

  typedef enum logic [2:0] {
    L_IDLE,
    L_TRP_READ,
    L_TRP_DATA,
    L_WAIT,
    L_PAIRS
  } loader_state_t;

  loader_state_t state;

  logic        slot;
  logic        layers_m1;
  logic [1:0]  trp_m1;
  logic [4:0]  subbands_m1;
  logic        first;
  logic        pol;
  logic [1:0]  trp;
  logic        layer;
  logic [4:0]  subband;
  logic [31:0] beams;
  logic [4:0]  count;
  logic [2:0]  pair;
  logic [2:0]  last_pair;
  logic [63:0] read_data;
  logic [31:0] half;
  logic [4:0]  trp_count [4];

  logic        next_pol;
  logic [1:0]  next_trp;
  logic        next_layer;
  logic [4:0]  next_subband;
  logic        report_end;
  logic        load_now;
  logic        group_end;

  // Read the report's own queue
  assign read_data = slot ? queue_read_data1 : queue_read_data0;
  assign loader_read_slot = slot;
  assign parsed_take = state == L_IDLE && parsed_valid;

  for (genvar g = 0; g < 4; g++) begin : g_trp_count
    assign trp_count[g] = read_data[32 + 5 * g +: 5];
  end

  // Step to the next group
  always_comb begin
    next_pol = !pol;
    next_trp = trp;
    next_layer = layer;
    next_subband = subband;
    report_end = 1'b0;
    if (pol) begin
      next_trp = trp + 2'd1;
      if (trp == trp_m1) begin
        next_trp = 2'd0;
        next_layer = !layer;
        if (layer == layers_m1) begin
          next_layer = 1'b0;
          next_subband = subband + 5'd1;
          report_end = subband == subbands_m1;
        end
      end
    end
  end

  // Load only once the previous group is taken. Its swap then holds shadow_free low from the issue cycle.
  assign load_now = state == L_WAIT && !group_valid && shadow_free;
  assign group_end = (load_now && count == 5'd0) || (state == L_PAIRS && pair == last_pair);

  // Read the TRP word, wait for the shadow, then send the pairs
  always_ff @(posedge clk) begin
    if (core_rst) begin
      state <= L_IDLE;
      loader_read_enable <= 1'b0;
    end else begin
      loader_read_enable <= 1'b0;
      case (state)
        L_IDLE: begin
          if (parsed_valid) begin
            loader_read_enable <= 1'b1;
            state <= L_TRP_READ;
          end
        end

        L_TRP_READ: begin
          loader_read_enable <= 1'b1;
          state <= L_TRP_DATA;
        end

        L_TRP_DATA: begin
          state <= L_WAIT;
        end

        L_WAIT: begin
          if (load_now && count != 5'd0) begin
            state <= L_PAIRS;
          end else if (load_now && report_end) begin
            state <= L_IDLE;
          end else if (load_now) begin
            state <= L_TRP_READ;
            loader_read_enable <= 1'b1;
          end
        end

        L_PAIRS: begin
          if (pair == last_pair && report_end) begin
            state <= L_IDLE;
          end else if (pair == last_pair) begin
            state <= L_TRP_READ;
            loader_read_enable <= 1'b1;
          end else if (!pair[0] && pair + 3'd1 != last_pair) begin
            loader_read_enable <= 1'b1;
          end
        end

        default: state <= L_IDLE;
      endcase
    end
  end

  // Address the TRP and coefficient words
  always_ff @(posedge clk) begin
    case (state)
      L_IDLE:     loader_read_addr <= {5'b00110, 2'd0};
      L_TRP_READ: loader_read_addr <= {1'b1, trp, layer, pol, 2'd0};
      L_WAIT:     loader_read_addr <= {5'b00110, next_trp};
      default: begin
        if (group_end)
          loader_read_addr <= {5'b00110, next_trp};
        else
          loader_read_addr <= {1'b1, trp, layer, pol, pair[2:1] + 2'd1};
      end
    endcase
  end

  // Track the report and group
  always_ff @(posedge clk) begin
    if (state == L_IDLE && parsed_valid) begin
      slot <= parsed_slot;
      layers_m1 <= parsed_layers;
      trp_m1 <= copy_num_trp_m1[parsed_slot];
      subbands_m1 <= copy_num_subbands[parsed_slot] - 5'd1;
      first <= 1'b1;
      pol <= 1'b0;
      trp <= 2'd0;
      layer <= 1'b0;
      subband <= 5'd0;
    end else if (group_end) begin
      first <= 1'b0;
      pol <= next_pol;
      trp <= next_trp;
      layer <= next_layer;
      subband <= next_subband;
    end
  end

  // Capture the beams and the group's count
  always_ff @(posedge clk) begin
    if (state == L_TRP_DATA) begin
      beams <= read_data[31:0];
      count <= trp_count[{layer, pol}];
      last_pair <= 3'(trp_count[{layer, pol}][4:1] - {3'd0, !trp_count[{layer, pol}][0]});
    end
  end

  // Send pairs from the held read word
  assign half = pair[0] ? read_data[63:32] : read_data[31:0];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      load_start <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      load_start <= load_now;
      load_valid <= state == L_PAIRS;
    end
  end

  always_ff @(posedge clk) begin
    if (load_now)
      pair <= 3'd0;
    else if (state == L_PAIRS)
      pair <= pair + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (state == L_PAIRS) begin
      load_pair <= pair;
      load_coef0 <= {{1'b0, pair, 1'b0} < count, half[15:8], half[7:4],
                     beams[8 * half[3:2] +: 4], beams[8 * half[3:2] + 4 +: 4], half[1:0]};
      load_coef1 <= {{1'b0, pair, 1'b1} < count, half[31:24], half[23:20],
                     beams[8 * half[19:18] +: 4], beams[8 * half[19:18] + 4 +: 4], half[17:16]};
    end
  end

  // Offer each loaded group
  always_ff @(posedge clk) begin
    if (core_rst)
      group_valid <= 1'b0;
    else if (group_end)
      group_valid <= 1'b1;
    else if (group_take)
      group_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (group_end) begin
      group_two_pass <= count > 5'(NUM_LANES);
      group_first <= first;
      group_slot <= slot;
      group_layers <= layers_m1;
    end
  end

  assign active = state != L_IDLE || parsed_valid || group_valid || load_start ||
                  load_valid || loader_read_enable;

endmodule
