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

  // Seeds round(65536 / sqrt((i + 0.5) / 64)); indices below 16 only occur for zero power
  localparam logic [17:0] SEED [64] = '{
    0, 0, 0, 0, 0, 0, 0, 0,
    0, 0, 0, 0, 0, 0, 0, 0,
    129071, 125329, 121894, 118728, 115796, 113071, 110530, 108152,
    105922, 103824, 101847, 99978, 98208, 96529, 94934, 93415,
    91966, 90583, 89261, 87995, 86781, 85616, 84497, 83420,
    82384, 81385, 80422, 79492, 78594, 77726, 76885, 76072,
    75283, 74519, 73778, 73058, 72359, 71679, 71019, 70376,
    69750, 69141, 68548, 67969, 67405, 66855, 66318, 65794
  };

  // 3 * 2^16, the Newton step's 3 in 16 fraction bits
  localparam logic [19:0] THREE = 20'd196608;

  logic [4:0]  step;
  logic [4:0]  pairs_next;
  logic [4:0]  pairs;
  logic [17:0] x;
  logic [17:0] y;
  logic [17:0] y_next;
  logic [19:0] t1;
  logic [19:0] t2;
  logic [19:0] t3;

  logic        operand_load;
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

  // Step 0: shift of 2 * pairs, output shift 24 - pairs
  always_ff @(posedge clk) begin
    if (start) begin
      pairs <= pairs_next;
      zero <= pairs_next == 5'd20;
      shift <= 5'd24 - pairs_next;
    end
  end

  // Step 1: normalized power in [2^16, 2^18)
  always_ff @(posedge clk) begin
    if (busy && step == 5'd1)
      x <= 18'((power << {pairs, 1'b0}) >> 22);
  end

  // Newton step terms from the shared product
  assign t1 = product[35:16];
  assign t2 = product[37:18];
  assign t3 = t2 > THREE ? 20'd0 : THREE - t2;
  assign y_next = product[37:35] != 3'd0 ? 18'h3FFFF : product[34:17];

  // Operands: y * y, then x * t1, then y * t3, twice
  always_comb begin
    operand_load = busy;
    operand_a_next = y;
    operand_b_next = {2'b00, y};
    case (step)
      5'd2: begin
        operand_a_next = SEED[x[17:12]];
        operand_b_next = {2'b00, SEED[x[17:12]]};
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
      default: operand_load = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (busy) begin
      case (step)
        5'd2: y <= SEED[x[17:12]];
        5'd11, 5'd20: y <= y_next;
        default: y <= y;
      endcase
    end
  end

  // Shared multiplier, two stages
  always_ff @(posedge clk) begin
    if (operand_load) begin
      operand_a <= operand_a_next;
      operand_b <= operand_b_next;
    end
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
    if (busy) begin
      partial_sum <= multiplier_sum;
      partial_carry <= multiplier_carry;
      product <= partial_sum + partial_carry;
    end
  end

  assign root = y;

endmodule
