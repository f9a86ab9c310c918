// ============================================================================
// global_time_base.sv: global tick and cluster cycle counters
// ============================================================================

module global_time_base (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        length_write,
  input  logic [19:0] length_value,
  input  logic        correction_valid,
  input  logic [15:0] correction,

  input  logic        active_mode,
  input  logic        pending_mode,
  input  logic        switch_pending,

  output logic [19:0] cycle_length,
  output logic        boundary,
  output logic        wrapped,
  output logic [1:0]  step,

  output logic [19:0] time_tick,
  output logic [7:0]  time_cycle,
  output logic        time_mode,
  output logic        time_pending_mode,
  output logic        time_switch,
  output logic        time_length_changed,
  output logic        time_valid
);

  // The count runs three ticks ahead of global time, one tick for this bank,
  // one for the stage near the partitions' pins and one for their pin register.
  localparam logic [19:0] AheadTicks  = 20'd3;
  localparam logic [19:0] LengthReset = 20'd10000;
  localparam logic [19:0] PauseTicks  = 20'd16;
  localparam logic [7:0]  SlewSpacing = 8'd255;

  logic        [19:0] tick;
  logic        [7:0]  cycle;
  logic signed [15:0] slew;
  logic        [7:0]  slew_wait;
  logic               slew_ready;
  logic        [19:0] written_length;
  logic        [19:0] ended_length;
  logic               length_changed;
  logic        [2:0]  boundary_delay;
  logic               pause;

  logic        [20:0] tick_one;
  logic        [20:0] tick_two;
  logic               wrap_one;
  logic               wrap_two;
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
    end else if (step == 2'd2) begin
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

  // A doubled increment is followed by at least 255 cycles without one, so
  // global time gains at most one tick in any 256 cycles. Gap fit's
  // correction guard rests on this rate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slew_wait  <= 8'd0;
      slew_ready <= 1'b1;
    end else if (step == 2'd2) begin
      slew_wait  <= SlewSpacing;
      slew_ready <= 1'b0;
    end else if (slew_wait != 8'd0) begin
      slew_wait  <= slew_wait - 8'd1;
      slew_ready <= slew_wait == 8'd1;
    end
  end

  // While a switch is pending, a positive correction waits in the last 16
  // ticks of the cluster cycle to leave the sequencers 16 cycles for their
  // prefetch. The flag travels on the time bus with the tick, and the
  // partitions see the pause from exactly that tick.
  assign pause = switch_pending && tick >= cycle_length - PauseTicks;

  // A double step never crosses the boundary, so every cycle shows its last
  // tick and a trigger there is never skipped.
  always_comb begin
    if (slew_ahead && slew_ready && !pause && !wrap_two) begin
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
  // that the step only selects a result.
  assign tick_one = {1'b0, tick} + 21'd1;
  assign tick_two = {1'b0, tick} + 21'd2;

  assign wrap_one = tick_one >= {1'b0, cycle_length};
  assign wrap_two = tick_two >= {1'b0, cycle_length};

  always_comb begin
    if (step == 2'd2) begin
      boundary  = 1'b0;
      tick_next = tick_two[19:0];
    end else if (step == 2'd1) begin
      boundary  = wrap_one;
      tick_next = wrap_one ? 20'd0 : tick_one[19:0];
    end else begin
      boundary  = 1'b0;
      tick_next = tick;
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

  // The count is three cycles ahead of global time and already counts the
  // next cluster cycle for three cycles after it wraps.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary_delay <= 3'd0;
    end else begin
      boundary_delay <= {boundary_delay[1:0], boundary};
    end
  end

  assign wrapped = boundary_delay != 3'd0;

  // ==========================================================================
  // Cluster length
  // ==========================================================================

  // A new length waits for the next boundary and never shortens the running
  // cluster cycle. A write issued as the count wraps, or up to three cycles
  // later, is taken at once, because the count has then entered the next
  // cycle by global time.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_length <= LengthReset;
      cycle_length   <= LengthReset;
    end else begin
      if (length_write) begin
        written_length <= length_value;
      end

      if (length_write && (boundary || wrapped)) begin
        cycle_length <= length_value;
      end else if (boundary) begin
        cycle_length <= written_length;
      end
    end
  end

  // The ended length resets to 0, which the decoder never writes, so cycle 0
  // counts as changed. A write taken at once lands up to three cycles after
  // the wrap, and the partitions register the flag before use, so it is also
  // raised from the last tick through that window.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ended_length <= 20'd0;
    end else if (boundary) begin
      ended_length <= cycle_length;
    end
  end

  assign length_changed = cycle_length != ended_length || boundary || wrapped;

  // ==========================================================================
  // Time bank
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_tick           <= 20'd0;
      time_cycle          <= 8'd0;
      time_mode           <= 1'b0;
      time_pending_mode   <= 1'b0;
      time_switch         <= 1'b0;
      time_length_changed <= 1'b0;
      time_valid          <= 1'b0;
    end else begin
      time_tick           <= tick;
      time_cycle          <= cycle;
      time_mode           <= active_mode;
      time_pending_mode   <= pending_mode;
      time_switch         <= switch_pending;
      time_length_changed <= length_changed;
      time_valid          <= 1'b1;
    end
  end

endmodule
