// Subband buffer wrapper, 256 x 32

module cjt_subband_ram (
  input  logic        clk,
  input  logic        scan_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic ram_clk;

  // Gate the clock per access
  cjt_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_enable),
    .gated_clk   (ram_clk)
  );

  // Macro
  fakeram7_256x32 u_macro (
    .clk     (ram_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
