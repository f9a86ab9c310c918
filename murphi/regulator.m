-- ============================================================================
-- regulator.m: RC regulator with admissions, departures and scrub
-- ============================================================================

-- ============================================================================
-- Constants
-- ============================================================================

const
  VARIANT    : 0;
  BAG_MAX    : 2;
  MODULUS    : 8;
  OFFSET     : 6;
  TIME_MAX   : 4;
  SPACING    : 8;
  DISPATCH   : 6;
  QUEUE_MAX  : 2;
  WRITE_MAX  : 2;

-- Variants, each expected to fail:
--   VARIANT 1   no stall of a configuration write behind an admission
--   VARIANT 3   interval also required across a configuration write
--   VARIANT 4   no departure bound at enqueue, only the last-time write
--   VARIANT 5   no update of the queued successor at a departure
--   VARIANT 6   scrub sets fresh, taken as a restart
--   VARIANT 7   scrub write kept after a departure write
--   SPACING 1   admissions in consecutive cycles, without a bypass
--   TIME_MAX 8  a VL idle for more than half the time counter range

-- ============================================================================
-- Types
-- ============================================================================

type
  bag_range  : 1..BAG_MAX;
  time_reg   : 0..MODULUS-1;
  true_time  : 0..TIME_MAX+1+2*BAG_MAX;
  now_range  : 0..TIME_MAX;
  wide_time  : 0..4*MODULUS;
  queue_size : 0..QUEUE_MAX;
  queue_slot : 0..QUEUE_MAX-1;

  -- old: last lies 2^17 to 2^19 - 1 steps in the past, with last undefined
  entry : record
    fresh : boolean;
    old   : boolean;
    last  : time_reg;
  end;

  -- exempt: reference, a bag write of the VL landed since the previous read
  descriptor : record
    eligible : time_reg;
    ready    : boolean;
    restart  : boolean;
    exempt   : boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

-- The model follows one VL on one port. Departures and configuration writes
-- of other VLs only take the SRAM port and the port register.

var
  -- interval SRAM entry of the VL, its bag and time in steps
  memory         : entry;
  bag            : bag_range;
  now            : time_reg;

  -- admission pipeline: read, data out, compute, write-back and enqueue
  read_valid     : boolean;
  out_valid      : boolean;
  out_data       : entry;
  out_last       : true_time;
  out_stale      : boolean;
  out_exempt     : boolean;
  compute_valid  : boolean;
  compute_data   : entry;
  compute_last   : true_time;
  compute_stale  : boolean;
  compute_exempt : boolean;
  write_valid    : boolean;
  write_eligible : time_reg;
  write_now      : boolean;
  write_fresh    : boolean;
  write_true     : true_time;
  write_stale    : boolean;
  write_exempt   : boolean;
  since          : 1..SPACING;

  -- RC queue of the VL, oldest at index 0
  count          : queue_size;
  queue          : array [queue_slot] of descriptor;

  -- port register of the last departure and its pending last-time write
  own_departure  : boolean;
  bound          : time_reg;
  bound_valid    : boolean;
  update         : boolean;
  write_pending  : boolean;
  pending_own    : boolean;
  pending_last   : time_reg;
  pending_true   : true_time;
  pending_wait   : 0..WRITE_MAX;
  since_dispatch : 1..DISPATCH;

  -- scrub of the entry: read, data out, then write
  scrub_read     : boolean;
  scrub_data     : boolean;
  scrub_found    : boolean;

  -- configuration write, of this VL or another
  config_valid   : boolean;
  config_own     : boolean;

  -- reference values
  true_now       : now_range;
  true_last      : true_time;
  true_bound     : true_time;
  has_bound      : boolean;
  restart        : boolean;
  configured     : boolean;

-- ============================================================================
-- Time arithmetic
-- ============================================================================

function modular_max(a : time_reg; b : time_reg) : time_reg;
begin
  if (b + MODULUS - a) % MODULUS < MODULUS / 2 then
    return b;
  endif;
  return a;
end;

-- a is later than b within half the counter range
function later(a : time_reg; b : time_reg) : boolean;
begin
  return a != b & (a + MODULUS - b) % MODULUS < MODULUS / 2;
end;

-- ============================================================================
-- Initial state
-- ============================================================================

-- The entry starts configured (fresh), because the SRAM is not reset and an
-- entry must be written before its VL carries frames, or idle, with its last
-- departure long past and fresh long cleared.
ruleset initial_bag : bag_range; idle : boolean do
  startstate "configured or idle entry"
    memory.fresh := !idle;
    memory.old := idle;
    if idle then
      undefine memory.last;
    else
      memory.last := 0;
    endif;
    bag := initial_bag;
    now := OFFSET;

    read_valid := false;
    out_valid := false;
    undefine out_data;
    undefine out_last;
    undefine out_stale;
    undefine out_exempt;
    compute_valid := false;
    undefine compute_data;
    undefine compute_last;
    undefine compute_stale;
    undefine compute_exempt;
    write_valid := false;
    undefine write_eligible;
    undefine write_now;
    undefine write_fresh;
    undefine write_true;
    undefine write_stale;
    undefine write_exempt;
    since := SPACING;

    count := 0;
    undefine queue;

    own_departure := false;
    undefine bound;
    bound_valid := false;
    update := false;
    write_pending := false;
    undefine pending_own;
    undefine pending_last;
    undefine pending_true;
    undefine pending_wait;
    since_dispatch := DISPATCH;

    scrub_read := false;
    scrub_data := false;
    undefine scrub_found;

    config_valid := false;
    undefine config_own;

    true_now := 0;
    undefine true_last;
    undefine true_bound;
    has_bound := false;
    restart := !idle;
    configured := !idle;
  end;
