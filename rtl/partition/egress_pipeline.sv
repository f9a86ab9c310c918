// ============================================================================
// egress_pipeline.sv: shared word pipeline from frame buffers to port FIFOs
// ============================================================================

module egress_pipeline (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        port_reset,

  // TT dispatch, taken from a slot on a trigger
  input  logic [2:0]  tt_take,
  input  logic [5:0]  tt_block    [3],
  input  logic [10:0] tt_length   [3],
  input  logic [2:0]  tt_sync,
  input  logic [1:0]  tt_sync_tag [3],

  // RC dispatch from gap fit
  input  logic [2:0]  pick_valid,
  input  logic [2:0]  pick_resume,
  input  logic [2:0]  pick_final,
  input  logic [2:0]  pick_preempt,
  input  logic [5:0]  pick_block    [3],
  input  logic [10:0] pick_length   [3],
  input  logic [8:0]  pick_words    [3],
  input  logic [2:0]  pick_sync,
  input  logic [1:0]  pick_sync_tag [3],

  // Buffer manager tables
  output logic [2:0]  lookup_request,
  output logic [5:0]  lookup_block  [3],
  input  logic [5:0]  lookup_next   [3],
  input  logic [47:0] sync_clock    [3][4],
  input  logic [23:0] sync_arrival  [3][4],
  output logic [3:0]  sync_release  [3],
  output logic [2:0]  free_valid,
  output logic [5:0]  free_block    [3],
  output logic [2:0]  free_rc,

  // Frame buffer reads
  output logic [2:0]  read_enable,
  output logic [9:0]  read_address,
  input  logic [31:0] read_data [3],

  // Port FIFO writes
  input  logic [4:0]  fifo_read_pointer [3],
  output logic [2:0]  fifo_write,
  output logic [42:0] fifo_word,

  // State towards gap fit and the sequencer
  output logic [23:0] now_units,
  output logic [23:0] line_ahead [3],
  output logic [2:0]  express_busy,
  output logic [2:0]  rc_busy,
  output logic [2:0]  suspended,
  output logic [10:0] suspended_octets [3],
  output logic [2:0]  port_blocked,

  // First grant of each RC frame, with its first-octet estimate
  output logic [2:0]  departure_valid,
  output logic [23:0] departure_start,

  // Counter events
  output logic [2:0]  tt_sent,
  output logic [2:0]  rc_sent,
  output logic [1:0]  reset_dropped [3]
);

  // First preamble octet of a TT frame, in 2 ns units after the take, and of
  // an RC frame after its first grant on an idle line.
  localparam logic [23:0] TT_LATENCY_UNITS = 24'd63;
  localparam logic [23:0] RC_LATENCY_UNITS = 24'd43;

  // First octet to the cycle after its first word's read is seen, in 2 ns units
  localparam logic [11:0] PROBE_UNITS = 12'd37;

  localparam int EXPRESS = 0;
  localparam int RC      = 1;

  localparam logic [1:0] KIND_EXPRESS      = 2'd0;
  localparam logic [1:0] KIND_PREEMPT      = 2'd1;
  localparam logic [1:0] KIND_CONTINUATION = 2'd2;

  // ==========================================================================
  // Local time in 2 ns units
  // ==========================================================================

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      now_units <= '0;
    end else begin
      now_units <= now_units + 24'd5;
    end
  end

  // ==========================================================================
  // Read contexts, one express and one RC per port
  // ==========================================================================

  logic        context_active     [3][2];
  logic        context_started    [3][2];
  logic        context_suspended  [3][2];
  logic        context_dropping   [3][2];
  logic [5:0]  context_block      [3][2];
  logic [3:0]  context_word       [3][2];
  logic [8:0]  context_fragment   [3][2];
  logic [8:0]  context_frame      [3][2];
  logic [8:0]  context_index      [3][2];
  logic [1:0]  context_tail       [3][2];
  logic        context_final      [3][2];
  logic [1:0]  context_kind       [3][2];
  logic [1:0]  context_smd        [3][2];
  logic [1:0]  context_count      [3][2];
  logic        context_sync       [3][2];
  logic [1:0]  context_sync_tag   [3][2];
  logic [10:0] context_length     [3][2];
  logic [5:0]  context_next       [3][2];
  logic        context_next_valid [3][2];

  logic [1:0]  frame_counter  [3];
  logic [23:0] tt_start_units [3];
  logic [4:0]  grant_pointer  [3];

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  logic [2:0] port_request;
  logic [2:0] port_first_tt;
  logic       port_context [3];
  logic [2:0] credit_ok;

  // Each context's flags are formed before the port's context is chosen, so
  // that the grant depends on one select rather than on wide compares.
  logic context_data [3][2];
  logic context_ready [3][2];
  logic port_last [3];
  logic port_block_end [3];

  for (genvar p = 0; p < 3; p++) begin : g_request
    logic       rc_midway;
    logic [4:0] in_flight;

    for (genvar c = 0; c < 2; c++) begin : g_flags
      assign context_data[p][c]  = context_fragment[p][c] != 9'd0;
      assign context_ready[p][c] = context_active[p][c] && !context_dropping[p][c]
                                && (context_word[p][c] != 4'd15 || context_frame[p][c] <= 9'd1 || context_next_valid[p][c]);
    end

    assign port_last[p]      = context_data[p][port_context[p]] && context_frame[p][port_context[p]] == 9'd1;
    assign port_block_end[p] = context_data[p][port_context[p]]
                            && (context_word[p][port_context[p]] == 4'd15 || context_frame[p][port_context[p]] == 9'd1);

    assign rc_midway       = context_active[p][RC] && context_started[p][RC] && !context_dropping[p][RC];
    assign port_context[p] = (rc_midway || !context_active[p][EXPRESS] || context_dropping[p][EXPRESS]) ? 1'(RC) : 1'(EXPRESS);
    assign in_flight       = grant_pointer[p] - fifo_read_pointer[p];
    assign port_request[p] = context_ready[p][port_context[p]] && credit_ok[p] && !port_reset;
    assign port_first_tt[p] = port_request[p] && (port_context[p] == 1'(EXPRESS)) && !context_started[p][EXPRESS];

    // Credit is registered from the counts before this cycle's grant, so it
    // asks for two free places and the FIFO holds one word of slack.
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        credit_ok[p] <= 1'b0;
      end else begin
        credit_ok[p] <= !port_reset && in_flight < 5'd15;
      end
    end
  end

  logic [1:0] round_robin;
  logic [1:0] order [3];
  logic       grant;
  logic [1:0] grant_port;

  assign order[0] = round_robin;
  assign order[1] = (round_robin == 2'd2) ? 2'd0 : round_robin + 2'd1;
  assign order[2] = (round_robin == 2'd0) ? 2'd2 : round_robin - 2'd1;

  // Ports whose TT frame has not yet sent a word go first, in port order
  always_comb begin
    grant      = 1'b0;
    grant_port = 2'd0;
    if (port_first_tt != 3'b000) begin
      grant      = 1'b1;
      grant_port = port_first_tt[0] ? 2'd0 : (port_first_tt[1] ? 2'd1 : 2'd2);
    end else begin
      for (int k = 2; k >= 0; k--) begin
        if (port_request[order[k]]) begin
          grant      = 1'b1;
          grant_port = order[k];
        end
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      round_robin <= '0;
    end else if (grant) begin
      round_robin <= (grant_port == 2'd2) ? 2'd0 : grant_port + 2'd1;
    end
  end

  // ==========================================================================
  // Granted word
  // ==========================================================================

  logic        grant_context;
  logic [5:0]  grant_block;
  logic [3:0]  grant_word;
  logic [8:0]  grant_fragment;
  logic [8:0]  grant_frame;
  logic [8:0]  grant_index;
  logic        grant_data;
  logic [1:0]  grant_octets;

  assign grant_context       = port_context[grant_port];
  assign grant_block         = context_block[grant_port][grant_context];
  assign grant_word          = context_word[grant_port][grant_context];
  assign grant_fragment      = context_fragment[grant_port][grant_context];
  assign grant_frame         = context_frame[grant_port][grant_context];
  assign grant_index         = context_index[grant_port][grant_context];
  assign grant_data          = context_data[grant_port][grant_context];
  assign grant_octets        = (grant_frame == 9'd1) ? context_tail[grant_port][grant_context] - 2'd1 : 2'd3;

  // Next block of each context, fetched ahead so that no grant waits on the
  // next-block table
  logic drop_context     [3];
  logic prefetch_context [3];

  for (genvar p = 0; p < 3; p++) begin : g_lookup
    logic [1:0] prefetch_need;

    for (genvar c = 0; c < 2; c++) begin : g_need
      assign prefetch_need[c] = !context_next_valid[p][c]
                             && (context_active[p][c] || context_suspended[p][c] || context_dropping[p][c]);
    end

    assign drop_context[p]     = context_dropping[p][EXPRESS] ? 1'(EXPRESS) : 1'(RC);
    assign prefetch_context[p] = prefetch_need[EXPRESS] ? 1'(EXPRESS) : 1'(RC);
    assign lookup_request[p]   = prefetch_need != 2'b00;
    assign lookup_block[p]     = context_block[p][prefetch_context[p]];
  end

  // ==========================================================================
  // Stage 1: read issue
  // ==========================================================================

  logic        s1_valid;
  logic [1:0]  s1_port;
  logic        s1_context;
  logic        s1_data;
  logic        s1_first;
  logic        s1_final;
  logic [1:0]  s1_octets;
  logic [1:0]  s1_kind;
  logic        s1_wait;
  logic [1:0]  s1_smd;
  logic [1:0]  s1_count;
  logic        s1_initial;
  logic        s1_substitute_high;
  logic        s1_substitute_low;
  logic        s1_sync_start;
  logic [1:0]  s1_sync_tag;
  logic [10:0] s1_length;
  logic [8:0]  s1_index;
  logic [8:0]  s1_fragment;
  logic [9:0]  s1_address;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s1_valid           <= 1'b0;
      s1_port            <= '0;
      s1_context         <= 1'b0;
      s1_data            <= 1'b0;
      s1_first           <= 1'b0;
      s1_final           <= 1'b0;
      s1_octets          <= '0;
      s1_kind            <= '0;
      s1_wait            <= 1'b0;
      s1_smd             <= '0;
      s1_count           <= '0;
      s1_initial         <= 1'b0;
      s1_substitute_high <= 1'b0;
      s1_substitute_low  <= 1'b0;
      s1_sync_start      <= 1'b0;
      s1_sync_tag        <= '0;
      s1_length          <= '0;
      s1_index           <= '0;
      s1_fragment        <= '0;
      s1_address         <= '0;
    end else begin
      s1_valid           <= grant;
      s1_port            <= grant_port;
      s1_context         <= grant_context;
      s1_data            <= grant_data;
      s1_first           <= !context_started[grant_port][grant_context];
      s1_final           <= context_final[grant_port][grant_context];
      s1_octets          <= grant_data ? grant_octets : 2'd3;
      s1_kind            <= context_kind[grant_port][grant_context];
      s1_wait            <= grant_context == 1'(EXPRESS);
      s1_smd             <= context_smd[grant_port][grant_context];
      s1_count           <= context_count[grant_port][grant_context];
      s1_initial         <= grant_index == 9'd0;
      s1_substitute_high <= context_sync[grant_port][grant_context] && grant_index == 9'd7;
      s1_substitute_low  <= context_sync[grant_port][grant_context] && grant_index == 9'd8;
      s1_sync_start      <= context_sync[grant_port][grant_context] && grant_index == 9'd0;
      s1_sync_tag        <= context_sync_tag[grant_port][grant_context];
      s1_length          <= context_length[grant_port][grant_context];
      s1_index           <= grant_index;
      s1_fragment        <= grant_fragment;
      s1_address         <= {grant_block, grant_word};
    end
  end

  for (genvar p = 0; p < 3; p++) begin : g_read
    assign read_enable[p] = s1_valid && s1_data && s1_port == 2'(p);
  end
  assign read_address = s1_address;

  // ==========================================================================
  // Start time, line time and sync correction
  // ==========================================================================

  logic [23:0] line_free [3];
  logic [23:0] rc_now;
  logic [2:0]  line_idle;
  logic [23:0] rc_start;
  logic [23:0] start_units;

  // The idle test runs a cycle ahead against the next cycle's time, on the
  // line time ahead that gap fit shares. The line time is written a cycle
  // after the first grant, and a port with a write on its way is never idle,
  // because the new line time lies a frame ahead.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      rc_now <= '0;
    end else begin
      rc_now <= now_units + 24'd5 + RC_LATENCY_UNITS;
    end
  end

  assign rc_start    = line_idle[s1_port] ? rc_now : line_free[s1_port];
  assign start_units = (s1_context == 1'(EXPRESS)) ? tt_start_units[s1_port] : rc_start;

  logic        line_valid;
  logic        line_departure;
  logic [1:0]  line_port;
  logic [23:0] line_start;
  logic [10:0] line_octets;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      line_valid     <= 1'b0;
      line_departure <= 1'b0;
      line_port      <= '0;
      line_start     <= '0;
      line_octets    <= '0;
    end else begin
      line_valid     <= s1_valid && s1_first;
      line_departure <= s1_valid && s1_first && s1_context == 1'(RC) && s1_kind != KIND_CONTINUATION;
      line_port      <= s1_port;
      line_start     <= start_units;
      line_octets    <= (s1_final ? s1_length - {s1_index, 2'b00} : {s1_fragment, 2'b00}) + 11'd24;
    end
  end

  for (genvar p = 0; p < 3; p++) begin : g_departure
    assign departure_valid[p] = line_departure && line_port == 2'(p);
  end
  assign departure_start = line_start;

  for (genvar p = 0; p < 3; p++) begin : g_line
    logic        line_pending;
    logic        line_write;
    logic [4:0]  probe_distance;
    logic [11:0] probe_error;
    logic        probe_armed;
    logic        probe_hit;
    logic [4:0]  probe_pointer;
    logic [11:0] probe_reference;
    logic        trim_up;
    logic        trim_down;

    assign line_pending = s1_valid && s1_first && s1_port == 2'(p);
    assign line_write   = line_valid && line_port == 2'(p);
    assign line_ahead[p] = line_free[p] - now_units;

    // Line time held to the transmitter. The synchronized read pointer passes
    // the first word of a transmission 58 ns to 68 ns after its first octet.
    // Each transmission moves the line time 2 ns towards that reference,
    // which outpaces the 1.3 ns that clk_tx 100 ppm off drifts in a frame.
    assign probe_distance = fifo_read_pointer[p] - probe_pointer;
    assign probe_error    = probe_reference - now_units[11:0];

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        probe_armed     <= 1'b0;
        probe_hit       <= 1'b0;
        probe_pointer   <= '0;
        probe_reference <= '0;
        trim_up         <= 1'b0;
        trim_down       <= 1'b0;
      end else if (port_reset) begin
        probe_armed <= 1'b0;
        probe_hit   <= 1'b0;
        trim_up     <= 1'b0;
        trim_down   <= 1'b0;
      end else begin
        probe_hit <= probe_armed && !probe_distance[4];
        if (line_pending) begin
          probe_armed   <= 1'b1;
          probe_pointer <= grant_pointer[p];
        end else if (probe_armed && !probe_distance[4]) begin
          probe_armed <= 1'b0;
        end
        if (line_write) begin
          probe_reference <= line_start[11:0] + PROBE_UNITS;
        end
        if (probe_hit) begin
          trim_up   <= probe_error[11];
          trim_down <= !probe_error[11] && probe_error != 12'd0;
        end else if (!line_write) begin
          trim_up   <= 1'b0;
          trim_down <= 1'b0;
        end
      end
    end

    // A transmit reset ends the line at once, and a line write in flight
    // from the last grant before it is dropped. An idle line follows the
    // time, because a line time left behind it by 2^23 units (16.8 ms) would
    // wrap and read as a busy line.
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        line_free[p] <= '0;
        line_idle[p] <= 1'b1;
      end else if (port_reset) begin
        line_free[p] <= now_units;
        line_idle[p] <= 1'b1;
      end else begin
        line_idle[p] <= !line_pending && !line_write
                     && (line_ahead[p] >= 24'h800000 || line_ahead[p] < 24'd5 + RC_LATENCY_UNITS);
        if (line_write) begin
          line_free[p] <= line_start + {11'd0, line_octets, 2'b00};
        end else if (trim_up || trim_down) begin
          line_free[p] <= line_free[p] + {{23{trim_down}}, 1'b1};
        end else if (line_idle[p]) begin
          line_free[p] <= now_units;
        end
      end
    end
  end

  // Sync correction over four stages: capture, residence, low half with its
  // carry, high half. The result is ready five cycles after the first word's
  // grant, and word 7 reaches stage 2 ten cycles after it at the earliest.
  logic        c1_valid;
  logic [1:0]  c1_port;
  logic [1:0]  c1_tag;
  logic [23:0] c1_start;
  logic [23:0] c1_arrival;
  logic [47:0] c1_clock;
  logic        c2_valid;
  logic [1:0]  c2_port;
  logic [23:0] c2_residence;
  logic [47:0] c2_clock;
  logic        c3_valid;
  logic [1:0]  c3_port;
  logic [25:0] c3_low;
  logic [22:0] c3_high;
  logic [47:0] correction [3];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      c1_valid     <= 1'b0;
      c1_port      <= '0;
      c1_tag       <= '0;
      c1_start     <= '0;
      c1_arrival   <= '0;
      c1_clock     <= '0;
      c2_valid     <= 1'b0;
      c2_port      <= '0;
      c2_residence <= '0;
      c2_clock     <= '0;
      c3_valid     <= 1'b0;
      c3_port      <= '0;
      c3_low       <= '0;
      c3_high      <= '0;
    end else begin
      c1_valid     <= s1_valid && s1_sync_start;
      c1_port      <= s1_port;
      c1_tag       <= s1_sync_tag;
      c1_start     <= start_units;
      c1_arrival   <= sync_arrival[s1_port][s1_sync_tag];
      c1_clock     <= sync_clock[s1_port][s1_sync_tag];
      c2_valid     <= c1_valid;
      c2_port      <= c1_port;
      c2_residence <= c1_start - c1_arrival;
      c2_clock     <= c1_clock;
      c3_valid     <= c2_valid;
      c3_port      <= c2_port;
      c3_low       <= {1'b0, c2_clock[24:0]} + {1'b0, c2_residence, 1'b0};
      c3_high      <= c2_clock[47:25];
    end
  end

  // Residence is in 2 ns units and the clock field counts 2^-16 ns
  for (genvar p = 0; p < 3; p++) begin : g_correction
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        correction[p] <= '0;
      end else if (c3_valid && c3_port == 2'(p)) begin
        correction[p] <= {c3_high + {22'd0, c3_low[25]}, c3_low[24:0]};
      end
    end
  end

  // ==========================================================================
  // Stage 2: frame buffer access, then its data registered
  // ==========================================================================

  logic [31:0] s2_read_data;
  logic        access_valid;
  logic [1:0]  access_port;
  logic        access_context;
  logic        access_data;
  logic        access_first;
  logic        access_final;
  logic [1:0]  access_octets;
  logic [1:0]  access_kind;
  logic        access_wait;
  logic [1:0]  access_smd;
  logic [1:0]  access_count;
  logic        access_initial;
  logic        access_substitute_high;
  logic        access_substitute_low;
  logic        s2_valid;
  logic [1:0]  s2_port;
  logic        s2_context;
  logic        s2_data;
  logic        s2_first;
  logic        s2_final;
  logic [1:0]  s2_octets;
  logic [1:0]  s2_kind;
  logic        s2_wait;
  logic [1:0]  s2_smd;
  logic [1:0]  s2_count;
  logic        s2_initial;
  logic        s2_substitute_high;
  logic        s2_substitute_low;

  // Only the accessed buffer's word is kept, selected as it leaves the macro
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s2_read_data <= '0;
    end else begin
      s2_read_data <= read_data[access_port];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      access_valid           <= 1'b0;
      access_port            <= '0;
      access_context         <= 1'b0;
      access_data            <= 1'b0;
      access_first           <= 1'b0;
      access_final           <= 1'b0;
      access_octets          <= '0;
      access_kind            <= '0;
      access_wait            <= 1'b0;
      access_smd             <= '0;
      access_count           <= '0;
      access_initial         <= 1'b0;
      access_substitute_high <= 1'b0;
      access_substitute_low  <= 1'b0;
    end else begin
      access_valid           <= s1_valid;
      access_port            <= s1_port;
      access_context         <= s1_context;
      access_data            <= s1_data;
      access_first           <= s1_first;
      access_final           <= s1_final;
      access_octets          <= s1_octets;
      access_kind            <= s1_kind;
      access_wait            <= s1_wait;
      access_smd             <= s1_smd;
      access_count           <= s1_count;
      access_initial         <= s1_initial;
      access_substitute_high <= s1_substitute_high;
      access_substitute_low  <= s1_substitute_low;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s2_valid           <= 1'b0;
      s2_port            <= '0;
      s2_context         <= 1'b0;
      s2_data            <= 1'b0;
      s2_first           <= 1'b0;
      s2_final           <= 1'b0;
      s2_octets          <= '0;
      s2_kind            <= '0;
      s2_wait            <= 1'b0;
      s2_smd             <= '0;
      s2_count           <= '0;
      s2_initial         <= 1'b0;
      s2_substitute_high <= 1'b0;
      s2_substitute_low  <= 1'b0;
    end else begin
      s2_valid           <= access_valid && !port_reset;
      s2_port            <= access_port;
      s2_context         <= access_context;
      s2_data            <= access_data;
      s2_first           <= access_first;
      s2_final           <= access_final;
      s2_octets          <= access_octets;
      s2_kind            <= access_kind;
      s2_wait            <= access_wait;
      s2_smd             <= access_smd;
      s2_count           <= access_count;
      s2_initial         <= access_initial;
      s2_substitute_high <= access_substitute_high;
      s2_substitute_low  <= access_substitute_low;
    end
  end

  // ==========================================================================
  // Stage 3: port select and sync correction in place
  // ==========================================================================

  logic [31:0] s2_word;
  logic        s3_valid;
  logic [1:0]  s3_port;
  logic        s3_context;
  logic        s3_data;
  logic        s3_first;
  logic        s3_final;
  logic [1:0]  s3_octets;
  logic [1:0]  s3_kind;
  logic        s3_wait;
  logic [1:0]  s3_smd;
  logic [1:0]  s3_count;
  logic        s3_initial;
  logic [31:0] s3_word;
  logic [31:0] s3_crc_held;
  logic        s3_crc_bypass;
  logic [31:0] crc_last;
  logic [31:0] crc_next;
  logic [31:0] crc_state [3][2];

  // Octets 30 to 37 of the frame hold the clock field, so word 7 carries its
  // upper 16 bits and word 8 the next 32, and word 9 keeps bits 15:0.
  always_comb begin
    s2_word = s2_read_data;
    if (s2_substitute_high) begin
      s2_word[15:0] = correction[s2_port][47:32];
    end
    if (s2_substitute_low) begin
      s2_word = correction[s2_port][31:0];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s3_valid   <= 1'b0;
      s3_port    <= '0;
      s3_context <= 1'b0;
      s3_data    <= 1'b0;
      s3_first   <= 1'b0;
      s3_final   <= 1'b0;
      s3_octets  <= '0;
      s3_kind    <= '0;
      s3_wait    <= 1'b0;
      s3_smd     <= '0;
      s3_count   <= '0;
      s3_initial <= 1'b0;
      s3_word    <= '0;
      s3_crc_held   <= '1;
      s3_crc_bypass <= 1'b0;
      crc_last      <= '1;
    end else begin
      s3_valid   <= s2_valid && !port_reset;
      s3_port    <= s2_port;
      s3_context <= s2_context;
      s3_data    <= s2_data;
      s3_first   <= s2_first;
      s3_final   <= s2_final;
      s3_octets  <= s2_octets;
      s3_kind    <= s2_kind;
      s3_wait    <= s2_wait;
      s3_smd     <= s2_smd;
      s3_count   <= s2_count;
      s3_initial <= s2_initial;
      s3_word    <= s2_word;
      s3_crc_held   <= crc_state[s2_port][s2_context];
      s3_crc_bypass <= s3_valid && s3_data && s3_port == s2_port && s3_context == s2_context;
      crc_last      <= crc_next;
    end
  end

  // ==========================================================================
  // Stage 4: FCS and mCRC
  // ==========================================================================

  logic [31:0] crc_held;
  logic [31:0] crc_in;
  logic [31:0] crc_octet0;
  logic [31:0] crc_octet1;
  logic [31:0] crc_octet2;
  logic [31:0] crc_octet3;
  logic [31:0] crc_value;
  logic [31:0] crc_word;

  function automatic logic [31:0] crc_update(input logic [31:0] state, input logic [7:0] octet);
    logic [31:0] value;
    value = state ^ {24'd0, octet};
    for (int b = 0; b < 8; b++) begin
      value = value[0] ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
    end
    return value;
  endfunction

  // The port's CRC state is picked a stage early, so the port select and the
  // 32-bit update do not share a cycle. A word of the same port and context
  // one stage ahead is still writing its state, so its result is taken instead.
  assign crc_held     = s3_crc_bypass ? crc_last : s3_crc_held;
  assign crc_in       = s3_initial ? 32'hFFFFFFFF : crc_held;
  assign crc_octet0 = crc_update(crc_in, s3_word[31:24]);
  assign crc_octet1 = crc_update(crc_octet0, s3_word[23:16]);
  assign crc_octet2 = crc_update(crc_octet1, s3_word[15:8]);
  assign crc_octet3 = crc_update(crc_octet2, s3_word[7:0]);

  always_comb begin
    case (s3_octets)
      2'd0:    crc_next = crc_octet0;
      2'd1:    crc_next = crc_octet1;
      2'd2:    crc_next = crc_octet2;
      default: crc_next = crc_octet3;
    endcase
  end

  // FCS octets go out least significant first, and an mCRC inverts the last two
  assign crc_value = ~crc_held;
  assign crc_word  = {crc_value[7:0], crc_value[15:8], crc_value[23:16], crc_value[31:24]}
                   ^ (s3_final ? 32'h00000000 : 32'h0000FFFF);

  for (genvar p = 0; p < 3; p++) begin : g_crc_port
    for (genvar c = 0; c < 2; c++) begin : g_crc_context
      always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
          crc_state[p][c] <= '1;
        end else if (s3_valid && s3_data && s3_port == 2'(p) && s3_context == 1'(c)) begin
          crc_state[p][c] <= crc_next;
        end
      end
    end
  end

  logic        s4_valid;
  logic [1:0]  s4_port;
  logic [42:0] s4_word;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s4_valid <= 1'b0;
      s4_port  <= '0;
      s4_word  <= '0;
    end else begin
      s4_valid <= s3_valid && !port_reset;
      s4_port  <= s3_port;
      s4_word  <= {s3_count, s3_smd, s3_wait, s3_kind, !s3_data, s3_first, s3_octets,
                   s3_data ? s3_word : crc_word};
    end
  end

  for (genvar p = 0; p < 3; p++) begin : g_fifo_write
    assign fifo_write[p] = s4_valid && s4_port == 2'(p);
  end
  assign fifo_word = s4_word;

  // ==========================================================================
  // Block release, two cycles after the read so that the SRAM has sampled it
  // ==========================================================================

  logic [2:0] release_valid [2];
  logic [5:0] release_block [2][3];
  logic [2:0] release_rc    [2];
  logic [2:0] drop_free;
  logic [5:0] drop_block [3];

  for (genvar p = 0; p < 3; p++) begin : g_release
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        release_valid[0][p] <= 1'b0;
        release_valid[1][p] <= 1'b0;
        release_block[0][p] <= '0;
        release_block[1][p] <= '0;
        release_rc[0][p]    <= 1'b0;
        release_rc[1][p]    <= 1'b0;
      end else begin
        release_valid[0][p] <= grant && grant_port == 2'(p) && port_block_end[p];
        release_block[0][p] <= grant_block;
        release_rc[0][p]    <= port_context[p] == 1'(RC);
        release_valid[1][p] <= release_valid[0][p];
        release_block[1][p] <= release_block[0][p];
        release_rc[1][p]    <= release_rc[0][p];
      end
    end

    // The RC context carries only RC frames, so the context names the class
    assign free_valid[p] = release_valid[1][p] || drop_free[p];
    assign free_block[p] = release_valid[1][p] ? release_block[1][p] : drop_block[p];
    assign free_rc[p]    = release_valid[1][p] ? release_rc[1][p] : drop_context[p] == 1'(RC);
  end

  // ==========================================================================
  // Context updates
  // ==========================================================================

  for (genvar p = 0; p < 3; p++) begin : g_context
    logic        granted;
    logic        drop_now;
    logic        drop_walk;
    logic [8:0]  drop_left;
    logic        tt_load;
    logic        rc_load;
    logic [8:0]  pick_frame_words;
    logic [1:0]  pick_tail;
    logic        flush_express;
    logic        flush_rc;
    logic [3:0]  release_tags;

    assign granted          = grant && grant_port == 2'(p);
    assign tt_load          = tt_take[p];
    assign rc_load          = pick_valid[p];
    assign pick_frame_words = 9'((pick_length[p] + 11'd3) >> 2);
    assign pick_tail        = pick_length[p][1:0];

    // A drop frees one block per step and moves on once the next block of
    // the chain has been fetched
    assign drop_left     = 9'd16 - {5'd0, context_word[p][drop_context[p]]};
    assign drop_walk     = context_frame[p][drop_context[p]] > drop_left;
    assign drop_now      = context_dropping[p][drop_context[p]] && !release_valid[1][p]
                        && (!drop_walk || context_next_valid[p][drop_context[p]]);
    assign drop_free[p]  = drop_now && context_frame[p][drop_context[p]] != 9'd0;
    assign drop_block[p] = context_block[p][drop_context[p]];

    assign flush_express = port_reset && (context_active[p][EXPRESS] || context_suspended[p][EXPRESS]) && !context_dropping[p][EXPRESS];
    assign flush_rc      = port_reset && (context_active[p][RC] || context_suspended[p][RC]) && !context_dropping[p][RC];

    always_comb begin
      release_tags = 4'd0;
      if (c1_valid && c1_port == 2'(p)) begin
        release_tags[c1_tag] = 1'b1;
      end
      if (flush_express && context_sync[p][EXPRESS] && context_index[p][EXPRESS] == 9'd0) begin
        release_tags[context_sync_tag[p][EXPRESS]] = 1'b1;
      end
      if (flush_rc && context_sync[p][RC] && context_index[p][RC] == 9'd0) begin
        release_tags[context_sync_tag[p][RC]] = 1'b1;
      end
    end
    assign sync_release[p] = release_tags;

    for (genvar c = 0; c < 2; c++) begin : g_state
      logic this_granted;
      logic this_drop;
      logic this_flush;

      assign this_granted = granted && port_context[p] == 1'(c);
      assign this_drop    = drop_now && drop_context[p] == 1'(c);
      assign this_flush   = (c == EXPRESS) ? flush_express : flush_rc;

      always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
          context_active[p][c]     <= 1'b0;
          context_started[p][c]    <= 1'b0;
          context_suspended[p][c]  <= 1'b0;
          context_dropping[p][c]   <= 1'b0;
          context_block[p][c]      <= '0;
          context_word[p][c]       <= '0;
          context_fragment[p][c]   <= '0;
          context_frame[p][c]      <= '0;
          context_index[p][c]      <= '0;
          context_tail[p][c]       <= '0;
          context_final[p][c]      <= 1'b0;
          context_kind[p][c]       <= '0;
          context_smd[p][c]        <= '0;
          context_count[p][c]      <= '0;
          context_sync[p][c]       <= 1'b0;
          context_sync_tag[p][c]   <= '0;
          context_length[p][c]     <= '0;
          context_next[p][c]       <= '0;
          context_next_valid[p][c] <= 1'b0;
        end else begin
          if (lookup_request[p] && prefetch_context[p] == 1'(c)) begin
            context_next[p][c]       <= lookup_next[p];
            context_next_valid[p][c] <= 1'b1;
          end
          if (this_flush) begin
            context_dropping[p][c]  <= 1'b1;
            context_active[p][c]    <= 1'b0;
            context_suspended[p][c] <= 1'b0;
            context_sync[p][c]      <= 1'b0;
          end else if (this_drop) begin
            if (drop_walk) begin
              context_block[p][c]      <= context_next[p][c];
              context_next_valid[p][c] <= 1'b0;
              context_word[p][c]       <= 4'd0;
              context_frame[p][c]      <= context_frame[p][c] - drop_left;
            end else begin
              context_dropping[p][c] <= 1'b0;
              context_frame[p][c]    <= 9'd0;
            end
          end else if (this_granted) begin
            context_started[p][c] <= 1'b1;
            if (context_data[p][c]) begin
              context_fragment[p][c] <= context_fragment[p][c] - 9'd1;
              context_frame[p][c]    <= context_frame[p][c] - 9'd1;
              context_index[p][c]    <= context_index[p][c] + 9'd1;
              context_word[p][c]     <= context_word[p][c] + 4'd1;
              if (context_word[p][c] == 4'd15) begin
                context_block[p][c]      <= context_next[p][c];
                context_next_valid[p][c] <= 1'b0;
              end
            end else begin
              context_active[p][c]    <= 1'b0;
              context_started[p][c]   <= 1'b0;
              context_suspended[p][c] <= !context_final[p][c];
              if (context_kind[p][c] == KIND_CONTINUATION) begin
                context_count[p][c] <= context_count[p][c] + 2'd1;
              end
            end
          end else if (c == EXPRESS && tt_load) begin
            context_active[p][c]     <= 1'b1;
            context_started[p][c]    <= 1'b0;
            context_block[p][c]      <= tt_block[p];
            context_next_valid[p][c] <= 1'b0;
            context_word[p][c]       <= 4'd0;
            context_frame[p][c]      <= 9'((tt_length[p] + 11'd3) >> 2);
            context_fragment[p][c]   <= 9'((tt_length[p] + 11'd3) >> 2);
            context_index[p][c]      <= '0;
            context_tail[p][c]       <= tt_length[p][1:0];
            context_final[p][c]      <= 1'b1;
            context_kind[p][c]       <= KIND_EXPRESS;
            context_smd[p][c]        <= '0;
            context_count[p][c]      <= '0;
            context_sync[p][c]       <= tt_sync[p];
            context_sync_tag[p][c]   <= tt_sync_tag[p];
            context_length[p][c]     <= tt_length[p];
          end else if (c == RC && rc_load && pick_resume[p]) begin
            context_active[p][c]    <= 1'b1;
            context_started[p][c]   <= 1'b0;
            context_suspended[p][c] <= 1'b0;
            context_fragment[p][c]  <= pick_words[p];
            context_final[p][c]     <= pick_final[p];
            context_kind[p][c]      <= KIND_CONTINUATION;
          end else if (c == RC && rc_load) begin
            context_active[p][c]     <= 1'b1;
            context_started[p][c]    <= 1'b0;
            context_block[p][c]      <= pick_block[p];
            context_next_valid[p][c] <= 1'b0;
            context_word[p][c]       <= 4'd0;
            context_frame[p][c]      <= pick_frame_words;
            context_fragment[p][c]   <= pick_words[p];
            context_index[p][c]      <= '0;
            context_tail[p][c]       <= pick_tail;
            context_final[p][c]      <= pick_final[p];
            context_kind[p][c]       <= pick_preempt[p] ? KIND_PREEMPT : KIND_EXPRESS;
            context_smd[p][c]        <= frame_counter[p];
            context_count[p][c]      <= '0;
            context_sync[p][c]       <= pick_sync[p];
            context_sync_tag[p][c]   <= pick_sync_tag[p];
            context_length[p][c]     <= pick_length[p];
          end
        end
      end
    end

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        frame_counter[p]  <= '0;
        tt_start_units[p] <= '0;
        grant_pointer[p]  <= '0;
      end else begin
        if (port_reset) begin
          frame_counter[p] <= '0;
        end else if (rc_load && !pick_resume[p] && pick_preempt[p]) begin
          frame_counter[p] <= frame_counter[p] + 2'd1;
        end
        if (tt_load) begin
          tt_start_units[p] <= now_units + TT_LATENCY_UNITS;
        end
        if (port_reset) begin
          grant_pointer[p] <= '0;
        end else if (granted) begin
          grant_pointer[p] <= grant_pointer[p] + 5'd1;
        end
      end
    end

    assign express_busy[p]     = context_active[p][EXPRESS] || context_dropping[p][EXPRESS];
    assign rc_busy[p]          = context_active[p][RC] || context_dropping[p][RC];
    assign suspended[p]        = context_suspended[p][RC];
    assign suspended_octets[p] = context_length[p][RC] - {context_index[p][RC], 2'b00};
    assign port_blocked[p]     = port_reset || context_dropping[p][EXPRESS] || context_dropping[p][RC]
                              || context_active[p][EXPRESS];

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        tt_sent[p]       <= 1'b0;
        rc_sent[p]       <= 1'b0;
        reset_dropped[p] <= '0;
      end else begin
        tt_sent[p]       <= granted && port_last[p] && port_context[p] == 1'(EXPRESS);
        rc_sent[p]       <= granted && port_last[p] && port_context[p] == 1'(RC);
        reset_dropped[p] <= {1'b0, flush_express && context_frame[p][EXPRESS] != 9'd0}
                          + {1'b0, flush_rc && context_frame[p][RC] != 9'd0};
      end
    end
  end

endmodule
