# ============================================================================
# fill.py: metal and active fill of a streamed GDS, in tiles
# ============================================================================

# Run as: klayout -b -r flow/fill.py -rd gds_in=X.gds -rd gds_out=Y.gds
#         [-rd blocks=CELL,...] [-rd bands=LAYER:OFFSET:PITCH:HEIGHT,...]
#         [-rd open_sides=WIDTH]

import json
import math
import os
import sys
import time

import pya

# ----------------------------------------------------------------------------
# Kit rules
# ----------------------------------------------------------------------------

# The spacings come from the values that the kit's decks read, the tech
# file over the defaults, as the density deck merges them.
KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
rules = {}
for path in ("tech/drc/rule_decks/sg13g2_tech_default.json", "python/sg13g2_pycell_lib/sg13g2_tech_mod.json"):
    with open(os.path.join(KIT, path)) as handle:
        rules.update(json.load(handle)["drc_rules"])

DRAWING, PIN, MASK, BLOCK, FILLER, NOFILL = 0, 2, 20, 21, 22, 23

ACTIV, GATPOLY, CONT, NSD, PSD = 1, 5, 6, 7, 14
TRANS, SALBLOCK, NWELL, NBULAY, PWELL = 26, 28, 31, 32, 46
NO_METAL_FILL = (160, 0)
OUTLINE = (189, 4)

METALS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]
TOP_METALS = [("TopMetal1", 126, "TM1"), ("TopMetal2", 134, "TM2")]

# ----------------------------------------------------------------------------
# Fill patterns
# ----------------------------------------------------------------------------

# Each filled layer has one lattice over the whole layout, so that fill of
# neighbouring tiles keeps the lattice's gap. A tile scales its shapes
# between the smallest and largest size to bring its own density near the
# target. Metal fill keeps 0.42 um apart, as the kit's own filler and its
# maximal deck allow, and the largest shapes stay under the 5 um maximum.
#
# Activ fill can only go beside the cells, in the margins and macro halos,
# so its target lets a tile there fill fully; a tile with no cells stops at
# the target, under the 65% window limit.
#
# Metal1 fill lies in the rows, 2.4 um high between the 0.44 um rails at a
# pitch of 3.78 um, where the kit's filler cells leave Metal1 free.
#
#   layer          pitch (um)      largest         smallest      target
PATTERNS = {
    "Activ":     ((5.20, 5.20),   (4.60, 4.60),   (2.00, 2.00),  0.50),
    "Metal1":    ((3.20, 3.78),   (2.60, 2.40),   (2.00, 2.00),  0.45),
    "Metal":     ((3.20, 3.20),   (2.78, 2.78),   (2.00, 2.00),  0.70),
    "TopMetal":  ((13.00, 13.00), (10.00, 10.00), (5.00, 5.00),  0.45),
}

# Between the routes of a logic area Metal2 to Metal5 keep only narrow
# gaps, which took no 2 um shape and left those layers at 16 to 20% there
# (run P11). A last pass puts 1 um squares, the size of the kit's own metal
# filler and the least width its deck allows, at a pitch that keeps the
# same 0.42 um apart. With tiles filled to 60%, Metal2 and Metal3 still
# stayed under the 35% global minimum (34.6% and 35.3%), so a tile with
# room takes up to 70%, under the 75% window maximum.
#   layer          pitch (um)      size
FINE_PATTERNS = {
    "Metal":     ((1.42, 1.42),   (1.00, 1.00)),
}

