#!/bin/bash
set -uo pipefail

gds=${1:-}
top=${2:-redwing_nufft}
here=$(dirname "$(readlink -f "$0")")
work=$(readlink -f "${CHECK_WORK:-build/checks}")/antenna_strict
threads=${ANTENNA_THREADS:-2}
kit_decks=${PDK_ROOT:-}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

fail() {
  echo "CHECK FAIL antenna_strict: $1"
  exit 1
}

[[ -f $gds ]] || fail "no GDS '$gds'"
[[ -f $kit_decks/antenna.drc ]] || fail "no antenna deck of the kit under '$kit_decks'"
command -v klayout > /dev/null || fail "no klayout"
mkdir -p "$work"
rm -f "$work/antenna.lyrdb"

# DERIVED DECK
# The kit's deck counts a gate as protected on every layer once any diffusion is on its net. In this copy, made
# at run time and never committed, a layer's ratio counts as 0 only where a diffusion of more than 0.16 um2 joins
# the net up to that layer, and the diode flag is never set, so every ratio is held to the unprotected limits.
# The deck's folder is named so that its includes are found.
deck=$work/strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' -e 's/{ var =>/{ "d" => diode, var =>/' \
  -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' -e "s|^ *script_dir = .*|script_dir = '$kit_decks'|" \
  "$kit_decks/antenna.drc" > "$deck"
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$kit_decks'"; do
  grep -qF "$edit" "$deck" || fail "the kit's antenna deck no longer has the text that the edit '$edit' needs"
done

klayout -b -r "$deck" -rd input="$(readlink -f "$gds")" -rd topcell="$top" -rd report="$work/antenna.lyrdb" \
  -rd threads="$threads" > "$work/klayout.log" 2>&1
status=$?
[[ $status -eq 0 ]] || fail "klayout ended with status $status (log $work/klayout.log)"
[[ -f $work/antenna.lyrdb ]] || fail "klayout wrote no report"
python3 "$here/antenna_report.py" "$work/antenna.lyrdb"
