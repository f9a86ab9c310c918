// ============================================================================
// buffer_manager.sv: ingress FIFO, frame storage, slots and RC queues
// ============================================================================

module buffer_manager #(
  parameter int  RC_QUEUE_DEPTH = 16,
  localparam int INDEX_BITS     = $clog2(RC_QUEUE_DEPTH)
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  // Ingress stream
  input  logic        ingress_valid,
  input  logic        ingress_first,
  input  logic        ingress_last,
  input  logic [31:0] ingress_data,
  output logic        ingress_credit,

  input  logic [2:0]  port_enable,
  input  logic [23:0] now_units,

  // Frame buffer writes
  output logic [2:0]  write_enable,
  output logic [9:0]  write_address,
  output logic [31:0] write_data,

  // Block release and next-block lookup for the pipeline
  input  logic [2:0]  free_valid,
  input  logic [5:0]  free_block [3],
  input  logic [2:0]  free_rc,
  input  logic [2:0]  lookup_request,
  input  logic [5:0]  lookup_block [3],
  output logic [5:0]  lookup_next  [3],

  // Sync table
  output logic [47:0] sync_clock   [3][4],
  output logic [23:0] sync_arrival [3][4],
  input  logic [3:0]  sync_release [3],

  // TT slots
  output logic [7:0]  slot_full [3],
  input  logic [2:0]  take,
  input  logic [2:0]  take_slot [3],
  output logic [5:0]  take_block    [3],
  output logic [10:0] take_length   [3],
  output logic [2:0]  take_sync,
  output logic [1:0]  take_sync_tag [3],

  // RC queues
  output logic [RC_QUEUE_DEPTH-1:0] queue_valid    [3],
  output logic [10:0]               queue_length   [3][RC_QUEUE_DEPTH],
  output logic [RC_QUEUE_DEPTH-1:0] queue_ready    [3],
  output logic [5:0]                queue_block    [3][RC_QUEUE_DEPTH],
  output logic                      queue_sync     [3][RC_QUEUE_DEPTH],
  output logic [1:0]                queue_sync_tag [3][RC_QUEUE_DEPTH],
  output logic [RC_QUEUE_DEPTH-1:0] queue_head     [3],
  input  logic [2:0]                remove_valid,
  input  logic [INDEX_BITS-1:0]     remove_index [3],

  // RC regulator
  output logic        admit_valid,
  output logic [7:0]  admit_link,
  input  logic        eligible_valid,
  input  logic        eligible_now,
  input  logic        eligible_fresh,
  input  logic [19:0] eligible_time,
  input  logic [10:0] eligible_bag,
  input  logic [19:0] interval_now,

  // Departures of RC frames and the regulator's last-time writes
  input  logic [2:0]  departure_valid,
  input  logic [23:0] departure_start,
  output logic [2:0]  departure_request,
  output logic [7:0]  departure_link [3],
  output logic [19:0] departure_last [3],
  input  logic [2:0]  departure_grant,

  // Management frames
  output logic        manage_request,
  input  logic        manage_grant,
  output logic        manage_valid,
  output logic        manage_first,
  output logic        manage_last,
  output logic [31:0] manage_data,

  // Events
  output logic [2:0]  dropped,
  output logic        event_valid,
  output logic [3:0]  event_code,
  output logic [1:0]  event_port,
  output logic [9:0]  event_detail
);

  localparam logic [3:0] CODE_BAD_FRAME    = 4'd2;
  localparam logic [3:0] CODE_MGMT_DROPPED = 4'd4;
  localparam logic [3:0] CODE_TT_REPLACED  = 4'd6;

  localparam logic [9:0] REASON_CLASS   = 10'd1;
  localparam logic [9:0] REASON_PORT    = 10'd2;
  localparam logic [9:0] REASON_LENGTH  = 10'd3;
  localparam logic [9:0] REASON_FRAMING = 10'd4;
  localparam logic [9:0] REASON_CREDIT  = 10'd5;

  localparam logic [5:0] RC_LIMIT = 6'd40;

  // The tag word reaches reception two cycles after its pin register
  localparam logic [23:0] ARRIVAL_UNITS = 24'd10;

  // ==========================================================================
  // Credit and input FIFO
  // ==========================================================================

  logic [4:0]  sender_credit;
  logic [4:0]  credit_owed;
  logic        accept;
  logic        lost_word;
  logic        pop;
  logic [4:0]  input_write;
  logic [4:0]  input_read;
  logic [33:0] input_storage [16];
  logic        credit_return;

  assign credit_return = credit_owed != 5'd0;
  assign accept        = ingress_valid && sender_credit != 5'd0;
  assign lost_word     = ingress_valid && sender_credit == 5'd0;
  assign pop           = input_write != input_read;

  // Credit owed starts at the FIFO depth, so the first 16 pulses follow reset
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sender_credit  <= '0;
      credit_owed    <= 5'd16;
      ingress_credit <= 1'b0;
    end else begin
      ingress_credit <= credit_return;
      sender_credit  <= sender_credit + {4'd0, credit_return} - {4'd0, accept};
      credit_owed    <= credit_owed + {4'd0, pop} - {4'd0, credit_return};
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_input_word
    logic        word_clock;
    logic [33:0] word;

    clock_gate u_gate (
      .clock       (clock),
      .enable      (accept && input_write[3:0] == 4'(i)),
      .scan_enable (scan_enable),
      .gated_clock (word_clock)
    );

    always_ff @(posedge word_clock or negedge reset_n) begin
      if (!reset_n) begin
        word <= '0;
      end else begin
        word <= {ingress_first, ingress_last, ingress_data};
      end
    end

    assign input_storage[i] = word;
  end

  logic        word_valid;
  logic        word_first;
  logic        word_last;
  logic [31:0] word_data;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      input_write <= '0;
      input_read  <= '0;
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_last  <= 1'b0;
      word_data  <= '0;
    end else begin
      if (accept) begin
        input_write <= input_write + 5'd1;
      end
      if (pop) begin
        input_read <= input_read + 5'd1;
      end
      word_valid <= pop;
      word_first <= input_storage[input_read[3:0]][33];
      word_last  <= input_storage[input_read[3:0]][32];
      word_data  <= input_storage[input_read[3:0]][31:0];
    end
  end

  // ==========================================================================
  // Tag decode
  // ==========================================================================

  logic [1:0]  tag_class;
  logic [1:0]  tag_port;
  logic        tag_sync;
  logic [10:0] tag_length;
  logic [7:0]  tag_link;
  logic [8:0]  tag_words;
  logic [4:0]  tag_blocks;
  logic        tag_legal;
  logic        tag_management_length;

  assign tag_class  = word_data[31:30];
  assign tag_port   = word_data[29:28];
  assign tag_sync   = word_data[27];
  assign tag_length = word_data[26:16];
  assign tag_link   = word_data[7:0];
  assign tag_words  = 9'((tag_length + 11'd3) >> 2);
  assign tag_blocks = 5'((tag_words + 9'd15) >> 4);

  always_comb begin
    case (tag_length)
      11'd12, 11'd24, 11'd36, 11'd48, 11'd60: tag_management_length = 1'b1;
      default:                                tag_management_length = 1'b0;
    endcase
  end

  always_comb begin
    case (tag_class)
      2'd0, 2'd1: tag_legal = tag_port != 2'd3 && tag_length >= 11'd60 && tag_length <= 11'd1514;
      2'd2:       tag_legal = tag_management_length;
      default:    tag_legal = 1'b0;
    endcase
  end

  // ==========================================================================
  // Block pools
  // ==========================================================================

  logic [63:0] free_map       [3];
  logic [6:0]  free_count     [3];
  logic [5:0]  free_candidate [3];
  logic [2:0]  candidate_valid;
  logic [5:0]  rc_blocks      [3];
  logic [3:0]  sync_used      [3];
  logic [1:0]  sync_candidate [3];
  logic [2:0]  sync_available;

  // ==========================================================================
  // Frame reception
  // ==========================================================================

  logic        receiving;
  logic        discarding;
  logic        storing;
  logic        managing;
  logic [1:0]  frame_class;
  logic [1:0]  frame_port;
  logic        frame_sync;
  logic [1:0]  frame_sync_tag;
  logic [10:0] frame_length;
  logic [7:0]  frame_link;
  logic [8:0]  frame_words;
  logic [8:0]  frame_index;
  logic [4:0]  frame_blocks;
  logic [4:0]  frame_allocated;
  logic [5:0]  frame_first_block;
  logic [5:0]  frame_block;

  logic [2:0]  queue_count_full;
  logic        enqueue_pending;
  logic [1:0]  enqueue_port;

  logic        tag_seen;
  logic        data_seen;
  logic        admit_tt;
  logic        admit_rc;
  logic        room_tt;
  logic        room_rc;
  logic        frame_end;
  logic        frame_broken;
  logic        block_start;
  logic        block_room;
  logic        allocate;
  logic        starve;
  logic [5:0]  allocated_block;
  logic        management_busy;

  assign tag_seen  = word_valid && word_first;
  assign data_seen = word_valid && !word_first && receiving;

  assign room_tt  = free_count[tag_port] >= {2'd0, tag_blocks} && (!tag_sync || sync_available[tag_port]);
  assign room_rc  = (!tag_sync || sync_available[tag_port]) && !queue_count_full[tag_port];
  assign admit_tt = tag_seen && !word_last && tag_legal && tag_class == 2'd0 && port_enable[tag_port] && room_tt;
  assign admit_rc = tag_seen && !word_last && tag_legal && tag_class == 2'd1 && port_enable[tag_port] && room_rc;

  assign frame_end    = data_seen && word_last && frame_index == frame_words - 9'd1;
  assign frame_broken = (data_seen && (word_last != (frame_index == frame_words - 9'd1)))
                     || (tag_seen && receiving);
  // An RC frame takes each block as it reaches it, and is dropped at the first
  // word whose block is not free or would pass the RC limit of its port
  assign block_start     = data_seen && storing && !frame_broken && frame_index[3:0] == 4'd0;
  assign block_room      = frame_class == 2'd0 || (candidate_valid[frame_port] && rc_blocks[frame_port] < RC_LIMIT);
  assign allocate        = block_start && block_room;
  assign starve          = block_start && !block_room;
  assign allocated_block = free_candidate[frame_port];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      receiving         <= 1'b0;
      discarding        <= 1'b0;
      storing           <= 1'b0;
      managing          <= 1'b0;
      frame_class       <= '0;
      frame_port        <= '0;
      frame_sync        <= 1'b0;
      frame_sync_tag    <= '0;
      frame_length      <= '0;
      frame_link        <= '0;
      frame_words       <= '0;
      frame_index       <= '0;
      frame_blocks      <= '0;
      frame_allocated   <= '0;
      frame_first_block <= '0;
      frame_block       <= '0;
    end else if (tag_seen) begin
      receiving       <= tag_legal && !word_last;
      discarding      <= !(tag_legal && !word_last);
      storing         <= admit_tt || admit_rc;
      managing        <= tag_legal && !word_last && tag_class == 2'd2 && !management_busy;
      frame_class     <= tag_class;
      frame_port      <= tag_port;
      frame_sync      <= tag_sync;
      frame_sync_tag  <= sync_candidate[tag_port];
      frame_length    <= tag_length;
      frame_link      <= tag_link;
      frame_words     <= tag_words;
      frame_index     <= '0;
      frame_blocks    <= tag_blocks;
      frame_allocated <= '0;
    end else if (word_valid && !receiving && !discarding) begin
      discarding <= 1'b1;
    end else if (data_seen) begin
      frame_index <= frame_index + 9'd1;
      if (frame_broken || frame_end) begin
        receiving  <= 1'b0;
        discarding <= frame_broken;
        storing    <= 1'b0;
        managing   <= 1'b0;
      end
      if (starve) begin
        storing <= 1'b0;
      end
      if (allocate) begin
        frame_block     <= allocated_block;
        frame_allocated <= frame_allocated + 5'd1;
        if (frame_index == 9'd0) begin
          frame_first_block <= allocated_block;
        end
      end
    end
  end

  // Frame buffer write
  logic [5:0] write_block;
  logic       write_word;

  assign write_block = allocate ? allocated_block : frame_block;
  assign write_word  = data_seen && storing && !frame_broken && !starve;

  // The macro pins come from registers without asynchronous reset, so that an
  // assertion of the core reset between edges never moves them inside the
  // macro's setup and hold window. Each word lands one cycle later.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_enable <= '0;
    end else begin
      for (int p = 0; p < 3; p++) begin
        write_enable[p] <= write_word && frame_port == 2'(p);
      end
    end
    write_address <= {write_block, frame_index[3:0]};
    write_data    <= word_data;
  end

  // ==========================================================================
  // Releases of whole chains, applied one cycle after the event
  // ==========================================================================

  logic        release_valid;
  logic [1:0]  release_port;
  logic [5:0]  release_head;
  logic [5:0]  release_tail;
  logic [4:0]  release_count;
  logic [4:0]  release_unused;
  logic        release_sync;
  logic [1:0]  release_sync_tag;
  logic        release_rc;

  logic        truncate;
  logic        replace;
  logic [2:0]  fill_slot;
  logic        slot_taken_now;

  logic        slot_valid     [3][8];
  logic [5:0]  slot_block     [3][8];
  logic [5:0]  slot_tail      [3][8];
  logic [10:0] slot_length    [3][8];
  logic        slot_sync      [3][8];
  logic [1:0]  slot_sync_tag  [3][8];

  assign truncate       = storing && (frame_broken || starve);
  assign fill_slot      = frame_link[2:0];
  assign slot_taken_now = take[frame_port] && take_slot[frame_port] == fill_slot;
  assign replace        = frame_end && storing && frame_class == 2'd0
                       && slot_valid[frame_port][fill_slot] && !slot_taken_now;

  logic [8:0] replace_words;

  assign replace_words = 9'((slot_length[frame_port][fill_slot] + 11'd3) >> 2);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      release_valid    <= 1'b0;
      release_port     <= '0;
      release_head     <= '0;
      release_tail     <= '0;
      release_count    <= '0;
      release_unused   <= '0;
      release_sync     <= 1'b0;
      release_sync_tag <= '0;
      release_rc       <= 1'b0;
    end else begin
      release_valid <= truncate || replace;
      release_port  <= frame_port;
      release_rc    <= truncate && frame_class == 2'd1;
      if (truncate) begin
        release_head     <= frame_first_block;
        release_tail     <= frame_block;
        release_count    <= frame_allocated;
        release_unused   <= (frame_class == 2'd0) ? frame_blocks - frame_allocated : 5'd0;
        release_sync     <= frame_sync;
        release_sync_tag <= frame_sync_tag;
      end else begin
        release_head     <= slot_block[frame_port][fill_slot];
        release_tail     <= slot_tail[frame_port][fill_slot];
        release_count    <= 5'((replace_words + 9'd15) >> 4);
        release_unused   <= '0;
        release_sync     <= slot_sync[frame_port][fill_slot];
        release_sync_tag <= slot_sync_tag[frame_port][fill_slot];
      end
    end
  end

  // ==========================================================================
  // Sync frame fields, copied to the port's sync entry at the frame end
  // ==========================================================================

  // Octets 30 to 37 hold the clock field, bits 63:48 in word 7 and 47:16 in
  // word 8. Bits 15:0 are never changed by the correction, so they stay in
  // the frame buffer only.
  logic [47:0] stage_clock;
  logic [23:0] stage_arrival;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_clock   <= '0;
      stage_arrival <= '0;
    end else begin
      if (tag_seen) begin
        stage_arrival <= now_units - ARRIVAL_UNITS;
      end
      if (data_seen && frame_index == 9'd7) begin
        stage_clock[47:32] <= word_data[15:0];
      end
      if (data_seen && frame_index == 9'd8) begin
        stage_clock[31:0] <= word_data;
      end
    end
  end

  // ==========================================================================
  // Per-port pools, next-block table and release walk
  // ==========================================================================

  for (genvar p = 0; p < 3; p++) begin : g_pool
    logic        releasing;
    logic        walk_step;
    logic [5:0]  walk_block;
    logic [4:0]  walk_count;
    logic [5:0]  walk_tail;
    logic        link_write;
    logic [5:0]  link_from;
    logic [5:0]  link_to;
    logic [5:0]  next_block [64];
    logic [5:0]  walk_next;
    logic [63:0] freed;
    logic [63:0] taken;
    logic [1:0]  free_events;
    logic        reserve;
    logic        rc_taken;
    logic        rc_freed;

    assign releasing = release_valid && release_port == 2'(p);
    // The pipeline's reads take the lookup first and the walk waits a cycle
    assign walk_step      = walk_count != 5'd0 && !lookup_request[p];
    assign lookup_next[p] = next_block[lookup_request[p] ? lookup_block[p] : walk_block];
    assign walk_next      = lookup_next[p];

    // Next-block links come from the allocation of a following block, or from
    // appending a released chain behind the one still being walked.
    always_comb begin
      link_write = 1'b0;
      link_from  = frame_block;
      link_to    = allocated_block;
      if (allocate && frame_port == 2'(p) && frame_index != 9'd0) begin
        link_write = 1'b1;
      end
      if (releasing && release_count != 5'd0 && walk_count > {4'd0, walk_step}) begin
        link_write = 1'b1;
        link_from  = walk_tail;
        link_to    = release_head;
      end
    end

    for (genvar b = 0; b < 64; b++) begin : g_link
      logic link_clock;

      clock_gate u_gate (
        .clock       (clock),
        .enable      (link_write && link_from == 6'(b)),
        .scan_enable (scan_enable),
        .gated_clock (link_clock)
      );

      always_ff @(posedge link_clock or negedge reset_n) begin
        if (!reset_n) begin
          next_block[b] <= '0;
        end else begin
          next_block[b] <= link_to;
        end
      end
    end

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        walk_block <= '0;
        walk_count <= '0;
        walk_tail  <= '0;
      end else if (releasing && release_count != 5'd0) begin
        walk_tail <= release_tail;
        if (walk_count > {4'd0, walk_step}) begin
          walk_block <= walk_step ? walk_next : walk_block;
          walk_count <= walk_count - {4'd0, walk_step} + release_count;
        end else begin
          walk_block <= release_head;
          walk_count <= release_count;
        end
      end else if (walk_step) begin
        walk_block <= walk_next;
        walk_count <= walk_count - 5'd1;
      end
    end

    always_comb begin
      freed = 64'd0;
      taken = 64'd0;
      if (walk_step) begin
        freed[walk_block] = 1'b1;
      end
      if (free_valid[p]) begin
        freed[free_block[p]] = 1'b1;
      end
      if (allocate && frame_port == 2'(p)) begin
        taken[allocated_block] = 1'b1;
      end
    end

    assign free_events = {1'b0, walk_step} + {1'b0, free_valid[p]};
    assign reserve     = admit_tt && tag_port == 2'(p);
    assign rc_taken    = allocate && frame_port == 2'(p) && frame_class == 2'd1;
    assign rc_freed    = free_valid[p] && free_rc[p];

    // TT frames reserve their blocks in the count at the tag, RC frames take
    // them from it one at a time. The candidate is registered from the map,
    // so a block freed in cycle t can be taken from cycle t + 2 on.
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        free_map[p]        <= '1;
        free_count[p]      <= 7'd64;
        free_candidate[p]  <= '0;
        candidate_valid[p] <= 1'b1;
      end else begin
        free_map[p] <= (free_map[p] | freed) & ~taken;
        free_count[p] <= free_count[p] + {5'd0, free_events}
                       + ((releasing) ? {2'd0, release_unused} : 7'd0)
                       - (reserve ? {2'd0, tag_blocks} : 7'd0)
                       - {6'd0, rc_taken};
        candidate_valid[p] <= free_map[p] != 64'd0;
        for (int b = 63; b >= 0; b--) begin
          if (free_map[p][b]) begin
            free_candidate[p] <= 6'(b);
          end
        end
      end
    end

    // RC blocks of the port. A truncated RC chain leaves the count when it is
    // handed to the walk, ahead of its return to the free map.
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        rc_blocks[p] <= '0;
      end else begin
        rc_blocks[p] <= rc_blocks[p] + {5'd0, rc_taken} - {5'd0, rc_freed}
                      - ((releasing && release_rc) ? {1'd0, release_count} : 6'd0);
      end
    end

    // Sync entries
    logic [3:0] sync_taken;
    logic [3:0] sync_dropped;

    always_comb begin
      sync_taken   = 4'd0;
      sync_dropped = 4'd0;
      if (tag_seen && tag_sync && (admit_tt || admit_rc) && tag_port == 2'(p)) begin
        sync_taken[sync_candidate[p]] = 1'b1;
      end
      if (releasing && release_sync) begin
        sync_dropped[release_sync_tag] = 1'b1;
      end
    end

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        sync_used[p] <= '0;
      end else begin
        sync_used[p] <= (sync_used[p] & ~sync_release[p] & ~sync_dropped) | sync_taken;
      end
    end

    always_comb begin
      sync_candidate[p] = 2'd0;
      for (int t = 3; t >= 0; t--) begin
        if (!sync_used[p][t]) begin
          sync_candidate[p] = 2'(t);
        end
      end
    end
    assign sync_available[p] = sync_used[p] != 4'hF;

    for (genvar t = 0; t < 4; t++) begin : g_sync_entry
      logic entry_clock;

      clock_gate u_gate (
        .clock       (clock),
        .enable      (frame_end && storing && frame_sync && frame_port == 2'(p) && frame_sync_tag == 2'(t)),
        .scan_enable (scan_enable),
        .gated_clock (entry_clock)
      );

      always_ff @(posedge entry_clock or negedge reset_n) begin
        if (!reset_n) begin
          sync_clock[p][t]   <= '0;
          sync_arrival[p][t] <= '0;
        end else begin
          sync_clock[p][t]   <= stage_clock;
          sync_arrival[p][t] <= stage_arrival;
        end
      end
    end
  end

  // ==========================================================================
  // TT slots
  // ==========================================================================

  for (genvar p = 0; p < 3; p++) begin : g_slot_port
    for (genvar s = 0; s < 8; s++) begin : g_slot
      logic fill;
      logic slot_clock;

      assign fill = frame_end && storing && frame_class == 2'd0 && frame_port == 2'(p) && fill_slot == 3'(s);

      always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
          slot_valid[p][s] <= 1'b0;
        end else if (fill) begin
          slot_valid[p][s] <= 1'b1;
        end else if (take[p] && take_slot[p] == 3'(s)) begin
          slot_valid[p][s] <= 1'b0;
        end
      end

      clock_gate u_gate (
        .clock       (clock),
        .enable      (fill),
        .scan_enable (scan_enable),
        .gated_clock (slot_clock)
      );

      // The last word may take a new block, which is then the tail
      always_ff @(posedge slot_clock or negedge reset_n) begin
        if (!reset_n) begin
          slot_block[p][s]    <= '0;
          slot_tail[p][s]     <= '0;
          slot_length[p][s]   <= '0;
          slot_sync[p][s]     <= 1'b0;
          slot_sync_tag[p][s] <= '0;
        end else begin
          slot_block[p][s]    <= frame_first_block;
          slot_tail[p][s]     <= write_block;
          slot_length[p][s]   <= frame_length;
          slot_sync[p][s]     <= frame_sync;
          slot_sync_tag[p][s] <= frame_sync_tag;
        end
      end

      assign slot_full[p][s] = slot_valid[p][s];
    end

    assign take_block[p]    = slot_block[p][take_slot[p]];
    assign take_length[p]   = slot_length[p][take_slot[p]];
    assign take_sync[p]     = slot_sync[p][take_slot[p]];
    assign take_sync_tag[p] = slot_sync_tag[p][take_slot[p]];
  end

  // ==========================================================================
  // RC admission through the regulator
  // ==========================================================================

  logic [5:0]  pending_block;
  logic [10:0] pending_length;
  logic [7:0]  pending_link;
  logic        pending_sync;
  logic [1:0]  pending_sync_tag;

  assign admit_valid = frame_end && storing && !starve && frame_class == 2'd1;
  assign admit_link  = frame_link;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      enqueue_pending  <= 1'b0;
      enqueue_port     <= '0;
      pending_block    <= '0;
      pending_length   <= '0;
      pending_link     <= '0;
      pending_sync     <= 1'b0;
      pending_sync_tag <= '0;
    end else if (admit_valid) begin
      enqueue_pending  <= 1'b1;
      enqueue_port     <= frame_port;
      pending_block    <= frame_first_block;
      pending_length   <= frame_length;
      pending_link     <= frame_link;
      pending_sync     <= frame_sync;
      pending_sync_tag <= frame_sync_tag;
    end else if (eligible_valid) begin
      enqueue_pending <= 1'b0;
    end
  end

  // ==========================================================================
  // Departures
  // ==========================================================================

  // A frame's first-octet estimate, rounded up to 32 ns steps, less 2 steps
  // becomes its VL's last time. The successor's own start comes at least
  // 146 ns after it turns eligible, which covers the 16 ns error of each
  // estimate, so first octets at the pins are never closer than the bag.
  logic [7:0]  dispatched_link [3];
  logic [10:0] dispatched_bag  [3];
  logic        unblock         [3];
  logic [19:0] bound           [3];
  logic [7:0]  bound_link      [3];
  logic        bound_valid     [3];
  logic        update          [3];

  logic [1:0]  departure_port;
  logic [19:0] departure_time;
  logic [10:0] departure_bag;
  logic [19:0] departure_bound;
  logic [19:0] bound_ahead;
  logic        bound_future;

  assign departure_port  = departure_valid[1] ? 2'd1 : (departure_valid[2] ? 2'd2 : 2'd0);
  assign departure_time  = 20'((departure_start + 24'd15) >> 4) - 20'd2;
  assign departure_bag   = dispatched_bag[departure_port];
  assign departure_bound = departure_time + {4'd0, departure_bag, 5'd0} + {6'd0, departure_bag, 3'd0};
  assign bound_ahead     = departure_bound - interval_now;
  assign bound_future    = bound_ahead != 20'd0 && bound_ahead < 20'h80000;

  // ==========================================================================
  // RC queues, kept in arrival order with the oldest at index 0
  // ==========================================================================

  // Only the oldest queued frame of a VL is a head, and only heads are picked.
  // The head after a pick is found one cycle later, when the picked link is
  // registered. A frame enqueued in the pick cycle is compared with the picked
  // entry too, so it waits for that cycle and never becomes a second head.

  logic [19:0] enqueue_ahead;
  logic        enqueue_later;

  assign enqueue_ahead = bound[enqueue_port] - eligible_time;
  assign enqueue_later = enqueue_ahead != 20'd0 && enqueue_ahead < 20'h80000;

  for (genvar p = 0; p < 3; p++) begin : g_queue
    logic [INDEX_BITS:0]       count;
    logic                      enqueue;
    logic [INDEX_BITS:0]       position;
    logic [19:0]               queue_eligible [RC_QUEUE_DEPTH];
    logic [7:0]                queue_link     [RC_QUEUE_DEPTH];
    logic [10:0]               queue_bag      [RC_QUEUE_DEPTH];
    logic                      queue_restart  [RC_QUEUE_DEPTH];
    logic [RC_QUEUE_DEPTH-1:0] queue_blocked;
    logic [RC_QUEUE_DEPTH-1:0] same_link;
    logic [RC_QUEUE_DEPTH-1:0] same_pending;
    logic [RC_QUEUE_DEPTH-1:0] oldest_link;
    logic                      apply;
    logic                      enqueue_blocked;
    logic [19:0]               enqueue_eligible;
    logic                      enqueue_ready;
    logic [19:0]               target_eligible;
    logic                      target_ready;
    logic [19:0]               target_ahead;
    logic [19:0]               update_eligible;
    logic                      update_now;

    assign enqueue  = eligible_valid && enqueue_port == 2'(p);
    assign position = count - {{INDEX_BITS{1'b0}}, remove_valid[p]};

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        count <= '0;
      end else begin
        count <= count + {{INDEX_BITS{1'b0}}, enqueue} - {{INDEX_BITS{1'b0}}, remove_valid[p]};
      end
    end

    // An admitted frame still in the regulator already holds its place
    assign queue_count_full[p] = count + {{INDEX_BITS{1'b0}}, enqueue_pending && enqueue_port == 2'(p)}
                              >= (INDEX_BITS + 1)'(RC_QUEUE_DEPTH);

    // Link compares
    always_comb begin
      oldest_link = '0;
      for (int i = RC_QUEUE_DEPTH - 1; i >= 0; i--) begin
        same_link[i]    = queue_valid[p][i] && queue_link[i] == dispatched_link[p];
        same_pending[i] = queue_valid[p][i] && queue_link[i] == pending_link;
        if (same_link[i]) begin
          oldest_link = '0;
          oldest_link[i] = 1'b1;
        end
      end
    end

    // Frame picked: remember its link and bag until the next pick
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        dispatched_link[p] <= '0;
        dispatched_bag[p]  <= '0;
        unblock[p]         <= 1'b0;
      end else begin
        unblock[p] <= remove_valid[p];
        if (remove_valid[p]) begin
          dispatched_link[p] <= queue_link[remove_index[p]];
          dispatched_bag[p]  <= queue_bag[remove_index[p]];
        end
      end
    end

    // Frame departed: hold its bound and VL for the next frame of that VL on
    // the port, and have the regulator write the last time. The bound ends
    // when that frame is enqueued or is found queued in the cycle after the
    // departure, when the count reaches it, or at the port's next departure.
    // A pick of another VL keeps it, because the write may still wait behind
    // those of the other ports.
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        bound[p]             <= '0;
        bound_link[p]        <= '0;
        bound_valid[p]       <= 1'b0;
        update[p]            <= 1'b0;
        departure_request[p] <= 1'b0;
        departure_last[p]    <= '0;
      end else begin
        update[p] <= departure_valid[p];
        if (departure_valid[p]) begin
          bound[p]             <= departure_bound;
          bound_link[p]        <= dispatched_link[p];
          bound_valid[p]       <= bound_future;
          departure_request[p] <= 1'b1;
          departure_last[p]    <= departure_time;
        end else begin
          if ((enqueue && bound_link[p] == pending_link) || (update[p] && oldest_link != '0)
              || bound[p] == interval_now) begin
            bound_valid[p] <= 1'b0;
          end
          if (departure_grant[p]) begin
            departure_request[p] <= 1'b0;
          end
        end
      end
    end

    assign departure_link[p] = bound_link[p];

    // A frame enqueued after the departure of its predecessor takes the bound
    // here, because its own read may have come before the last-time write.
    // A frame admitted fresh follows a bag write and is exempt.
    assign apply            = bound_valid[p] && bound_link[p] == pending_link && !eligible_fresh;
    assign enqueue_blocked  = same_pending != '0;
    assign enqueue_eligible = (apply && enqueue_later) ? bound[p] : eligible_time;
    assign enqueue_ready    = eligible_now && !apply;

    // The successor already queued takes the bound in the cycle after the
    // departure. A ready entry may be older than half the counter range, so
    // only a waiting one is compared.
    always_comb begin
      target_eligible = '0;
      target_ready    = 1'b0;
      for (int i = 0; i < RC_QUEUE_DEPTH; i++) begin
        if (oldest_link[i]) begin
          target_eligible = queue_eligible[i];
          target_ready    = queue_ready[p][i];
        end
      end
    end

    assign target_ahead    = bound[p] - target_eligible;
    assign update_eligible = (target_ready || (target_ahead != 20'd0 && target_ahead < 20'h80000))
                           ? bound[p] : target_eligible;
    assign update_now      = update[p] && bound_valid[p];

    for (genvar i = 0; i < RC_QUEUE_DEPTH; i++) begin : g_entry
      logic        shift;
      logic        load;
      logic        target;
      logic        entry_clock;
      logic        eligible_clock;
      logic [19:0] eligible_word;
      logic [7:0]  link_word;
      logic [10:0] bag_word;
      logic        restart_word;

      if (i == (1 << INDEX_BITS) - 1) begin : g_top_shift
        assign shift = remove_valid[p];
      end else begin : g_shift
        assign shift = remove_valid[p] && remove_index[p] <= INDEX_BITS'(i);
      end
      assign load   = enqueue && position == (INDEX_BITS + 1)'(i);
      assign target = update_now && oldest_link[i] && !queue_restart[i];

      // An entry not eligible on arrival has an eligible time after now, and
      // the counter passes through it one step at a time
      always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
          queue_ready[p][i] <= 1'b0;
        end else if (load) begin
          queue_ready[p][i] <= enqueue_ready;
        end else if (shift) begin
          queue_ready[p][i] <= (i == RC_QUEUE_DEPTH - 1) ? 1'b0 : queue_ready[p][(i + 1) % RC_QUEUE_DEPTH];
        end else if (target) begin
          queue_ready[p][i] <= 1'b0;
        end else if (queue_eligible[i] == interval_now) begin
          queue_ready[p][i] <= 1'b1;
        end
      end

      always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
          queue_blocked[i] <= 1'b0;
        end else if (load) begin
          queue_blocked[i] <= enqueue_blocked;
        end else if (shift) begin
          queue_blocked[i] <= (i == RC_QUEUE_DEPTH - 1) ? 1'b0 : queue_blocked[(i + 1) % RC_QUEUE_DEPTH];
        end else if (unblock[p] && oldest_link[i]) begin
          queue_blocked[i] <= 1'b0;
        end
      end

      assign queue_head[p][i] = !queue_blocked[i];

      clock_gate u_gate (
        .clock       (clock),
        .enable      (shift || load),
        .scan_enable (scan_enable),
        .gated_clock (entry_clock)
      );

      // The eligible time has its own gate, because a departure also moves it
      clock_gate u_eligible_gate (
        .clock       (clock),
        .enable      (shift || load || target),
        .scan_enable (scan_enable),
        .gated_clock (eligible_clock)
      );

      if (i == RC_QUEUE_DEPTH - 1) begin : g_last
        always_ff @(posedge entry_clock or negedge reset_n) begin
          if (!reset_n) begin
            queue_length[p][i]   <= '0;
            queue_block[p][i]    <= '0;
            queue_sync[p][i]     <= 1'b0;
            queue_sync_tag[p][i] <= '0;
            link_word            <= '0;
            bag_word             <= '0;
            restart_word         <= 1'b0;
          end else begin
            queue_length[p][i]   <= pending_length;
            queue_block[p][i]    <= pending_block;
            queue_sync[p][i]     <= pending_sync;
            queue_sync_tag[p][i] <= pending_sync_tag;
            link_word            <= pending_link;
            bag_word             <= eligible_bag;
            restart_word         <= eligible_fresh;
          end
        end

        always_ff @(posedge eligible_clock or negedge reset_n) begin
          if (!reset_n) begin
            eligible_word <= '0;
          end else begin
            eligible_word <= (load || shift) ? enqueue_eligible : update_eligible;
          end
        end
      end else begin : g_inner
        always_ff @(posedge entry_clock or negedge reset_n) begin
          if (!reset_n) begin
            queue_length[p][i]   <= '0;
            queue_block[p][i]    <= '0;
            queue_sync[p][i]     <= 1'b0;
            queue_sync_tag[p][i] <= '0;
            link_word            <= '0;
            bag_word             <= '0;
            restart_word         <= 1'b0;
          end else begin
            queue_length[p][i]   <= load ? pending_length   : queue_length[p][i + 1];
            queue_block[p][i]    <= load ? pending_block    : queue_block[p][i + 1];
            queue_sync[p][i]     <= load ? pending_sync     : queue_sync[p][i + 1];
            queue_sync_tag[p][i] <= load ? pending_sync_tag : queue_sync_tag[p][i + 1];
            link_word            <= load ? pending_link     : queue_link[i + 1];
            bag_word             <= load ? eligible_bag     : queue_bag[i + 1];
            restart_word         <= load ? eligible_fresh   : queue_restart[i + 1];
          end
        end

        always_ff @(posedge eligible_clock or negedge reset_n) begin
          if (!reset_n) begin
            eligible_word <= '0;
          end else if (load) begin
            eligible_word <= enqueue_eligible;
          end else if (shift) begin
            eligible_word <= queue_eligible[i + 1];
          end else begin
            eligible_word <= update_eligible;
          end
        end
      end

      assign queue_valid[p][i]  = count > (INDEX_BITS + 1)'(i);
      assign queue_eligible[i]  = eligible_word;
      assign queue_link[i]      = link_word;
      assign queue_bag[i]       = bag_word;
      assign queue_restart[i]   = restart_word;
    end
  end

  // ==========================================================================
  // Management frame hold
  // ==========================================================================

  logic [31:0] management_words [15];
  logic [3:0]  management_count;
  logic        management_held;
  logic        management_sending;
  logic [3:0]  management_index;

  assign management_busy = management_held || management_sending || managing;

  for (genvar i = 0; i < 15; i++) begin : g_management_word
    logic        word_clock;
    logic [31:0] word;

    clock_gate u_gate (
      .clock       (clock),
      .enable      (data_seen && managing && frame_index == 9'(i)),
      .scan_enable (scan_enable),
      .gated_clock (word_clock)
    );

    always_ff @(posedge word_clock or negedge reset_n) begin
      if (!reset_n) begin
        word <= '0;
      end else begin
        word <= word_data;
      end
    end

    assign management_words[i] = word;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      management_count   <= '0;
      management_held    <= 1'b0;
      management_sending <= 1'b0;
      management_index   <= '0;
      manage_valid       <= 1'b0;
      manage_first       <= 1'b0;
      manage_last        <= 1'b0;
      manage_data        <= '0;
    end else begin
      if (frame_end && managing) begin
        management_held  <= 1'b1;
        management_count <= frame_words[3:0];
      end else if (management_held && manage_grant) begin
        management_held    <= 1'b0;
        management_sending <= 1'b1;
        management_index   <= '0;
      end else if (management_sending) begin
        management_index <= management_index + 4'd1;
        if (management_index == management_count - 4'd1) begin
          management_sending <= 1'b0;
        end
      end
      manage_valid <= management_sending;
      manage_first <= management_sending && management_index == 4'd0;
      manage_last  <= management_sending && management_index == management_count - 4'd1;
      manage_data  <= management_words[management_index];
    end
  end

  assign manage_request = management_held || (management_sending && management_index == 4'd0);

  // ==========================================================================
  // Drops and events
  // ==========================================================================

  for (genvar p = 0; p < 3; p++) begin : g_dropped
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        dropped[p] <= 1'b0;
      end else begin
        dropped[p] <= (tag_seen && !word_last && tag_legal && tag_class != 2'd2 && tag_port == 2'(p)
                    && !admit_tt && !admit_rc)
                   || (starve && frame_port == 2'(p));
      end
    end
  end

  // BAD_FRAME names the tag's port only for a TT or RC tag with a port 0 to 2
  logic [1:0] tag_event_port;
  logic [1:0] frame_event_port;
  logic [9:0] tag_reason;

  assign tag_event_port   = (tag_class[1] == 1'b0 && tag_port != 2'd3) ? tag_port : 2'd3;
  assign frame_event_port = (frame_class[1] == 1'b0) ? frame_port : 2'd3;

  always_comb begin
    if (tag_class == 2'd3) begin
      tag_reason = REASON_CLASS;
    end else if (tag_class != 2'd2 && tag_port == 2'd3) begin
      tag_reason = REASON_PORT;
    end else if (!tag_legal) begin
      tag_reason = REASON_LENGTH;
    end else begin
      tag_reason = REASON_FRAMING;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      event_valid  <= 1'b0;
      event_code   <= '0;
      event_port   <= '0;
      event_detail <= '0;
    end else begin
      event_valid  <= 1'b0;
      event_code   <= CODE_BAD_FRAME;
      event_port   <= 2'd3;
      event_detail <= REASON_FRAMING;
      if (lost_word) begin
        event_valid  <= 1'b1;
        event_detail <= REASON_CREDIT;
      end else if (tag_seen && !(tag_legal && !word_last)) begin
        event_valid  <= 1'b1;
        event_port   <= tag_event_port;
        event_detail <= tag_reason;
      end else if (tag_seen && tag_class == 2'd2 && management_busy) begin
        event_valid  <= 1'b1;
        event_code   <= CODE_MGMT_DROPPED;
        event_detail <= '0;
      end else if (frame_broken) begin
        event_valid <= 1'b1;
        event_port  <= frame_event_port;
      end else if (word_valid && !word_first && !receiving && !discarding) begin
        event_valid <= 1'b1;
      end else if (replace) begin
        event_valid  <= 1'b1;
        event_code   <= CODE_TT_REPLACED;
        event_port   <= frame_port;
        event_detail <= {7'd0, fill_slot};
      end
    end
  end

endmodule
