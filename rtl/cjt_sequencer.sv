// Port issue sequencer

module cjt_sequencer (
  input  logic            clk,
  input  logic            core_rst,

  input  logic            group_valid,
  input  logic            group_two_pass,
  input  logic            group_first,
  input  logic            group_slot,
  input  logic            group_layers,
  output logic            group_take,
  input  logic [1:0][1:0] copy_num_trp_m1,
  input  logic [1:0][4:0] copy_num_subbands,

  input  logic [1:0]      buf_free,

  output logic            issue_valid,
  output logic [1:0]      issue_trp,
  output logic [1:0]      issue_n1,
  output logic [1:0]      issue_n2,
  output logic            issue_pass,
  output logic            issue_final,
  output logic            issue_swap,
  output logic            issue_layer,
  output logic            issue_layer_first,
  output logic            issue_layer_last,
  output logic            issue_buf,
  output logic [7:0]      issue_addr,
  output logic            issue_subband_last,

  output logic [3:0]      table_read_enable,
  output logic [6:0]      table_read_addr,

  output logic            sb_start,
  output logic            sb_buf,
  output logic [4:0]      sb_subband,
  output logic [1:0]      sb_num_trp_m1,
  output logic            sb_layers,
  output logic            sb_report_last,
  output logic            sb_slot
);

  logic        in_group;
  logic [3:0]  port;
  logic        pass;
  logic        two_pass;
  logic        pol;
  logic [1:0]  trp;
  logic        layer;
  logic [4:0]  subband;
  logic        buffer;

  logic        slot;
  logic        layers_m1;
  logic [1:0]  trp_m1;
  logic [4:0]  subbands_m1;

  logic        group_done;
  logic        advance;
  logic        start;

  logic        next_pol;
  logic [1:0]  next_trp;
  logic        next_layer;
  logic [4:0]  next_subband;
  logic        next_slot;
  logic        next_layers_m1;
  logic [1:0]  next_trp_m1;
  logic [4:0]  next_subbands_m1;
  logic        new_subband;
  logic        next_buffer;

  logic        issue_pol;
  logic [3:0]  issue_port;
  logic        issue_pass_next;
  logic        issue_two_pass;
  logic [1:0]  issue_trp_next;
  logic        issue_layer_next;
  logic [4:0]  issue_subband_next;
  logic        issue_buffer_next;
  logic        issue_slot_next;
  logic        issue_layers_m1;
  logic [1:0]  issue_trp_m1;

  // Finish a group after its last port and pass
  assign group_done = !in_group || (port == 4'd15 && pass == two_pass);
  assign advance = in_group && !group_done;

  // Step to the next group
  always_comb begin
    next_slot = slot;
    next_layers_m1 = layers_m1;
    next_trp_m1 = trp_m1;
    next_subbands_m1 = subbands_m1;
    next_pol = !pol;
    next_trp = trp;
    next_layer = layer;
    next_subband = subband;
    if (group_first) begin
      next_slot = group_slot;
      next_layers_m1 = group_layers;
      next_trp_m1 = copy_num_trp_m1[group_slot];
      next_subbands_m1 = copy_num_subbands[group_slot] - 5'd1;
      next_pol = 1'b0;
      next_trp = 2'd0;
      next_layer = 1'b0;
      next_subband = 5'd0;
    end else if (pol) begin
      next_trp = trp + 2'd1;
      if (trp == trp_m1) begin
        next_trp = 2'd0;
        next_layer = !layer;
        if (layer == layers_m1) begin
          next_layer = 1'b0;
          next_subband = subband + 5'd1;
        end
      end
    end
  end

  assign new_subband = !next_pol && next_trp == 2'd0 && !next_layer;
  assign next_buffer = new_subband ? !buffer : buffer;

  // Start a subband only into a free buffer, read out and with its scales released
  assign start = group_done && group_valid && (!new_subband || buf_free[next_buffer]);
  assign group_take = start;

  // Track the group and buffer
  always_ff @(posedge clk) begin
    if (core_rst) begin
      in_group <= 1'b0;
      buffer <= 1'b1;
    end else if (start) begin
      in_group <= 1'b1;
      buffer <= next_buffer;
    end else if (group_done) begin
      in_group <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      port <= 4'd0;
      pass <= 1'b0;
      two_pass <= group_two_pass;
      pol <= next_pol;
      trp <= next_trp;
      layer <= next_layer;
      subband <= next_subband;
      slot <= next_slot;
      layers_m1 <= next_layers_m1;
      trp_m1 <= next_trp_m1;
      subbands_m1 <= next_subbands_m1;
    end else if (advance) begin
      if (two_pass && !pass) begin
        pass <= 1'b1;
      end else begin
        pass <= 1'b0;
        port <= port + 4'd1;
      end
    end
  end

  // Select the next port
  always_comb begin
    if (start) begin
      issue_port = 4'd0;
      issue_pass_next = 1'b0;
      issue_two_pass = group_two_pass;
      issue_pol = next_pol;
      issue_trp_next = next_trp;
      issue_layer_next = next_layer;
      issue_subband_next = next_subband;
      issue_buffer_next = next_buffer;
      issue_slot_next = next_slot;
      issue_layers_m1 = next_layers_m1;
      issue_trp_m1 = next_trp_m1;
    end else begin
      issue_port = (two_pass && !pass) ? port : port + 4'd1;
      issue_pass_next = two_pass && !pass;
      issue_two_pass = two_pass;
      issue_pol = pol;
      issue_trp_next = trp;
      issue_layer_next = layer;
      issue_subband_next = subband;
      issue_buffer_next = buffer;
      issue_slot_next = slot;
      issue_layers_m1 = layers_m1;
      issue_trp_m1 = trp_m1;
    end
  end

  // Register the issue and table read
  always_ff @(posedge clk) begin
    if (core_rst) begin
      issue_valid <= 1'b0;
      table_read_enable <= 4'd0;
      sb_start <= 1'b0;
    end else begin
      issue_valid <= start || advance;
      table_read_enable <= (start || advance) ? (4'd1 << issue_trp_next) : 4'd0;
      sb_start <= start && new_subband;
    end
  end

  // Register the port fields. Port flags hold on both passes of a two-pass port.
  always_ff @(posedge clk) begin
    if (start || advance) begin
      issue_trp <= issue_trp_next;
      issue_n1 <= issue_port[1:0];
      issue_n2 <= issue_port[3:2];
      issue_pass <= issue_pass_next;
      issue_final <= !issue_two_pass || issue_pass_next;
      issue_swap <= start;
      issue_layer <= issue_layer_next;
      issue_layer_first <= issue_trp_next == 2'd0 && !issue_pol && issue_port == 4'd0;
      issue_layer_last <= issue_trp_next == issue_trp_m1 && issue_pol && issue_port == 4'd15;
      issue_subband_last <= issue_trp_next == issue_trp_m1 && issue_pol && issue_port == 4'd15 &&
                            issue_layer_next == issue_layers_m1;
      issue_buf <= issue_buffer_next;
      issue_addr <= {issue_layer_next, issue_trp_next, issue_pol, issue_port};
      table_read_addr <= {issue_slot_next, issue_layer_next, issue_subband_next};
    end
  end

  // Describe each new subband
  always_ff @(posedge clk) begin
    if (start && new_subband) begin
      sb_buf <= next_buffer;
      sb_subband <= next_subband;
      sb_num_trp_m1 <= next_trp_m1;
      sb_layers <= next_layers_m1;
      sb_report_last <= next_subband == next_subbands_m1;
      sb_slot <= next_slot;
    end
  end

endmodule
