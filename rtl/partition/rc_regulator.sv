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
  logic [7:0]  write_link;

  logic        fresh;
  logic [10:0] bag;
  logic [19:0] bag_steps;
  logic [19:0] earliest;
  logic [19:0] ahead;
  logic [19:0] eligible;
  logic        immediate;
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
      write_link     <= '0;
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
      write_link     <= data_link;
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

  // A departure write takes any cycle that the admission leaves free. An
  // admission that read the entry before the write gets the departure from
  // the buffer manager's port register instead.
  logic       write_back;
  logic       departure_write;
  logic [1:0] departure_port;

  assign write_back      = eligible_valid && eligible_fresh;
  assign departure_write = departure_request != 3'b000 && !request_valid && !write_back;
  assign departure_port  = departure_request[0] ? 2'd0 : (departure_request[1] ? 2'd1 : 2'd2);

  for (genvar p = 0; p < 3; p++) begin : g_grant
    assign departure_grant[p] = departure_write && departure_port == 2'(p);
  end

  // ==========================================================================
  // Scrub
  // ==========================================================================

  // The modulo order of last times holds only within half the counter range,
  // so one entry per 128 cycles is read and its last time rewritten as
  // now - 2^17 when it lies 2^17 to 2^19 - 1 steps in the past. Fresh is left
  // alone, so a queued predecessor still bounds the VL's next frame. The
  // scrub gives way to admissions, departures and configuration writes, and
  // is dropped when an admission starts or a departure is written before its
  // own write.
  logic        scrub_issue;
  logic        scrub_read;
  logic        scrub_data;
  logic [7:0]  scrub_link;
  logic [19:0] scrub_age;
  logic        scrub_write;
  logic [19:0] scrub_last;

  assign scrub_issue = prescale == 7'd0 && !busy && !config_write && departure_request == 3'b000;
  assign scrub_age   = interval_now - data[19:0];
  assign scrub_write = scrub_data && scrub_age >= 20'h20000 && scrub_age < 20'h80000;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      scrub_read <= 1'b0;
      scrub_data <= 1'b0;
      scrub_link <= '0;
      scrub_last <= '0;
    end else begin
      scrub_read <= scrub_issue;
      scrub_data <= scrub_read && !admit_valid && !departure_write;
      if (scrub_issue) begin
        scrub_link <= scrub_link + 8'd1;
      end
      // Registered a cycle ahead to keep the subtract off the SRAM data input.
      // The written time is then 2^17 or 2^17 + 1 steps old.
      if (scrub_read) begin
        scrub_last <= interval_now - 20'h20000;
      end
    end
  end

  // ==========================================================================
  // SRAM port
  // ==========================================================================

  assign busy         = admit_valid || request_valid || read_valid || data_valid || eligible_valid
                     || scrub_read || scrub_data;
  assign config_issue = config_write && !busy && !config_done && departure_request == 3'b000;

  // The scrub write is selected by scrub_data alone, and its age compare gates
  // only enable and write, to keep the compare off the address and data inputs.
  always_comb begin
    sram_enable     = 1'b0;
    sram_write      = 1'b0;
    sram_address    = request_link;
    sram_write_data = {12'd0, eligible_time};
    sram_write_mask = 32'h800FFFFF;
    if (request_valid) begin
      sram_enable = 1'b1;
    end else if (write_back) begin
      sram_enable     = 1'b1;
      sram_write      = 1'b1;
      sram_address    = write_link;
    end else if (departure_write) begin
      sram_enable     = 1'b1;
      sram_write      = 1'b1;
      sram_address    = departure_link[departure_port];
      sram_write_data = {12'd0, departure_last[departure_port]};
      sram_write_mask = 32'h000FFFFF;
    end else if (scrub_issue) begin
      sram_enable  = 1'b1;
      sram_address = scrub_link;
    end else if (scrub_data) begin
      sram_enable     = scrub_write && !admit_valid;
      sram_write      = scrub_write && !admit_valid;
      sram_address    = scrub_link - 8'd1;
      sram_write_data = {12'd0, scrub_last};
      sram_write_mask = 32'h000FFFFF;
    end else if (config_issue) begin
      sram_enable     = 1'b1;
      sram_write      = 1'b1;
      sram_address    = config_link;
      sram_write_data = {1'b1, config_bag, 20'd0};
      sram_write_mask = 32'hFFF00000;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      config_done <= 1'b0;
    end else begin
      config_done <= config_issue;
    end
  end

endmodule
