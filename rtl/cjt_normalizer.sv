// Joint normalizer

module cjt_normalizer (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_enable,

  input  logic        port_valid,
  input  logic        port_buf,
  input  logic [7:0]  port_addr,
  input  logic [15:0] port_i,
  input  logic [15:0] port_q,
  input  logic        port_subband_last,

  input  logic        power_valid,
  input  logic        power_buf,
  input  logic        power_layer,
  input  logic [39:0] power_value,

  input  logic        sb_start,
  input  logic        sb_buf,
  input  logic [4:0]  sb_subband,
  input  logic [1:0]  sb_num_trp_m1,
  input  logic        sb_layers,
  input  logic        sb_report_last,
  input  logic        sb_slot,

  output logic [1:0]  buf_free,
  output logic        report_done,
  output logic        report_done_slot,
  output logic        ev_zero_power,
  output logic        normalizer_busy,

  output logic        precoder_valid,
  input  logic        precoder_ready,
  output logic [63:0] precoder_data,
  output logic        precoder_last
);

  // Buffer state
  logic [1:0]       buffer_busy;
  logic [1:0]       buffer_full;
  logic [3:0]       scale_ready;
  logic [1:0][4:0]  buffer_subband;
  logic [1:0][1:0]  buffer_num_trp_m1;
  logic [1:0]       buffer_layers;
  logic [1:0]       buffer_report_last;
  logic [1:0]       buffer_slot;
  logic [1:0]       release_buffer;

  // Root and scale entries
  logic             root_clk;
  logic             root_enable;
  logic             root_busy;
  logic             root_done;
  logic             root_zero;
  logic [17:0]      root_value;
  logic [4:0]       root_shift;
  logic             root_buf;
  logic             root_layer;
  logic [17:0]      scale_root [2][2];
  logic [4:0]       scale_shift [2][2];

  // Read control
  logic             read_buf;
  logic             read_layer;
  logic [1:0]       read_trp;
  logic [4:0]       read_port;
  logic             read_fire;
  logic             last_port;
  logic             last_trp;
  logic             last_layer;
  logic             read_last;
  logic [7:0]       read_addr;

  // Subband buffers
  logic [1:0]       ram_enable;
  logic [1:0]       ram_write;
  logic [1:0][7:0]  ram_addr;
  logic [1:0][31:0] ram_read_data;

  // Readout pipeline
  logic             readout_clk;
  logic             readout_enable;
  logic             advance;

  // Beat position carried with each port
  typedef struct packed {
    logic       layer;
    logic [1:0] trp;
    logic [4:0] port;
    logic       report_last;
    logic [4:0] subband;
    logic       slot;
  } readout_tag_t;

  logic             fetch_valid;
  logic             fetch_buf;
  logic             fetch_last;
  readout_tag_t     fetch_tag;

  logic             operand_valid;
  logic             operand_buf;
  logic             operand_last;
  readout_tag_t     operand_tag;
  logic [15:0]      operand_i;
  logic [15:0]      operand_q;
  logic [17:0]      operand_root;
  logic [4:0]       operand_shift;

  logic [33:0]      scaled_i_sum;
  logic [33:0]      scaled_i_carry;
  logic [33:0]      scaled_q_sum;
  logic [33:0]      scaled_q_carry;
  logic             partial_valid;
  logic             partial_buf;
  logic             partial_last;
  readout_tag_t     partial_tag;
  logic [4:0]       partial_shift;
  logic [33:0]      partial_i_sum;
  logic [33:0]      partial_i_carry;
  logic [33:0]      partial_q_sum;
  logic [33:0]      partial_q_carry;

  logic             product_valid;
  readout_tag_t     product_tag;
  logic [4:0]       product_shift;
  logic signed [33:0] product_i;
  logic signed [33:0] product_q;

  logic             shifted_valid;
  readout_tag_t     shifted_tag;
  logic signed [29:0] shifted_i;
  logic signed [29:0] shifted_q;

  logic             rounded_valid;
  readout_tag_t     rounded_tag;
  logic [11:0]      rounded_i;
  logic [11:0]      rounded_q;

  logic [23:0]      pair_even;

  // Output registers and skid buffer
  logic             beat_in;
  logic [59:0]      beat;
  logic             out_free;
  logic [59:0]      out_data;
  logic             out_slot;
  logic             output_valid;
  logic             skid_valid;
  logic [59:0]      skid_data;
  logic             skid_last;
  logic             skid_slot;

  // Round half up and saturate to 12 bits; only the low 13 bits of value + 1 reach the output
  function automatic logic [11:0] round_saturate(input logic [29:0] value);
    logic        above;
    logic        below;
    logic [12:0] incremented;
    above = !value[29] & ((|value[28:12]) | (&value[11:0]));
    below = value[29] & !((&value[28:13]) & (value[12] | (&value[11:0])));
    incremented = value[12:0] + 13'd1;
    if (above)
      return 12'h7FF;
    else if (below)
      return 12'h800;
    else
      return incremented[12:1];
  endfunction

  // Track each buffer from its first issue to the release of its last port
  always_ff @(posedge clk) begin
    if (core_rst) begin
      buffer_busy <= '0;
      buffer_full <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (release_buffer[b]) begin
          buffer_busy[b] <= 1'b0;
          buffer_full[b] <= 1'b0;
        end else begin
          if (sb_start && sb_buf == 1'(b))
            buffer_busy[b] <= 1'b1;
          if (port_valid && port_subband_last && port_buf == 1'(b))
            buffer_full[b] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (sb_start && sb_buf == 1'(b)) begin
        buffer_subband[b] <= sb_subband;
        buffer_num_trp_m1[b] <= sb_num_trp_m1;
        buffer_layers[b] <= sb_layers;
        buffer_report_last[b] <= sb_report_last;
        buffer_slot[b] <= sb_slot;
      end
    end
  end

  assign buf_free = ~buffer_busy;

  // Take each layer's root, one at a time
  assign root_enable = core_rst | power_valid | root_busy | root_done;

  cjt_clock_gate root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_enable),
    .gated_clk   (root_clk)
  );

  cjt_rsqrt rsqrt (
    .clk      (root_clk),
    .core_rst (core_rst),
    .start    (power_valid),
    .power    (power_value),
    .busy     (root_busy),
    .done     (root_done),
    .zero     (root_zero),
    .root     (root_value),
    .shift    (root_shift)
  );

  always_ff @(posedge root_clk) begin
    if (power_valid) begin
      root_buf <= power_buf;
      root_layer <= power_layer;
    end
  end

  // Write the scale entry of each buffer and layer; zero power leaves a root of 0
  always_ff @(posedge root_clk) begin
    if (root_done) begin
      scale_root[root_buf][root_layer] <= root_value;
      scale_shift[root_buf][root_layer] <= root_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      scale_ready <= '0;
    end else begin
      for (int entry = 0; entry < 4; entry++) begin
        if (release_buffer[entry / 2])
          scale_ready[entry] <= 1'b0;
        else if (root_done && {root_buf, root_layer} == 2'(entry))
          scale_ready[entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      ev_zero_power <= 1'b0;
    else
      ev_zero_power <= root_done & root_zero;
  end

  // Read buffers in the order they were started, one port a cycle
  assign last_port = read_port == 5'd31;
  assign last_trp = read_trp == buffer_num_trp_m1[read_buf];
  assign last_layer = read_layer == buffer_layers[read_buf];
  assign read_last = last_port & last_trp & last_layer;
  assign read_fire = buffer_full[read_buf] & scale_ready[{read_buf, read_layer}] & advance;
  assign read_addr = {read_layer, read_trp, read_port};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_buf <= 1'b0;
      read_layer <= 1'b0;
      read_trp <= '0;
      read_port <= '0;
    end else if (read_fire) begin
      read_port <= read_port + 5'd1;
      if (last_port)
        read_trp <= last_trp ? 2'd0 : read_trp + 2'd1;
      if (last_port && last_trp)
        read_layer <= !last_layer;
      if (read_last)
        read_buf <= !read_buf;
    end else if (sb_start && !buffer_busy[!sb_buf]) begin
      read_buf <= sb_buf;
    end
  end

  // Share each single-port buffer between the port writes and the readout
  for (genvar b = 0; b < 2; b++) begin : buffers
    logic write_hit;
    logic read_hit;

    assign write_hit = port_valid && port_buf == b;
    assign read_hit = read_fire && read_buf == b;
    assign ram_enable[b] = write_hit | read_hit;
    assign ram_write[b] = write_hit;
    assign ram_addr[b] = write_hit ? port_addr : read_addr;

    cjt_subband_ram ram (
      .clk         (clk),
      .scan_enable (scan_enable),
      .enable      (ram_enable[b]),
      .write       (ram_write[b]),
      .addr        (ram_addr[b]),
      .write_data  ({port_q, port_i}),
      .read_data   (ram_read_data[b])
    );
  end

  // Freeze the whole readout while the skid register is full
  assign advance = !skid_valid;
  assign readout_enable = core_rst
                        | advance & (read_fire | fetch_valid | operand_valid | partial_valid
                                     | product_valid | shifted_valid | rounded_valid);

  cjt_clock_gate readout_gate (
    .clk         (clk),
    .enable      (readout_enable),
    .test_enable (scan_enable),
    .gated_clk   (readout_clk)
  );

  always_ff @(posedge readout_clk) begin
    if (core_rst) begin
      fetch_valid <= 1'b0;
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      shifted_valid <= 1'b0;
      rounded_valid <= 1'b0;
    end else begin
      fetch_valid <= read_fire;
      operand_valid <= fetch_valid;
      partial_valid <= operand_valid;
      product_valid <= partial_valid;
      shifted_valid <= product_valid;
      rounded_valid <= shifted_valid;
    end
  end

  // Tag each read; the macro registers its data
  always_ff @(posedge readout_clk) begin
    fetch_buf <= read_buf;
    fetch_last <= read_last;
    fetch_tag <= '{read_layer, read_trp, read_port, read_last & buffer_report_last[read_buf],
                   buffer_subband[read_buf], buffer_slot[read_buf]};
  end

  // Take the port value and its layer's scale
  always_ff @(posedge readout_clk) begin
    operand_buf <= fetch_buf;
    operand_last <= fetch_last;
    operand_tag <= fetch_tag;
    {operand_q, operand_i} <= ram_read_data[fetch_buf];
    operand_root <= scale_root[fetch_buf][fetch_tag.layer];
    operand_shift <= scale_shift[fetch_buf][fetch_tag.layer];
  end

  // Multiply by the root, carry-save stage
  cjt_multiplier #(
    .A_WIDTH  (18),
    .B_WIDTH  (16),
    .SIGNED_B (1'b1)
  ) i_multiplier (
    .a     (operand_root),
    .b     (operand_i),
    .sum   (scaled_i_sum),
    .carry (scaled_i_carry)
  );

  cjt_multiplier #(
    .A_WIDTH  (18),
    .B_WIDTH  (16),
    .SIGNED_B (1'b1)
  ) q_multiplier (
    .a     (operand_root),
    .b     (operand_q),
    .sum   (scaled_q_sum),
    .carry (scaled_q_carry)
  );

  always_ff @(posedge readout_clk) begin
    partial_buf <= operand_buf;
    partial_last <= operand_last;
    partial_tag <= operand_tag;
    partial_shift <= operand_shift;
    partial_i_sum <= scaled_i_sum;
    partial_i_carry <= scaled_i_carry;
    partial_q_sum <= scaled_q_sum;
    partial_q_carry <= scaled_q_carry;
  end

  // Release the buffer and its scale entries as its last port leaves the multiplier
  assign release_buffer[0] = advance & partial_valid & partial_last & !partial_buf;
  assign release_buffer[1] = advance & partial_valid & partial_last & partial_buf;

  // Add the product carries
  always_ff @(posedge readout_clk) begin
    product_tag <= partial_tag;
    product_shift <= partial_shift;
    product_i <= partial_i_sum + partial_i_carry;
    product_q <= partial_q_sum + partial_q_carry;
  end

  // Shift right by s - 1, where s = 25 - sh / 2
  always_ff @(posedge readout_clk) begin
    shifted_tag <= product_tag;
    shifted_i <= 30'(product_i >>> product_shift);
    shifted_q <= 30'(product_q >>> product_shift);
  end

  // Round and saturate the port
  always_ff @(posedge readout_clk) begin
    rounded_tag <= shifted_tag;
    rounded_i <= round_saturate(shifted_i);
    rounded_q <= round_saturate(shifted_q);
  end

  // Pack two ports a beat
  always_ff @(posedge readout_clk) begin
    if (rounded_valid && !rounded_tag.port[0])
      pair_even <= {rounded_q, rounded_i};
  end

  assign beat_in = advance & rounded_valid & rounded_tag.port[0];
  assign beat = {rounded_tag.port[4:1], rounded_tag.trp, rounded_tag.layer, rounded_tag.subband,
                 rounded_q, rounded_i, pair_even};

  // Drive the output register and skid buffer on the free-running clock
  assign out_free = !output_valid | precoder_ready;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      output_valid <= 1'b0;
      precoder_last <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      if (skid_valid) begin
        output_valid <= 1'b1;
        precoder_last <= skid_last;
        skid_valid <= 1'b0;
      end else begin
        output_valid <= beat_in;
        precoder_last <= beat_in & rounded_tag.report_last;
      end
    end else if (beat_in) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (skid_valid) begin
        out_data <= skid_data;
        out_slot <= skid_slot;
      end else if (beat_in) begin
        out_data <= beat;
        out_slot <= rounded_tag.slot;
      end
    end
  end

  // Load every new beat into the skid register; only the output register waits on precoder_ready
  always_ff @(posedge clk) begin
    if (beat_in) begin
      skid_data <= beat;
      skid_last <= rounded_tag.report_last;
      skid_slot <= rounded_tag.slot;
    end
  end

  assign precoder_data = {4'd0, out_data};

  // Mask the valid with the reset, so that no beat moves at the edge that resets the output register
  assign precoder_valid = output_valid & !core_rst;

  // Flag a report done in the cycle after its last beat
  always_ff @(posedge clk) begin
    if (core_rst)
      report_done <= 1'b0;
    else
      report_done <= output_valid & precoder_ready & precoder_last;
  end

  always_ff @(posedge clk) begin
    if (output_valid && precoder_ready && precoder_last)
      report_done_slot <= out_slot;
  end

  // Check the sequencer and datapath against the buffer state
  always @(posedge clk) begin
    if (!core_rst) begin
      assert (!(sb_start && buffer_busy[sb_buf]));
      assert (!(port_valid && (!buffer_busy[port_buf] || buffer_full[port_buf])));
      assert (!(power_valid && !buffer_busy[power_buf]));
    end
  end

  assign normalizer_busy = |buffer_busy | root_busy | root_done | fetch_valid | operand_valid
                         | partial_valid | product_valid | shifted_valid | rounded_valid
                         | skid_valid | output_valid;

endmodule
