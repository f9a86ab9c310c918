#!/bin/bash
# ============================================================================
# scan_shift.sh: scan chains of a stage database flushed in Verilator
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cd "$root"
start=$SECONDS

case_file=
if [ "${1:-}" = --expect-fail ]; then
  case_file=$2
  shift 2
fi
if [ $# -eq 0 ]; then
  echo "usage: scripts/scan_shift.sh [--expect-fail CASE] DATABASE [BLOCK_DATABASE]"
  exit 2
fi

# ----------------------------------------------------------------------------
# Netlists and the flow's chain reports
# ----------------------------------------------------------------------------

# The level's database comes first, then that of the block it places
for database in "$@"; do
  for file in "$database" "$(dirname "$database")/reports/scan_chains.txt"; do
    if [ ! -f "$file" ]; then
      echo "SCAN FAIL: no $file"
      exit 1
    fi
  done
done

level=$(basename "$(dirname "$1")")
build=$root/build/scan/$level-$(basename "$1" .odb)${case_file:+-bad}
mkdir -p "$build"

netlists=()
reports=()
for database in "$@"; do
  name=$(basename "$(dirname "$database")")
  NETLIST_ODB=$database NETLIST_OUT=$build/$name.v \
    openroad -no_splash -no_init -exit scripts/write_netlist.tcl > "$build/netlist_$name.log" 2>&1
  netlists+=("$build/$name.v")
  reports+=(--report "$name=$(dirname "$database")/reports/scan_chains.txt")
done

if [ -n "$case_file" ]; then
  python3 scripts/netlist.py edit --case "$case_file" --output "$build/faulty.v" "${netlists[0]}"
  netlists[0]=$build/faulty.v
fi

# ----------------------------------------------------------------------------
# Chains traced
# ----------------------------------------------------------------------------

trace=0
python3 scripts/netlist.py chains --top "$level" "${reports[@]}" --lengths "$build/chains.hex" \
  --summary "$build/chains.json" "${netlists[@]}" > "$build/trace.log" || trace=$?
grep -v '^PASS  chain' "$build/trace.log"

# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------

yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
  write_verilog -noattr $build/cells.v"

srams=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

# The model runs for well under a second, so its C++ is compiled without
# optimization: the partition then builds in 1.5 minutes instead of 4.
top_level=$([ "$level" = egress_dispatcher ] && echo 1 || echo 0)
rm -rf "$build/obj"
verilator --binary --timing -j 3 --threads 1 --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
  --Mdir "$build/obj" -o scan_shift --top-module scan_shift_tb -GTOP_LEVEL=$top_level \
  "$build/cells.v" tb/sg13g2_slgcp_1.sv "${srams[@]}" "${netlists[@]}" tb/scan_shift_tb.sv \
  > "$build/build.log" 2>&1 ||
  { tail -20 "$build/build.log"; echo "SCAN FAIL: the bench does not build"; exit 1; }

# Every flip-flop starts from a random value
"$build/obj/scan_shift" +chains="$build/chains.hex" +verilator+rand+reset+2 +verilator+seed+1 \
  > "$build/run.log" 2>&1 || true
grep '^SCAN' "$build/run.log" | grep -v '^SCAN chain .* mismatches    0$' || true
echo "scan_shift: $level in $((SECONDS - start)) s, logs in $build"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if [ -z "$case_file" ]; then
  [ "$trace" -eq 0 ] && grep -q '^SCAN PASS' "$build/run.log"
  exit
fi

# The bad case must fail in the trace and in the simulation, on exactly the
# chains that its case file names
expected=$(python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["failing_chains"])' "$case_file")
traced=$(sed -n 's/^TRACE FAIL: .*\[\(.*\)\]$/\1/p' "$build/trace.log" | tr -d ,)
shifted=$(sed -n 's/^SCAN FAIL chain \([0-9]*\)$/\1/p' "$build/run.log" | xargs)
if [ "$traced" = "$expected" ] && [ "$shifted" = "$expected" ]; then
  echo "SCAN EXPECTED FAIL: $case_file failed on chains $expected in the trace and the simulation"
else
  echo "SCAN FAIL: $case_file should fail on chains '$expected', but the trace failed on '$traced'" \
    "and the simulation on '$shifted'"
  exit 1
fi
