-- ============================================================================
-- preemption.m: 802.3br preemption sequence of one transmit port
-- ============================================================================

-- ============================================================================
-- Constants
-- ============================================================================

const
  VARIANT         : 0;
  RC_FRAMES       : 2;
  TT_FRAMES       : 5;
  TT_WORDS        : 15;
  GAP_MAX         : 45;
  SPACING_MIN     : 20;
  MINIMUM_OCTETS  : 60;
  MINIMUM_WORDS   : 15;
  FRAME_WORDS_MAX : 90;
  LENGTHS         : 4;
  FIRST_SMD       : 3;
  MODE_CHANGES    : 1;

-- Variants, each expected to fail:
--   1  a preempting port starts a frame that has no legal cut in time
--   2  the cut is placed one word later than the latest legal cut
--   3  a continuation resumes without its own fit check
--   4  the remainder is counted in whole words instead of octets
--   5  a continuation follows the present port mode, not the frame's own

-- ============================================================================
-- Types
-- ============================================================================

type
  length_index : 0..LENGTHS-1;
  rc_id        : 0..RC_FRAMES-1;
  rc_count     : 0..RC_FRAMES;
  tt_count     : 0..TT_FRAMES;
  frame_id     : 0..TT_FRAMES;
  word_index   : 0..FRAME_WORDS_MAX;
  octet_count  : 0..4*FRAME_WORDS_MAX;
  modulo4      : 0..3;
  due_range    : 0..GAP_MAX;
  quiet_range  : 0..3;

  symbol_kind  : enum { IDLE, PREAMBLE, SFD, SMD_S, SMD_C, DATA, FCS, MCRC };
  frame_class  : enum { TT, RC };

  -- One wire word (four octet times). The preamble word and the SFD or SMD word
  -- stand for the 8 octets that open every frame and fragment.
  symbol : record
    kind   : symbol_kind;
    index  : modulo4;
    count  : modulo4;
    class  : frame_class;
    frame  : frame_id;
    word   : word_index;
    octets : 1..4;
  end;

  express_phase : enum { X_IDLE, X_SFD, X_DATA, X_FCS };
  preempt_phase : enum { P_IDLE, P_SMD, P_DATA, P_CRC };
  line_state    : enum { R_IDLE, R_PREAMBLE, R_EXPRESS, R_FRAGMENT };

-- ============================================================================
-- State
-- ============================================================================

var
  -- schedule
  tt_known       : boolean;
  tt_due         : due_range;
  tt_left        : tt_count;
  tt_started     : tt_count;

  -- express MAC
  x_phase        : express_phase;
  x_frame        : frame_id;
  x_word         : word_index;

  -- RC queue and port control
  rc_length      : array [rc_id] of length_index;
  rc_arrived     : rc_count;
  rc_started     : rc_count;
  preempting     : boolean;
  mode_changes   : 0..MODE_CHANGES;

  -- preemptable MAC
  p_phase        : preempt_phase;
  p_open         : boolean;
  p_frame        : rc_id;
  p_express      : boolean;
  p_continuation : boolean;
  p_word         : word_index;
  p_end          : word_index;
  p_smd          : modulo4;
  p_count        : modulo4;
  smd_next       : modulo4;

  -- wire
  wire           : symbol;
  quiet          : quiet_range;

  -- MAC merge receive side
  r_line         : line_state;
  r_open         : boolean;
  r_frame        : rc_id;
  r_smd          : modulo4;
  r_count        : modulo4;
  r_fragments    : 0..7;
  r_word         : word_index;
  r_fragment     : 0..MINIMUM_OCTETS;
  r_class        : frame_class;
  r_express      : frame_id;
  r_express_word : word_index;
  r_rc_done      : rc_count;
  r_tt_done      : tt_count;
  r_smd_seen     : boolean;
  r_smd_last     : modulo4;

-- ============================================================================
-- Frame lengths
-- ============================================================================

-- Lengths around the cut limits: no cut (60), one cut exactly at the remainder
-- limit (120), a partial last word (123), and up to six fragments (360).
function length_octets(index : length_index) : octet_count;
begin
  switch index
    case 0: return 60;
    case 1: return 120;
    case 2: return 123;
  else
    return 360;
  endswitch;
end;

function words_of(octets : octet_count) : word_index;
begin
  return (octets + 3) / 4;
end;

function octets_in_word(octets : octet_count; word : word_index) : 1..4;
begin
  if octets - 4 * word >= 4 then
    return 4;
  endif;
  return octets - 4 * word;
end;

-- ============================================================================
-- Gap fit and cut point
-- ============================================================================

