-- ============================================================================
-- regulator.m: RC regulator with admissions, departures and scrub
-- ============================================================================

-- ============================================================================
-- Constants
-- ============================================================================

const
  VARIANT    : 0;
  BAG_MAX    : 2;
  MODULUS    : 16;
  OFFSET     : 14;
  TIME_MAX   : 4;
  SPACING    : 16;
  DISPATCH   : 16;
  QUEUE_A    : 2;
  QUEUE_B    : 1;
  WRITE_MAX  : 13;
  PORT_A     : 0;
  PORT_B     : 2;
  EVENTS     : (VARIANT = 9) ? 12 : 10;
  QUIET      : false;
  ALONE      : false;
  BAG_WRITES : true;
  SCRUBS     : true;

-- Variants, each expected to fail:
--   VARIANT 1     no stall of a configuration write behind an admission
--   VARIANT 3     interval also required across a configuration write
--   VARIANT 4     no departure bound at enqueue, only the last-time write
--   VARIANT 5     no update of the queued successor at a departure
--   VARIANT 6     scrub sets fresh, taken as a restart
--   VARIANT 8     departures written in the order they reach the regulator
--   VARIANT 9     a pick of another VL ends the port's bound
--   VARIANT 10    the bound outlives the enqueue of the next frame of its VL
--   SPACING 1     admissions in consecutive cycles, without a bypass
--   TIME_MAX 8    a VL idle for more than half the range of a 3-bit counter
--   WRITE_MAX 12  one cycle less for the departure write
-- QUIET true leaves out bag writes, the scrub and the departures of port 1,
-- ALONE true the departures of other VLs, BAG_WRITES false the bag writes and
-- SCRUBS false the scrub. Each only shortens the search for a counterexample.
-- VARIANT 7 keeps the scrub write after a departure has started. A departure
-- read after the scrub's read writes after the scrub's write, so it is not
-- expected to fail.

-- ============================================================================
-- Types
-- ============================================================================

type
  bag_range  : 1..BAG_MAX;
  time_reg   : 0..MODULUS-1;
  true_time  : 0..TIME_MAX+1+2*BAG_MAX;
  now_range  : 0..TIME_MAX;
  wide_time  : 0..4*MODULUS;
  port_range : 0..2;
  side_range : 0..1;
  queue_size : 0..2;
  queue_slot : 0..1;
  stage      : 1..3;

  -- old: last lies 2^17 to 2^19 - 1 steps in the past, with last undefined
  entry : record
    fresh : boolean;
    old   : boolean;
    last  : time_reg;
  end;

  -- exempt: reference, a bag write of the VL landed since the previous read
  -- of the VL for the same port
  descriptor : record
    eligible : time_reg;
    ready    : boolean;
    restart  : boolean;
    exempt   : boolean;
  end;

  -- an admission between its read and its write-back
  admission : record
    valid  : boolean;
    side   : side_range;
    data   : entry;
    last   : true_time;
    stale  : boolean;
    exempt : boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

-- The model follows one VL that is sent to two ports, PORT_A and PORT_B
-- (sides 0 and 1), and the departures of all three ports. Departures and
-- configuration writes of other VLs only take the SRAM port, the departure
-- path and the port registers. Every SRAM access takes effect in the cycle
-- in which the regulator chooses it. The RTL registers the choice onto the
-- macro's pins, which delays every access by the same cycle.

var
  -- interval SRAM entry of the VL, its bag and time in steps
  memory         : entry;
  bag            : bag_range;
  now            : time_reg;

  -- admission pipeline after the read, RTL request_valid to data_valid
  stages         : array [stage] of admission;
  since          : 1..SPACING;

  -- admission result, RTL eligible_valid, enqueued in this cycle
  result_valid   : boolean;
  result_side    : side_range;
  result_time    : time_reg;
  result_now     : boolean;
  result_fresh   : boolean;
  result_exempt  : boolean;

  -- RC queues of the VL on its two ports, oldest at index 0
  count          : array [side_range] of queue_size;
  queue          : array [side_range] of array [queue_slot] of descriptor;

  -- port registers: bound of the last departure and its VL, and the
  -- pending request for the last-time write
  bound          : array [side_range] of time_reg;
  bound_own      : array [side_range] of boolean;
  bound_valid    : array [side_range] of boolean;
  update         : array [side_range] of boolean;
  request        : array [port_range] of boolean;
  request_own    : array [port_range] of boolean;
  request_last   : array [port_range] of time_reg;
  request_true   : array [port_range] of true_time;
  request_write  : array [port_range] of boolean;
  since_dispatch : array [port_range] of 1..DISPATCH;

  -- departure path: 0 idle, 1 read, 2 wait, 3 data, 4 held
  departure      : 0..4;
  departure_own  : boolean;
  departure_last : time_reg;
  departure_true : true_time;
  departure_port : port_range;
  departure_write : boolean;
  departure_data : entry;
  departure_prev : true_time;

  -- scrub of the entry: read, wait, then write
  scrub_read     : boolean;
  scrub_wait     : boolean;
  scrub_data     : boolean;
  scrub_found    : boolean;

  -- configuration write, of this VL or another
  config_valid   : boolean;
  config_own     : boolean;

  -- reference values
  true_now       : now_range;
  true_last      : true_time;
  departed       : boolean;
  true_bound     : array [side_range] of true_time;
  has_bound      : array [side_range] of boolean;
  configured     : array [side_range] of boolean;
  restart        : boolean;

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

