#!/usr/bin/env python3
# ============================================================================
# rc_fit.py: flow wire R and C fitted to extraction
# ============================================================================

import argparse
import pathlib
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

# Sign-off scales the nominal rules' capacitance at each corner
CAPACITANCE_SCALE = {"slow": 1.12, "fast": 0.88}

# A layer with less of the estimated length than this keeps the kit's value,
# because its coefficient would rest on too few wires
SMALL_SHARE = 0.02

# Targets of the global route's estimate against extraction
TOTAL_TOLERANCE = 0.05
LONG_NET_UM = 200.0
LONG_NET_TOLERANCE = 0.15
LONG_NET_SHARE = 0.90

UNITS = {"PF": 1.0, "FF": 1e-3, "NF": 1e3, "OHM": 1e-3, "KOHM": 1.0}


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """Total capacitance (pF) and summed resistance (kohm) of every net."""
    names, nets = {}, {}
    c_unit = r_unit = 1.0
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                words = line.split()
                c_unit = float(words[1]) * UNITS[words[2].upper()]
            elif line.startswith("*R_UNIT"):
                words = line.split()
                r_unit = float(words[1]) * UNITS[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], words[1])
                net = [float(words[2]) * c_unit, 0.0]
                nets[plain(name)] = net
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                net = None
                section = None
            elif section == "map" and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
            elif section == "res" and net is not None:
                words = line.split()
                if len(words) == 4:
                    net[1] += float(words[3]) * r_unit
    return nets


def read_lengths(path):
    lengths = {}
    with open(path) as table:
        next(table)
        for line in table:
            name, kind, length = line.rstrip("\n").split("\t")
            lengths[plain(name)] = (kind, float(length))
    return lengths


def read_kit_rc(path):
    """The kit's per-layer values from the flow's technology set-up."""
    layers, vias = {}, {}
    for line in pathlib.Path(path).read_text().splitlines():
        if match := re.match(r"set_layer_rc -layer\s+(\S+)\s+-resistance (\S+) -capacitance (\S+)", line):
            layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        elif match := re.match(r"set_layer_rc -via\s+(\S+)\s+-resistance (\S+)", line):
            vias[match.group(1)] = float(match.group(2))
    return layers, vias


# ----------------------------------------------------------------------------
# Least squares
# ----------------------------------------------------------------------------