end;

-- ============================================================================
-- One clk_core cycle
-- ============================================================================

-- admit: an admission of this VL. request: 0 none, 1 a bag write of
-- this VL, 2 one of another VL. dispatch: 0 none, 1 the oldest queued frame
-- of this VL, 2 a frame of another VL. A departing frame's first-octet time
-- lies ahead steps after now. scrub: a scrub read of the entry, in any cycle
-- in which the RTL's scrub may start, at any distance from the last one.
ruleset admit : boolean; request : 0..2; tick : boolean; dispatch : 0..2; ahead : 0..1;
        scrub : boolean do
  rule "cycle"
    (!admit | (since >= SPACING & count + (read_valid ? 1 : 0) + (out_valid ? 1 : 0)
                                  + (compute_valid ? 1 : 0) + (write_valid ? 1 : 0) < QUEUE_MAX))
    & (request = 0 | !config_valid)
    & (!scrub | !(admit | read_valid | out_valid | compute_valid | write_valid
                  | scrub_read | scrub_data | config_valid | write_pending))
    & (!tick | true_now < TIME_MAX)
    & (dispatch = 0 | (since_dispatch >= DISPATCH & (dispatch = 2 | (count > 0 & queue[0].ready))))
  ==>
  var
    read_port   : boolean;
    back_port   : boolean;
    write_port  : boolean;
    scrub_port  : boolean;
    config_port : boolean;
    busy        : boolean;
    eligible    : time_reg;
    expected    : wide_time;
    design      : wide_time;
    apply       : boolean;
    loaded      : boolean;
    target      : boolean;
    head        : descriptor;
    reference   : time_reg;
  begin
    -- port arbitration: read, write-back, departure write, configuration
    read_port := read_valid;
    back_port := write_valid & write_fresh;
    if read_port & back_port then
      error "read and write-back on the single port in one cycle";
    endif;
    write_port := write_pending & !read_port & !back_port;
    scrub_port := scrub_data & scrub_found & !admit & !read_port & !back_port & !write_port;
    busy := admit | read_valid | out_valid | compute_valid | write_valid | scrub_read | scrub_data;
    if VARIANT = 1 then
      config_port := config_valid & !write_pending & !read_port & !back_port;
    else
      config_port := config_valid & !write_pending & !busy;
    endif;

    -- write-back of a fresh admission: fresh cleared, last set to now
    if back_port then
      if write_stale & memory.fresh then
        error "write-back clears the fresh bit of a later configuration write";
      endif;
      memory.fresh := false;
      memory.old := false;
      memory.last := write_eligible;
      true_last := write_true;
    endif;

    -- departure write of the last time, which leaves fresh alone
    if write_port then
      if pending_own then
        memory.old := false;
        memory.last := pending_last;
        true_last := pending_true;
      endif;
      write_pending := false;
      undefine pending_own;
      undefine pending_last;
      undefine pending_true;
      undefine pending_wait;
    elsif write_pending then
      if pending_wait = WRITE_MAX then
        error "departure write waits too long";
      endif;
      pending_wait := pending_wait + 1;
    endif;

    -- scrub write of an idle entry: last = now - 2^17, which is old again
    if scrub_port then
      if VARIANT = 6 then
        memory.fresh := true;
        restart := true;
      else
        memory.old := true;
        undefine memory.last;
        undefine true_last;
      endif;
    endif;

    -- configuration write of fresh and bag
    if config_port then
      if config_own then
        memory.fresh := true;
        restart := true;
        configured := true;
        if out_valid then
          out_stale := true;
        endif;
        if compute_valid then
          compute_stale := true;
        endif;
        if write_valid & !back_port then
          write_stale := true;
        endif;
      endif;
      config_valid := false;
      undefine config_own;
    endif;

    -- enqueue, with the bound of a departure that the read may have missed
    loaded := false;
    if write_valid then
      apply := VARIANT != 4 & bound_valid & own_departure & !write_fresh;
      if apply & later(bound, write_eligible) then
        queue[count].eligible := bound;
      else
        queue[count].eligible := write_eligible;
      endif;
      queue[count].ready := write_now & !apply;
      queue[count].restart := write_fresh;
      queue[count].exempt := write_exempt;
      loaded := true;
    endif;

    -- the successor already queued takes the bound of the departure a cycle ago
    target := update & VARIANT != 5 & bound_valid & own_departure & count > 0 & !queue[0].restart;
    if target then
      if queue[0].ready | later(bound, queue[0].eligible) then
        queue[0].eligible := bound;
      endif;
      queue[0].ready := false;
    endif;

    -- waiting entries turn eligible once the counter has reached them
    for i : queue_slot do
      if i < count & !(target & i = 0) & !later(queue[i].eligible, now) then
        queue[i].ready := true;
      endif;
    endfor;
    if loaded then
      count := count + 1;
    endif;

    -- write-back stage leaves
    if write_valid then
      write_valid := false;
      undefine write_eligible;
      undefine write_now;
      undefine write_fresh;
      undefine write_true;
      undefine write_stale;
      undefine write_exempt;
    endif;

    -- eligible time from the data read two cycles ago. An old last time plus
    -- the largest bag still lies 2^17 - 81,880 steps or more in the past.
    if compute_valid then
      if compute_data.fresh | compute_data.old then
        eligible := now;
        expected := true_now;
      else
        eligible := modular_max(now, (compute_data.last + bag) % MODULUS);
        if compute_last + bag > true_now then
          expected := compute_last + bag;
        else
          expected := true_now;
        endif;
      endif;
      design := true_now + (eligible + MODULUS - now) % MODULUS;
      if design != expected then
        error "eligible time differs from max(now, last + bag)";
      endif;
      write_valid := true;
      write_eligible := eligible;
      write_now := eligible = now;
      write_fresh := compute_data.fresh;
      write_true := design;
      write_stale := compute_stale;
      write_exempt := compute_exempt;
      compute_valid := false;
      undefine compute_data;
      undefine compute_last;
      undefine compute_stale;
      undefine compute_exempt;
    endif;

    -- data out of the SRAM moves to the compute stage
    if out_valid then
      compute_valid := true;
      compute_data := out_data;
      if out_data.fresh | out_data.old then
        undefine compute_last;
      else
        compute_last := out_last;
      endif;
      compute_stale := out_stale;
      compute_exempt := out_exempt;
      out_valid := false;
      undefine out_data;
      undefine out_last;
      undefine out_stale;
      undefine out_exempt;
    endif;

    -- admission read
    if read_port then
      if memory.fresh & !restart then
        error "read returns a stale fresh bit";
      endif;
      if !memory.fresh & restart then
        error "fresh bit of a configuration write lost";
      endif;
      restart := false;
      out_valid := true;
      out_data := memory;
      if memory.fresh | memory.old then
        undefine out_last;
      else
        out_last := true_last;
      endif;
      out_stale := false;
      out_exempt := configured;
      configured := false;
      read_valid := false;
    endif;

    -- departure: the oldest queued frame leaves, or one of another VL
    update := false;
    if dispatch > 0 then
      if write_pending then
        error "departure write still pending at the next departure";
      endif;
      reference := (now + ahead) % MODULUS;
      if dispatch = 1 then
        head := queue[0];
        if (!head.exempt | VARIANT = 3) & has_bound & true_now < true_bound then
          error "frame dispatched less than one bag after its predecessor";
        endif;
        for i : queue_slot do
          if i + 1 < count then
            queue[i] := queue[i + 1];
          endif;
        endfor;
        undefine queue[count - 1];
        count := count - 1;
        true_bound := true_now + ahead + bag;
        has_bound := true;
        pending_true := true_now + ahead;
      endif;
      own_departure := dispatch = 1;
      bound := (reference + bag) % MODULUS;
      bound_valid := true;
      update := true;
      write_pending := true;
      pending_own := dispatch = 1;
      pending_last := reference;
      pending_wait := 0;
      since_dispatch := 1;
    else
      if bound_valid & bound = now then
        bound_valid := false;
      endif;
      if since_dispatch < DISPATCH then
        since_dispatch := since_dispatch + 1;
      endif;
    endif;
    if !bound_valid then
      undefine bound;
    endif;

    -- scrub stages, the data dropped when an admission starts or a departure
    -- is written after the read
    if scrub_data then
      scrub_data := false;
      undefine scrub_found;
    endif;
    if scrub_read then
      scrub_read := false;
      if !admit & (VARIANT = 7 | !write_port) then
        scrub_data := true;
      else
        undefine scrub_found;
      endif;
    endif;
    if scrub then
      scrub_read := true;
      scrub_found := memory.old;
    endif;

    -- new admission, read in the next cycle
    if admit then
      read_valid := true;
      since := 1;
    elsif since < SPACING then
      since := since + 1;
    endif;

    -- new configuration write
    if request > 0 then
      config_valid := true;
      config_own := request = 1;
    endif;

    -- time in steps
    if tick then
      true_now := true_now + 1;
      now := (now + 1) % MODULUS;
    endif;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

cover "configuration write waits behind an admission"
  config_valid & (out_valid | compute_valid | write_valid);

cover "queued successor held by a departure"
  count > 0 & !queue[0].ready & bound_valid & own_departure;

cover "admission read before the departure write, enqueued after it"
  write_valid & bound_valid & own_departure & !write_fresh;

cover "time counter wraps with frames queued"
  count > 0 & now < OFFSET;

cover "scrub writes an idle entry with a frame of the VL queued"
  scrub_data & scrub_found & count > 0;

liveness "configuration writes land"
  !config_valid;

liveness "departure writes land"
  !write_pending;
