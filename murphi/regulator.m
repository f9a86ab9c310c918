-- ============================================================================
-- regulator.m: RC regulator read-modify-write on the interval SRAM
-- ============================================================================

-- ============================================================================
-- Constants
-- ============================================================================

const
  VARIANT    : 0;
  VLS        : 2;
  BAG_MAX    : 2;
  MODULUS    : 16;
  OFFSET     : 12;
  TIME_MAX   : 7;
  BACKLOG    : 2;
  SPACING    : 16;
  WAIT_MAX   : 3;

-- Variants, each expected to fail:
--   VARIANT 1   no stall of a configuration write behind an admission of its entry
--   VARIANT 3   interval also required across a configuration write
--   SPACING 1   admissions in consecutive cycles, without a bypass
--   TIME_MAX 13 a VL idle for more than half the time counter range

-- ============================================================================
-- Types
-- ============================================================================

type
  vl_index   : 0..VLS-1;
  bag_range  : 1..BAG_MAX;
  time_reg   : 0..MODULUS-1;
  true_time  : 0..TIME_MAX+BACKLOG+3*BAG_MAX;
  now_range  : 0..TIME_MAX;
  wide_time  : 0..4*MODULUS;

  entry : record
    fresh : boolean;
    bag   : bag_range;
    last  : time_reg;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- interval SRAM and time counter
  memory         : array [vl_index] of entry;
  now            : time_reg;

  -- admission pipeline: read issued, data out, write-back
  read_valid     : boolean;
  read_vl        : vl_index;
  data           : entry;
  write_valid    : boolean;
  write_vl       : vl_index;
  write_eligible : time_reg;
  write_stale    : boolean;
  since          : 1..SPACING;

  -- configuration write
  config_valid   : boolean;
  config_vl      : vl_index;
  config_bag     : bag_range;
  config_wait    : 0..WAIT_MAX;

  -- reference values
  true_now       : now_range;
  true_last      : array [vl_index] of true_time;
  has_last       : array [vl_index] of boolean;
  landed_bag     : array [vl_index] of bag_range;
  restart        : array [vl_index] of boolean;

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

-- ============================================================================
-- Initial state
-- ============================================================================

-- Both entries start configured (fresh), because the SRAM is not reset and an
-- entry must be written before its VL carries frames.
ruleset bag0 : bag_range; bag1 : bag_range do
  startstate "configured entries"
    memory[0].fresh := true;
    memory[0].bag := bag0;
    memory[0].last := 0;
    memory[1].fresh := true;
    memory[1].bag := bag1;
    memory[1].last := 0;
    now := OFFSET;

    read_valid := false;
    undefine read_vl;
    undefine data;
    write_valid := false;
    undefine write_vl;
    undefine write_eligible;
    undefine write_stale;
    since := SPACING;

    config_valid := false;
    undefine config_vl;
    undefine config_bag;
    undefine config_wait;

    true_now := 0;
    undefine true_last;
    has_last[0] := false;
    has_last[1] := false;
    landed_bag[0] := bag0;
    landed_bag[1] := bag1;
    restart[0] := true;
    restart[1] := true;
  end;
end;

-- ============================================================================
-- One clk_core cycle
-- ============================================================================

-- admit = VLS means no admission in this cycle, request = 0 no new write.
ruleset admit : 0..VLS; request : 0..VLS*BAG_MAX; tick : boolean do
  rule "cycle"
    (admit = VLS | (since >= SPACING & (!has_last[admit] | true_last[admit] <= true_now + BACKLOG)))
    & (request = 0 | !config_valid)
    & (!tick | true_now < TIME_MAX)
  ==>
  var
    read_port   : boolean;
    write_port  : boolean;
    config_port : boolean;
    eligible    : time_reg;
    expected    : wide_time;
    design      : wide_time;
    vl          : vl_index;
  begin
    -- port arbitration
    read_port := admit < VLS;
    write_port := write_valid;
    if read_port & write_port then
      error "read and write-back on the single port in one cycle";
    endif;
    config_port := config_valid & !read_port & !write_port;
    if config_port & VARIANT != 1 & read_valid & read_vl = config_vl then
      config_port := false;
    endif;

    -- write-back of fresh bit and last eligible time
    if write_port then
      if write_stale & memory[write_vl].fresh then
        error "write-back clears the fresh bit of a later configuration write";
      endif;
      memory[write_vl].fresh := false;
      memory[write_vl].last := write_eligible;
      write_valid := false;
      undefine write_vl;
      undefine write_eligible;
      undefine write_stale;
    endif;

    -- eligible time from the data read one cycle ago
    if read_valid then
      vl := read_vl;
      if data.fresh then
        eligible := now;
        expected := true_now;
      else
        eligible := modular_max(now, (data.last + data.bag) % MODULUS);
        if true_last[vl] + data.bag > true_now then
          expected := true_last[vl] + data.bag;
        else
          expected := true_now;
        endif;
      endif;
      design := true_now + (eligible + MODULUS - now) % MODULUS;
      if design != expected then
        error "eligible time differs from max(now, last + bag)";
      endif;
      if has_last[vl] & (!data.fresh | VARIANT = 3) & design < true_last[vl] + data.bag then
        error "frame eligible less than one bag after the previous frame";
      endif;
      true_last[vl] := design;
      has_last[vl] := true;

      write_valid := true;
      write_vl := vl;
      write_eligible := eligible;
      write_stale := false;
      read_valid := false;
      undefine read_vl;
      undefine data;
    endif;

    -- configuration write of fresh and bag
    if config_port then
      memory[config_vl].fresh := true;
      memory[config_vl].bag := config_bag;
      landed_bag[config_vl] := config_bag;
      restart[config_vl] := true;
      if write_valid & write_vl = config_vl then
        write_stale := true;
      endif;
      config_valid := false;
      undefine config_vl;
      undefine config_bag;
      undefine config_wait;
    elsif config_valid then
      if config_wait = WAIT_MAX then
        error "configuration write waits too long";
      endif;
      config_wait := config_wait + 1;
    endif;

    -- admission read
    if read_port then
      if memory[admit].fresh & !restart[admit] then
        error "read returns a stale fresh bit";
      endif;
      if !memory[admit].fresh & restart[admit] then
        error "fresh bit of a configuration write lost";
      endif;
      if !memory[admit].fresh & memory[admit].last != (true_last[admit] + OFFSET) % MODULUS then
        error "read returns a stale last eligible time";
      endif;
      restart[admit] := false;
      read_valid := true;
      read_vl := admit;
      data := memory[admit];
      since := 1;
    elsif since < SPACING then
      since := since + 1;
    endif;

    -- new configuration write
    if request > 0 then
      config_valid := true;
      config_vl := (request - 1) / BAG_MAX;
      config_bag := (request - 1) % BAG_MAX + 1;
      config_wait := 0;
    endif;

    -- time counter, one unit per 128 cycles
    if tick then
      true_now := true_now + 1;
      now := (now + 1) % MODULUS;
    endif;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "bag of the last configuration write kept"
  forall v : vl_index do memory[v].bag = landed_bag[v] end;

cover "configuration write waits behind an admission of its entry"
  config_valid & read_valid & read_vl = config_vl;

cover "back-to-back frames of one VL held by the bag"
  read_valid & !data.fresh & true_last[read_vl] + data.bag > true_now;

cover "time counter wraps with frames in flight"
  write_valid & now < OFFSET;

liveness "configuration writes land"
  !config_valid;