# Even so, Metal3 stayed under the 25% minimum of an 800 um window in the
# logic between the memory columns (24.70%, run P19): its routes leave
# channels along their direction, and a square of that lattice lands in a
# channel of four or five free tracks only where the lattice happens to
# fall, and fills at most 70% of its length. So before the squares, bars
# 1 um across and 2.58 um along are laid along each routing layer's
# direction, centred half a track off the tracks, where such a channel has
# its middle. The flow's tracks lie on the cells' grid from the die's
# origin, 0.42 um apart in y and 0.48 um in x, as the routing layers'
# directions in the kit's technology LEF give them. Each pass keeps bars a
# whole number of tracks apart (at least 1.42 um), and the passes take each
# offset in turn.
#   layer       direction      track pitch  bars across  along: pitch, size
TRACK_BARS = {
    "Metal2":   ("vertical",    0.48,        3,           3.00, 2.58),
    "Metal3":   ("horizontal",  0.42,        4,           3.00, 2.58),
    "Metal4":   ("vertical",    0.48,        3,           3.00, 2.58),
    "Metal5":   ("horizontal",  0.42,        4,           3.00, 2.58),
}
BAR_WIDTH = 1.00

# GatPoly fill crosses each Activ fill square as a bar, 0.2 um past both of
# its sides, as the kit's own filler draws it (GFil.j).
GATPOLY_BAR_HEIGHT = 1.00
GATPOLY_BAR_OVERHANG = 0.20

TILE = 60.0


def layer_list(numbers, datatypes):
    return [(number, datatype) for number in numbers for datatype in datatypes]


# Each keep-out is a set of layers and a distance in um, or the outlines of
# cells. Activ and GatPoly keep out of every cell (no device layer over a
# cell), and every layer keeps out of a macro on the layers it draws.
def activ_keepouts():
    return [
        (layer_list([ACTIV], [DRAWING, MASK]), rules["AFil_c1"]),
        (layer_list([ACTIV], [FILLER]), rules["AFil_b"]),
        (layer_list([CONT, GATPOLY], [DRAWING]), rules["AFil_c"]),
        (layer_list([NWELL, NBULAY], [DRAWING]), rules["AFil_d"]),
        (layer_list([TRANS], [DRAWING]), rules["AFil_e"]),
        (layer_list([PWELL], [BLOCK]), rules["AFil_i"]),
        (layer_list([NSD], [BLOCK]) + layer_list([SALBLOCK], [DRAWING]), rules["AFil_i"]),
        (layer_list([ACTIV], [NOFILL]), 0.0),
    ]


def gatpoly_keepouts():
    return [
        (layer_list([ACTIV, GATPOLY, CONT, PSD, SALBLOCK], [DRAWING]) + layer_list([NSD], [BLOCK]), rules["GFil_d"]),
        (layer_list([GATPOLY], [FILLER]), rules["GFil_c"]),
        (layer_list([NWELL, NBULAY], [DRAWING]), rules["GFil_e"]),
        (layer_list([TRANS], [DRAWING]), rules["GFil_f"]),
        (layer_list([GATPOLY], [NOFILL]), 0.0),
    ]


# A parent's wire or via lands on the level's own pins and may overhang
# them, so fill keeps 1 um from the pins of the layout's top cell. Such a
# keep-out reads only the top cell's shapes.
PIN_KEEPOUT = 1.0


def metal_keepouts(number):
    return [
        (layer_list([number], [DRAWING, PIN]), rules["MFil_c"]),
        (layer_list([number], [PIN]), PIN_KEEPOUT, "own"),
        (layer_list([number], [FILLER]), rules["MFil_b"]),
        (layer_list([TRANS], [DRAWING]), rules["MFil_d"]),
        (layer_list([number], [NOFILL]) + [NO_METAL_FILL], 0.0),
    ]


def top_metal_keepouts(number, prefix):
    return [
        (layer_list([number], [DRAWING, PIN]), rules[prefix + "Fil_c"]),
        (layer_list([number], [PIN]), PIN_KEEPOUT, "own"),
        (layer_list([number], [FILLER]), rules[prefix + "Fil_b"]),
        (layer_list([TRANS], [DRAWING]), rules[prefix + "Fil_d"]),
        (layer_list([number], [NOFILL]) + [NO_METAL_FILL], 0.0),
    ]


