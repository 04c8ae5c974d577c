// Term lane

module cjt_term_lane #(
  parameter int LANE = 0,
  parameter int NUM_LANES = 16
) (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_enable,

  input  logic        load_start,
  input  logic        load_valid,
  input  logic [2:0]  load_pair,
  input  logic [22:0] load_coef0,
  input  logic [22:0] load_coef1,

  input  logic        bc_valid,
  input  logic        bc_pass,
  input  logic        bc_swap,
  input  logic [1:0]  bc_n1,
  input  logic [1:0]  bc_n2,
  input  logic [47:0] bc_phase,

  output logic [17:0] term_i,
  output logic [17:0] term_q,
  output logic        term_i_negative,
  output logic        term_q_negative
);

  // Coefficient fields {valid, amp, code, l, m, f}
  localparam int VALID = 22;
  localparam int SECOND = LANE + NUM_LANES;
  localparam bit HAS_SECOND = SECOND < 16;

  logic        shadow_clk;
  logic        active_clk;
  logic        theta_clk;
  logic        lookup_clk;
  logic        sign_clk;
  logic        product_clk;
  logic        term_clk;

  logic [1:0][22:0] load_coefs;
  logic        first_hit;
  logic        shadow_first_valid;
  logic [21:0] shadow_first;
  logic        active_first_valid;
  logic [21:0] active_first;
  logic [22:0] coef;

  logic        theta_valid_next;
  logic [11:0] basis;
  logic [3:0]  turn;
  logic        theta_valid;
  logic [11:0] theta;
  logic [7:0]  theta_amp;

  logic [2:0]  octant;
  logic [8:0]  residue;
  logic [9:0]  address;
  logic [8:0]  table_sine_next;
  logic [8:0]  table_cosine_next;
  logic        lookup_valid;
  logic [2:0]  lookup_octant;
  logic [8:0]  table_sine;
  logic [8:0]  table_cosine;
  logic [7:0]  lookup_amp;

  logic        exchange;
  logic        sign_valid;
  logic [8:0]  cosine_magnitude;
  logic [8:0]  sine_magnitude;
  logic        cosine_negative;
  logic        sine_negative;
  logic [7:0]  sign_amp;

  logic [16:0] cosine_sum;
  logic [16:0] cosine_carry;
  logic [16:0] sine_sum;
  logic [16:0] sine_carry;
  logic        product_valid;
  logic [16:0] product_i_sum;
  logic [16:0] product_i_carry;
  logic [16:0] product_q_sum;
  logic [16:0] product_q_carry;
  logic        product_i_negative;
  logic        product_q_negative;
  logic [16:0] product_i;
  logic [16:0] product_q;
  logic        term_valid;

  // Decode the load slots
  assign load_coefs = {load_coef1, load_coef0};
  assign first_hit = load_valid && load_pair == 3'(LANE / 2);

  // Clock the shadow only for loads and the active copy only for swaps
  cjt_clock_gate shadow_gate (
    .clk         (clk),
    .enable      (core_rst | load_start | first_hit),
    .test_enable (scan_enable),
    .gated_clk   (shadow_clk)
  );

  cjt_clock_gate active_gate (
    .clk         (clk),
    .enable      (core_rst | bc_swap),
    .test_enable (scan_enable),
    .gated_clk   (active_clk)
  );

  // Load the first-pass shadow and swap it in; a start alone clears the valid bit
  always_ff @(posedge shadow_clk) begin
    if (core_rst)
      shadow_first_valid <= 1'b0;
    else
      shadow_first_valid <= first_hit & load_coefs[LANE % 2][VALID];
  end

  always_ff @(posedge shadow_clk) begin
    shadow_first <= load_coefs[LANE % 2][VALID-1:0];
  end

  always_ff @(posedge active_clk) begin
    if (core_rst)
      active_first_valid <= 1'b0;
    else
      active_first_valid <= shadow_first_valid;
  end

  always_ff @(posedge active_clk) begin
    active_first <= shadow_first;
  end

  // Hold the second-pass coefficient where one can reach this lane
  if (HAS_SECOND) begin : second_pass
    logic        second_hit;
    logic        shadow_second_clk;
    logic        shadow_second_valid;
    logic [21:0] shadow_second;
    logic        active_second_valid;
    logic [21:0] active_second;

    assign second_hit = load_valid && load_pair == 3'(SECOND / 2);

    cjt_clock_gate shadow_second_gate (
      .clk         (clk),
      .enable      (core_rst | load_start | second_hit),
      .test_enable (scan_enable),
      .gated_clk   (shadow_second_clk)
    );

    always_ff @(posedge shadow_second_clk) begin
      if (core_rst)
        shadow_second_valid <= 1'b0;
      else
        shadow_second_valid <= second_hit & load_coefs[SECOND % 2][VALID];
    end

    always_ff @(posedge shadow_second_clk) begin
      shadow_second <= load_coefs[SECOND % 2][VALID-1:0];
    end

    always_ff @(posedge active_clk) begin
      if (core_rst)
        active_second_valid <= 1'b0;
      else
        active_second_valid <= shadow_second_valid;
    end

    always_ff @(posedge active_clk) begin
      active_second <= shadow_second;
    end

    // A swap only marks a first pass, so a second pass always reads the active copy
    always_comb begin
      if (bc_pass)
        coef = {active_second_valid, active_second};
      else if (bc_swap)
        coef = {shadow_first_valid, shadow_first};
      else
        coef = {active_first_valid, active_first};
    end
  end else if (NUM_LANES < 16) begin : first_only
    always_comb begin
      if (bc_pass)
        coef = '0;
      else if (bc_swap)
        coef = {shadow_first_valid, shadow_first};
      else
        coef = {active_first_valid, active_first};
    end
  end else begin : single_pass
    assign coef = bc_swap ? {shadow_first_valid, shadow_first} : {active_first_valid, active_first};
  end

  // Sum the phases (stage 3)
  assign theta_valid_next = bc_valid & coef[VALID];
  assign basis = bc_phase[12*coef[1:0] +: 12];

  // Spatial and coefficient phases move whole sixteenths of a turn, so only the top nibble adds
  assign turn = basis[11:8] + coef[13:10] + bc_n1 * coef[9:6] + bc_n2 * coef[5:2];

  // Clock each stage only for a valid port
  cjt_clock_gate theta_gate (
    .clk         (clk),
    .enable      (core_rst | theta_valid_next),
    .test_enable (scan_enable),
    .gated_clk   (theta_clk)
  );

  always_ff @(posedge theta_clk) begin
    theta <= {turn, basis[7:0]};
    theta_amp <= coef[21:14];
  end

  // Pipe the valid bits on the free-running clock
  always_ff @(posedge clk) begin
    if (core_rst) begin
      theta_valid <= 1'b0;
      lookup_valid <= 1'b0;
      sign_valid <= 1'b0;
      product_valid <= 1'b0;
      term_valid <= 1'b0;
    end else begin
      theta_valid <= theta_valid_next;
      lookup_valid <= theta_valid;
      sign_valid <= lookup_valid;
      product_valid <= sign_valid;
      term_valid <= product_valid;
    end
  end

  // Fold the octant and look up (stage 4)
  assign octant = theta[11:9];
  assign residue = theta[8:0];
  assign address = octant[0] ? 10'd512 - {1'b0, residue} : {1'b0, residue};

  cjt_octant_table octant_table (
    .address (address),
    .sine    (table_sine_next),
    .cosine  (table_cosine_next)
  );

  cjt_clock_gate lookup_gate (
    .clk         (clk),
    .enable      (core_rst | theta_valid),
    .test_enable (scan_enable),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_octant <= octant;
    table_sine <= table_sine_next;
    table_cosine <= table_cosine_next;
    lookup_amp <= theta_amp;
  end

  // Exchange magnitudes and restore signs (stage 5)
  assign exchange = lookup_octant[0] ^ lookup_octant[1];

  cjt_clock_gate sign_gate (
    .clk         (clk),
    .enable      (core_rst | lookup_valid),
    .test_enable (scan_enable),
    .gated_clk   (sign_clk)
  );

  always_ff @(posedge sign_clk) begin
    cosine_magnitude <= exchange ? table_sine : table_cosine;
    sine_magnitude <= exchange ? table_cosine : table_sine;
    cosine_negative <= lookup_octant[1] ^ lookup_octant[2];
    sine_negative <= lookup_octant[2];
    sign_amp <= lookup_amp;
  end

  // Multiply amplitude by magnitude (stage 6)
  cjt_multiplier #(
    .A_WIDTH (9),
    .B_WIDTH (8)
  ) cosine_multiplier (
    .a     (cosine_magnitude),
    .b     (sign_amp),
    .sum   (cosine_sum),
    .carry (cosine_carry)
  );

  cjt_multiplier #(
    .A_WIDTH (9),
    .B_WIDTH (8)
  ) sine_multiplier (
    .a     (sine_magnitude),
    .b     (sign_amp),
    .sum   (sine_sum),
    .carry (sine_carry)
  );

  cjt_clock_gate product_gate (
    .clk         (clk),
    .enable      (core_rst | sign_valid),
    .test_enable (scan_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_i_sum <= cosine_sum;
    product_i_carry <= cosine_carry;
    product_q_sum <= sine_sum;
    product_q_carry <= sine_carry;
    product_i_negative <= cosine_negative;
    product_q_negative <= sine_negative;
  end

  // Add the carries and zero an invalid term (stage 7)
  // A negative term leaves as its ones' complement, and the quadrant adder adds the missing 1.
  assign product_i = product_i_sum + product_i_carry;
  assign product_q = product_q_sum + product_q_carry;

  cjt_clock_gate term_gate (
    .clk         (clk),
    .enable      (core_rst | product_valid | term_valid),
    .test_enable (scan_enable),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk) begin
    term_i <= product_valid ? {1'b0, product_i} ^ {18{product_i_negative}} : '0;
    term_q <= product_valid ? {1'b0, product_q} ^ {18{product_q_negative}} : '0;
    term_i_negative <= product_valid & product_i_negative;
    term_q_negative <= product_valid & product_q_negative;
  end

endmodule
