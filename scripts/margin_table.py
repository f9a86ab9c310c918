#!/usr/bin/env python3
# ============================================================================
# margin_table.py: stage setup margins against sign-off
# ============================================================================

import argparse
import json
import pathlib
import re
import sys

STAGES = [
    ("3_2_place", "placement"),
    ("4_cts", "clock tree"),
    ("5_1_grt", "global route"),
    ("5_3_eco", "routed and repaired"),
]

# A stage whose margined slack exceeds sign-off's by more than this is optimistic
OPTIMISM_LIMIT = 0.2


def read_margins(path):
    margins = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if match := re.match(r"\s*set\s+stage_margin\((\w+)\)\s+(\S+)", line):
            margins[match.group(1)] = float(match.group(2))
    return margins


def stage_slack(path):
    """Worst setup slack over both clocks at the slow corner, or None."""
    if not path.exists():
        return None
    worst = None
    for line in path.read_text().splitlines():
        if match := re.match(r"(clk_\w+)\s+slow\s+setup\s+(\S+)", line):
            if match.group(2) != "none":
                slack = float(match.group(2))
                worst = slack if worst is None else min(worst, slack)
    return worst


def signoff_slacks(path):
    """Setup slack by mode at the slow corner."""
    figures = json.loads(path.read_text()).get("figures", {})
    found = {}
    for name, value in figures.items():
        if match := re.fullmatch(r"setup_slack_(\w+?)_(slow\w*)_ns", name):
            found[match.group(1)] = float(value)
    if not found and "setup_slack_ns" in figures:
        found["all"] = float(figures["setup_slack_ns"])
    return found


def main():
    parser = argparse.ArgumentParser(description="table of stage setup margins against sign-off")
    parser.add_argument("--reports", required=True, help="the flow's stage reports of one level")
    parser.add_argument("--signoff", required=True, help="sign-off's report.json of that level")
    parser.add_argument("--margins", required=True, nargs="+",
                        help="committed margins of the stages; a later file overrides an earlier one")
    parser.add_argument("--mode", default="func", help="mode that the flow's stages time")
    args = parser.parse_args()

    margins = {}
    for path in args.margins:
        margins.update(read_margins(path))
    reports = pathlib.Path(args.reports)
    failed = []

    signoff_path = pathlib.Path(args.signoff)
    signoff = signoff_slacks(signoff_path) if signoff_path.exists() else {}
    judged = signoff.get(args.mode, signoff.get("all"))
    if not signoff_path.exists():
        failed.append(f"no sign-off report at {signoff_path}")
    elif judged is None:
        failed.append(f"sign-off's report gives no setup slack for mode {args.mode}")

    def cell(value):
        return "-" if value is None else f"{value:+.3f}"

    print(f"{'stage':<16} {'wns_ns':>8} {'margin_ns':>10} {'margined_ns':>12} {'signoff_ns':>11} {'optimism_ns':>12}")
    for stage, label in STAGES:
        slack = stage_slack(reports / f"{stage}.txt")
        if stage not in margins:
            failed.append(f"no margin is set for {stage}")
        margin = margins.get(stage)
        margined = slack - margin if slack is not None and margin is not None else None
        optimism = margined - judged if margined is not None and judged is not None else None
        print(f"{label:<16} {cell(slack):>8} {cell(margin):>10} {cell(margined):>12} {cell(judged):>11} {cell(optimism):>12}")
        if slack is None:
            failed.append(f"no setup slack in {reports / (stage + '.txt')}")
        elif optimism is not None and optimism > OPTIMISM_LIMIT:
            failed.append(f"{label} is {optimism:.3f} ns optimistic, over {OPTIMISM_LIMIT} ns")
    for mode, slack in sorted(signoff.items()):
        print(f"sign-off setup slack, mode {mode}, slow corner: {slack:+.3f} ns")

    if failed:
        for reason in failed:
            print(f"margin_table FAIL: {reason}")
        sys.exit(1)
    print("margin_table PASS")


if __name__ == "__main__":
    main()
