// Valid/ready stream checker

`timescale 1ns / 1ps

module cjt_stream_checker #(
  parameter int WIDTH = 66,
  parameter string NAME = "stream"
) (
  input logic clk,
  input logic in_reset,
  input logic valid,
  input logic ready,
  input logic [WIDTH-1:0] payload,
  output int violations
);

  logic waiting;
  logic [WIDTH-1:0] waiting_payload;

  initial begin
    waiting = 0;
    waiting_payload = '0;
    violations = 0;
  end

  // Hold valid and payload until the word moves
  always @(posedge clk) begin
    if (in_reset) begin
      waiting <= 0;
    end else begin
      if (waiting) begin
        assert (valid)
        else begin
          $display("ERROR: %s at %0d ns: valid fell before the word moved", NAME, $time);
          violations <= violations + 1;
        end
        assert (!valid || payload == waiting_payload)
        else begin
          $display("ERROR: %s at %0d ns: payload changed while waiting, held %h, now %h", NAME, $time,
                   waiting_payload, payload);
          violations <= violations + 1;
        end
      end
      waiting <= valid && !ready;
      waiting_payload <= payload;
    end
  end

endmodule
