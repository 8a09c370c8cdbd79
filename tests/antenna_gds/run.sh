#!/bin/sh
# Antenna ratios on the final GDS, with the SRAMs' own metal and gates counted
#
# The kit's antenna deck, edited at run time into a stricter copy in the work folder: a diode counts for a
# layer only where that layer's metal, with the layers below it, joins it to the gate, and an output's own
# diffusion does not count as a diode. The kit's deck as it stands counts a driver or diode that only a
# higher metal joins, and OpenROAD's check reads the SRAMs' abstracts alone. Fails on any ratio marker
# over the limit, on any other marker, and on a deck, report or line it cannot read.
#
# Usage: tests/antenna_gds/run.sh GDS TOPCELL WORK [LIMIT]
set -u
gds=$1
top=$2
work=$3
limit=${4:-220}
deck_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

fail() {
  echo "antenna-gds: FAIL: $*"
  exit 1
}

[ -f "$deck_dir/antenna.drc" ] || fail "no kit deck at $deck_dir/antenna.drc"
[ -f "$gds" ] || fail "no GDS at $gds"
command -v klayout > /dev/null || fail "no klayout on PATH"
mkdir -p "$work"
# The deck takes its report path from the layout's folder: every path absolute
work=$(cd "$work" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
rm -f "$work/strict.drc" "$work/antenna.lyrdb" "$work/antenna.log"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$work/strict.drc" || fail "could not write the stricter deck"
# Each edit must have taken, or the copy is the kit's deck
for edit in "put('has_diode', 0)" '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
  grep -qF "$edit" "$work/strict.drc" || fail "the kit's deck changed: the edit to '$edit' did not take"
done
start=$(date +%s)
klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$work/antenna.lyrdb" \
  > "$work/antenna.log" 2>&1 || fail "klayout stopped (see $work/antenna.log)"
echo "antenna-gds: deck ran in $(( $(date +%s) - start )) s"
python3 "$(dirname "$0")/read_report.py" "$work/antenna.lyrdb" --limit "$limit"
