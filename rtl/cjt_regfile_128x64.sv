// Register file wrapper, 128 x 64

module cjt_regfile_128x64 (
  input  logic        clk,
  input  logic        scan_enable,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data
);

  logic write_clk;
  logic read_clk;

  // Gate each port's clock per access
  cjt_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_enable),
    .gated_clk   (write_clk)
  );

  cjt_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_enable),
    .gated_clk   (read_clk)
  );

  // Macro
  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .waddr_in  (write_addr),
    .wen_in    (write_enable),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rclk      (read_clk),
    .raddr_in  (read_addr),
    .ren_in    (read_enable),
    .rdata_out (read_data)
  );

endmodule