-- Returns the word at which the fragment starting at word start must end, or
-- -1 when it may not start now. A fragment of k words occupies k + 3 words on
-- the wire and 3 more of gap, so the TT preamble at tt_due needs k <= tt_due - 6.
function plan_end(start : word_index; octets : octet_count; express : boolean) : -1..FRAME_WORDS_MAX;
var
  total  : word_index;
  latest : -FRAME_WORDS_MAX..2*FRAME_WORDS_MAX;
  room   : -FRAME_WORDS_MAX..FRAME_WORDS_MAX;
begin
  total := words_of(octets);

  -- whole remainder fits
  if !tt_known then
    return total;
  endif;
  if (total - start) + 6 <= tt_due then
    return total;
  endif;
  if express then
    return -1;
  endif;

  -- latest legal cut
  if VARIANT = 2 then
    latest := start + tt_due - 5;
  else
    latest := start + tt_due - 6;
  endif;
  if VARIANT = 4 then
    room := total - MINIMUM_WORDS;
  else
    room := (octets - MINIMUM_OCTETS) / 4;
  endif;
  if latest > room then
    latest := room;
  endif;
  if latest - start >= MINIMUM_WORDS then
    return latest;
  endif;
  return -1;
end;

-- Cut used when a variant starts a fragment that has no legal cut in time.
function forced_end(start : word_index; octets : octet_count) : word_index;
var
  room : -FRAME_WORDS_MAX..FRAME_WORDS_MAX;
begin
  room := (octets - MINIMUM_OCTETS) / 4;
  if room - start >= MINIMUM_WORDS then
    return room;
  endif;
  return words_of(octets);
end;

-- ============================================================================
-- Receiver
-- ============================================================================

procedure receive(s : symbol; gap : quiet_range);
begin
  switch r_line
    case R_IDLE:
      switch s.kind
        case IDLE:
        case PREAMBLE:
          if gap < 3 then
            error "interframe gap under 12 octets";
          endif;
          r_line := R_PREAMBLE;
      else
        error "symbol outside a frame";
      endswitch;

    case R_PREAMBLE:
      switch s.kind
        case SFD:
          r_line := R_EXPRESS;
          r_express_word := 0;

        case SMD_S:
          if r_open then
            error "SMD-S while a preempted frame is open";
          endif;
          if r_smd_seen & s.index != (r_smd_last + 1) % 4 then
            error "SMD-S index out of order";
          endif;
          r_open := true;
          r_fragments := 1;
          r_frame := r_rc_done;
          r_smd := s.index;
          r_count := 0;
          r_word := 0;
          r_fragment := 0;
          r_line := R_FRAGMENT;

        case SMD_C:
          if !r_open then
            error "continuation without a start";
          endif;
          if s.index != r_smd then
            error "SMD-C index differs from the frame's SMD-S";
          endif;
          if s.count != r_count then
            error "fragment count out of order";
          endif;
          r_fragments := r_fragments + 1;
          r_fragment := 0;
          r_line := R_FRAGMENT;
      else
        error "preamble not followed by SFD or SMD";
      endswitch;

    case R_EXPRESS:
      switch s.kind
        case DATA:
          if r_express_word = 0 then
            if s.class = TT & s.frame != r_tt_done then
              error "TT frame out of order";
            endif;
            if s.class = RC & (s.frame != r_rc_done | r_open) then
              error "express RC frame out of order";
            endif;
            r_class := s.class;
            r_express := s.frame;
          endif;
          if s.class != r_class | s.frame != r_express | s.word != r_express_word then
            error "express frame data differs from the frame sent";
          endif;
          r_express_word := r_express_word + 1;

        case FCS:
          if r_express_word = 0 then
            error "express frame without data";
          endif;
          if r_class = TT then
            if r_express_word != TT_WORDS then
              error "TT frame length differs";
            endif;
            r_tt_done := r_tt_done + 1;
          else
            if r_express_word != words_of(length_octets(rc_length[r_express])) then
              error "express RC frame length differs";
            endif;
            r_rc_done := r_rc_done + 1;
          endif;
          undefine r_class;
          undefine r_express;
          undefine r_express_word;
          r_line := R_IDLE;

        case MCRC:
          error "mCRC ends an express frame";
      else
        error "express frame broken";
      endswitch;

    case R_FRAGMENT:
      switch s.kind
        case DATA:
          if s.class != RC | s.frame != r_frame | s.word != r_word then
            error "reassembled data differs from the frame sent";
          endif;
          r_word := r_word + 1;
          if r_fragment + s.octets >= MINIMUM_OCTETS then
            r_fragment := MINIMUM_OCTETS;
          else
            r_fragment := r_fragment + s.octets;
          endif;

        case MCRC:
          if r_fragment < MINIMUM_OCTETS then
            error "non-final fragment under 60 octets";
          endif;
          r_count := (r_count + 1) % 4;
          undefine r_fragment;
          r_line := R_IDLE;

        case FCS:
          if r_fragment < MINIMUM_OCTETS then
            error "final fragment under 60 octets";
          endif;
          if r_word != words_of(length_octets(rc_length[r_frame])) then
            error "reassembled frame length differs";
          endif;
          r_rc_done := r_rc_done + 1;
          r_smd_seen := true;
          r_smd_last := r_smd;
          r_open := false;
          undefine r_fragments;
          undefine r_frame;
          undefine r_smd;
          undefine r_count;
          undefine r_word;
          undefine r_fragment;
          r_line := R_IDLE;

        case PREAMBLE:
          error "express frame inside a fragment";
      else
        error "fragment broken";
      endswitch;
  endswitch;
