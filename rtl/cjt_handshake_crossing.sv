// Four-phase handshake crossing

module cjt_handshake_crossing #(
  parameter int               WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit               FINISH_ON_RESET = 1'b0
) (
  input  logic             source_clk,
  input  logic             source_rst,
  input  logic             source_send,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_start,
  input  logic             dest_clk,
  input  logic             dest_rst,
  output logic             dest_valid,
  output logic [WIDTH-1:0] dest_data
);

  logic             request;
  logic [WIDTH-1:0] held_data;
  logic             request_synced;
  logic             acknowledge;
  logic             acknowledge_synced;
  logic             capture;

  // Source side
  cjt_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (source_clk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  assign source_start = !source_rst && source_send && !request && !acknowledge_synced;

  // With FINISH_ON_RESET a source reset leaves the request and its data up until the acknowledge returns.
  // The destination may be sampling the held data at any point of a slow clock, so it must not change under it.
  always_ff @(posedge source_clk) begin
    if (source_rst && !FINISH_ON_RESET)
      request <= 1'b0;
    else if (acknowledge_synced)
      request <= 1'b0;
    else if (source_start)
      request <= 1'b1;
  end

  always_ff @(posedge source_clk) begin
    if (source_rst && (!FINISH_ON_RESET || !request))
      held_data <= RESET_VALUE;
    else if (source_start)
      held_data <= source_data;
  end

  // Destination side
  cjt_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (dest_clk),
    .d   (request),
    .q   (request_synced)
  );

  assign capture = request_synced && !acknowledge;

  // Acknowledge everything while in reset so that a transfer in flight drains without being taken
  always_ff @(posedge dest_clk) begin
    if (dest_rst)
      acknowledge <= 1'b1;
    else
      acknowledge <= request_synced;
  end

  always_ff @(posedge dest_clk) begin
    if (dest_rst)
      dest_valid <= 1'b0;
    else
      dest_valid <= capture;
  end

  // Keep the last word through a reset. A report accepted in the cycles before the reset blocks new reports still
  // copies the word, and it must see the configuration that software wrote, not a reset value.
  always_ff @(posedge dest_clk) begin
    if (!dest_rst && capture)
      dest_data <= held_data;
  end

endmodule
