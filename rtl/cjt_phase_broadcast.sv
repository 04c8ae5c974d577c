// Phase broadcast

module cjt_phase_broadcast #(
  parameter bit TWO_PASS = 1'b0
) (
  input  logic             clk,
  input  logic             core_rst,

  input  logic             issue_valid,
  input  logic [1:0]       issue_trp,
  input  logic [1:0]       issue_n1,
  input  logic [1:0]       issue_n2,
  input  logic             issue_pass,
  input  logic             issue_swap,

  input  logic [47:0]      table_rdata0,
  input  logic [47:0]      table_rdata1,
  input  logic [47:0]      table_rdata2,
  input  logic [47:0]      table_rdata3,

  output logic             swap_pending,
  output logic [3:0]       broadcast_valid,
  output logic [3:0]       broadcast_pass,
  output logic [3:0]       broadcast_swap,
  output logic [3:0][1:0]  broadcast_n1,
  output logic [3:0][1:0]  broadcast_n2,
  output logic [3:0][47:0] broadcast_phase
);

  logic        select_valid;
  logic        select_swap;
  logic [1:0]  select_trp;
  logic [1:0]  select_n1;
  logic [1:0]  select_n2;
  logic [3:0][47:0] tables;

  logic        word_valid;
  logic        word_swap;
  logic [1:0]  word_n1;
  logic [1:0]  word_n2;
  logic [47:0] word_phase;

  // Hold the port while its table is read (stage 0)
  always_ff @(posedge clk) begin
    if (core_rst) begin
      select_valid <= 1'b0;
      select_swap <= 1'b0;
    end else begin
      select_valid <= issue_valid;
      select_swap <= issue_valid & issue_swap;
    end
  end

  always_ff @(posedge clk) begin
    select_trp <= issue_trp;
    select_n1 <= issue_n1;
    select_n2 <= issue_n2;
  end

  // Select the TRP's table beside the macros (stage 1)
  assign tables = {table_rdata3, table_rdata2, table_rdata1, table_rdata0};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      word_valid <= 1'b0;
      word_swap <= 1'b0;
    end else begin
      word_valid <= select_valid;
      word_swap <= select_swap;
    end
  end

  always_ff @(posedge clk) begin
    word_phase <= tables[select_trp];
    word_n1 <= select_n1;
    word_n2 <= select_n2;
  end

  // Copy the word into each lane quadrant (stage 2)
  // Keep the copies apart, because synthesis would otherwise merge them into one register.
  for (genvar quadrant = 0; quadrant < 4; quadrant++) begin : quadrants
    (* keep *) always_ff @(posedge clk) begin
      if (core_rst) begin
        broadcast_valid[quadrant] <= 1'b0;
        broadcast_swap[quadrant] <= 1'b0;
      end else begin
        broadcast_valid[quadrant] <= word_valid;
        broadcast_swap[quadrant] <= word_swap;
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      broadcast_phase[quadrant] <= word_phase;
      broadcast_n1[quadrant] <= word_n1;
      broadcast_n2[quadrant] <= word_n2;
    end
  end

  // Carry the pass only where a port can take two
  if (TWO_PASS) begin : two_pass
    logic select_pass;
    logic word_pass;

    always_ff @(posedge clk) begin
      select_pass <= issue_pass;
      word_pass <= select_pass;
    end

    for (genvar quadrant = 0; quadrant < 4; quadrant++) begin : quadrants
      (* keep *) always_ff @(posedge clk) begin
        broadcast_pass[quadrant] <= word_pass;
      end
    end
  end else begin : one_pass
    assign broadcast_pass = '0;
  end

  // Flag a swap that has not reached the lanes
  assign swap_pending = select_swap | word_swap;

endmodule
