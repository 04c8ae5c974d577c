// Reduction tree

module cjt_reduction_tree #(
  parameter int NUM_LANES = 16
) (
  input  logic                       clk,

  input  logic [NUM_LANES-1:0][17:0] term_i,
  input  logic [NUM_LANES-1:0][17:0] term_q,
  input  logic [NUM_LANES-1:0]       term_i_negative,
  input  logic [NUM_LANES-1:0]       term_q_negative,

  input  logic                       central_load,
  input  logic                       central_pass,

  output logic [15:0]                port_i,
  output logic [15:0]                port_q
);

  // Add half of the 6 dropped bits, once per port
  localparam logic [21:0] ROUNDING = 22'd32;

  logic [3:0][19:0] quadrant_i;
  logic [3:0][19:0] quadrant_q;

  logic [21:0] sum_i_next;
  logic [21:0] carry_i_next;
  logic [21:0] sum_q_next;
  logic [21:0] carry_q_next;
  logic [21:0] sum_i;
  logic [21:0] carry_i;
  logic [21:0] sum_q;
  logic [21:0] carry_q;
  logic [21:0] total_i;
  logic [21:0] total_q;

  // Stage 8: quadrant sums of lanes j, j + 4, j + 8 and j + 12
  for (genvar quadrant = 0; quadrant < 4; quadrant++) begin : quadrants
    localparam int LANES = (NUM_LANES - quadrant + 3) / 4;

    logic [2*LANES-1:0][19:0] rows_i;
    logic [2*LANES-1:0][19:0] rows_q;
    logic [19:0] sum_i_quadrant;
    logic [19:0] carry_i_quadrant;
    logic [19:0] sum_q_quadrant;
    logic [19:0] carry_q_quadrant;

    // Each term sign-extended, and the 1 that completes a negative term
    for (genvar k = 0; k < LANES; k++) begin : terms
      localparam int LANE = quadrant + 4 * k;

      assign rows_i[2*k] = {{2{term_i[LANE][17]}}, term_i[LANE]};
      assign rows_q[2*k] = {{2{term_q[LANE][17]}}, term_q[LANE]};
      assign rows_i[2*k+1] = {19'd0, term_i_negative[LANE]};
      assign rows_q[2*k+1] = {19'd0, term_q_negative[LANE]};
    end

    cjt_carry_save_tree #(
      .ROWS  (2 * LANES),
      .WIDTH (20)
    ) tree_i (
      .rows  (rows_i),
      .sum   (sum_i_quadrant),
      .carry (carry_i_quadrant)
    );

    cjt_carry_save_tree #(
      .ROWS  (2 * LANES),
      .WIDTH (20)
    ) tree_q (
      .rows  (rows_q),
      .sum   (sum_q_quadrant),
      .carry (carry_q_quadrant)
    );

    always_ff @(posedge clk) begin
      quadrant_i[quadrant] <= sum_i_quadrant + carry_i_quadrant;
      quadrant_q[quadrant] <= sum_q_quadrant + carry_q_quadrant;
    end
  end

  // Stage 9: central carry-save sum
  if (NUM_LANES < 16) begin : two_pass
    logic [5:0][21:0] rows_i;
    logic [5:0][21:0] rows_q;

    // Fold in the first pass, held in carry-save form with its rounding already inside
    for (genvar quadrant = 0; quadrant < 4; quadrant++) begin : quadrants
      assign rows_i[quadrant] = {{2{quadrant_i[quadrant][19]}}, quadrant_i[quadrant]};
      assign rows_q[quadrant] = {{2{quadrant_q[quadrant][19]}}, quadrant_q[quadrant]};
    end

    assign rows_i[4] = central_pass ? sum_i : ROUNDING;
    assign rows_i[5] = central_pass ? carry_i : '0;
    assign rows_q[4] = central_pass ? sum_q : ROUNDING;
    assign rows_q[5] = central_pass ? carry_q : '0;

    cjt_carry_save_tree #(
      .ROWS  (6),
      .WIDTH (22)
    ) tree_i (
      .rows  (rows_i),
      .sum   (sum_i_next),
      .carry (carry_i_next)
    );

    cjt_carry_save_tree #(
      .ROWS  (6),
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
        carry_i <= carry_i_next;
        sum_q <= sum_q_next;
        carry_q <= carry_q_next;
      end
    end
  end else begin : one_pass
    logic [4:0][21:0] rows_i;
    logic [4:0][21:0] rows_q;

    for (genvar quadrant = 0; quadrant < 4; quadrant++) begin : quadrants
      assign rows_i[quadrant] = {{2{quadrant_i[quadrant][19]}}, quadrant_i[quadrant]};
      assign rows_q[quadrant] = {{2{quadrant_q[quadrant][19]}}, quadrant_q[quadrant]};
    end

    assign rows_i[4] = ROUNDING;
    assign rows_q[4] = ROUNDING;

    cjt_carry_save_tree #(
      .ROWS  (5),
      .WIDTH (22)
    ) tree_i (
      .rows  (rows_i),
      .sum   (sum_i_next),
      .carry (carry_i_next)
    );

    cjt_carry_save_tree #(
      .ROWS  (5),
      .WIDTH (22)
    ) tree_q (
      .rows  (rows_q),
      .sum   (sum_q_next),
      .carry (carry_q_next)
    );

    always_ff @(posedge clk) begin
      sum_i <= sum_i_next;
      carry_i <= carry_i_next;
      sum_q <= sum_q_next;
      carry_q <= carry_q_next;
    end
  end

  // Stage 10: carry-propagate add and drop 6 bits into the subband buffer write register
  assign total_i = sum_i + carry_i;
  assign total_q = sum_q + carry_q;

  always_ff @(posedge clk) begin
    port_i <= total_i[21:6];
    port_q <= total_q[21:6];
  end

endmodule