end;

-- ============================================================================
-- Initial state
-- ============================================================================

procedure initialize(mode : boolean);
begin
  tt_known := false;
  undefine tt_due;
  tt_left := TT_FRAMES;
  tt_started := 0;

  x_phase := X_IDLE;
  undefine x_frame;
  undefine x_word;

  undefine rc_length;
  rc_arrived := 0;
  rc_started := 0;
  preempting := mode;
  mode_changes := 0;

  p_phase := P_IDLE;
  p_open := false;
  undefine p_frame;
  undefine p_express;
  undefine p_continuation;
  undefine p_word;
  undefine p_end;
  undefine p_smd;
  undefine p_count;
  smd_next := FIRST_SMD;

  undefine wire;
  wire.kind := IDLE;
  quiet := 3;

  r_line := R_IDLE;
  r_open := false;
  undefine r_frame;
  undefine r_smd;
  undefine r_count;
  undefine r_fragments;
  undefine r_word;
  undefine r_fragment;
  undefine r_class;
  undefine r_express;
  undefine r_express_word;
  r_rc_done := 0;
  r_tt_done := 0;
  r_smd_seen := false;
  undefine r_smd_last;
end;

ruleset mode : boolean do
  startstate "port mode"
    initialize(mode);
  end;
end;

-- ============================================================================
-- Environment
-- ============================================================================

function finished() : boolean;
begin
  return tt_left = 0 & !tt_known & x_phase = X_IDLE & rc_arrived = RC_FRAMES
       & r_rc_done = RC_FRAMES & r_tt_done = TT_FRAMES & r_line = R_IDLE;
end;

-- The next trigger is known to gap fit from the moment the previous TT frame
-- starts, as the sequencer holds the next entry in registers.
ruleset distance : due_range do
  rule "next trigger"
    !tt_known & tt_left > 0 & (tt_left = TT_FRAMES | distance >= SPACING_MIN)
  ==>
  begin
    tt_known := true;
    tt_due := distance;
    tt_left := tt_left - 1;
  end;
end;

ruleset length : length_index do
  rule "RC frame eligible"
    rc_arrived < RC_FRAMES
  ==>
  begin
    rc_length[rc_arrived] := length;
    rc_arrived := rc_arrived + 1;
  end;
end;

rule "port mode written"
  mode_changes < MODE_CHANGES
==>
begin
  preempting := !preempting;
  mode_changes := mode_changes + 1;
end;

rule "restart"
  finished()
==>
begin
  initialize(false);
end;

-- ============================================================================
-- One word time on the wire
-- ============================================================================

rule "word time"
  !finished() & !(!tt_known & tt_left > 0)
==>
var
  x_out    : symbol;
  p_out    : symbol;
  octets   : octet_count;
  plan     : -1..FRAME_WORDS_MAX;
  tt_start : boolean;
  express  : boolean;
  gap      : quiet_range;