# Layers in fill order, with the kit's global density limits
FILLS = [("Activ", ACTIV, "Activ", activ_keepouts(), rules["AFil_g"], rules["AFil_g1"])]
for name, number in METALS:
    lower, upper = (rules["M1_j"], rules["M1_k"]) if name == "Metal1" else (rules["Mn_j"], rules["Mn_k"])
    FILLS.append((name, number, "Metal1" if name == "Metal1" else "Metal", metal_keepouts(number), lower, upper))
for name, number, prefix in TOP_METALS:
    FILLS.append((name, number, "TopMetal", top_metal_keepouts(number, prefix),
                  rules[prefix + "_c"], rules[prefix + "_d"]))

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

started = time.time()
layout = pya.Layout()
layout.read(gds_in)
top = layout.top_cell()
dbu = layout.dbu


def to_dbu(value):
    return int(round(value / dbu))


# Die from the DEF's DIEAREA in the top cell, else the whole layout
outline_index = layout.find_layer(*OUTLINE)
die_box = top.bbox()
if outline_index is not None and not top.shapes(outline_index).is_empty():
    die_box = pya.Region(top.shapes(outline_index)).bbox()
die = pya.Region(die_box)
die_area = die.area()

# Cells of the top: vias, the kit's standard cells, blocks that carry their
# own fill, and macros
block_names = set(name for name in globals().get("blocks", "").split(",") if name)
missing = block_names - set(cell.name for cell in layout.each_cell())
if missing:
    print("fill: no cell " + " ".join(sorted(missing)))
    sys.exit(1)
children = {}
for cell_index in top.each_child_cell():
    cell = layout.cell(cell_index)
    if cell.name in block_names:
        children[cell.cell_index()] = "block"
    elif cell.name.startswith("VIA_"):
        children[cell.cell_index()] = "via"
    elif cell.name.startswith("sg13g2_"):
        children[cell.cell_index()] = "standard"
    else:
        children[cell.cell_index()] = "macro"


def draws(cell_index, number):
    index = layout.find_layer(number, DRAWING)
    return index is not None and not layout.cell(cell_index).bbox_per_layer(index).empty()


# A layer is not filled over a block, nor over a macro that draws it, and
# no device layer over any cell. Those cells' shapes are not read, and the
# fill keeps its largest spacing from their extent instead.
def covering_cells(number):
    covering = set()
    for cell_index, kind in children.items():
        if kind == "block" or (kind == "macro" and draws(cell_index, number)):
            covering.add(cell_index)
        elif number == ACTIV and kind != "via":
            covering.add(cell_index)
    return covering


# Bands held free for a parent's straps across the layout, as if drawn
reserved = {}
numbers = dict(METALS + [(name, number) for name, number, _ in TOP_METALS])

# Margins at the west and east edges that the level's abstract leaves open
# to a parent's routes get no fill on the layers that it routes, up to
# 1 um past the margin.
open_width = float(globals().get("open_sides", "0") or 0)
if open_width > 0:
    for name, number in METALS + [("TopMetal1", 126)]:
        region = reserved.setdefault(number, pya.Region())
        width = to_dbu(open_width + 1.0)
        region.insert(pya.Box(die_box.left, die_box.bottom, die_box.left + width, die_box.top))
        region.insert(pya.Box(die_box.right - width, die_box.bottom, die_box.right, die_box.top))
for entry in [item for item in globals().get("bands", "").split(",") if item]:
    name, offset, pitch, height = entry.split(":")
    region = reserved.setdefault(numbers[name], pya.Region())
    y = float(offset) - math.ceil((float(offset) - die_box.bottom * dbu) / float(pitch)) * float(pitch)
    while y < die_box.top * dbu:
        region.insert(pya.Box(die_box.left, to_dbu(y), die_box.right, to_dbu(y + float(height))))
        y += float(pitch)