function port_of(side : side_range) : port_range;
begin
  if side = 0 then
    return PORT_A;
  endif;
  return PORT_B;
end;

function queue_max(side : side_range) : queue_size;
begin
  if side = 0 then
    return QUEUE_A;
  endif;
  return QUEUE_B;
end;

function in_flight(side : side_range) : 0..4;
var
  total : 0..4;
begin
  total := 0;
  for i : stage do
    if stages[i].valid & stages[i].side = side then
      total := total + 1;
    endif;
  endfor;
  if result_valid & result_side = side then
    total := total + 1;
  endif;
  return total;
end;

function admission_busy() : boolean;
begin
  return stages[1].valid | stages[2].valid | stages[3].valid | result_valid;
end;

function requested() : boolean;
begin
  return request[0] | request[1] | request[2];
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

    for i : stage do
      stages[i].valid := false;
      undefine stages[i].side;
      undefine stages[i].data;
      undefine stages[i].last;
      undefine stages[i].stale;
      undefine stages[i].exempt;
    endfor;
    since := SPACING;

    result_valid := false;
    undefine result_side;
    undefine result_time;
    undefine result_now;
    undefine result_fresh;
    undefine result_exempt;

    for s : side_range do
      count[s] := 0;
      undefine queue[s];
      undefine bound[s];
      bound_own[s] := false;
      bound_valid[s] := false;
      update[s] := false;
      undefine true_bound[s];
      has_bound[s] := false;
      configured[s] := !idle;
    endfor;
    for p : port_range do
      request[p] := false;
      undefine request_own[p];
      undefine request_last[p];
      undefine request_true[p];
      undefine request_write[p];
      since_dispatch[p] := DISPATCH;
    endfor;

    departure := 0;
    undefine departure_own;
    undefine departure_last;
    undefine departure_true;
    undefine departure_port;
    undefine departure_write;
    undefine departure_data;
    undefine departure_prev;

    scrub_read := false;
    scrub_wait := false;
    scrub_data := false;
    undefine scrub_found;

    config_valid := false;
    undefine config_own;

    true_now := 0;
    undefine true_last;
    departed := false;
    restart := !idle;
  end;
end;

-- ============================================================================
-- One clk_core cycle
-- ============================================================================

