#!/usr/bin/env python3
# ============================================================================
# utilization.py: partition utilization at placement, tree and route
# ============================================================================

import argparse
import json
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
MACROS = ("RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")

# Window of the routed partition (Egress Dispatcher Specification, section 10.1)
FINAL_MIN_PCT = 51.0
FINAL_MAX_PCT = 53.0
STAGES = (("placement", "3_2_place"), ("clock tree", "4_cts"), ("routed", "6_final"))


def measure(odb, out):
    lefs = [KIT / "sg13g2_stdcell/lef/sg13g2_tech.lef", KIT / "sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
    lefs += [KIT / f"sg13g2_sram/lef/{name}.lef" for name in MACROS]
    env = dict(os.environ, UTIL_ODB=str(odb), UTIL_OUT=str(out), UTIL_LEFS=" ".join(str(lef) for lef in lefs))
    command = ["openroad", "-no_splash", "-no_init", "-exit", str(ROOT / "scripts/utilization.tcl")]
    result = subprocess.run(command, env=env, capture_output=True, text=True)
    if result.returncode or not out.is_file():
        sys.exit(f"utilization: measuring {odb} failed\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return json.loads(out.read_text())


def judge(figures):
    print(f"{'stage':<12} {'cells':>8} {'cells_mm2':>10} {'macros_mm2':>11} {'core_mm2':>9} {'util_pct':>9}")
    for stage, _ in STAGES:
        if stage not in figures:
            sys.exit(f"utilization: no figures for stage {stage}")
        entry = figures[stage]
        percent = 100.0 * (entry["cell_area_um2"] + entry["macro_area_um2"]) / entry["core_area_um2"]
        entry["percent"] = percent
        print(f"{stage:<12} {entry['cells']:>8} {entry['cell_area_um2'] / 1e6:>10.3f} "
              f"{entry['macro_area_um2'] / 1e6:>11.3f} {entry['core_area_um2'] / 1e6:>9.3f} {percent:>9.2f}")
    final = figures["routed"]["percent"]
    passed = FINAL_MIN_PCT <= final <= FINAL_MAX_PCT
    print(f"{'PASS' if passed else 'FAIL'}  routed utilization {final:.2f}%, window {FINAL_MIN_PCT:.0f}% to {FINAL_MAX_PCT:.0f}%")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--expect-fail", metavar="FIGURES", help="judge a committed figures file that must fail")
    parser.add_argument("build", nargs="?", help="the partition's build folder")
    args = parser.parse_args()

    if args.expect_fail:
        if judge(json.loads(pathlib.Path(args.expect_fail).read_text())):
            sys.exit("utilization: the bad case passed")
        print("utilization: bad case failed as it must")
        return

    build = pathlib.Path(args.build)
    figures = {}
    for stage, name in STAGES:
        odb = build / f"{name}.odb"
        if not odb.is_file():
            sys.exit(f"utilization: {odb} is missing")
        figures[stage] = measure(odb, build / "reports" / f"{name}.utilization.json")
    if not judge(figures):
        sys.exit(1)


if __name__ == "__main__":
    main()
