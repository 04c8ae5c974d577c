// Reduction tree

module cjt_reduction_tree #(
  parameter int NUM_LANES = 16
) (
  input  logic                       clk,

  input  logic [NUM_LANES-1:0][17:0] term_i,
  input  logic [NUM_LANES-1:0][17:0] term_q,
  input  logic [NUM_LANES-1:0]       term_i_negative,
  input  logic [NUM_LANES-1:0]       term_q_negative,

  input  logic                       quadrant_pass,
  input  logic                       central_load,
  input  logic                       central_pass,

  output logic [15:0]                port_i,
  output logic [15:0]                port_q
);

  logic [3:0][19:0] quadrant_i;
  logic [3:0][19:0] quadrant_q;
  logic [3:0]       quadrant_i_carry;
  logic [3:0]       quadrant_q_carry;

  logic [21:0] sum_i_next;
  logic [21:0] carry_i_next;
  logic [21:0] sum_q_next;
  logic [21:0] carry_q_next;
  logic [21:0] sum_i;
  logic [21:0] carry_i;
  logic [21:0] sum_q;
  logic [21:0] carry_q;
  logic [21:3] carry_i_held;
  logic [21:3] carry_q_held;
  logic [21:0] total_i;
  logic [21:0] total_q;

  // Sum lanes j, j + 4, j + 8 and j + 12 in quadrant j (stage 8)
  // Quadrant 0 also adds the rounding half, on the first pass only.
  for (genvar quadrant = 0; quadrant < 4; quadrant++) begin : quadrants
    localparam int LANES = (NUM_LANES - quadrant + 3) / 4;
    localparam int ROWS = quadrant == 0 ? 2 * LANES + 1 : 2 * LANES;

    logic [ROWS-1:0][19:0] rows_i;
    logic [ROWS-1:0][19:0] rows_q;
    logic [19:0] sum_i_quadrant;
    logic [19:0] carry_i_quadrant;
    logic [19:0] sum_q_quadrant;
    logic [19:0] carry_q_quadrant;

    // Terms sign-extended, then the 1s that complete negative terms, grouped so that sparse rows meet
    for (genvar k = 0; k < LANES; k++) begin : terms
      localparam int LANE = quadrant + 4 * k;

      assign rows_i[k] = {{2{term_i[LANE][17]}}, term_i[LANE]};
      assign rows_q[k] = {{2{term_q[LANE][17]}}, term_q[LANE]};
      assign rows_i[LANES+k] = {19'd0, term_i_negative[LANE]};
      assign rows_q[LANES+k] = {19'd0, term_q_negative[LANE]};
    end

    if (quadrant == 0) begin : rounding
      assign rows_i[ROWS-1] = quadrant_pass ? 20'd0 : 20'd32;
      assign rows_q[ROWS-1] = quadrant_pass ? 20'd0 : 20'd32;
    end

    cjt_carry_save_tree #(
      .ROWS  (ROWS),
      .WIDTH (20)
    ) tree_i (
      .rows  (rows_i),
      .sum   (sum_i_quadrant),
      .carry (carry_i_quadrant)
    );

    cjt_carry_save_tree #(
      .ROWS  (ROWS),
      .WIDTH (20)
    ) tree_q (
      .rows  (rows_q),
      .sum   (sum_q_quadrant),
      .carry (carry_q_quadrant)
    );

    // Split the carry-propagate add at bit 10 and send its carry on to the centre. Without that carry
    // the register falls short of the sum by at most 1024, so it still reads as a signed 20-bit value,
    // because a quadrant sum stays below 2^19 - 1024.
    always_ff @(posedge clk) begin
      {quadrant_i_carry[quadrant], quadrant_i[quadrant][9:0]} <= sum_i_quadrant[9:0]
                                                              + carry_i_quadrant[9:0];
      {quadrant_q_carry[quadrant], quadrant_q[quadrant][9:0]} <= sum_q_quadrant[9:0]
                                                              + carry_q_quadrant[9:0];
      quadrant_i[quadrant][19:10] <= sum_i_quadrant[19:10] + carry_i_quadrant[19:10];
      quadrant_q[quadrant][19:10] <= sum_q_quadrant[19:10] + carry_q_quadrant[19:10];
    end
  end

  // Compress the quadrants at the centre (stage 9)
  if (NUM_LANES < 16) begin : two_pass
    logic [9:0][21:0] rows_i;
    logic [9:0][21:0] rows_q;

    // Fold in the first pass, held in carry-save form
    for (genvar quadrant = 0; quadrant < 4; quadrant++) begin : quadrants
      assign rows_i[quadrant] = {{2{quadrant_i[quadrant][19]}}, quadrant_i[quadrant]};
      assign rows_q[quadrant] = {{2{quadrant_q[quadrant][19]}}, quadrant_q[quadrant]};
      assign rows_i[4+quadrant] = {11'd0, quadrant_i_carry[quadrant], 10'd0};
      assign rows_q[4+quadrant] = {11'd0, quadrant_q_carry[quadrant], 10'd0};
    end

    assign rows_i[8] = central_pass ? sum_i : '0;
    assign rows_i[9] = central_pass ? carry_i : '0;
    assign rows_q[8] = central_pass ? sum_q : '0;
    assign rows_q[9] = central_pass ? carry_q : '0;

    cjt_carry_save_tree #(
      .ROWS  (10),
      .WIDTH (22)
    ) tree_i (
      .rows  (rows_i),
      .sum   (sum_i_next),
      .carry (carry_i_next)
    );

    cjt_carry_save_tree #(
      .ROWS  (10),
      .WIDTH (22)
    ) tree_q (
      .rows  (rows_q),
      .sum   (sum_q_next),
      .carry (carry_q_next)
    );

    // Hold the first pass across any gap before its second pass
    always_ff @(posedge clk) begin
      if (central_load) begin
        sum_i <= sum_i_next;
        carry_i_held <= carry_i_next[21:3];
        sum_q <= sum_q_next;
        carry_q_held <= carry_q_next[21:3];
      end
    end
  end else begin : one_pass
    logic [7:0][21:0] rows_i;
    logic [7:0][21:0] rows_q;

    for (genvar quadrant = 0; quadrant < 4; quadrant++) begin : quadrants
      assign rows_i[quadrant] = {{2{quadrant_i[quadrant][19]}}, quadrant_i[quadrant]};
      assign rows_q[quadrant] = {{2{quadrant_q[quadrant][19]}}, quadrant_q[quadrant]};
      assign rows_i[4+quadrant] = {11'd0, quadrant_i_carry[quadrant], 10'd0};
      assign rows_q[4+quadrant] = {11'd0, quadrant_q_carry[quadrant], 10'd0};
    end

    cjt_carry_save_tree #(
      .ROWS  (8),
      .WIDTH (22)
    ) tree_i (
      .rows  (rows_i),
      .sum   (sum_i_next),
      .carry (carry_i_next)
    );

    cjt_carry_save_tree #(
      .ROWS  (8),
      .WIDTH (22)
    ) tree_q (
      .rows  (rows_q),
      .sum   (sum_q_next),
      .carry (carry_q_next)
    );

    always_ff @(posedge clk) begin
      sum_i <= sum_i_next;
      carry_i_held <= carry_i_next[21:3];
      sum_q <= sum_q_next;
      carry_q_held <= carry_q_next[21:3];
    end
  end

  // The centre's carry has its bits 2 to 0 at zero, so they have no register. Bit 0 is a carry-save carry's shifted-in
  // zero. Bits 1 and 2 are majorities whose inputs at bits 0 and 1 are all zero but one: the rows at the last two
  // levels are carries, quadrant carries (zero below bit 10) and, in the two-pass form, the held carry, whose low
  // bits are these same zeros. Held in registers without reset, these bits kept their power-up values until the first
  // load, where a flattened reading of the RTL has constants and the hierarchical netlist had registers.
  assign carry_i = {carry_i_held, 3'b0};
  assign carry_q = {carry_q_held, 3'b0};

  always @(posedge clk) begin
    assert (carry_i_next[2:0] == 3'd0 && carry_q_next[2:0] == 3'd0);
  end

  // Add the carries and drop 6 bits (stage 10)
  assign total_i = sum_i + carry_i;
  assign total_q = sum_q + carry_q;

  always_ff @(posedge clk) begin
    port_i <= total_i[21:6];
    port_q <= total_q[21:6];
  end

endmodule
