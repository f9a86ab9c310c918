// ============================================================================
// clock_gate.sv: latch-based clock gate, forced open in scan shift
// ============================================================================

module clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic scan_enable,
  output logic gated_clock
);

  sg13g2_slgcp_1 u_cell (
    .GCLK (gated_clock),
    .GATE (enable),
    .CLK  (clock),
    .SCE  (scan_enable)
  );

endmodule
