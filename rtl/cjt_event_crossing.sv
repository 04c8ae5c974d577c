// Status event crossing

module cjt_event_crossing (
  input  logic       clk,
  input  logic       core_rst,
  input  logic       clear,
  input  logic       ev_report_done,
  input  logic       ev_malformed,
  input  logic       ev_zero_power,
  input  logic       ev_discard,
  input  logic       apb_pclk,
  input  logic       apb_rst,
  output logic       event_valid,
  output logic [7:0] event_reports,
  output logic [7:0] event_malformed,
  output logic       event_zero_power,
  output logic       event_discard
);

  logic [7:0] pending_reports;
  logic [7:0] pending_malformed;
  logic       pending_zero_power;
  logic       pending_discard;
  logic       pending_any;
  logic       start;

  // Count events until the next transfer takes them
  assign pending_any = (pending_reports != 8'd0) || (pending_malformed != 8'd0) || pending_zero_power || pending_discard;

  // Saturate the counts at 255, well above the 70 or so cycles of one handshake round trip
  always_ff @(posedge clk) begin
    if (core_rst || clear) begin
      pending_reports <= 8'd0;
      pending_malformed <= 8'd0;
      pending_zero_power <= 1'b0;
      pending_discard <= 1'b0;
    end else if (start) begin
      pending_reports <= {7'd0, ev_report_done};
      pending_malformed <= {7'd0, ev_malformed};
      pending_zero_power <= ev_zero_power;
      pending_discard <= ev_discard;
    end else begin
      if (ev_report_done && pending_reports != 8'hff)
        pending_reports <= pending_reports + 8'd1;
      if (ev_malformed && pending_malformed != 8'hff)
        pending_malformed <= pending_malformed + 8'd1;
      if (ev_zero_power)
        pending_zero_power <= 1'b1;
      if (ev_discard)
        pending_discard <= 1'b1;
    end
  end

  // Carry the counts
  cjt_handshake_crossing #(
    .WIDTH           (18),
    .RESET_VALUE     (18'd0),
    .FINISH_ON_RESET (1'b1)
  ) u_handshake (
    .source_clk   (clk),
    .source_rst   (core_rst),
    .source_send  (pending_any && !clear),
    .source_data  ({pending_discard, pending_zero_power, pending_malformed, pending_reports}),
    .source_start (start),
    .dest_clk     (apb_pclk),
    .dest_rst     (apb_rst),
    .dest_valid   (event_valid),
    .dest_data    ({event_discard, event_zero_power, event_malformed, event_reports})
  );

endmodule
