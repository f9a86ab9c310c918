# ============================================================================
# antenna_report.py: antenna markers of a KLayout report, by gate
# ============================================================================

"""Usage: antenna_report.py REPORT.lyrdb TOLERANCE

Lists each gate that the report marks, with the first layer at which its
cumulative ratio breaks the rule and the ratio there. A gate passes while
every ratio is within TOLERANCE times its rule's limit; a marker of any
other rule, a marker without its ratio, or a report that cannot be read
fails."""

import re
import sys
import xml.etree.ElementTree as tree

LAYERS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
          "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
          "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
ORDER = list(LAYERS)


def main(argv):
    if len(argv) != 3:
        print(__doc__)
        return 2
    path, tolerance = argv[1], float(argv[2])
    try:
        root = tree.parse(path).getroot()
    except (OSError, tree.ParseError) as error:
        print(f"antenna: cannot read {path}: {error}")
        return 1

    # Rule limits from the categories' descriptions
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name") or ""
        found = re.search(r"=\s*(\d+(?:\.\d+)?)\.?\s*$", category.findtext("description") or "")
        if found:
            limits[name] = float(found.group(1))

    gates = {}
    others = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        texts = [value.text or "" for value in item.iter("value")]
        shape = next((text for text in texts if not text.startswith("[")), "")
        place = f"{item.findtext('cell')} {shape[:60]}"
        rule, _, layer = category.partition("_")
        if rule not in ("Ant.b", "Ant.d", "Ant.e", "Ant.f") or layer not in LAYERS:
            others.append((category, place))
            continue
        properties = dict(re.findall(r"^\[#(\w+)\] float: (\S+)$", "\n".join(texts), re.M))
        if LAYERS[layer] not in properties or category not in limits:
            others.append((category + " without its ratio", place))
            continue
        ratio = float(properties[LAYERS[layer]])
        entry = (ORDER.index(layer), layer, ratio, limits[category], category)
        gates.setdefault(place, []).append(entry)

    failing = 0
    rows = []
    for place, entries in gates.items():
        entries.sort()
        worst = max(entry[2] / entry[3] for entry in entries)
        first = entries[0]
        if worst > tolerance:
            failing += 1
        rows.append((worst, first[4], first[2], first[3], place))
    rows.sort(reverse=True)
    print(f"antenna: {path}: {len(rows)} gates marked, {failing} over {tolerance:g} times the limit, "
          f"{len(others)} other markers")
    for worst, category, ratio, limit, place in rows[:40]:
        print(f"antenna: {category:<18} {ratio:9.1f} against {limit:g}  {place}")
    for category, place in others[:20]:
        print(f"antenna: {category:<18} {place}")
    return 1 if failing or others else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