-- admit: 0 none, 1 a frame of the VL for PORT_A, 2 one for PORT_B.
-- bag_write: 0 none, 1 a bag write of this VL, 2 one of another VL.
-- event: 0 none, 1 to 4 a departure of the oldest queued frame of the VL on
-- PORT_A (odd) or PORT_B (even) with its first-octet time 0 (1, 2) or 1
-- (3, 4) steps after now, 5 to 10 a departure of another VL on port 0 to 2
-- whose time is later than its entry's (5 to 7) or not (8 to 10), 11 and 12
-- a pick of another VL on PORT_A or PORT_B, which only its variant has.
-- scrub: a scrub read of the entry, in any cycle in which the RTL's scrub may
-- start, at any distance from the last one.
ruleset admit : 0..2; bag_write : 0..2; tick : boolean; event : 0..EVENTS;
        scrub : boolean do
  rule "cycle"
    (admit = 0 | (since >= SPACING
                  & count[admit - 1] + in_flight(admit - 1) < queue_max(admit - 1)))
    & (bag_write = 0 | (!config_valid & !QUIET & BAG_WRITES))
    & (!scrub | !QUIET & SCRUBS & !(admit > 0 | admission_busy() | departure != 0 | scrub_read | scrub_wait
                  | scrub_data | config_valid | requested()))
    & (!tick | true_now < TIME_MAX)
    & (event = 0
       | (event <= 4 & since_dispatch[port_of((event - 1) % 2)] >= DISPATCH
          & count[(event - 1) % 2] > 0 & queue[(event - 1) % 2][0].ready)
       | (event >= 5 & event <= 10 & since_dispatch[(event - 5) % 3] >= DISPATCH
          & !(QUIET & (event - 5) % 3 = 1) & !ALONE)
       | event >= 11)
  ==>
  var
    write_back  : boolean;
    idle        : boolean;
    issue       : boolean;
    issue_port  : port_range;
    later_time  : boolean;
    dep_store   : boolean;
    dep_write   : boolean;
    config_port : boolean;
    abandon     : boolean;
    scrub_port  : boolean;
    eligible    : time_reg;
    expected    : wide_time;
    design      : wide_time;
    apply       : boolean;
    side        : side_range;
    leaving     : side_range;
    port        : port_range;
    target      : array [side_range] of boolean;
    ending      : boolean;
    head        : descriptor;
    reference   : time_reg;
    dispatch    : boolean;
    own         : boolean;
    ahead       : 0..1;
    pick        : 0..2;
  begin
    -- event decoded
    dispatch := event >= 1 & event <= 10;
    own := event >= 1 & event <= 4;
    ahead := (event = 3 | event = 4) ? 1 : 0;
    pick := event >= 11 ? event - 10 : 0;
    if own then
      leaving := (event - 1) % 2;
      port := port_of(leaving);
    elsif dispatch then
      port := (event - 5) % 3;
    endif;

    -- port arbitration: read, write-back, departure write, departure read,
    -- configuration, scrub
    write_back := stages[3].valid & stages[3].data.fresh;
    if admit > 0 & write_back then
      error "read and write-back on the single port in one cycle";
    endif;
    idle := departure = 0;
    issue := requested() & idle & admit = 0 & !write_back;
    if request[0] then
      issue_port := 0;
    elsif request[1] then
      issue_port := 1;
    else
      issue_port := 2;
    endif;
    later_time := false;
    if departure = 3 then
      if !departure_own then
        later_time := departure_write;
      elsif departure_data.old then
        later_time := true;
      else
        later_time := later(departure_last, departure_data.last);
        if later_time != (departure_true > departure_prev) then
          error "departure compare differs from true time";
        endif;
      endif;
    endif;
    dep_store := departure = 3 & (later_time | VARIANT = 8);
    dep_write := (dep_store | departure = 4) & admit = 0;
    if dep_write & write_back then
      error "departure write loses the port to a write-back";
    endif;
    if VARIANT = 1 then
      config_port := config_valid & admit = 0 & !write_back & !dep_write & !issue;
    else
      config_port := config_valid & admit = 0 & !admission_busy() & !dep_write & !issue;
    endif;
    abandon := admit > 0 | (issue & VARIANT != 7);
    scrub_port := scrub_data & !abandon & scrub_found & !write_back & !dep_write & !issue
                  & !config_port;

    -- admission read
    if admit > 0 then
      if memory.fresh & !restart then
        error "read returns a stale fresh bit";
      endif;
      if !memory.fresh & restart then
        error "fresh bit of a configuration write lost";
      endif;
      restart := false;
    endif;

    -- write-back of a fresh admission: fresh cleared, last set to now
    if write_back then
      if stages[3].stale & memory.fresh then
        error "write-back clears the fresh bit of a later configuration write";
      endif;
      memory.fresh := false;
      memory.old := false;
      memory.last := now;
      true_last := true_now;
      departed := false;
    endif;

    -- departure write of the last time, which leaves fresh alone
    if departure = 3 & departure_own & departed & !isundefined(true_last) then
      if dep_store & true_last > departure_true then
        error "departure write moves the last time back";
      endif;
      if !dep_store & departure_true > true_last then
        error "later departure time not written";
      endif;
    endif;
    if dep_write & departure_own then
      memory.old := false;
      memory.last := departure_last;
      true_last := departure_true;
      departed := true;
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
        departed := false;
      endif;
    endif;

    -- configuration write of fresh and bag
    if config_port then
      if config_own then
        memory.fresh := true;
        restart := true;
        for s : side_range do
          configured[s] := true;
        endfor;
        for i : stage do
          if stages[i].valid & !(i = 3 & write_back) then
            stages[i].stale := true;
          endif;
        endfor;
      endif;
      config_valid := false;
      undefine config_own;
    endif;

    -- departure path: one departure at a time, read, wait, data, and a held
    -- write when an admission read takes its cycle
    if departure = 4 | departure = 3 then
      if dep_write | !(dep_store | departure = 4) then
        departure := 0;
        undefine departure_own;
        undefine departure_last;
        undefine departure_true;
        undefine departure_port;
        undefine departure_write;
        undefine departure_data;
        undefine departure_prev;
      else
        departure := 4;
      endif;
    elsif departure > 0 then
      departure := departure + 1;
    endif;
    -- the write reaches the SRAM a cycle after the path decides it, which
    -- must be at most WRITE_MAX cycles after the request
    if departure != 0 & since_dispatch[departure_port] >= WRITE_MAX then
      error "departure write waits too long";
    endif;
    if issue then
      departure := 1;
      departure_own := request_own[issue_port];
      departure_port := issue_port;
      if !departure_own then
        departure_write := request_write[issue_port];
      else
        departure_last := request_last[issue_port];
        departure_true := request_true[issue_port];
        departure_data := memory;
        if memory.old | isundefined(true_last) then
          undefine departure_prev;
        else
          departure_prev := true_last;
        endif;
      endif;
      request[issue_port] := false;
      undefine request_own[issue_port];
      undefine request_last[issue_port];
      undefine request_true[issue_port];
      undefine request_write[issue_port];
    endif;
    for p : port_range do
      if request[p] & since_dispatch[p] >= WRITE_MAX then
        error "departure write waits too long";
      endif;
    endfor;

    -- enqueue, with the port's bound when it belongs to the VL
    for s : side_range do
      target[s] := update[s] & VARIANT != 5 & bound_valid[s] & bound_own[s] & count[s] > 0
                   & !queue[s][0].restart;
    endfor;
    apply := false;
    if result_valid then
      side := result_side;
      apply := VARIANT != 4 & bound_valid[side] & bound_own[side] & !result_fresh;
      if apply & count[side] > 0 then
        error "frame takes a bound that is not its predecessor's";
      endif;
      if apply & later(bound[side], result_time) then
        queue[side][count[side]].eligible := bound[side];
      else
        queue[side][count[side]].eligible := result_time;
      endif;
      queue[side][count[side]].ready := result_now & !apply;
      queue[side][count[side]].restart := result_fresh;
      queue[side][count[side]].exempt := result_exempt;
    endif;

    -- the successor already queued takes the bound of the departure a cycle ago
    for s : side_range do
      if target[s] then
        if queue[s][0].ready | later(bound[s], queue[s][0].eligible) then
          queue[s][0].eligible := bound[s];
        endif;
        queue[s][0].ready := false;
      endif;
    endfor;

    -- waiting entries turn eligible once the counter has reached them
    for s : side_range do
      for i : queue_slot do
        if i < count[s] & !(target[s] & i = 0) & !later(queue[s][i].eligible, now) then
          queue[s][i].ready := true;
        endif;
      endfor;
    endfor;
    if result_valid then
      count[result_side] := count[result_side] + 1;
    endif;

    -- the port's bound ends with the next frame of its VL, or when the count
    -- reaches it
    for s : side_range do
      ending := (bound_own[s] & result_valid & result_side = s & VARIANT != 10)
               | (bound_own[s] & update[s] & count[s] > (result_valid & result_side = s ? 1 : 0))
               | (bound_valid[s] & bound[s] = now)
               | (pick = s + 1);
      if ending then
        bound_valid[s] := false;
      endif;
      update[s] := false;
    endfor;
    result_valid := false;
    undefine result_side;
    undefine result_time;
    undefine result_now;
    undefine result_fresh;
    undefine result_exempt;

    -- eligible time from the data read three cycles ago. An old last time
    -- plus the largest bag still lies 2^17 - 81,880 steps or more in the past.
    if stages[3].valid then
      if stages[3].data.fresh | stages[3].data.old then
        eligible := now;
        expected := true_now;
      else
        eligible := modular_max(now, (stages[3].data.last + bag) % MODULUS);
        if stages[3].last + bag > true_now then
          expected := stages[3].last + bag;
        else
          expected := true_now;
        endif;
      endif;
      design := true_now + (eligible + MODULUS - now) % MODULUS;
      if design != expected then
        error "eligible time differs from max(now, last + bag)";
      endif;
      result_valid := true;
      result_side := stages[3].side;
      result_time := eligible;
      result_now := eligible = now;
      result_fresh := stages[3].data.fresh;
      result_exempt := stages[3].exempt;
    endif;
    stages[3] := stages[2];
    stages[2] := stages[1];
    stages[1].valid := false;
    undefine stages[1].side;
    undefine stages[1].data;
    undefine stages[1].last;
    undefine stages[1].stale;
    undefine stages[1].exempt;
    if admit > 0 then
      side := admit - 1;
      stages[1].valid := true;
      stages[1].side := side;
      stages[1].data := memory;
      if !(memory.fresh | memory.old) then
        stages[1].last := true_last;
      endif;
      stages[1].stale := false;
      stages[1].exempt := configured[side];
      configured[side] := false;
    endif;

    -- departure: the oldest queued frame of the VL leaves, or one of another VL
    if dispatch then
      if request[port] then
        error "departure write still pending at the next departure";
      endif;
      reference := (now + ahead) % MODULUS;
      request[port] := true;
      request_own[port] := own;
      if own then
        request_last[port] := reference;
        request_true[port] := true_now + ahead;
      else
        request_write[port] := event <= 7;
      endif;
      since_dispatch[port] := 1;
      if own then
        head := queue[leaving][0];
        if (!head.exempt | VARIANT = 3) & has_bound[leaving] & true_now < true_bound[leaving] then
          error "frame dispatched less than one bag after its predecessor";
        endif;
        for i : queue_slot do
          if i + 1 < count[leaving] then
            queue[leaving][i] := queue[leaving][i + 1];
          endif;
        endfor;
        undefine queue[leaving][count[leaving] - 1];
        count[leaving] := count[leaving] - 1;
        true_bound[leaving] := true_now + ahead + bag;
        has_bound[leaving] := true;
        bound[leaving] := (reference + bag) % MODULUS;
        bound_own[leaving] := true;
        bound_valid[leaving] := later(bound[leaving], now);
        update[leaving] := true;
      else
        for s : side_range do
          if port_of(s) = port then
            bound_own[s] := false;
            bound_valid[s] := false;
            update[s] := true;
          endif;
        endfor;
      endif;
    endif;
    for p : port_range do
      if !(dispatch & p = port) & since_dispatch[p] < DISPATCH then
        since_dispatch[p] := since_dispatch[p] + 1;
      endif;
    endfor;
    for s : side_range do
      if !bound_valid[s] then
        undefine bound[s];
      endif;
    endfor;

    -- scrub stages, the read dropped when an admission or a departure starts
    if scrub_data then
      scrub_data := false;
      undefine scrub_found;
    endif;
    if scrub_wait then
      scrub_wait := false;
      if !abandon then
        scrub_data := true;
      else
        undefine scrub_found;
      endif;
    endif;
    if scrub_read then
      scrub_read := false;
      if !abandon then
        scrub_wait := true;
      else
        undefine scrub_found;
      endif;
    endif;
    if scrub then
      scrub_read := true;
      scrub_found := memory.old;
    endif;

    -- new admission
    if admit > 0 then
      since := 1;
    elsif since < SPACING then
      since := since + 1;
    endif;

    -- new configuration write
    if bag_write > 0 then
      config_valid := true;
      config_own := bag_write = 1;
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
  config_valid & (stages[1].valid | stages[2].valid | stages[3].valid);