begin
  undefine x_out;
  undefine p_out;
  x_out.kind := IDLE;
  p_out.kind := IDLE;
  tt_start := false;

  -- express MAC, started by the TT start strobe
  switch x_phase
    case X_IDLE:
      if tt_known & tt_due = 0 then
        tt_start := true;
        x_out.kind := PREAMBLE;
        x_frame := tt_started;
        tt_started := tt_started + 1;
        tt_known := false;
        undefine tt_due;
        x_phase := X_SFD;
      endif;

    case X_SFD:
      x_out.kind := SFD;
      x_word := 0;
      x_phase := X_DATA;

    case X_DATA:
      x_out.kind := DATA;
      x_out.class := TT;
      x_out.frame := x_frame;
      x_out.word := x_word;
      x_out.octets := 4;
      x_word := x_word + 1;
      if x_word = TT_WORDS then
        x_phase := X_FCS;
      endif;

    case X_FCS:
      x_out.kind := FCS;
      undefine x_frame;
      undefine x_word;
      x_phase := X_IDLE;
  endswitch;

  -- preemptable MAC
  switch p_phase
    case P_IDLE:
      if quiet = 3 & x_phase = X_IDLE & !tt_start then

        -- continuation of the open frame
        if p_open then
          octets := length_octets(rc_length[p_frame]);
          express := p_express;
          if VARIANT = 5 then
            express := !preempting;
          endif;
          plan := plan_end(p_word, octets, express);
          if plan = -1 & VARIANT = 3 then
            plan := forced_end(p_word, octets);
          endif;
          if plan != -1 then
            p_out.kind := PREAMBLE;
            p_express := express;
            p_continuation := true;
            p_end := plan;
            p_phase := P_SMD;
          endif;

        -- oldest eligible frame
        elsif rc_started < rc_arrived then
          octets := length_octets(rc_length[rc_started]);
          plan := plan_end(0, octets, !preempting);
          if plan = -1 & VARIANT = 1 & preempting then
            plan := forced_end(0, octets);
          endif;
          if plan != -1 then
            p_out.kind := PREAMBLE;
            p_open := true;
            p_frame := rc_started;
            rc_started := rc_started + 1;
            p_express := !preempting;
            p_continuation := false;
            p_word := 0;
            p_end := plan;
            p_count := 0;
            if preempting then
              p_smd := smd_next;
              smd_next := (smd_next + 1) % 4;
            endif;
            p_phase := P_SMD;
          endif;
        endif;
      endif;

    case P_SMD:
      if p_express then
        p_out.kind := SFD;
      elsif p_continuation then
        p_out.kind := SMD_C;
        p_out.index := p_smd;
        p_out.count := p_count;
      else
        p_out.kind := SMD_S;
        p_out.index := p_smd;
      endif;
      p_phase := P_DATA;

    case P_DATA:
      p_out.kind := DATA;
      p_out.class := RC;
      p_out.frame := p_frame;
      p_out.word := p_word;
      p_out.octets := octets_in_word(length_octets(rc_length[p_frame]), p_word);
      p_word := p_word + 1;
      if p_word = p_end then
        p_phase := P_CRC;
      endif;

    case P_CRC:
      if p_word = words_of(length_octets(rc_length[p_frame])) then
        p_out.kind := FCS;
        p_open := false;
        undefine p_frame;
        undefine p_express;
        undefine p_word;
        undefine p_smd;
        undefine p_count;
      else
        p_out.kind := MCRC;
        p_count := (p_count + 1) % 4;
      endif;
      undefine p_continuation;
      undefine p_end;
      p_phase := P_IDLE;
  endswitch;

  -- ownership and TT start time
  if tt_start & p_out.kind != IDLE then
    error "TT frame start blocked by a preemptable fragment";
  endif;
  if tt_start & quiet < 3 then
    error "TT frame starts inside the interframe gap";
  endif;
  if x_out.kind != IDLE & p_out.kind != IDLE then
    error "two frames on the wire";
  endif;

  -- wire and receiver
  if x_out.kind != IDLE then
    wire := x_out;
  else
    wire := p_out;
  endif;
  gap := quiet;
  if wire.kind = IDLE then
    if quiet < 3 then
      quiet := quiet + 1;
    endif;
  else
    quiet := 0;
  endif;
  receive(wire, gap);

  -- trigger countdown
  if tt_known then
    tt_due := tt_due - 1;
  endif;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one preempted frame open at a time"
  p_open -> rc_started = p_frame + 1;

invariant "hold port frames leave whole"
  (p_phase != P_IDLE & p_express) -> p_end = words_of(length_octets(rc_length[p_frame]));

cover "fragment count wraps to 0 on the fifth continuation"
  r_line = R_FRAGMENT & r_fragments = 6;

cover "TT frame between two fragments"
  r_line = R_EXPRESS & r_open & r_express_word > 0 & r_class = TT;

cover "first fragment cut at the remainder limit of a 120-octet frame"
  p_phase = P_CRC & p_open & !p_express & p_word = 15 & rc_length[p_frame] = 1;

cover "hold port sends a 123-octet frame whole"
  p_phase = P_DATA & p_open & p_express & p_word = 30;

liveness "every frame is delivered"
  finished();
