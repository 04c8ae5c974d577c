// Reset synchronizer

module cjt_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst
);

  logic rst_n_synced;

  // Synchronize assertion and release alike
  cjt_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_synced)
  );

  // Bypass the stages in scan mode
  assign rst = scan_mode ? !rst_n_in : !rst_n_synced;

endmodule
