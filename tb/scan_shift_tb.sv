// ============================================================================
// scan_shift_tb.sv: every scan chain of a netlist flushed end to end
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb #(
  parameter bit TOP_LEVEL = 1'b0
);

  localparam int  CHAINS     = TOP_LEVEL ? 60 : 14;
  localparam real PERIOD     = 50.0;
  localparam int  WINDOW     = 256;
  localparam int  MARKER     = 5;
  localparam int  MARKER_GAP = 3;

  logic              clock;
  logic              scan_enable;
  logic              scan_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  logic [31:0]       chain_word[CHAINS];
  int                length[CHAINS];
  logic              inverted[CHAINS];
  int                compared[CHAINS];
  int                mismatches[CHAINS];
  int                longest;
  int                failing;
  int                total;
  logic              expected;
  string             path;

  // ==========================================================================
  // Netlist under test, every functional input idle
  // ==========================================================================

  if (TOP_LEVEL) begin : g_top
    egress_dispatcher dut (
      .clk_core       (clock),
      .clk_tx         (clock),
      .rst_core_n     (1'b1),
      .rst_tx_n       (1'b1),
      .ingress0_valid (1'b0),
      .ingress0_first (1'b0),
      .ingress0_last  (1'b0),
      .ingress0_data  (32'h0),
      .ingress1_valid (1'b0),
      .ingress1_first (1'b0),
      .ingress1_last  (1'b0),
      .ingress1_data  (32'h0),
      .ingress2_valid (1'b0),
      .ingress2_first (1'b0),
      .ingress2_last  (1'b0),
      .ingress2_data  (32'h0),
      .ingress3_valid (1'b0),
      .ingress3_first (1'b0),
      .ingress3_last  (1'b0),
      .ingress3_data  (32'h0),
      .monitor_credit (1'b0),
      .scan_in        (scan_in),
      .scan_out       (scan_out),
      .scan_enable    (scan_enable),
      .scan_mode      (scan_mode)
    );
  end else begin : g_partition
    egress_partition dut (
      .clk_core          (clock),
      .clk_tx            (clock),
      .rst_core_n        (1'b1),
      .rst_tx_n          (1'b1),
      .ingress_valid     (1'b0),
      .ingress_first     (1'b0),
      .ingress_last      (1'b0),
      .ingress_data      (32'h0),
      .time_tick         (20'h0),
      .time_cycle        (8'h0),
      .time_mode         (1'b0),
      .time_pending_mode (1'b0),
      .time_switch       (1'b0),
      .time_valid        (1'b0),
      .time_length_changed (1'b0),
      .config_valid      (1'b0),
      .config_address    (16'h0),
      .config_data       (64'h0),
      .manage_grant      (1'b0),
      .status_address    (4'h0),
      .scan_in           (scan_in),
      .scan_out          (scan_out),
      .scan_enable       (scan_enable),
      .scan_mode         (scan_mode)
    );
  end

  // ==========================================================================
  // Shift clock
  // ==========================================================================

  // Both clock pins take the one 20 MHz shift clock, as on a tester
  initial begin
    clock = 1'b0;
    forever #(PERIOD / 2.0) clock = ~clock;
  end

  // Repeating 1100 with one inverted marker bit, whose cycle differs from
  // chain to chain, so that a chain of the wrong length or a crossed pair
  // misplaces the marker even where 1100 alone would line up.
  function automatic logic pattern(int chain, int cycle);
    return ((cycle % 4) < 2) ^ (cycle == MARKER + MARKER_GAP * chain);
  endfunction

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  initial begin
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "SCAN FAIL: no +chains=FILE of chain lengths");
    $readmemh(path, chain_word);

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = int'(chain_word[c][30:0]);
      inverted[c] = chain_word[c][31];
      compared[c] = 0;
      mismatches[c] = 0;
      if (length[c] > longest)
        longest = length[c];
    end

    scan_mode = 1'b1;
    scan_enable = 1'b1;
    scan_in = '0;

    // The bit driven at negedge n leaves the chain at negedge n + length
    for (int cycle = 0; cycle < longest + WINDOW; cycle++) begin
      @(negedge clock);
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= length[c]) begin
          expected = pattern(c, cycle - length[c]) ^ inverted[c];
          compared[c]++;
          if (scan_out[c] !== expected) begin
            mismatches[c]++;
            if (mismatches[c] <= 3)
              $display("SCAN chain %0d bit %0d out %b, expected %b", c, cycle - length[c], scan_out[c], expected);
          end
        end
        scan_in[c] = pattern(c, cycle);
      end
    end

    // Verdict
    failing = 0;
    total = 0;
    for (int c = 0; c < CHAINS; c++) begin
      total += compared[c];
      $display("SCAN chain %2d length %4d compared %4d mismatches %4d", c, length[c], compared[c], mismatches[c]);
      if (inverted[c])
        $display("SCAN chain %0d is inverted", c);
      if (mismatches[c] != 0 || compared[c] < WINDOW) begin
        failing++;
        $display("SCAN FAIL chain %0d", c);
      end
    end
    if (failing == 0)
      $display("SCAN PASS: %0d chains flushed, %0d bits compared", CHAINS, total);
    else
      $display("SCAN FAIL: %0d of %0d chains", failing, CHAINS);
    $finish;
  end

endmodule