def collect(pairs, box, skip, own=False):
    region = pya.Region()
    for pair in pairs:
        index = layout.find_layer(pair[0], pair[1])
        if index is None:
            continue
        if own:
            for shape in top.shapes(index).each_touching(box):
                if shape.polygon is not None:
                    region.insert(shape.polygon)
            continue
        shapes = top.begin_shapes_rec_touching(index, box)
        if skip:
            shapes.unselect_cells(list(skip))
        region.insert(shapes)
    return region


def density_pairs(number):
    return layer_list([number], [DRAWING, MASK, FILLER] if number == ACTIV else [DRAWING, FILLER])


def merged_area(cell, pairs):
    store = pya.DeepShapeStore()
    region = pya.Region()
    for pair in pairs:
        index = layout.find_layer(pair[0], pair[1])
        if index is not None:
            region += pya.Region(cell.begin_shapes_rec(index), store)
    return region.area()


# The whole layout's area is merged in the hierarchy, as the kit's density
# deck does in its deep mode; a flat merge took a minute and a half a layer.
def layout_area(number):
    return merged_area(top, density_pairs(number))


cell_densities = {}


def cell_density(cell_index, number):
    key = (cell_index, number)
    if key not in cell_densities:
        cell = layout.cell(cell_index)
        cell_densities[key] = merged_area(cell, density_pairs(number)) / max(1, cell.bbox().area())
    return cell_densities[key]


# ----------------------------------------------------------------------------
# Fill by tile
# ----------------------------------------------------------------------------

# The lattice is drawn in a layout of its own, because any edit of the
# design's layout makes the next search of its tree rebuild it.
scratch = pya.Layout()
scratch.dbu = dbu
fill_cell = scratch.create_cell("FILL_PATTERN")
lattice_cell = scratch.create_cell("FILL_LATTICE")
work_index = scratch.layer(255, 0)


