// Reciprocal square root

module cjt_rsqrt (
  input  logic        clk,
  input  logic        core_rst,

  input  logic        start,
  input  logic [39:0] power,

  output logic        busy,
  output logic        done,
  output logic        zero,
  output logic [17:0] root,
  output logic [4:0]  shift
);

  // Seeds round(65536 / sqrt((i + 0.5) / 64)) from index 63 at the top down to 0
  // Indices below 16 only occur for zero power, which then gives a root of 0.
  localparam logic [64*18-1:0] SEED = {
    18'd65794, 18'd66318, 18'd66855, 18'd67405, 18'd67969, 18'd68548, 18'd69141, 18'd69750,
    18'd70376, 18'd71019, 18'd71679, 18'd72359, 18'd73058, 18'd73778, 18'd74519, 18'd75283,
    18'd76072, 18'd76885, 18'd77726, 18'd78594, 18'd79492, 18'd80422, 18'd81385, 18'd82384,
    18'd83420, 18'd84497, 18'd85616, 18'd86781, 18'd87995, 18'd89261, 18'd90583, 18'd91966,
    18'd93415, 18'd94934, 18'd96529, 18'd98208, 18'd99978, 18'd101847, 18'd103824, 18'd105922,
    18'd108152, 18'd110530, 18'd113071, 18'd115796, 18'd118728, 18'd121894, 18'd125329, 18'd129071,
    18'd0, 18'd0, 18'd0, 18'd0, 18'd0, 18'd0, 18'd0, 18'd0,
    18'd0, 18'd0, 18'd0, 18'd0, 18'd0, 18'd0, 18'd0, 18'd0
  };

  // 3 * 2^16, the Newton step's 3 in 16 fraction bits
  localparam logic [19:0] THREE = 20'd196608;

  logic [4:0]  step;
  logic [4:0]  pairs_next;
  logic [4:0]  pairs;
  logic [17:0] x;
  logic [17:0] seed;
  logic [17:0] y;
  logic [17:0] y_next;
  logic [19:0] t1;
  logic [19:0] t2;
  logic [19:0] t3;

  logic [17:0] operand_a_next;
  logic [19:0] operand_b_next;
  logic [17:0] operand_a;
  logic [19:0] operand_b;
  logic [37:0] multiplier_sum;
  logic [37:0] multiplier_carry;
  logic [37:0] partial_sum;
  logic [37:0] partial_carry;
  logic [37:0] product;

  // Count the leading zero bit pairs; 20 means zero power
  always_comb begin
    pairs_next = 5'd20;
    for (int pair = 0; pair < 20; pair++) begin
      if (power[2*pair +: 2] != 2'b00)
        pairs_next = 5'(19 - pair);
    end
  end

  // Step through the fixed sequence
  always_ff @(posedge clk) begin
    if (core_rst) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= 5'd1;
    end else if (busy) begin
      busy <= step != 5'd20;
      step <= step + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      done <= 1'b0;
    else
      done <= busy && step == 5'd20;
  end

  // Take the shift from the pairs (step 0)
  always_ff @(posedge clk) begin
    if (start) begin
      pairs <= pairs_next;
      zero <= pairs_next == 5'd20;
      shift <= 5'd24 - pairs_next;
    end
  end

  // Normalize the power into [2^16, 2^18) (step 1)
  always_ff @(posedge clk) begin
    if (busy && step == 5'd1)
      x <= 18'((power << {pairs, 1'b0}) >> 22);
  end

  // Look up the seed by the top 6 bits of x
  assign seed = SEED[18*x[17:12] +: 18];

  // Form the Newton terms from the product
  assign t1 = product[35:16];
  assign t2 = product[37:18];
  assign t3 = t2 > THREE ? 20'd0 : THREE - t2;
  assign y_next = product[37:35] != 3'd0 ? 18'h3FFFF : product[34:17];

  // Feed y * y, then x * t1, then y * t3, twice
  always_comb begin
    operand_a_next = y;
    operand_b_next = {2'b00, y};
    case (step)
      5'd2: begin
        operand_a_next = seed;
        operand_b_next = {2'b00, seed};
      end
      5'd5, 5'd14: begin
        operand_a_next = x;
        operand_b_next = t1;
      end
      5'd8, 5'd17: begin
        operand_a_next = y;
        operand_b_next = t3;
      end
      5'd11: begin
        operand_a_next = y_next;
        operand_b_next = {2'b00, y_next};
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (busy) begin
      case (step)
        5'd2: y <= seed;
        5'd11, 5'd20: y <= y_next;
        default: y <= y;
      endcase
    end
  end

  // Multiply in two stages, shared by every step
  always_ff @(posedge clk) begin
    operand_a <= operand_a_next;
    operand_b <= operand_b_next;
  end

  cjt_multiplier #(
    .A_WIDTH (18),
    .B_WIDTH (20)
  ) multiplier (
    .a     (operand_a),
    .b     (operand_b),
    .sum   (multiplier_sum),
    .carry (multiplier_carry)
  );

  always_ff @(posedge clk) begin
    partial_sum <= multiplier_sum;
    partial_carry <= multiplier_carry;
    product <= partial_sum + partial_carry;
  end

  assign root = y;

  // Check that no power arrives while a root is running
  always @(posedge clk) begin
    if (!core_rst)
      assert (!(start && busy));
  end

endmodule
