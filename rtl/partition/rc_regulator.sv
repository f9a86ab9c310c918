// ============================================================================
// rc_regulator.sv: eligible time per virtual link on admission
// ============================================================================

module rc_regulator (
  input  logic        clock,
  input  logic        reset_n,

  // Time in 32 ns steps
  input  logic [19:0] interval_now,

  // Admission from the buffer manager
  input  logic        admit_valid,
  input  logic [7:0]  admit_link,
  output logic        eligible_valid,
  output logic        eligible_now,
  output logic        eligible_fresh,
  output logic [19:0] eligible_time,
  output logic [10:0] eligible_bag,

  // Departure writes of the last time, one pending per port
  input  logic [2:0]  departure_request,
  input  logic [7:0]  departure_link [3],
  input  logic [19:0] departure_last [3],
  output logic [2:0]  departure_grant,

  // Interval writes from configuration
  input  logic        config_write,
  input  logic [7:0]  config_link,
  input  logic [10:0] config_bag,
  output logic        config_done,

  // Interval SRAM
  output logic        sram_enable,
  output logic        sram_write,
  output logic [7:0]  sram_address,
  output logic [31:0] sram_write_data,
  output logic [31:0] sram_write_mask,
  input  logic [31:0] sram_read_data
);

  // ==========================================================================
  // Scrub cadence
  // ==========================================================================

  logic [6:0] prescale;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      prescale <= '0;
    end else begin
      prescale <= prescale + 7'd1;
    end
  end

  // ==========================================================================
  // Read-modify-write
  // ==========================================================================

  logic        request_valid;
  logic [7:0]  request_link;
  logic        read_valid;
  logic        data_valid;
  logic [31:0] data;
  logic [7:0]  data_link;

  logic        fresh;
  logic [10:0] bag;
  logic [19:0] bag_steps;
  logic [19:0] earliest;
  logic [19:0] ahead;
  logic [19:0] eligible;
  logic        immediate;
  logic        write_back;
  logic        config_issue;
  logic        busy;

  // Admissions are at least 16 cycles apart, so the write-back always lands
  // before the next read of the same entry and no bypass is needed.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      request_valid  <= 1'b0;
      request_link   <= '0;
      read_valid     <= 1'b0;
      data_valid     <= 1'b0;
      data           <= '0;
      data_link      <= '0;
      eligible_valid <= 1'b0;
      eligible_now   <= 1'b0;
      eligible_fresh <= 1'b0;
      eligible_time  <= '0;
      eligible_bag   <= '0;
    end else begin
      request_valid  <= admit_valid;
      request_link   <= admit_link;
      read_valid     <= request_valid;
      data_valid     <= read_valid;
      data           <= sram_read_data;
      data_link      <= request_link;
      eligible_valid <= data_valid;
      eligible_now   <= immediate;
      eligible_fresh <= fresh;
      eligible_time  <= eligible;
      eligible_bag   <= bag;
    end
  end

  // A bag of 1.28 us is 40 steps
  assign fresh     = data[31];
  assign bag       = data[30:20];
  assign bag_steps = {4'd0, bag, 5'd0} + {6'd0, bag, 3'd0};
  assign earliest  = data[19:0] + bag_steps;
  assign ahead     = earliest - interval_now;
  assign immediate = fresh || ahead >= 20'h80000 || ahead == 20'd0;
  assign eligible  = immediate ? interval_now : earliest;

  // ==========================================================================
  // Departure writes
  // ==========================================================================

  // A departure reads its entry and writes its last time only when that is
  // later than the stored one, so that a departure of the VL on another port
  // written after it never moves the entry back. Departures are taken one at
  // a time, which also keeps a departure from reading an entry whose earlier
  // departure write is still in flight. The read takes any cycle that the
  // admission leaves free, and the write waits one cycle when an admission
  // read takes its cycle.
  logic        departure_issue;
  logic [1:0]  departure_port;
  logic        departure_read;
  logic        departure_wait;
  logic        departure_data;
  logic        departure_held;
  logic        departure_idle;
  logic [7:0]  departure_entry;
  logic [19:0] departure_time;
  logic [19:0] departure_ahead;
  logic        departure_later;
  logic        departure_store;
  logic        departure_write;

  assign write_back      = data_valid && fresh;
  assign departure_idle  = !(departure_read || departure_wait || departure_data || departure_held);
  assign departure_issue = departure_request != 3'b000 && departure_idle && !admit_valid && !write_back;
  assign departure_port  = departure_request[0] ? 2'd0 : (departure_request[1] ? 2'd1 : 2'd2);

  for (genvar p = 0; p < 3; p++) begin : g_grant
    assign departure_grant[p] = departure_issue && departure_port == 2'(p);
  end

  assign departure_ahead = departure_time - data[19:0];
  assign departure_later = departure_ahead != 20'd0 && departure_ahead < 20'h80000;
  assign departure_store = departure_data && departure_later;
  assign departure_write = (departure_store || departure_held) && !admit_valid;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      departure_read  <= 1'b0;
      departure_wait  <= 1'b0;
      departure_data  <= 1'b0;
      departure_held  <= 1'b0;
      departure_entry <= '0;
      departure_time  <= '0;
    end else begin
      departure_read <= departure_issue;
      departure_wait <= departure_read;
      departure_data <= departure_wait;
      departure_held <= (departure_store || departure_held) && admit_valid;
      if (departure_issue) begin
        departure_entry <= departure_link[departure_port];
        departure_time  <= departure_last[departure_port];
      end
    end
  end

  // ==========================================================================
  // Scrub
  // ==========================================================================

  // The modulo order of last times holds only within half the counter range,
  // so one entry per 128 cycles is read and its last time rewritten as
  // now - 2^17 when it lies 2^17 to 2^19 - 1 steps in the past. Fresh is left
  // alone, so a queued predecessor still bounds the VL's next frame. The
  // scrub gives way to admissions, departures and configuration writes, and
  // is dropped when an admission or a departure starts before its own write.
  logic        scrub_issue;
  logic        scrub_read;
  logic        scrub_wait;
  logic        scrub_data;
  logic        scrub_abandon;
  logic [7:0]  scrub_link;
  logic [19:0] scrub_age;
  logic        scrub_write;

  assign scrub_issue   = prescale == 7'd0 && !busy && !config_write && departure_request == 3'b000;
  assign scrub_abandon = admit_valid || departure_issue;
  assign scrub_age     = interval_now - data[19:0];
  assign scrub_write   = scrub_data && !scrub_abandon && scrub_age >= 20'h20000 && scrub_age < 20'h80000;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      scrub_read <= 1'b0;
      scrub_wait <= 1'b0;
      scrub_data <= 1'b0;
      scrub_link <= '0;
    end else begin
      scrub_read <= scrub_issue;
      scrub_wait <= scrub_read && !scrub_abandon;
      scrub_data <= scrub_wait && !scrub_abandon;
      if (scrub_issue) begin
        scrub_link <= scrub_link + 8'd1;
      end
    end
  end

  // ==========================================================================
  // SRAM port
  // ==========================================================================

  // A configuration write is held while an admission lies between its read
  // and its write-back, whose write would clear the fresh bit again. It may
  // go between a departure's read and write, or a scrub's, because those
  // write only the last time. It takes the scrub write's cycle, which drops
  // that write until the next visit.
  logic admission_busy;

  assign admission_busy = admit_valid || request_valid || read_valid || data_valid || eligible_valid;
  assign busy           = admission_busy || !departure_idle || scrub_read || scrub_wait || scrub_data;
  assign config_issue   = config_write && !config_done && !admission_busy && !departure_write && !departure_issue;

  // Every access is chosen one cycle ahead and registered. The pin registers
  // have no asynchronous reset, so an assertion of the core reset between
  // edges never moves the macro's pins inside its setup and hold window.
  // The written time of a scrub lies 2^17 or 2^17 + 1 steps in the past.
  logic        next_enable;
  logic        next_write;
  logic [7:0]  next_address;
  logic [31:0] next_data;
  logic [31:0] next_mask;

  always_comb begin
    next_enable  = 1'b0;
    next_write   = 1'b0;
    next_address = admit_link;
    next_data    = {12'd0, interval_now};
    next_mask    = 32'h800FFFFF;
    if (admit_valid) begin
      next_enable = 1'b1;
    end else if (write_back) begin
      next_enable  = 1'b1;
      next_write   = 1'b1;
      next_address = data_link;
    end else if (departure_write) begin
      next_enable  = 1'b1;
      next_write   = 1'b1;
      next_address = departure_entry;
      next_data    = {12'd0, departure_time};
      next_mask    = 32'h000FFFFF;
    end else if (departure_issue) begin
      next_enable  = 1'b1;
      next_address = departure_link[departure_port];
    end else if (config_issue) begin
      next_enable  = 1'b1;
      next_write   = 1'b1;
      next_address = config_link;
      next_data    = {1'b1, config_bag, 20'd0};
      next_mask    = 32'hFFF00000;
    end else if (scrub_issue) begin
      next_enable  = 1'b1;
      next_address = scrub_link;
    end else if (scrub_data) begin
      next_enable  = scrub_write;
      next_write   = scrub_write;
      next_address = scrub_link - 8'd1;
      next_data    = {12'd0, interval_now - 20'h20000};
      next_mask    = 32'h000FFFFF;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      sram_enable <= 1'b0;
      sram_write  <= 1'b0;
    end else begin
      sram_enable <= next_enable;
      sram_write  <= next_write;
    end
    sram_address    <= next_address;
    sram_write_data <= next_data;
    sram_write_mask <= next_mask;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      config_done <= 1'b0;
    end else begin
      config_done <= config_issue;
    end
  end

endmodule
