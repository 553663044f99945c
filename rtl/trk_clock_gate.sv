// Unit clock gate

module trk_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  // Use the kit's latch-based gate so that scan shift clocks every flip-flop
  sg13g2_slgcp_1 u_gate (
    .GATE (enable),
    .SCE  (scan_en),
    .CLK  (clk),
    .GCLK (gclk)
  );

endmodule