def solve(matrix, vector):
    """Gaussian elimination with partial pivoting."""
    size = len(vector)
    rows = [matrix[i][:] + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        if abs(rows[column][column]) < 1e-30:
            raise ValueError("singular fit")
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [a - factor * b for a, b in zip(rows[row], rows[column])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def weighted_fit(samples, free, fixed):
    """Fits target = sum(coefficient * term), weighted by 1 / target.

    samples holds (target, {term: value}). Terms in fixed keep their given
    coefficient; a free term that comes out negative is fixed at zero and the
    fit is repeated.
    """
    free = list(free)
    fixed = dict(fixed)
    while free:
        normal = [[0.0] * len(free) for _ in free]
        right = [0.0] * len(free)
        for target, terms in samples:
            weight = 1.0 / target
            rest = target - sum(fixed[name] * terms.get(name, 0.0) for name in fixed)
            values = [terms.get(name, 0.0) for name in free]
            for i, a in enumerate(values):
                right[i] += weight * a * rest
                for j, b in enumerate(values):
                    normal[i][j] += weight * a * b
        result = dict(zip(free, solve(normal, right)))
        negative = [name for name, value in result.items() if value <= 0.0]
        if not negative:
            return result | fixed
        for name in negative:
            free.remove(name)
            fixed[name] = 0.0
    return fixed


# ----------------------------------------------------------------------------
# Fit
# ----------------------------------------------------------------------------

def fit(args):
    extracted = read_spef(args.extracted)
    lengths = read_lengths(args.lengths)
    folder = pathlib.Path(args.estimates)
    layers = [name for name in LAYERS if (folder / f"unit_{name}.spef").exists()]
    units = {name: read_spef(folder / f"unit_{name}.spef") for name in layers}
    via_units = read_spef(folder / "unit_via.spef")
    steiner = read_spef(folder / "unit_steiner.spef")
    kit_layers, kit_vias = read_kit_rc(args.kit_rc)

    # Nets routed in both, with a wire of their own
    names = [name for name in extracted
             if name in lengths and name in steiner and all(name in units[layer] for layer in layers)
             and lengths[name][1] > 0.0 and extracted[name][0] > 0.0]
    if len(names) < 100:
        sys.exit(f"rc_fit: only {len(names)} nets are common to the extraction and the estimate")

    scale = CAPACITANCE_SCALE[args.corner] if args.corner else 1.0
    nominal = {name: (extracted[name][0] / scale, extracted[name][1]) for name in names}

    # Layer capacitance at the global route
    totals = {layer: sum(units[layer][name][0] for name in names) for layer in layers}
    overall = sum(totals.values())
    small = {layer for layer in layers if totals[layer] < SMALL_SHARE * overall}
    samples = [(nominal[name][0], {layer: units[layer][name][0] for layer in layers}) for name in names]
    capacitance = weighted_fit(samples, [layer for layer in layers if layer not in small],
                               {layer: kit_layers[layer][1] for layer in small})

    # The weighted fit favours short nets, so all free layers are scaled
    # together until the total capacitance matches
    estimate = sum(capacitance[layer] * value for _, terms in samples for layer, value in terms.items())
    fixed_part = sum(capacitance[layer] * terms.get(layer, 0.0) for _, terms in samples for layer in small)
    target = sum(value for value, _ in samples)
    factor = (target - fixed_part) / (estimate - fixed_part)
    capacitance = {layer: value * (1.0 if layer in small else factor) for layer, value in capacitance.items()}

    # Layer and via resistance at the global route
    samples = [(nominal[name][1], {**{layer: units[layer][name][1] for layer in layers},
                                   "via": via_units.get(name, (0.0, 0.0))[1]})
               for name in names if nominal[name][1] > 0.0]
    kit_via = kit_vias.get("Via1", 0.0)
    resistance = weighted_fit(samples, [layer for layer in layers if layer not in small] + ["via"],
                              {layer: kit_layers[layer][0] for layer in small})
    if resistance["via"] <= 0.0:
        resistance["via"] = kit_via

    # One wire for placement and clock tree estimates, by kind of net
    wires = {}
    for kind in ("signal", "clock"):
        chosen = [name for name in names if lengths[name][0] == kind]
        length = sum(steiner[name][0] for name in chosen)
        if not chosen or length <= 0.0:
            wires[kind] = None
            continue
        wires[kind] = (sum(nominal[name][1] for name in chosen) / sum(steiner[name][1] for name in chosen),
                       sum(nominal[name][0] for name in chosen) / length, len(chosen))

    # Global-route estimate of each net with the fitted values
    errors = []
    estimated_total = 0.0
    for name in names:
        value = sum(capacitance[layer] * units[layer][name][0] for layer in layers)
        estimated_total += value
        if lengths[name][1] > LONG_NET_UM:
            errors.append(abs(value - nominal[name][0]) / nominal[name][0])
    total_error = estimated_total / target - 1.0
    long_share = sum(error <= LONG_NET_TOLERANCE for error in errors) / len(errors) if errors else 0.0

    return {"nets": len(names), "total_error": total_error, "long_nets": len(errors), "long_share": long_share, "layers": layers, "small": small, "capacitance": capacitance,
            "resistance": resistance, "wires": wires, "kit_vias": kit_vias, "shares": totals, "overall": overall}


# ----------------------------------------------------------------------------
# Writer
# ----------------------------------------------------------------------------

def write_tcl(path, result, args):
    title = pathlib.Path(path).name
    lines = [
        "# " + "=" * 76,
        f"# {title}: wire R and C fitted to extraction",
        "# " + "=" * 76,
        "",
        f"# Generated by scripts/rc_fit.py from {args.extracted} and the",
        f"# estimates in {args.estimates}; do not edit.",
        f"# Fitted over {result['nets']} nets. Capacitance is nominal here and is scaled at",
        "# each corner as sign-off extracts it.",
        "",
        "set rc_capacitance_scale {" + " ".join(f"{corner} {value}" for corner, value in CAPACITANCE_SCALE.items()) + "}",
        "",
        "foreach rc_corner [sta::scenes] {",
        "    set rc_scale [expr {[dict exists $rc_capacitance_scale $rc_corner] ? "
        "[dict get $rc_capacitance_scale $rc_corner] : 1.0}]",
        "",
        "    # Layers at the global route",
    ]
    for layer in result["layers"]:
        note = "  ;# kit value, little length" if layer in result["small"] else ""
        lines.append(f"    set_layer_rc -corner $rc_corner -layer {layer:<9} -resistance {result['resistance'][layer]:.5e} "
                     f"-capacitance [expr {{{result['capacitance'][layer]:.5e} * $rc_scale}}]{note}")
    lines += ["", "    # Vias"]
    for via in VIAS:
        if via.startswith("Top"):
            if via in result["kit_vias"]:
                lines.append(f"    set_layer_rc -corner $rc_corner -via   {via:<9} -resistance {result['kit_vias'][via]:.5e}")
        else:
            lines.append(f"    set_layer_rc -corner $rc_corner -via   {via:<9} -resistance {result['resistance']['via']:.5e}")
    lines += ["", "    # Placement and clock tree"]
    for kind in ("signal", "clock"):
        if result["wires"][kind] is None:
            continue
        wire_r, wire_c, _ = result["wires"][kind]
        lines.append(f"    set_wire_rc -corner $rc_corner -{kind:<6} -resistance {wire_r:.5e} "
                     f"-capacitance [expr {{{wire_c:.5e} * $rc_scale}}]")
    lines.append("}")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="fit the flow's wire R and C to extraction")
    parser.add_argument("--extracted", required=True, help="extracted SPEF of the routed layout")
    parser.add_argument("--lengths", required=True, help="routed length and kind of each net")
    parser.add_argument("--estimates", required=True, help="folder of the unit estimates")
    parser.add_argument("--kit-rc", required=True, help="the kit's layer values (build/tech/rc.tcl)")
    parser.add_argument("--corner", choices=sorted(CAPACITANCE_SCALE), help="corner whose scale the SPEF carries")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    result = fit(args)
    print(f"rc_fit: {result['nets']} nets")
    print(f"{'layer':<10} {'share':>7} {'res_per_um':>12} {'cap_per_um':>12}")
    for layer in result["layers"]:
        share = result["shares"][layer] / result["overall"]
        print(f"{layer:<10} {share:>7.1%} {result['resistance'][layer]:>12.4e} {result['capacitance'][layer]:>12.4e}")
    print(f"{'via':<10} {'':>7} {result['resistance']['via']:>12.4e}")
    for kind in ("signal", "clock"):
        if result["wires"][kind]:
            wire_r, wire_c, count = result["wires"][kind]
            print(f"{kind + ' wire':<10} {count:>7} {wire_r:>12.4e} {wire_c:>12.4e}")
    print(f"total capacitance {result['total_error']:+.2%} against extraction (target within {TOTAL_TOLERANCE:.0%})")
    print(f"nets over {LONG_NET_UM:.0f} um within {LONG_NET_TOLERANCE:.0%}: {result['long_share']:.1%} "
          f"of {result['long_nets']} (target at least {LONG_NET_SHARE:.0%})")

    write_tcl(args.output, result, args)
    print(f"rc_fit: wrote {args.output}")
    if abs(result["total_error"]) > TOTAL_TOLERANCE or result["long_share"] < LONG_NET_SHARE:
        print("rc_fit: FAIL, the fitted values miss the targets on the nets they were fitted to")
        sys.exit(1)
    print("rc_fit: PASS")


if __name__ == "__main__":
    main()
