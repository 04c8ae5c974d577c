// Scan flip-flop model

// The kit's model drives QN from a primitive in the active region, so in a zero-delay netlist a flip-flop behind a
// clock buffer or gate samples its neighbour's new value. This model updates QN with a nonblocking assignment.
module SDFHx1_ASAP7_75t_L (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  // Take the scan input while SE is high
  always_ff @(posedge CLK) begin
    QN <= SE ? !SI : !D;
  end

endmodule
