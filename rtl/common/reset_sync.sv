// ============================================================================
// reset_sync.sv: two-stage reset synchronizer with scan bypass
// ============================================================================

module reset_sync (
  input  logic clock,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_n_out
);

  logic [1:0] stages;

  always_ff @(posedge clock or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Scan mode hands the raw pin to the flops so that test controls reset directly
  assign reset_n_out = scan_mode ? reset_n_in : stages[1];

endmodule
