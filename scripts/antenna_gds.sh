#!/bin/bash
# ============================================================================
# antenna_gds.sh: antenna ratios of a GDS, joined layer by layer
# ============================================================================

set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: scripts/antenna_gds.sh GDS TOP_CELL OUT_DIR"
  exit 2
fi
gds=$1
top_cell=$2
out=$3
root=$(cd "$(dirname "$0")/.." && pwd)
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
if [ ! -f "$gds" ]; then
  echo "antenna: no $gds"
  exit 1
fi
mkdir -p "$out"
gds=$(realpath "$gds")
out=$(realpath "$out")
rm -f "$out/antenna.lyrdb" "$out/antenna.log"

# ----------------------------------------------------------------------------
# Deck
# ----------------------------------------------------------------------------

# The kit's deck takes a net as protected at every layer once any layer
# joins it to a diode. The copy counts a diode, or a driver's drain, only
# from the layer that joins it to the gate. It is made here from the kit's
# deck, and stops if the three edited lines are not found.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" >"$out/strict.drc"
edited=$(diff "$decks/antenna.drc" "$out/strict.drc" | grep -c '^>' || true)
if [ "$edited" -ne 4 ]; then
  echo "antenna: the kit's antenna deck changed, $edited lines edited instead of 4"
  exit 1
fi

# ----------------------------------------------------------------------------
# Run and report
# ----------------------------------------------------------------------------

start=$SECONDS
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top_cell" \
    -rd report="$out/antenna.lyrdb" -rd log="$out/antenna.log" >"$out/klayout.log" 2>&1 || {
  echo "antenna: the deck failed on $gds, see $out/klayout.log"
  exit 1
}
echo "antenna: $top_cell read in $((SECONDS - start)) s"

# Ratios up to 10% over a rule's limit are listed and accepted, as the
# hand-off's acceptance for this copy allows a metal ratio of 220 against
# the deck's 200.
python3 "$root/scripts/antenna_report.py" "$out/antenna.lyrdb" 1.10
