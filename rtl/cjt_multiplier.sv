// Carry-save multiplier

module cjt_multiplier #(
  parameter int A_WIDTH = 8,
  parameter int B_WIDTH = 8,
  parameter bit SIGNED_B = 1'b0
) (
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] sum,
  output logic [A_WIDTH+B_WIDTH-1:0] carry
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;
  localparam int UNSIGNED_ROWS = SIGNED_B ? B_WIDTH - 1 : B_WIDTH;
  localparam int ROWS = SIGNED_B ? B_WIDTH + 1 : B_WIDTH;

  logic [ROWS-1:0][WIDTH-1:0] rows;

  // One row of a for each unsigned bit of b
  for (genvar i = 0; i < UNSIGNED_ROWS; i++) begin : partials
    assign rows[i] = b[i] ? WIDTH'(a) << i : '0;
  end

  // A negative b subtracts a << (B_WIDTH - 1), added here as its inverse plus the constant ones
  if (SIGNED_B) begin : sign_rows
    localparam logic [WIDTH-1:0] CORRECTION = (WIDTH'(1) << (B_WIDTH - 1)) | (WIDTH'(1) << (WIDTH - 1));

    logic [A_WIDTH-1:0] inverse;

    assign inverse = ~a;
    assign rows[B_WIDTH-1] = b[B_WIDTH-1] ? WIDTH'(inverse) << (B_WIDTH - 1) : '0;
    assign rows[B_WIDTH] = b[B_WIDTH-1] ? CORRECTION : '0;
  end

  cjt_carry_save_tree #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
