// ============================================================================
// sg13g2_slgcp_1.sv: clock gate cell model for netlist simulation
// ============================================================================

// Yosys read_liberty gives no model for an integrated clock gate, so this
// one follows the cell's state function: a latch open while CLK is low.
module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  logic enable;

  always_latch begin
    if (!CLK)
      enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