def lattice(box, pitch, size, phase):
    """Shapes of the given size on the lattice, shifted by phase, over box."""
    fill_cell.clear()
    lattice_cell.clear()
    left = (pitch[0] - size[0]) // 2 + phase[0]
    bottom = (pitch[1] - size[1]) // 2 + phase[1]
    fill_cell.shapes(work_index).insert(pya.Box(left, bottom, left + size[0], bottom + size[1]))
    lattice_cell.insert(pya.CellInstArray(fill_cell.cell_index(), pya.Trans(box.left - pitch[0], box.bottom - pitch[1]),
                                          pya.Vector(pitch[0], 0), pya.Vector(0, pitch[1]),
                                          box.width() // pitch[0] + 2, box.height() // pitch[1] + 2))
    region = pya.Region(lattice_cell.begin_shapes_rec(work_index))
    region.merged_semantics = False
    return region


# A strip narrower than two pitches holds a shape only where the lattice
# happens to fall, so the lattice is tried again at half a pitch off in x,
# in y and in both, each time in the room that the earlier shapes leave,
# and then once more with the smallest shapes.
PHASES = [(0, 0), (1, 0), (0, 1), (1, 1)]


def track_bars(name, tile):
    """Lattices of bars along the layer, centred between its tracks."""
    direction, track, count, along_pitch, along_size = TRACK_BARS[name]
    track, along_pitch, along_size, width = to_dbu(track), to_dbu(along_pitch), to_dbu(along_size), to_dbu(BAR_WIDTH)
    across_pitch = track * count
    # Absolute centre of a bar across the tracks, and where the tile's
    # lattice puts it, give each pass its offset
    horizontal = direction == "horizontal"
    pitch = [along_pitch, across_pitch] if horizontal else [across_pitch, along_pitch]
    size = [along_size, width] if horizontal else [width, along_size]
    axis = 1 if horizontal else 0
    origin = tile.bottom if horizontal else tile.left
    lattices = []
    for index in range(count):
        centre = track // 2 + index * track
        offset = (centre - (origin - pitch[axis] + pitch[axis] // 2)) % pitch[axis]
        for half in (0, 1):
            phase = [0, 0]
            phase[axis] = offset
            phase[1 - axis] = pitch[1 - axis] // 2 * half
            lattices.append((pitch, size, phase))
    return lattices


def fill_tile(free, tile, passes, gap, wanted, bars=()):
    shapes = pya.Region()
    shapes.merged_semantics = False
    room = free & pya.Region(tile.enlarged(-gap // 2, -gap // 2))
    for index, (pitch, size) in enumerate(passes):
        # The bars go in ahead of the last pass, the fine squares
        phases = [(pitch, size, [pitch[0] // 2 * phase[0], pitch[1] // 2 * phase[1]]) for phase in PHASES]
        if bars and index == len(passes) - 1:
            phases = list(bars) + phases
        for pitch, size, offset in phases:
            placed = lattice(tile, pitch, size, offset).inside(room)
            shapes += placed
            if shapes.area() >= wanted:
                return shapes
            room -= placed.sized(gap)
    return shapes


def shape_size(pattern, need, free_fraction):
    """Largest shape not above the tile's need, within the pattern's sizes."""
    pitch, largest, smallest, _ = pattern
    full = largest[0] * largest[1] / (pitch[0] * pitch[1])
    scale = min(1.0, math.sqrt(need / free_fraction / full))
    return [int(max(low, high * scale) * 100 + 1e-6) * to_dbu(0.01) for high, low in zip(largest, smallest)]


def room(area, keepouts, window, skip, reach):
    """Area less the tile's keep-outs: covering cells, then shapes by distance."""
    for instance in top.each_touching_inst(window):
        if instance.cell_index in skip:
            area -= pya.Region(instance.bbox().enlarged(reach, reach))
    if area.is_empty():
        return area
    blocked = pya.Region()
    for pairs, distance, *own in keepouts:
        region = collect(pairs, window, skip, bool(own))
        blocked += region.sized(to_dbu(distance)) if distance > 0 else region
    return area - blocked


# A block counts at the target, since it carries its own fill
def existing_area(number, tile, skip, target):
    """Layer area in a tile, with covering cells at their own mean density."""
    area = (collect(density_pairs(number), tile, skip) & pya.Region(tile)).area()
    for instance in top.each_touching_inst(tile):
        if instance.cell_index in skip:
            if children[instance.cell_index] == "block":
                density = target
            else:
                density = cell_density(instance.cell_index, number)
            area += (instance.bbox() & tile).area() * density
    return area


summary = []
for name, number, kind, keepouts, lower, upper in FILLS:
    layer_started = time.time()
    pattern = PATTERNS[kind]
    pitch = [to_dbu(value) for value in pattern[0]]
    gap = min(to_dbu(spacing - largest) for spacing, largest in zip(pattern[0], pattern[1]))
    target = pattern[3]
    skip = covering_cells(number)
    reach = to_dbu(max(keepout[1] for keepout in keepouts))
    inner = die.sized(-reach)
    filler_index = layout.layer(number, FILLER)
    added = []
    bars = []
    before = layout_area(number)
    if number == ACTIV:
        bar_keepouts = gatpoly_keepouts()
        bar_reach = to_dbu(max(keepout[1] for keepout in bar_keepouts))
        bar_inner = die.sized(-bar_reach)
        bar_gap = to_dbu(rules["GFil_c"])
        gatpoly_before = layout_area(GATPOLY)

    # Tiles on the lattice
    step = [pitch[0] * max(1, round(TILE / pattern[0][0])), pitch[1] * max(1, round(TILE / pattern[0][1]))]
    y = (die_box.bottom // pitch[1]) * pitch[1]
    while y < die_box.top:
        x = (die_box.left // pitch[0]) * pitch[0]
        while x < die_box.right:
            tile = pya.Box(x, y, x + step[0], y + step[1])
            x += step[0]
            window = tile.enlarged(reach, reach)
            free = room(inner & pya.Region(tile), keepouts, window, skip, reach)
            if number in reserved:
                free -= (reserved[number] & pya.Region(window)).sized(to_dbu(keepouts[0][1]))
            if free.is_empty():
                continue
            need = target - existing_area(number, tile, skip, target) / tile.area()
            if need <= 0:
                continue
            size = shape_size(pattern, need, free.area() / tile.area())
            smallest = [to_dbu(value) for value in pattern[2]]
            passes = [(pitch, size)] if size == smallest else [(pitch, size), (pitch, smallest)]
            if kind in FINE_PATTERNS:
                fine_pitch, fine_size = FINE_PATTERNS[kind]
                passes.append(([to_dbu(value) for value in fine_pitch], [to_dbu(value) for value in fine_size]))
            along = track_bars(name, tile) if kind in FINE_PATTERNS and name in TRACK_BARS else ()
            shapes = fill_tile(free, tile, passes, gap, need * tile.area(), along)
            added.append(shapes)

            # GatPoly bars across the Activ squares, less those that come
            # closer to each other than GFil.c allows, within the tile or
            # across its edge
            if number == ACTIV and not shapes.is_empty():
                bar_window = tile.enlarged(bar_reach, bar_reach)
                bar_tile = pya.Region(tile.enlarged(-bar_gap // 2, -bar_gap // 2))
                bar_free = room(bar_inner & bar_tile, bar_keepouts, bar_window, skip, bar_reach)
                overhang = to_dbu(GATPOLY_BAR_OVERHANG)
                half = to_dbu(GATPOLY_BAR_HEIGHT) // 2
                candidates = pya.Region()
                candidates.merged_semantics = False
                for square in shapes.each():
                    box = square.bbox()
                    middle = box.center().y
                    candidates.insert(pya.Box(box.left - overhang, middle - half, box.right + overhang, middle + half))
                candidates = candidates.inside(bar_free)
                close = candidates.space_check(bar_gap).polygons(1)
                bars.append(candidates.not_interacting(close))
        y += step[1]

    # Fill goes in after the layer, since each insertion into the top cell
    # would rebuild the search tree that the next tile reads.
    for shapes in added:
        top.shapes(filler_index).insert(shapes)
    for shapes in bars:
        top.shapes(layout.layer(GATPOLY, FILLER)).insert(shapes)
    # Fill overlaps nothing on its layer, so its area adds to the layout's
    count = sum(shapes.count() for shapes in added)
    after = before + sum(shapes.area() for shapes in added)
    summary.append((name, before / die_area, after / die_area, lower, upper, count, time.time() - layer_started))
    if number == ACTIV:
        gatpoly_after = gatpoly_before + sum(shapes.area() for shapes in bars)
        summary.append(("GatPoly", gatpoly_before / die_area, gatpoly_after / die_area, rules["GFil_g"], 1.0,
                        sum(shapes.count() for shapes in bars), 0.0))
    print(f"fill: {name} done, {count} shapes", flush=True)

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

# No time stamps, so that the same input always gives the same file
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(gds_out, options)

print(f"fill: {top.name}, die {die_box.width() * dbu:.2f} x {die_box.height() * dbu:.2f} um")
print(f"fill: {'layer':<10} {'before':>7} {'after':>7} {'limits':>11} {'shapes':>9} {'time':>7}")
for name, before, after, lower, upper, count, seconds in summary:
    limits = f"{lower * 100:.0f}-{upper * 100:.0f}%" if upper < 1.0 else f"over {lower * 100:.0f}%"
    print(f"fill: {name:<10} {before * 100:6.1f}% {after * 100:6.1f}% {limits:>11} {count:9d} {seconds:6.1f}s")
print(f"fill: wrote {gds_out} in {time.time() - started:.0f} s")
