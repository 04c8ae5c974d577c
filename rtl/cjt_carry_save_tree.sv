// Carry-save adder tree

module cjt_carry_save_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  localparam int GROUPS = ROWS / 3;
  localparam int REST = ROWS % 3;
  localparam int NEXT = 2 * GROUPS + REST;

  if (ROWS == 1) begin : single
    assign sum = rows[0];
    assign carry = '0;
  end else if (ROWS == 2) begin : done
    assign sum = rows[0];
    assign carry = rows[1];
  end else begin : level
    logic [NEXT-1:0][WIDTH-1:0] next;

    // Compress each group of three rows into two
    for (genvar g = 0; g < GROUPS; g++) begin : groups
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] majority;

      assign a = rows[3*g];
      assign b = rows[3*g+1];
      assign c = rows[3*g+2];
      assign majority = (a & b) | (a & c) | (b & c);
      assign next[2*g] = a ^ b ^ c;
      assign next[2*g+1] = {majority[WIDTH-2:0], 1'b0};
    end

    // Pass the rest to the next level
    for (genvar r = 0; r < REST; r++) begin : rest
      assign next[2*GROUPS+r] = rows[3*GROUPS+r];
    end

    cjt_carry_save_tree #(
      .ROWS  (NEXT),
      .WIDTH (WIDTH)
    ) tree (
      .rows  (next),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
