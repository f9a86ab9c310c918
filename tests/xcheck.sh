#!/bin/bash
# ============================================================================
# xcheck.sh: four-state reset smoke simulation in Icarus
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

# ----------------------------------------------------------------------------
# Design files
# ----------------------------------------------------------------------------

level=egress_dispatcher
build=$root/build/bench/xcheck
design=()
probes=()
cells=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v")

# The top's RTL, or netlists written from databases (the level's own first),
# or any files given
if [ $# -eq 0 ]; then
  mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("designs/egress_dispatcher.json"))["files"]))')
elif [[ $1 == *.odb ]]; then
  level=$(basename "$(dirname "$1")")
  build=$root/build/xcheck/$level-$(basename "$1" .odb)${case_file:+-$(basename "$case_file" .json)}
  for database in "$@"; do
    if [ ! -f "$database" ]; then
      echo "XCHECK FAIL: no database $database"
      exit 1
    fi
  done
  mkdir -p "$build"
  for database in "$@"; do
    name=$(basename "$(dirname "$database")")
    NETLIST_ODB=$database NETLIST_OUT=$build/$name.v \
      openroad -no_splash -no_init -exit scripts/write_netlist.tcl > "$build/netlist_$name.log" 2>&1
    design+=("$build/$name.v")
  done

  # Storage cells get 50 ps from clock to Q. With none, a flip-flop behind
  # a clock gate or a clock buffer samples data that its neighbours on the
  # bare clock have already changed in the same time step.
  sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #(0.05) (\2, /' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    > "$build/sg13g2_stdcell.v"
  cells[1]=$build/sg13g2_stdcell.v

  # Reset nets are listed from the netlists as written, ahead of any fault
  prefix=$([ "$level" = egress_dispatcher ] && echo g_top.dut || echo g_partition.dut)
  python3 scripts/netlist.py probes --top "$level" --prefix "$prefix" --output "$build/xcheck_probes.svh" \
    "${design[@]}" > "$build/probes.log" ||
    { cat "$build/probes.log"; echo "XCHECK FAIL: no reset nets to probe"; exit 1; }
  cat "$build/probes.log"
  probes=(-DXCHECK_PROBES -I "$build")
else
  design=("$@")
fi
mkdir -p "$build"

# The bad case places its fault in a copy of the level's netlist
if [ -n "$case_file" ]; then
  python3 scripts/netlist.py edit --case "$case_file" --output "$build/faulty.v" "${design[0]}"
  design[0]=$build/faulty.v
fi

models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

top_level=$([ "$level" = egress_dispatcher ] && echo 1 || echo 0)
iverilog -g2012 -gno-specify -DFUNCTIONAL -s xcheck_tb -P xcheck_tb.TOP_LEVEL=$top_level "${probes[@]}" \
  -o "$build/xcheck.vvp" "${models[@]}" "${cells[@]}" "${design[@]}" tb/xcheck_tb.sv > "$build/build.log" 2>&1 ||
  { tail -20 "$build/build.log"; echo "XCHECK FAIL: the bench does not build"; exit 1; }
vvp -n "$build/xcheck.vvp" > "$build/run.log" 2>&1 || true
grep -v '^VCD\|\$finish' "$build/run.log" | tail -12
echo "xcheck: $level in $((SECONDS - start)) s, log $build/run.log"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if [ -z "$case_file" ]; then
  grep -q "^XCHECK PASS" "$build/run.log"
  exit
fi

# The bad case must fail, and on the output that its case file names
expected=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["message"])' "$case_file")
if grep -q "^XCHECK FAIL" "$build/run.log" && grep -q "^XCHECK $expected" "$build/run.log"; then
  echo "XCHECK EXPECTED FAIL: $case_file failed as it must"
else
  echo "XCHECK FAIL: $case_file did not fail on $expected"
  exit 1
fi
