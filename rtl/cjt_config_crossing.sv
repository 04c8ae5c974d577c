// Configuration word crossing

module cjt_config_crossing #(
  parameter int               WIDTH = 14,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             apb_pclk,
  input  logic             apb_rst,
  input  logic [WIDTH-1:0] config_word,
  input  logic             config_written,
  input  logic             clk,
  input  logic             core_rst,
  output logic             cfg_valid,
  output logic [WIDTH-1:0] cfg_word
);

  logic resend;
  logic start;
  logic valid_synced;
  logic received;

  // Track the core's request
  cjt_sync #(
    .WIDTH (1)
  ) u_valid_sync (
    .clk (apb_pclk),
    .d   (cfg_valid),
    .q   (valid_synced)
  );

  // Mark the word for sending after reset and after a write
  always_ff @(posedge apb_pclk) begin
    if (apb_rst)
      resend <= 1'b1;
    else if (config_written)
      resend <= 1'b1;
    else if (start)
      resend <= 1'b0;
  end

  // Carry the word
  cjt_handshake_crossing #(
    .WIDTH           (WIDTH),
    .RESET_VALUE     (RESET_VALUE),
    .FINISH_ON_RESET (1'b0)
  ) u_handshake (
    .source_clk   (apb_pclk),
    .source_rst   (apb_rst),
    .source_send  (resend || !valid_synced),
    .source_data  (config_word),
    .source_start (start),
    .dest_clk     (clk),
    .dest_rst     (core_rst),
    .dest_valid   (received),
    .dest_data    (cfg_word)
  );

  // Hold valid from the first word after reset
  always_ff @(posedge clk) begin
    if (core_rst)
      cfg_valid <= 1'b0;
    else if (received)
      cfg_valid <= 1'b1;
  end

endmodule
