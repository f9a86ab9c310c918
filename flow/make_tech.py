#!/usr/bin/env python3
# ============================================================================
# make_tech.py: technology set-up generated from the installed kit
# ============================================================================

import os
import pathlib
import re
import sys

KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
CELLS = KIT / "libs.ref/sg13g2_stdcell"
RAMS = KIT / "libs.ref/sg13g2_sram"
LIBRELANE = KIT / "libs.tech/librelane"
PREFIX = "sg13g2_"

# Routing layers that carry signals, and the pitch of the cells' grid
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TOP_LAYERS = ["TopMetal1", "TopMetal2"]
GRID_PITCH = {"x": 0.48, "y": 0.42}

# Corners by role, named as the kit's Liberty files end
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ":  ("typ_1p20V_25C",   "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
MACROS = [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
]


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_layers(lef):
    layers, name = {}, None
    for line in lef.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            name = words[1]
            layers[name] = {}
        elif words[0] == "END" and len(words) == 2 and words[1] == name:
            name = None
        elif name and words[0] in ("TYPE", "DIRECTION", "PITCH", "OFFSET"):
            layers[name][words[0]] = words[1]
    return {name: fields for name, fields in layers.items() if fields.get("TYPE") == "ROUTING"}


def read_site(lef):
    match = re.search(r"^SITE\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read_text(), re.S | re.M)
    return match.group(1), float(match.group(2)), float(match.group(3))


def read_cells(lib):
    cells, name, depth = {}, None, 0
    for line in lib.read_text().splitlines():
        text = line.strip()
        match = re.match(r'cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', text)
        if match and depth == 1:
            name = match.group(1)
            cells[name] = {"dont_use": False, "functions": [], "ff": False, "latch": False, "area": 0.0}
        elif name:
            if re.match(r"dont_use\s*:\s*true", text):
                cells[name]["dont_use"] = True
            elif match := re.match(r'function\s*:\s*"([^"]*)"', text):
                cells[name]["functions"].append(match.group(1))
            elif re.match(r"ff\s*\(", text):
                cells[name]["ff"] = True
            elif re.match(r"latch\s*\(", text):
                cells[name]["latch"] = True
            elif match := re.match(r"area\s*:\s*([\d.]+)", text):
                cells[name]["area"] = float(match.group(1))
        depth += text.count("{") - text.count("}")
        if depth <= 1:
            name = None
    return cells


def read_kit_list(path):
    return [word for word in path.read_text().split() if not word.startswith("#")]


def read_kit_rc(config):
    layers, vias = {}, {}
    for line in config.read_text().splitlines():
        if line.lstrip().startswith("#"):
            continue
        if match := re.match(r'dict set ::env\(LAYERS_RC\) "\*" (\S+) (res|cap) (\S+)', line.strip()):
            layers.setdefault(match.group(1), {})[match.group(2)] = float(match.group(3))
        elif match := re.match(r'dict set ::env\(VIAS_R\) "\*" (\S+) res (\S+)', line.strip()):
            vias[match.group(1)] = float(match.group(2))
    return layers, vias


# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

def drive(name):
    match = re.search(r"_(\d+)$", name)
    return int(match.group(1)) if match else 0


def classify(cells, kit_excluded):
    usable = {name for name, cell in cells.items() if not cell["dont_use"] and name not in kit_excluded}
    buffers = sorted((name for name in usable if re.fullmatch(rf"{PREFIX}buf_\d+", name)), key=drive)
    inverters = sorted((name for name in usable if re.fullmatch(rf"{PREFIX}inv_\d+", name)), key=drive)
    hold = sorted(name for name in usable if name.startswith(f"{PREFIX}dlygate"))
    tristate = sorted(name for name in cells if re.match(rf"{PREFIX}e(buf|inv)n_", name))
    latches = sorted(name for name, cell in cells.items() if cell["latch"] and "gcp" not in name)
    scan = sorted(name for name, cell in cells.items() if cell["ff"] and name.startswith(f"{PREFIX}sdf"))
    fill = sorted((name for name in cells if name.startswith(f"{PREFIX}fill_")), key=drive)
    pairs = {}
    for name in scan:
        plain = PREFIX + name[len(PREFIX) + 1:]
        if plain in cells and plain not in kit_excluded:
            pairs[plain] = name

    # Tri-states and latches have no use in this logic, so they are removed
    # for every tool. Delay cells and scan flip-flops are kept out of
    # synthesis only, since hold repair and scan replacement need them.
    place_dont_use = sorted(set(name for name, cell in cells.items() if cell["dont_use"])
                            | set(kit_excluded) | set(tristate) | set(latches))
    synth_dont_use = sorted(set(place_dont_use) | set(hold) | set(scan)
                            | {f"{PREFIX}antennanp", f"{PREFIX}tiehi", f"{PREFIX}tielo"})
    return {
        "dont_use": place_dont_use,
        "synth_dont_use": synth_dont_use,
        "clock_buffers": [name for name in buffers if drive(name) >= 2],
        "clock_inverters": [name for name in inverters if drive(name) >= 2],
        "clock_root": buffers[-1],
        "hold_cells": hold,
        "fill_cells": fill,
        "scan_pairs": pairs,
    }


# ----------------------------------------------------------------------------
# Writers
# ----------------------------------------------------------------------------

def tcl_list(words):
    return "{" + " ".join(words) + "}"


def write_setup(out, site, classes, libs):
    lines = [
        "# generated by flow/make_tech.py from the installed kit; do not edit",
        f"set tech_lef        {CELLS / 'lef/sg13g2_tech.lef'}",
        f"set cell_lef        {CELLS / 'lef/sg13g2_stdcell.lef'}",
        f"set site_name       {site[0]}",
        f"set site_width      {site[1]}",
        f"set site_height     {site[2]}",
        "",
    ]
    for role, files in libs.items():
        lines.append(f"set lib_{role:<13} {tcl_list(files)}")
    lines.append(f"set macro_lefs       {tcl_list(str(RAMS / 'lef' / (name + '.lef')) for name in MACROS)}")
    lines.append("")
    lines += [
        f"set dont_use         {tcl_list(classes['dont_use'])}",
        f"set synth_dont_use   {tcl_list(classes['synth_dont_use'])}",
        f"set clock_buffers    {tcl_list(classes['clock_buffers'])}",
        f"set clock_inverters  {tcl_list(classes['clock_inverters'])}",
        f"set clock_root       {classes['clock_root']}",
        f"set hold_cells       {tcl_list(classes['hold_cells'])}",
        f"set tie_high         {{{PREFIX}tiehi L_HI}}",
        f"set tie_low          {{{PREFIX}tielo L_LO}}",
        f"set fill_cells       {tcl_list(classes['fill_cells'])}",
        f"set diode_cell       {{{PREFIX}antennanp A}}",
        f"set driver_cell      {{{PREFIX}buf_4 A X}}",
        "set scan_pairs       {",
    ]
    lines += [f"    {plain:<22} {scan}" for plain, scan in sorted(classes["scan_pairs"].items())]
    lines.append("}")
    (out / "setup.tcl").write_text("\n".join(lines) + "\n")


def write_tracks(out, layers):
    lines = ["# generated by flow/make_tech.py from the installed kit; do not edit"]
    for name in SIGNAL_LAYERS:
        lines.append(f"make_tracks {name:<9} -x_offset 0.0 -x_pitch {GRID_PITCH['x']} "
                     f"-y_offset 0.0 -y_pitch {GRID_PITCH['y']}")
    for name in TOP_LAYERS:
        pitch, offset = layers[name]["PITCH"], layers[name].get("OFFSET", "0.0")
        lines.append(f"make_tracks {name:<9} -x_offset {offset} -x_pitch {pitch} "
                     f"-y_offset {offset} -y_pitch {pitch}")
    (out / "tracks.tcl").write_text("\n".join(lines) + "\n")


def write_rc(out, layer_rc, via_rc):
    lines = ["# generated by flow/make_tech.py from the installed kit; do not edit"]
    for name in SIGNAL_LAYERS:
        values = layer_rc[name]
        lines.append(f"set_layer_rc -layer {name:<9} -resistance {values['res']:.5e} -capacitance {values['cap']:.5e}")
    for name, value in via_rc.items():
        if name != "Cont":
            lines.append(f"set_layer_rc -via   {name:<9} -resistance {value:.5e}")

    # Metal1 carries almost no signal wire, and the kit gives it no usable
    # capacitance, so the estimate averages Metal2 to Metal5 only.
    lines.append("set_wire_rc -signal -layers {Metal2 Metal3 Metal4 Metal5}")
    lines.append("set_wire_rc -clock  -layers {Metal3 Metal4 Metal5}")
    (out / "rc.tcl").write_text("\n".join(lines) + "\n")


def write_mapping_lib(out, lib):
    # ABC maps against one fixed wire-load model. The kit picks a model by the
    # mapped area, and past 317,520 um2 its 100k model doubled the partition's
    # cell count with buffers that placement repair then removes again.
    text = lib.read_text()
    selection = 'default_wire_load_selection : "4_metls_routing";'
    if text.count(selection) != 1:
        sys.exit(f"make_tech: wire-load selection not found once in {lib}")
    text = text.replace(selection, 'default_wire_load : "50k";')
    (out / "abc_slow.lib").write_text(text)


def main(argv):
    if len(argv) != 2:
        sys.exit("usage: make_tech.py OUTPUT_DIR")
    out = pathlib.Path(argv[1])
    out.mkdir(parents=True, exist_ok=True)

    layers = read_layers(CELLS / "lef/sg13g2_tech.lef")
    site = read_site(CELLS / "lef/sg13g2_stdcell.lef")
    cells = read_cells(CELLS / "lib/sg13g2_stdcell_slow_1p08V_125C.lib")
    kit_excluded = read_kit_list(LIBRELANE / "sg13g2_stdcell/pnr_exclude.cells")
    kit_excluded += read_kit_list(LIBRELANE / "sg13g2_stdcell/synth_exclude.cells")
    layer_rc, via_rc = read_kit_rc(LIBRELANE / "config.tcl")

    for name in SIGNAL_LAYERS + TOP_LAYERS:
        if name not in layers:
            sys.exit(f"make_tech: layer {name} missing from the technology LEF")
    for name in SIGNAL_LAYERS:
        if name not in layer_rc:
            sys.exit(f"make_tech: no R and C for {name} in the kit")

    libs = {}
    for role, (cell_corner, ram_corner) in CORNERS.items():
        files = [str(CELLS / f"lib/sg13g2_stdcell_{cell_corner}.lib")]
        files += [str(RAMS / f"lib/{name}_{ram_corner}.lib") for name in MACROS]
        for name in files:
            if not pathlib.Path(name).is_file():
                sys.exit(f"make_tech: missing {name}")
        libs[role] = files

    classes = classify(cells, kit_excluded)
    write_setup(out, site, classes, libs)
    write_tracks(out, layers)
    write_rc(out, layer_rc, via_rc)
    write_mapping_lib(out, CELLS / "lib/sg13g2_stdcell_slow_1p08V_125C.lib")


if __name__ == "__main__":
    main(sys.argv)
