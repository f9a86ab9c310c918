#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py: placed partition held to floorplan and scan targets
# ============================================================================

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"

# Targets of the partition floorplan and its scan plan
UTILIZATION_MAX_PCT = 60.0
HALO_UM = 12.0
POCKET_MIN_UM = 80.0
CHAIN_MAX_FLOPS = 1000
PIN_LAYERS = {"Metal2", "Metal3", "Metal4", "Metal5"}
FRAME_BUFFER = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
SCHEDULE = "RM_IHPSG13_1P_512x64_c2_bm_bist"
INTERVAL = "RM_IHPSG13_1P_256x32_c2_bm_bist"
FIRST_STAGE = re.compile(r"first_stage|stages\\?\[0\\?\]")


def extract(odb, facts_path):
    lefs = [KIT / "sg13g2_stdcell/lef/sg13g2_tech.lef", KIT / "sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
    lefs += [KIT / f"sg13g2_sram/lef/{name}.lef" for name in (FRAME_BUFFER, SCHEDULE, INTERVAL)]
    env = dict(os.environ, CHECK_ODB=str(odb), CHECK_OUT=str(facts_path), CHECK_HALO=str(HALO_UM),
               CHECK_LEFS=" ".join(str(lef) for lef in lefs))
    command = ["openroad", "-no_splash", "-no_init", "-exit", str(ROOT / "scripts/check_floorplan.tcl")]
    result = subprocess.run(command, env=env, capture_output=True, text=True)
    if result.returncode or not facts_path.is_file():
        sys.exit(f"check_floorplan: extraction failed\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return json.loads(facts_path.read_text())


def flow_setting(design, key):
    text = (ROOT / "flow/flow.mk").read_text()
    match = re.search(rf"^{key}_{design}\s*=\s*(\S+)", text, re.M)
    return match.group(1) if match else None


class Report:
    def __init__(self):
        self.failed = []

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<24} {detail}")
        if not passed:
            self.failed.append(name)


def judge(facts, limits):
    report = Report()
    core = facts["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Utilization
    used = facts["cell_area_um2"] + facts["macro_area_um2"]
    percent = 100.0 * used / core_area
    report.check("utilization", percent <= UTILIZATION_MAX_PCT,
                 f"{percent:.1f}% of the core (cells and macros), at most {UTILIZATION_MAX_PCT:.0f}%")
    report.check("placed", facts["unplaced"] == 0, f"{facts['unplaced']} instances unplaced")

    # Keep-outs
    report.check("keep_outs", facts["halo_intruder_count"] == 0,
                 f"{facts['halo_intruder_count']} cells within {facts['halo_um']} um of an SRAM "
                 f"{facts['halo_intruders'][:3]}")

    # Macro strips
    by_master = {}
    for macro in sorted(facts["macros"], key=lambda macro: macro["name"]):
        by_master.setdefault(macro["master"], []).append(macro)
    buffers = by_master.get(FRAME_BUFFER, [])
    schedule = by_master.get(SCHEDULE, [])
    interval = by_master.get(INTERVAL, [])
    counts_ok = len(buffers) == 3 and len(schedule) == 1 and len(interval) == 1
    report.check("macro_count", counts_ok,
                 f"{len(buffers)} frame buffers, {len(schedule)} schedule, {len(interval)} RC interval")
    if not counts_ok:
        return report
    schedule, interval = schedule[0], interval[0]
    expected = [("frame_buffer0", buffers[0], "R0", "north"), ("frame_buffer1", buffers[1], "R0", "north"),
                ("frame_buffer2", buffers[2], "MX", "south"), ("schedule", schedule, "MX", "south"),
                ("interval", interval, "R0", "above the schedule")]
    for role, macro, orient, place in expected:
        box = macro["box"]
        if place == "north":
            where = abs(box[3] - core[3]) < 1.0
        elif place == "south":
            where = abs(box[1] - core[1]) < 1.0
        else:
            where = box[0] >= schedule["box"][0] and box[2] <= schedule["box"][2]
        report.check(role, macro["orient"] == orient and where,
                     f"{macro['name']} at {macro['orient']} {box[:2]}, wanted {orient} {place}")
    pocket = interval["box"][1] - schedule["box"][3]
    report.check("pocket", pocket >= POCKET_MIN_UM,
                 f"{pocket:.1f} um between schedule and RC interval SRAM, at least {POCKET_MIN_UM:.0f}")

    # Pin sides
    gap = (buffers[0]["box"][2], buffers[1]["box"][0])
    field = (buffers[2]["box"][2], schedule["box"][0])
    signal_pins = [pin for pin in facts["pins"] if pin["use"] not in ("POWER", "GROUND")]
    misplaced = []
    for pin in signal_pins:
        if pin["name"].startswith("ingress_"):
            if pin["side"] != "north" or not gap[0] <= pin["x"] <= gap[1]:
                misplaced.append(pin["name"])
        elif pin["side"] != "south" or not field[0] <= pin["x"] <= field[1]:
            misplaced.append(pin["name"])
    report.check("pin_sides", not misplaced,
                 f"{len(misplaced)} of {len(signal_pins)} pins outside their field {misplaced[:4]}")
    spans = {}
    for pin in signal_pins:
        if match := re.match(r"tx(\d+)_", pin["name"]):
            spans.setdefault(int(match.group(1)), []).append(pin["x"])
    ordered = all(max(spans[port]) < min(spans[port + 1]) for port in sorted(spans)[:-1])
    report.check("tx_order", ordered and len(spans) == 3, f"transmit ports west to east: {sorted(spans)}")
    wrong_layer = sorted({pin["name"] for pin in signal_pins if pin["layer"] not in PIN_LAYERS})
    report.check("pin_layers", not wrong_layer, f"{len(wrong_layer)} signal pins off Metal2 to Metal5 {wrong_layer[:4]}")

    # Routing layers of the flow and the supply pins
    top_layer = flow_setting(facts["design"], "TOP_LAYER")
    report.check("routing_layers", top_layer == limits["routing"]["top_layer"],
                 f"flow top layer {top_layer}, limits {limits['routing']['top_layer']}")
    supply_layers = sorted({pin["layer"] for pin in facts["pins"] if pin["use"] in ("POWER", "GROUND")})
    report.check("supply_pins", supply_layers == [limits["routing"]["top_supply_layer"]],
                 f"supply pins on {supply_layers}")

    # Scan chains
    # The last chain is the clk_tx chain and every other one a clk_core chain
    chains = {chain["in"]: chain for chain in facts["chains"]}
    last = len(chains) - 1
    chain_clocks = {f"scan_in[{bit}]": "clk_tx" if bit == last else "clk_core" for bit in range(len(chains))}
    stitched = sum(chain["length"] for chain in facts["chains"])
    report.check("chains_stitched", facts["scan_self_fed"] == 0 and stitched == facts["scan_flops"],
                 f"{stitched} of {facts['scan_flops']} scan flip-flops in chains, {facts['scan_self_fed']} unstitched")
    for port, clock in chain_clocks.items():
        chain = chains.get(port)
        if not chain or not chain["length"]:
            report.check(f"chain {port}", False, "no chain")
            continue
        problems = []
        if chain["clocks"] != [clock]:
            problems.append(f"clocks {chain['clocks']}")
        if chain["length"] > CHAIN_MAX_FLOPS:
            problems.append(f"{chain['length']} flops")
        if not chain["out"].startswith("scan_out[") or chain["out"][8:] != port[7:]:
            problems.append(f"ends at '{chain['out']}'")
        if FIRST_STAGE.search(chain["last"]):
            problems.append(f"ends on synchronizer stage {chain['last']}")
        report.check(f"chain {port}", not problems,
                     f"{chain['length']} flops on {clock}" + (f": {', '.join(problems)}" if problems else ""))
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--expect-fail", metavar="FACTS", help="judge a committed facts file that must fail")
    parser.add_argument("design")
    parser.add_argument("odb", nargs="?")
    args = parser.parse_args()
    limits = tomllib.loads((ROOT / f"signoff/{args.design}.limits.toml").read_text())

    # The bad case lists the faults planted in it, and each must be caught
    if args.expect_fail:
        facts = json.loads(pathlib.Path(args.expect_fail).read_text())
        report = judge(facts, limits)
        missed = [name for name in facts["expected_failures"] if name not in report.failed]
        extra = [name for name in report.failed if name not in facts["expected_failures"]]
        if missed or extra:
            sys.exit(f"check_floorplan: bad case not judged as planted, missed {missed}, extra {extra}")
        print(f"check_floorplan: every planted fault caught ({', '.join(report.failed)})")
        return

    odb = pathlib.Path(args.odb)
    facts = extract(odb, odb.with_suffix(".floorplan.json"))
    report = judge(facts, limits)
    if report.failed:
        sys.exit(f"check_floorplan: {len(report.failed)} checks failed")
    print("check_floorplan: all checks passed")


if __name__ == "__main__":
    main()