cover "queued successor held by a departure"
  count[0] > 0 & !queue[0][0].ready & bound_valid[0] & bound_own[0];

cover "admission read before the departure write, enqueued after it"
  result_valid & bound_valid[result_side] & bound_own[result_side] & !result_fresh;

cover "time counter wraps with frames queued"
  (count[0] > 0 | count[1] > 0) & now < OFFSET;

cover "scrub writes an idle entry with a frame of the VL queued"
  scrub_data & scrub_found & (count[0] > 0 | count[1] > 0);

cover "departures of the VL wait on both ports"
  request[PORT_A] & request[PORT_B] & request_own[PORT_A] & request_own[PORT_B];

cover "departure finds a later last time and writes nothing"
  departure = 3 & departure_own & !departure_data.old & !later(departure_last, departure_data.last);

cover "write-back lands between a departure's read and its write"
  departure = 3 & departure_own & departure_data.fresh & !memory.fresh;

cover "departure write held by an admission read"
  departure = 4;

cover "departure write in its last allowed cycle"
  departure = 3 & since_dispatch[departure_port] = WRITE_MAX;

cover "frame of the VL enqueued while the port's bound is kept"
  result_valid & bound_valid[result_side] & bound_own[result_side];

liveness "configuration writes land"
  !config_valid;

liveness "departure writes land"
  departure = 0 & !requested();
