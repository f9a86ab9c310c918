// ============================================================================
// mode_switch.sv: schedule mode switch at the cluster boundary
// ============================================================================

module mode_switch (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        boundary,
  input  logic        wrapped,
  input  logic [19:0] now_tick,
  input  logic [19:0] cycle_length,

  input  logic        request_valid,
  input  logic        request_mode,

  output logic        active_mode,
  output logic        pending_mode,
  output logic        switch_pending,
  output logic        claim_valid,
  output logic        claim_mode,

  output logic        event_valid,
  output logic [9:0]  event_detail
);

  // The cutoff covers the longest line occupancy that gap fit can commit
  // before it learns of the switch, and the prefetch after it.
  localparam logic [19:0] CutoffTicks = 20'd1400;

  logic       waiting;
  logic       waiting_mode;
  logic       before_cutoff;
  logic       switch_now;
  logic [2:0] switched_delay;

  assign before_cutoff = now_tick < cycle_length - CutoffTicks;

  // The cutoff is judged on global time, while the count and the mode state
  // run three cycles ahead. A late request waits for the count to wrap. From
  // the cycle in which the count wraps until global time follows, the count
  // is already in the next cycle, and a late request turns pending at once.
  assign switch_now = before_cutoff || boundary || wrapped;

  // A switch stays claimed until global time reaches it, because the
  // decoder refuses by global time.
  assign claim_valid = switch_pending || waiting || switched_delay != 3'd0;
  assign claim_mode  = waiting ? waiting_mode : pending_mode;

  // ==========================================================================
  // Switch delay
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switched_delay <= 3'd0;
    end else begin
      switched_delay <= {switched_delay[1:0], boundary && switch_pending};
    end
  end

  // ==========================================================================
  // Mode state
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_mode    <= 1'b0;
      pending_mode   <= 1'b0;
      switch_pending <= 1'b0;
      waiting        <= 1'b0;
      waiting_mode   <= 1'b0;
    end else begin
      if (boundary && switch_pending) begin
        active_mode    <= pending_mode;
        switch_pending <= 1'b0;
      end

      if (request_valid && switch_now) begin
        pending_mode   <= request_mode;
        switch_pending <= 1'b1;
      end else if (request_valid) begin
        waiting        <= 1'b1;
        waiting_mode   <= request_mode;
      end

      if (boundary && waiting) begin
        pending_mode   <= waiting_mode;
        switch_pending <= 1'b1;
        waiting        <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // MODE_SWITCHED event
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid  <= 1'b0;
      event_detail <= 10'd0;
    end else begin
      event_valid  <= switched_delay[2];
      event_detail <= {9'd0, active_mode};
    end
  end

endmodule
