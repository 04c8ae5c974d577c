// Power accumulator

module cjt_power_accumulator (
  input  logic        clk,
  input  logic        core_rst,

  input  logic        port_valid,
  input  logic [15:0] port_i,
  input  logic [15:0] port_q,
  input  logic        port_buf,
  input  logic        port_layer,
  input  logic        port_layer_first,
  input  logic        port_layer_last,

  output logic        power_valid,
  output logic        power_buf,
  output logic        power_layer,
  output logic [39:0] power_value,
  output logic        accumulator_busy
);

  logic [15:0][31:0] rows_i;
  logic [15:0][31:0] rows_q;
  logic [31:0] sum_i_next;
  logic [31:0] carry_i_next;
  logic [31:0] sum_q_next;
  logic [31:0] carry_q_next;

  logic        part_valid;
  logic        part_buf;
  logic        part_layer;
  logic        part_first;
  logic        part_last;
  logic [31:0] sum_i;
  logic [31:0] carry_i;
  logic [31:0] sum_q;
  logic [31:0] carry_q;

  logic [31:0] square_sum;
  logic [31:0] square_carry;
  logic        square_valid;
  logic        square_buf;
  logic        square_layer;
  logic        square_first;
  logic        square_last;
  logic [31:0] square;

  logic [39:0] accumulator;
  logic [39:0] accumulator_next;

  // Square rows of x = y + s, with y the low 15 bits of x in ones' complement and s its sign:
  // x^2 = y^2 + s * (2y + 1), and y^2 takes each cross product once at double weight.
  function automatic logic [15:0][31:0] square_rows(input logic [15:0] x);
    logic [14:0] y;
    logic [15:0][31:0] rows;
    y = x[14:0] ^ {15{x[15]}};
    for (int i = 0; i < 15; i++)
      rows[i] = {32{y[i]}} & (((32'(y) >> (i + 1)) << (2 * i + 2)) | (32'd1 << (2 * i)));
    rows[15] = {32{x[15]}} & {16'd0, y, 1'b1};
    return rows;
  endfunction

  // Compress each square (stage 11)
  assign rows_i = square_rows(port_i);
  assign rows_q = square_rows(port_q);

  cjt_carry_save_tree #(
    .ROWS  (16),
    .WIDTH (32)
  ) square_i_tree (
    .rows  (rows_i),
    .sum   (sum_i_next),
    .carry (carry_i_next)
  );

  cjt_carry_save_tree #(
    .ROWS  (16),
    .WIDTH (32)
  ) square_q_tree (
    .rows  (rows_q),
    .sum   (sum_q_next),
    .carry (carry_q_next)
  );

  always_ff @(posedge clk) begin
    if (core_rst)
      part_valid <= 1'b0;
    else
      part_valid <= port_valid;
  end

  always_ff @(posedge clk) begin
    part_buf <= port_buf;
    part_layer <= port_layer;
    part_first <= port_layer_first;
    part_last <= port_layer_last;
    sum_i <= sum_i_next;
    carry_i <= carry_i_next;
    sum_q <= sum_q_next;
    carry_q <= carry_q_next;
  end

  // Sum both squares (stage 12)
  cjt_carry_save_tree #(
    .ROWS  (4),
    .WIDTH (32)
  ) magnitude_tree (
    .rows  ({sum_i, carry_i, sum_q, carry_q}),
    .sum   (square_sum),
    .carry (square_carry)
  );

  always_ff @(posedge clk) begin
    if (core_rst)
      square_valid <= 1'b0;
    else
      square_valid <= part_valid;
  end

  always_ff @(posedge clk) begin
    square_buf <= part_buf;
    square_layer <= part_layer;
    square_first <= part_first;
    square_last <= part_last;
    square <= square_sum + square_carry;
  end

  // Accumulate with one 40-bit add in the loop (stage 13)
  assign accumulator_next = (square_first ? 40'd0 : accumulator) + {8'd0, square};

  always_ff @(posedge clk) begin
    if (square_valid)
      accumulator <= accumulator_next;
  end

  // Hold a copy for the root, because the next layer restarts the accumulator at once
  always_ff @(posedge clk) begin
    if (core_rst)
      power_valid <= 1'b0;
    else
      power_valid <= square_valid & square_last;
  end

  always_ff @(posedge clk) begin
    if (square_valid && square_last) begin
      power_value <= accumulator_next;
      power_buf <= square_buf;
      power_layer <= square_layer;
    end
  end

  assign accumulator_busy = part_valid | square_valid | power_valid;

endmodule
