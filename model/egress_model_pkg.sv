// ============================================================================
// egress_model_pkg.sv: transaction-level reference model of the dispatcher
// ============================================================================

`timescale 1ns / 1ps

package egress_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  localparam int PORTS                 = 12;
  localparam int PARTITIONS            = 4;
  localparam int PORTS_PER_PARTITION   = 3;

  // Arrays of queues are sized to a power of two, because Verilator 5.046
  // corrupts queue elements of unpacked arrays of other sizes.
  localparam int QUEUE_PORTS           = 16;
  localparam int SLOTS                 = 8;
  localparam int BLOCKS_PER_PORT       = 64;
  localparam int BLOCK_WORDS           = 16;
  localparam int RC_BLOCK_LIMIT        = 40;
  localparam int QUEUE_DEPTH_MIN       = 8;
  localparam int QUEUE_DEPTH_MAX       = 32;
  localparam int INPUT_FIFO_WORDS      = 16;
  localparam int CREDIT_FIRST_EDGE     = 4;
  localparam int CREDIT_LAST_EDGE      = 32;
  localparam int MONITOR_CREDIT        = 32;
  localparam int EVENT_QUEUE_DEPTH     = 8;
  localparam int DEFAULT_CLUSTER       = 10000;
  // The cutoff covers the longest occupancy that gap fit can commit before a
  // request is accepted (queued line time, RC start, a 1538-octet frame with
  // preamble and gap, the correction guard) and the 16-tick prefetch chain,
  // rounded up to a hundred ticks.
  localparam int MODE_CUTOFF_TICKS     = 1400;
  localparam int SLEW_SPACING_CYCLES   = 256;
  localparam int REGULATOR_UNIT        = 128;
  localparam int TT_LATENCY_MAX_CYCLES = 14;
  localparam real TT_LATENCY_MIN_NS    = 100.0;
  localparam real QUIET_START_NS       = 60.0;
  localparam real RC_START_NS          = 320.0;
  localparam real OCTET_NS             = 8.0;
  localparam real TT_JITTER_MAX_NS     = 20.0;
  localparam real RESIDENCE_TOLERANCE  = 40.0;
  localparam int MIN_GAP_OCTETS        = 12;
  localparam real TICK_NS              = 10.0;
  localparam real PLANNED_RC_START_NS  = 186.0;
  localparam real PLANNED_TT_START_NS  = 136.0;
  localparam real FIT_MARGIN_NS        = 16.0;
  localparam int FRAME_EXTRA_OCTETS    = 12;
  localparam int GUARD_SPAN_TICKS      = 256;
  localparam int DISTANCE_MAX_TICKS    = 4095;
  localparam int MIN_FRAGMENT_OCTETS   = 60;
  localparam real ORDER_WINDOW_NS      = 400.0;
  localparam real MODE_WINDOW_NS       = 500.0;
  // An enable landing fewer cycles than this before a boundary may start its
  // port at that boundary or at the next one. The window is widened by the
  // lag of a real landing behind the bench's estimate.
  localparam int ENABLE_ARM_CYCLES     = 7;
  localparam int ENABLE_LAND_LAG       = 6;

  // Frame classes of the tag word
  localparam int CLASS_TT         = 0;
  localparam int CLASS_RC         = 1;
  localparam int CLASS_MANAGEMENT = 2;
  localparam int CLASS_RESERVED   = 3;

  // Burst kinds of the port log
  localparam int BURST_EXPRESS      = 0;
  localparam int BURST_WHOLE        = 1;
  localparam int BURST_FIRST        = 2;
  localparam int BURST_CONTINUATION = 3;

  // Diagnostic codes
  localparam int CODE_TT_MISSING    = 1;
  localparam int CODE_BAD_FRAME     = 2;
  localparam int CODE_WRITE_REFUSED = 3;
  localparam int CODE_MGMT_DROPPED  = 4;
  localparam int CODE_MODE_SWITCHED = 5;
  localparam int CODE_TT_REPLACED   = 6;

  // Refusal details
  localparam int REFUSED_ACTIVE_HALF  = 1;
  localparam int REFUSED_PENDING_HALF = 2;
  localparam int REFUSED_UNKNOWN      = 3;
  localparam int REFUSED_MODE_PENDING = 4;
  localparam int REFUSED_SHORT_CLUSTER = 5;

  // Bad frame reasons
  localparam int BAD_CLASS   = 1;
  localparam int BAD_PORT    = 2;
  localparam int BAD_LENGTH  = 3;
  localparam int BAD_FRAMING = 4;
  localparam int BAD_CREDIT  = 5;

  // Diagnostic sources other than a global port
  localparam int SOURCE_TOP       = 8'hFF;
  localparam int SOURCE_PARTITION = 8'hF0;

  // Counters of the port monitor
  localparam int COUNT_TT_SENT   = 0;
  localparam int COUNT_RC_SENT   = 1;
  localparam int COUNT_DROPPED   = 2;
  localparam int COUNT_TT_MISSED = 3;

  // Top registers
  localparam int REG_CLUSTER_LENGTH = 16'h0000;
  localparam int REG_CORRECTION     = 16'h0001;
  localparam int REG_MODE_REQUEST   = 16'h0002;
  localparam int REG_STATUS_PERIOD  = 16'h0003;
  localparam int TARGET_TOP         = 4;

  typedef byte unsigned octet_queue_t[$];

  typedef struct {
    int        opcode;
    int        target;
    int        address;
    bit [63:0] data;
    bit        free_outcome;
  } config_record_t;

  // ==========================================================================
  // Error accounting
  // ==========================================================================

  int unsigned error_count;
  int unsigned check_count;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 60)
      $display("[%0.1f ns] ERROR %s", $realtime, message);
  endfunction

  function automatic void check(bit condition, string message);
    check_count++;
    if (!condition)
      fail(message);
  endfunction

  // ==========================================================================
  // Correction guard of gap fit
  // ==========================================================================

  // One tick for every started 256 ticks of the distance from the sample to
  // the trigger, which is saturated at 4,095 ticks
  function automatic int correction_guard_ticks(int distance);
    if (distance <= 0)
      return 0;
    if (distance > DISTANCE_MAX_TICKS)
      distance = DISTANCE_MAX_TICKS;
    return (distance + GUARD_SPAN_TICKS - 1) / GUARD_SPAN_TICKS;
  endfunction

  // Longest frame or first fragment, in frame octets, that gap fit starts on
  // an idle port sampled the given distance ahead of the trigger. The extra
  // octets are the preamble with SFD or SMD and the FCS or mCRC.
  function automatic int idle_fit_octets(int distance);
    real window_ns = distance * TICK_NS + PLANNED_TT_START_NS - PLANNED_RC_START_NS - FIT_MARGIN_NS
                     - correction_guard_ticks(distance) * TICK_NS;
    return int'($floor(window_ns / OCTET_NS)) - MIN_GAP_OCTETS - FRAME_EXTRA_OCTETS;
  endfunction

  // ==========================================================================
  // Pseudo-random source
  // ==========================================================================

  // The bench draws its own numbers so that a seed gives the same traffic on
  // every simulator and on netlists, whose $urandom state differs.
  class random_source;
    bit [31:0] state;

    function new(int unsigned seed);
      state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      return next() % limit;
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      return low + next() % (high - low + 1);
    endfunction
  endclass

  // ==========================================================================
  // CRC-32 and wire codes
  // ==========================================================================

  function automatic bit [31:0] crc32_update(bit [31:0] crc, byte unsigned value);
    crc ^= {24'h0, value};
    for (int i = 0; i < 8; i++)
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    return crc;
  endfunction

  function automatic bit [31:0] crc32(octet_queue_t data);
    bit [31:0] crc = 32'hFFFF_FFFF;
    foreach (data[i])
      crc = crc32_update(crc, data[i]);
    return ~crc;
  endfunction

  function automatic bit [31:0] trailer_value(octet_queue_t trailer);
    return {trailer[3], trailer[2], trailer[1], trailer[0]};
  endfunction

  function automatic byte unsigned smd_start_code(int index);
    case (index & 3)
      0: return 8'hE6;
      1: return 8'h4C;
      2: return 8'h7F;
      default: return 8'hB3;
    endcase
  endfunction

  function automatic byte unsigned smd_continuation_code(int index);
    case (index & 3)
      0: return 8'h61;
      1: return 8'h52;
      2: return 8'h9E;
      default: return 8'h2A;
    endcase
  endfunction

  function automatic int code_index(byte unsigned value, bit continuation);
    for (int i = 0; i < 4; i++)
      if (value == (continuation ? smd_continuation_code(i) : smd_start_code(i)))
        return i;
    return -1;
  endfunction

  // ==========================================================================
  // Frames and configuration words
  // ==========================================================================

  class frame_item;
    int unsigned   id;
    int            kind;
    int            port;
    int            vl;
    int            slot;
    bit            sync;
    int            length;
    octet_queue_t  octets;
    bit [31:0]     words[$];
    bit            tag_first[$];
    bit            tag_last[$];
    longint unsigned clock_in;
    int            stream;
    config_record_t records[$];
    bit            malformed;
    int            bad_source;
    int            bad_reason;

    // Ingress times and fate
    real           tag_time;
    real           last_time;
    bit            accepted;
    bit            drop_certain;
    bit            drop_possible;
    bit            delivered;
    bit            wire_started;
    bit            fate_free;
    real           eligible_ns;
    real           departure_ns;
    real           trigger_ns;
    real           trigger_tolerance_ns;
    real           trigger_later_ns;
    longint        trigger_entry;
    real           spacing_ns;
    bit            spacing_known;
    int            blocks;
    int            fragments;
    real           clock_error_ns;
    bit            clock_checked;

    function new();
      slot = -1;
      vl = 0;
    endfunction

    function string describe();
      return $sformatf("frame %0d (%s port %0d vl %0d slot %0d len %0d%s)", id,
                       kind == CLASS_TT ? "TT" : kind == CLASS_RC ? "RC" : "other",
                       port, vl, slot, length, sync ? " sync" : "");
    endfunction
  endclass

  function automatic int frame_blocks(int length);
    int words = (length + 3) / 4;
    return (words + BLOCK_WORDS - 1) / BLOCK_WORDS;
  endfunction

  function automatic bit [31:0] tag_word(int kind, int local_port, bit sync, int length, int vl);
    return {kind[1:0], local_port[1:0], sync, length[10:0], 8'h00, vl[7:0]};
  endfunction

  function automatic bit [63:0] schedule_entry(bit valid, bit last, int tick, int slot);
    return {valid, last, tick[19:0], slot[2:0], 39'h0};
  endfunction

  function automatic bit [31:0] record_word(int opcode, int target, int address);
    return {opcode[3:0], target[3:0], 8'h00, address[15:0]};
  endfunction

  // Expected diagnostic, matched against the monitoring stream
  class expected_event;
    int  code;
    int  source;
    int  detail;
    real earliest;
    real latest;
    bit  optional;
    bit  matched;

    function string describe();
      return $sformatf("code %0d source %0d detail %0d in %0.0f..%0.0f ns", code, source, detail,
                       earliest, latest);
    endfunction
  endclass

  // Counter event for the status frames
  class counter_event;
    real earliest;
    real latest;
    bit  optional;
  endclass

  // Frame or fragment as it left a port
  class observed_frame;
    int           port;
    octet_queue_t octets;
    bit           preemptable;
    int           smd_index;
    int           fragments;
    real          first_octet_ns;
    real          end_ns;
  endclass

  `include "egress_port_observer.svh"
  `include "egress_scoreboard.svh"
  `include "egress_line_account.svh"

endpackage
