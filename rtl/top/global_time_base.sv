// ============================================================================
// global_time_base.sv: global tick and cluster cycle counters
// ============================================================================

module global_time_base (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [19:0] cluster_length,
  input  logic        correction_valid,
  input  logic [15:0] correction,

  input  logic        active_mode,
  input  logic        pending_mode,
  input  logic        switch_pending,

  output logic        boundary,
  output logic [1:0]  step,

  output logic [19:0] time_tick,
  output logic [7:0]  time_cycle,
  output logic        time_mode,
  output logic        time_pending_mode,
  output logic        time_switch,
  output logic        time_valid
);

  // The count runs three ticks ahead of global time, one tick for this bank,
  // one for the stage near the partitions' pins and one for their pin register.
  localparam logic [19:0] AheadTicks = 20'd3;

  logic        [19:0] tick;
  logic        [7:0]  cycle;
  logic signed [15:0] slew;

  logic        [20:0] tick_one;
  logic        [20:0] tick_two;
  logic               wrap_hold;
  logic               wrap_one;
  logic               wrap_two;
  logic               land_one;
  logic        [19:0] tick_next;

  // ==========================================================================
  // Slewed correction
  // ==========================================================================

  logic signed [15:0] slew_next;
  logic               slew_ahead;
  logic               slew_behind;

  // A new correction replaces whatever is left of the previous one, because
  // the offset it was measured from already contains that remainder.
  always_comb begin
    if (correction_valid) begin
      slew_next = correction;
    end else if (slew_ahead) begin
      slew_next = slew - 16'sd1;
    end else if (slew_behind) begin
      slew_next = slew + 16'sd1;
    end else begin
      slew_next = slew;
    end
  end

  // The sign of the remainder is registered to keep the compare off the
  // tick adder's path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slew        <= 16'sd0;
      slew_ahead  <= 1'b0;
      slew_behind <= 1'b0;
    end else begin
      slew        <= slew_next;
      slew_ahead  <= slew_next > 16'sd0;
      slew_behind <= slew_next < 16'sd0;
    end
  end

  always_comb begin
    if (slew_ahead) begin
      step = 2'd2;
    end else if (slew_behind) begin
      step = 2'd0;
    end else begin
      step = 2'd1;
    end
  end

  // ==========================================================================
  // Tick and cluster cycle
  // ==========================================================================

  // Every step size is compared against the cluster length in parallel, so
  // that the registered step only selects a result.
  assign tick_one = {1'b0, tick} + 21'd1;
  assign tick_two = {1'b0, tick} + 21'd2;

  assign wrap_hold = {1'b0, tick} >= {1'b0, cluster_length};
  assign wrap_one  = tick_one >= {1'b0, cluster_length};
  assign wrap_two  = tick_two >= {1'b0, cluster_length};
  assign land_one  = tick_one == {1'b0, cluster_length};

  // A shortened cluster can leave the count beyond the new length, and the
  // cycle then restarts at tick 0.
  always_comb begin
    if (step == 2'd2) begin
      boundary  = wrap_two;
      tick_next = wrap_two ? {19'd0, land_one} : tick_two[19:0];
    end else if (step == 2'd1) begin
      boundary  = wrap_one;
      tick_next = wrap_one ? 20'd0 : tick_one[19:0];
    end else begin
      boundary  = wrap_hold;
      tick_next = wrap_hold ? 20'd0 : tick;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick  <= AheadTicks - 20'd1;
      cycle <= 8'd0;
    end else begin
      tick  <= tick_next;
      cycle <= cycle + {7'd0, boundary};
    end
  end

  // ==========================================================================
  // Time bank
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_tick         <= 20'd0;
      time_cycle        <= 8'd0;
      time_mode         <= 1'b0;
      time_pending_mode <= 1'b0;
      time_switch       <= 1'b0;
      time_valid        <= 1'b0;
    end else begin
      time_tick         <= tick;
      time_cycle        <= cycle;
      time_mode         <= active_mode;
      time_pending_mode <= pending_mode;
      time_switch       <= switch_pending;
      time_valid        <= 1'b1;
    end
  end

endmodule
