#!/bin/bash
# ============================================================================
# xcheck.sh: four-state reset smoke simulation in Icarus
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/bench/xcheck
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"
cd "$root"

# Sources
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)
# Netlists given as arguments replace the RTL
if [ $# -gt 0 ]; then
  design=("$@")
else
  mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("designs/egress_dispatcher.json"))["files"]))')
fi

# Build and run
iverilog -g2012 -gno-specify -DFUNCTIONAL -s xcheck_tb -o "$build/xcheck.vvp" \
  "${models[@]}" "${design[@]}" tb/xcheck_tb.sv 2>&1 | tee "$build/build.log"
vvp -n "$build/xcheck.vvp" | tee "$build/run.log"
grep -q "^XCHECK PASS" "$build/run.log"
