#!/bin/bash
# ============================================================================
# sram_reset.sh: SRAM macro pins under a core reset, in Icarus
# ============================================================================
#
# Usage: tests/sram_reset.sh [RTL_DIR]
# RTL_DIR, when given, holds partition sources that replace those of rtl/
# with the same name. Prints SRAM RESET PASS or SRAM RESET FAIL and exits
# 0 or 1.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
start=$SECONDS
build=$root/build/sram_reset
mkdir -p "$build"

# ----------------------------------------------------------------------------
# Design files
# ----------------------------------------------------------------------------

mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("designs/egress_partition.json"))["files"]))')
if [ -n "${1:-}" ]; then
  for i in "${!design[@]}"; do
    replacement=$1/$(basename "${design[$i]}")
    [ -f "$replacement" ] && design[$i]=$replacement
  done
fi

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
        "$FLOW_HOME/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
        "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

# The testbench goes first so that its timescale holds for the files after it
iverilog -g2012 -DFUNCTIONAL -s sram_reset_tb -o "$build/sram_reset.vvp" \
  tb/sram_reset_tb.sv tb/sg13g2_slgcp_1.sv "${models[@]}" "${design[@]}" > "$build/build.log" 2>&1 ||
  { tail -20 "$build/build.log"; echo "SRAM RESET FAIL: the testbench does not build"; exit 1; }
vvp -n "$build/sram_reset.vvp" > "$build/run.log" 2>&1 || true
grep '^sram_reset' "$build/run.log" || true
echo "sram_reset: $((SECONDS - start)) s, log $build/run.log"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if grep -q '^SRAM RESET PASS' "$build/run.log"; then
  echo "SRAM RESET PASS"
  exit 0
fi
verdict=$(grep '^SRAM RESET FAIL' "$build/run.log" | tail -1 || true)
echo "${verdict:-SRAM RESET FAIL: the run ended without a verdict}"
exit 1
