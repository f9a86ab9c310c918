#!/bin/bash
# ============================================================================
# bench_run.sh: builds the RTL testbench and runs chosen runs
# ============================================================================
#
# Usage: tests/bench_run.sh BUILD_DIR RUN [RUN ...] [-- PLUSARG ...]
# A run is a name of the bench (+test=NAME). A run passes when it ends with
# BENCH PASS; the script exits 1 when any run fails or ends without it.
# The sign-off command's bench is the judged one; this script is for
# directed runs while the RTL is being changed.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=$(realpath -m "$1")
shift

runs=()
while [ $# -gt 0 ] && [ "$1" != -- ]; do
  runs+=("$1")
  shift
done
[ "${1:-}" = -- ] && shift
extra=("$@")
[ ${#runs[@]} -gt 0 ] || { echo "usage: tests/bench_run.sh BUILD_DIR RUN [RUN ...] [-- PLUSARG ...]" >&2; exit 2; }

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
        "$FLOW_HOME/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
        "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("designs/egress_dispatcher.json"))["files"]))')

mkdir -p "$build"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$build/obj" --cc --main --exe \
  --prefix Vbench --top-module egress_dispatcher_tb -o bench --x-initial unique --x-assign unique \
  --output-groups 4 --output-split-cfuncs 1000 -Imodel -Itb -Irtl/common -Irtl/partition -Irtl/top \
  "${models[@]}" "${design[@]}" model/egress_model_pkg.sv tb/egress_dispatcher_tb.sv > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; echo "BENCH FAIL: verilator"; exit 1; }
make -s -C "$build/obj" -f Vbench.mk -j "${BENCH_JOBS:-4}" OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$build/compile.log" 2>&1 \
  || { tail -20 "$build/compile.log"; echo "BENCH FAIL: compile"; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

failed=0
for run in "${runs[@]}"; do
  log=$build/$run.log
  "$build/obj/bench" +test="$run" "${extra[@]}" > "$log" 2>&1 || true
  summary=$(grep "errors$" "$log" | tail -1 || true)
  if grep -q "^BENCH PASS" "$log"; then
    echo "PASS $run: $summary"
  else
    echo "FAIL $run: ${summary:-no summary} (log $log)"
    failed=1
  fi
done
exit $failed
