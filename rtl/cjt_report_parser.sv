// Report parser

module cjt_report_parser (
  input  logic            clk,
  input  logic            core_rst,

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

  output logic            parsed_valid,
  output logic            parsed_slot,
  output logic            parsed_layers,
  input  logic            parsed_take,

  output logic            active
);

  typedef enum logic [3:0] {
    P_IDLE,
    P_CHECK,
    P_HEADER,
    P_DELAY,
    P_BEAMS,
    P_BASIS,
    P_BITMAP,
    P_STRONGEST,
    P_REFERENCE,
    P_WALK,
    P_TRP_END,
    P_LENGTH,
    P_FINISH,
    P_FAIL
  } parser_state_t;

  parser_state_t state;

  logic        slot;
  logic [6:0]  last_word;
  logic [1:0]  num_trp_m1;
  logic [4:0]  num_subbands;
  logic [5:0]  n3;
  logic        layers_m1;
  logic [1:0]  trp;
  logic        layer;
  logic [3:0]  delay;
  logic [3:0]  phase;
  logic [31:0] beams;
  logic [23:0] basis;
  logic        basis_bad;
  logic [31:0] walk_bits;
  logic [4:0]  strongest;
  logic        too_many;
  logic [3:0]  reference;
  logic [4:0]  position;
  logic [10:0] consumed;
  logic        config_bad;

  logic [63:0] window;
  logic [6:0]  window_count;
  logic [31:0] prefetch;
  logic        prefetch_valid;
  logic        word_held;
  logic        word_zero;
  logic        half_select;
  logic        read_pending;
  logic [4:0]  word_index;
  logic [63:0] read_data;
  logic [31:0] half_data;
  logic        fetching;
  logic        fetch_word;
  logic        load_half;
  logic        refill;
  logic [5:0]  field_width;
  logic        field_ready;
  logic        consume;
  logic [63:0] window_shifted;

  logic        need_field;
  logic        walk_step;
  logic        fail_reference;
  logic [5:0]  bitmap_weight;
  logic [3:0]  basis_over;

  logic        token_step;
  logic        token_coef;
  logic        token_star;
  logic [2:0]  token_differential;
  logic [3:0]  token_code;
  logic        token_pol;
  logic [1:0]  token_beam;
  logic [1:0]  token_basis;
  logic [3:0]  token_reference;
  logic        token_group_end;
  logic [1:0]  token_trp;
  logic        token_layer;

  logic [7:0]  table_amplitude;
  logic [15:0] coefficient;
  logic [4:0]  group_count;
  logic [4:0]  count_after;
  logic [63:0] pack_buffer;
  logic        pack_write;
  logic        trp_write;
  logic        trp_word_select;
  logic [3:0][4:0] trp_counts;

  // Read the report's own queue
  assign read_data = slot ? queue_read_data1 : queue_read_data0;
  assign parse_take = state == P_IDLE && parse_valid;

  // Select the field width
  always_comb begin
    case (state)
      P_HEADER:    field_width = 6'd2;
      P_DELAY:     field_width = 6'd8;
      P_BEAMS:     field_width = 6'd32;
      P_BASIS:     field_width = 6'd24;
      P_BITMAP:    field_width = 6'd32;
      P_STRONGEST: field_width = 6'd5;
      P_REFERENCE: field_width = 6'd4;
      default:     field_width = 6'd7;
    endcase
  end

  // Shift out each field by its fixed width
  always_comb begin
    case (state)
      P_HEADER:    window_shifted = {2'd0, window[63:2]};
      P_DELAY:     window_shifted = {8'd0, window[63:8]};
      P_BEAMS:     window_shifted = {32'd0, window[63:32]};
      P_BASIS:     window_shifted = {24'd0, window[63:24]};
      P_BITMAP:    window_shifted = {32'd0, window[63:32]};
      P_STRONGEST: window_shifted = {5'd0, window[63:5]};
      P_REFERENCE: window_shifted = {4'd0, window[63:4]};
      default:     window_shifted = {7'd0, window[63:7]};
    endcase
  end

  // Give a refill priority over a field. A shift and an insert then never share a cycle.
  assign refill = prefetch_valid && window_count <= 7'd32;
  assign field_ready = !refill && window_count >= {1'b0, field_width};

  // Walk one bitmap position a cycle
  assign need_field = walk_bits[0] && position != strongest;
  assign walk_step = state == P_WALK && (!need_field || field_ready);

  always_comb begin
    case (state)
      P_HEADER,
      P_DELAY,
      P_BEAMS,
      P_BASIS,
      P_BITMAP,
      P_STRONGEST: consume = field_ready;
      P_REFERENCE: consume = param_take;
      P_WALK:      consume = walk_step && need_field;
      default:     consume = 1'b0;
    endcase
  end

  // Fetch words and feed the window half a word at a time. The read port holds its data between
  // reads and serves as the buffer of the second half.
  always_comb begin
    case (state)
      P_IDLE,
      P_CHECK,
      P_LENGTH,
      P_FINISH,
      P_FAIL:  fetching = 1'b0;
      default: fetching = 1'b1;
    endcase
  end

  assign fetch_word = fetching && !word_held && !read_pending && !parser_read_enable;
  assign load_half = word_held && (!prefetch_valid || refill);
  assign half_data = word_zero ? 32'd0 : (half_select ? read_data[63:32] : read_data[31:0]);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      parser_read_enable <= 1'b0;
      read_pending <= 1'b0;
      word_held <= 1'b0;
      prefetch_valid <= 1'b0;
    end else begin
      parser_read_enable <= fetch_word && {2'b00, word_index} <= last_word;
      read_pending <= parser_read_enable;
      if (state == P_CHECK) begin
        word_held <= 1'b0;
        prefetch_valid <= 1'b0;
      end else begin
        if (read_pending || (fetch_word && {2'b00, word_index} > last_word))
          word_held <= 1'b1;
        else if (load_half && half_select)
          word_held <= 1'b0;
        if (load_half)
          prefetch_valid <= 1'b1;
        else if (refill)
          prefetch_valid <= 1'b0;
      end
    end
  end

  // Read zeros past report_last. A short report then always ends in a length error.
  always_ff @(posedge clk) begin
    if (state == P_CHECK) begin
      word_index <= 5'd0;
    end else if (fetch_word) begin
      word_index <= word_index + 5'd1;
      parser_read_addr <= {2'b00, word_index};
      word_zero <= {2'b00, word_index} > last_word;
    end
    if (read_pending || fetch_word)
      half_select <= 1'b0;
    else if (load_half)
      half_select <= 1'b1;
    if (load_half)
      prefetch <= half_data;
  end

  assign parser_read_slot = slot;

  // Shift and refill the bit window
  always_ff @(posedge clk) begin
    if (state == P_CHECK) begin
      window <= 64'd0;
      window_count <= 7'd0;
      consumed <= 11'd0;
    end else if (refill) begin
      window <= window | ({32'd0, prefetch} << window_count);
      window_count <= window_count + 7'd32;
    end else if (consume) begin
      window <= window_shifted;
      window_count <= window_count - {1'b0, field_width};
      consumed <= consumed + {5'd0, field_width};
    end
  end

  // Check the fields
  always_comb begin
    for (int f = 0; f < 4; f++)
      basis_over[f] = window[6 * f +: 6] >= n3;
  end

  always_comb begin
    bitmap_weight = 6'd0;
    for (int b = 0; b < 32; b++)
      bitmap_weight = bitmap_weight + {5'd0, walk_bits[b]};
  end

  assign fail_reference = basis_bad || too_many || !walk_bits[strongest];
  assign config_bad = num_subbands == 5'd0 || num_subbands > 5'd19 || n3 == 6'd0 || n3 > 6'd38 ||
                      last_word > 7'd23;

  // Step through the fields
  always_ff @(posedge clk) begin
    if (core_rst) begin
      state <= P_IDLE;
      drop_valid <= 1'b0;
    end else begin
      drop_valid <= 1'b0;
      case (state)
        P_IDLE: begin
          if (parse_valid)
            state <= P_CHECK;
        end

        P_CHECK: begin
          if (config_bad)
            state <= P_FAIL;
          else if (!parser_read_enable && !read_pending)
            state <= P_HEADER;
        end

        P_HEADER: begin
          if (consume && (window[1:0] == 2'd1 || window[1:0] == 2'd2))
            state <= P_DELAY;
          else if (consume)
            state <= P_FAIL;
        end

        P_DELAY: begin
          if (consume)
            state <= P_BEAMS;
        end

        P_BEAMS: begin
          if (consume)
            state <= P_BASIS;
        end

        P_BASIS: begin
          if (consume)
            state <= P_BITMAP;
        end

        P_BITMAP: begin
          if (consume)
            state <= P_STRONGEST;
        end

        P_STRONGEST: begin
          if (consume)
            state <= P_REFERENCE;
        end

        P_REFERENCE: begin
          if (fail_reference)
            state <= P_FAIL;
          else if (consume)
            state <= P_WALK;
        end

        P_WALK: begin
          if (walk_step && position == 5'd31 && layer == layers_m1)
            state <= P_TRP_END;
          else if (walk_step && position == 5'd31)
            state <= P_BASIS;
        end

        P_TRP_END: begin
          if (!token_step && trp == num_trp_m1)
            state <= P_LENGTH;
          else if (!token_step)
            state <= P_DELAY;
        end

        P_LENGTH: begin
          if (((consumed - 11'd1) >> 6) == {4'd0, last_word})
            state <= P_FINISH;
          else
            state <= P_FAIL;
        end

        P_FINISH: begin
          if (!builder_busy && !parsed_valid)
            state <= P_IDLE;
        end

        P_FAIL: begin
          if (!token_step) begin
            drop_valid <= 1'b1;
            state <= P_IDLE;
          end
        end

        default: state <= P_IDLE;
      endcase
    end
  end

  // Register the fields
  always_ff @(posedge clk) begin
    if (state == P_IDLE && parse_valid) begin
      slot <= parse_slot;
      last_word <= parse_last_word;
      num_trp_m1 <= copy_num_trp_m1[parse_slot];
      num_subbands <= copy_num_subbands[parse_slot];
      n3 <= copy_n3[parse_slot];
    end

    if (state == P_HEADER && consume) begin
      layers_m1 <= window[1];
      trp <= 2'd0;
    end

    if (state == P_DELAY && consume) begin
      delay <= window[3:0];
      phase <= window[7:4];
    end

    if (state == P_BEAMS && consume) begin
      beams <= window[31:0];
      layer <= 1'b0;
    end

    if (state == P_BASIS && consume) begin
      basis <= window[23:0];
      basis_bad <= |basis_over;
    end

    if (state == P_BITMAP && consume)
      walk_bits <= window[31:0];

    if (state == P_STRONGEST && consume) begin
      strongest <= window[4:0];
      too_many <= bitmap_weight > 6'd16;
    end

    if (state == P_REFERENCE && consume) begin
      reference <= window[3:0];
      position <= 5'd0;
    end

    if (walk_step) begin
      walk_bits <= walk_bits >> 1;
      position <= position + 5'd1;
      if (position == 5'd31)
        layer <= 1'b1;
    end

    if (state == P_TRP_END && !token_step)
      trp <= trp + 2'd1;
  end

  // Hand basis parameters to the builder
  assign param_valid = state == P_REFERENCE && !fail_reference && field_ready;
  assign param_slot = slot;
  assign param_trp = trp;
  assign param_layer = layer;
  assign param_delay = delay;
  assign param_phase = phase;
  assign param_basis = basis;
  assign param_num_subbands = num_subbands;
  assign param_n3 = n3;

  // Hold the parsed report for the loader
  always_ff @(posedge clk) begin
    if (core_rst) begin
      parsed_valid <= 1'b0;
    end else if (state == P_FINISH && !builder_busy && !parsed_valid) begin
      parsed_valid <= 1'b1;
    end else if (parsed_take) begin
      parsed_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == P_FINISH && !parsed_valid) begin
      parsed_slot <= slot;
      parsed_layers <= layers_m1;
    end
  end

  assign drop_slot = slot;

  // Register each bitmap position
  always_ff @(posedge clk) begin
    if (core_rst)
      token_step <= 1'b0;
    else
      token_step <= walk_step;
  end

  always_ff @(posedge clk) begin
    if (walk_step) begin
      token_coef <= walk_bits[0];
      token_star <= position == strongest;
      token_differential <= window[2:0];
      token_code <= window[6:3];
      token_pol <= position[4];
      token_beam <= position[3:2];
      token_basis <= position[1:0];
      token_reference <= (position[4] == strongest[4]) ? 4'd15 : reference;
      token_group_end <= position[3:0] == 4'd15;
      token_trp <= trp;
      token_layer <= layer;
    end
  end

  // Expand the amplitude
  cjt_amplitude_table u_amplitude (
    .reference    (token_reference),
    .differential (token_differential),
    .amplitude    (table_amplitude)
  );

  assign coefficient = token_star ? {8'd255, 4'd0, token_beam, token_basis} :
                                    {table_amplitude, token_code, token_beam, token_basis};
  assign count_after = group_count + {4'd0, token_coef};
  assign pack_write = token_step && ((token_coef && group_count[1:0] == 2'd3) ||
                                     (token_group_end && count_after[1:0] != 2'd0));
  assign trp_write = state == P_TRP_END && !token_step;

  // Pack four coefficients a word. Slots past a group's count keep older data, which the loader marks invalid.
  always_ff @(posedge clk) begin
    if (state == P_DELAY) begin
      group_count <= 5'd0;
      pack_buffer <= 64'd0;
      trp_counts <= '0;
    end else if (token_step) begin
      group_count <= token_group_end ? 5'd0 : count_after;
      if (token_coef)
        for (int slot = 0; slot < 4; slot++)
          if (group_count[1:0] == 2'(slot))
            pack_buffer[16 * slot +: 16] <= coefficient;
      if (token_group_end)
        trp_counts[{token_layer, token_pol}] <= count_after;
    end
  end

  // Write coefficient words at 64 + {TRP, layer, polarization, word} and TRP words at 24 + TRP
  always_ff @(posedge clk) begin
    if (core_rst)
      store_write_enable <= 1'b0;
    else
      store_write_enable <= pack_write || trp_write;
  end

  always_ff @(posedge clk) begin
    trp_word_select <= trp_write;
    if (pack_write)
      store_write_addr <= {1'b1, token_trp, token_layer, token_pol, group_count[3:2]};
    else
      store_write_addr <= {5'b00110, trp};
  end

  assign store_write_data = trp_word_select ? {12'd0, trp_counts, beams} : pack_buffer;
  assign store_write_slot = slot;

  assign active = state != P_IDLE || parsed_valid || drop_valid || token_step || parser_read_enable ||
                  read_pending || store_write_enable;

endmodule
