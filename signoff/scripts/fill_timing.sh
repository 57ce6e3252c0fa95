#!/bin/bash
set -uo pipefail

design=${1:-}
signoff_spef=${2:-}
work=$(readlink -f "${CHECK_WORK:-build/checks}")/fill_timing
here=$(dirname "$(readlink -f "$0")")
sdcs=(constraints/func.sdc constraints/shift.sdc)
views=(slow/func slow/shift fast/func fast/shift typ/func typ/shift)
pin_slew_limit_ns=0.150

fail() {
  echo "CHECK FAIL fill_timing: $1"
  exit 1
}

[[ -f $design ]] || fail "no database '$design'"
[[ -f $(dirname "$design")/1_2_yosys.v ]] || fail "no netlist beside '$design'"
[[ -f ${SIGNOFF_CONFIG:-} ]] || fail "SIGNOFF_CONFIG names no sign-off configuration"
for corner in slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C; do
  [[ -s $signoff_spef/$corner.spef ]] || fail "no sign-off SPEF for $corner in '$signoff_spef'"
done
design=$(readlink -f "$design")
signoff_spef=$(readlink -f "$signoff_spef")
rm -rf "$work"
mkdir -p "$work/ground"

# FILL AS GROUND
# Sign-off's extraction leaves fill out. A copy of the layout with its fill on VSS is extracted by the same
# command, so the two extractions differ only by the fill.
CHECK_DESIGN=$design CHECK_OUTPUT=$work/ground/6_final.odb openroad -no_splash -no_init -exit "$here/fill_ground.tcl" \
  > "$work/ground.log" 2>&1 || fail "openroad stopped, see $work/ground.log"
fills=$(awk '/^FILL / {print $2}' "$work/ground.log")
[[ -n $fills && $fills -gt 0 ]] || fail "the layout has no fill, see $work/ground.log"
ln -s "$(dirname "$design")/1_2_yosys.v" "$work/ground/"
signoff run "$SIGNOFF_CONFIG" -j 4 --only parasitics -D results="$work/ground" --out "$work/parasitics" \
  > "$work/parasitics.log" 2>&1
for corner in slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C; do
  [[ -s $work/parasitics/parasitics/$corner.spef ]] || fail "no SPEF with fill for $corner, see $work/parasitics.log"
done

# TIMING WITHOUT AND WITH FILL
declare -A spef_dir=([without]=$signoff_spef [with]=$work/parasitics/parasitics)
declare -A corner_name=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m40C [typ]=typ_1p20V_25C)
for fill in without with; do
  mkdir -p "$work/$fill"
  for view in "${views[@]}"; do
    corner=${view%/*}
    mode=${view#*/}
    CHECK_CORNER=$corner CHECK_MODE=$mode CHECK_DESIGN=$design CHECK_SDC=constraints/$mode.sdc \
      CHECK_SPEF=${spef_dir[$fill]}/${corner_name[$corner]}.spef \
      openroad -no_splash -no_init -exit -threads 2 "$here/fill_timing.tcl" > "$work/$fill/${corner}_$mode.log" 2>&1 &
  done
  wait
  for view in "${views[@]}"; do
    log=$work/$fill/${view%/*}_${view#*/}.log
    grep -q "^PINSLEW " "$log" || fail "openroad stopped, see $log"
  done
  CHECK_WORK=$work/$fill "$here/clock_tree.sh" "$design" "${sdcs[@]}" \
    "${spef_dir[$fill]}/slow_1p08V_125C.spef" "${spef_dir[$fill]}/fast_1p32V_m40C.spef" > "$work/$fill/clock_tree.log"
  grep -q "^CHECK " "$work/$fill/clock_tree.log" || fail "the clock-tree check stopped, see $work/$fill/clock_tree.log"
done

# TABLE AND VERDICT
for fill in without with; do
  cat "$work/$fill"/*.log | sed "s/^/$fill /"
done | awk -v pin_slew_limit=$pin_slew_limit_ns '
  $2 == "SLACK" && $3 == "slow" { value[$1, "setup " $4] = $6 }
  $2 == "SLACK" && $3 == "fast" { value[$1, "hold " $4] = $8 }
  $2 == "ELECTRICAL" && $3 == "slow" {
    value[$1, "capacitance slack " $4 " pF"] = $6
    value[$1, "slew slack " $4 " ns"] = $8
  }
  $2 == "PINSLEW" && $3 == "typ" { value[$1, "clock-pin slew " $4 " ns"] = $5 }
  $2 == "FIGURE" && $3 ~ /^clock_(insertion_max|skew)_ns_/ { value[$1, $3] = $4 }
  END {
    split("setup func|setup shift|hold func|hold shift|clock_insertion_max_ns_clk|clock_skew_ns_clk|" \
      "clock_insertion_max_ns_hclk|clock_skew_ns_hclk|clock-pin slew func ns|clock-pin slew shift ns|" \
      "capacitance slack func pF|capacitance slack shift pF|slew slack func ns|slew slack shift ns", rows, "|")
    printf "%-28s %10s %10s %10s\n", "figure", "no fill", "fill", "change"
    misses = 0
    for (i = 1; i in rows; i++) {
      row = rows[i]
      if (!(("without", row) in value) || !(("with", row) in value)) {
        printf "MISS no figure for %s\n", row
        misses++
        continue
      }
      before = value["without", row]
      after = value["with", row]
      printf "%-28s %10.4f %10.4f %+10.4f\n", row, before, after, after - before
      key = tolower(row)
      gsub(/[^a-z0-9]+/, "_", key)
      printf "FIGURE fill_%s %.4f\n", key, after
      if (row ~ /^(setup|hold)/ && after < 0) { printf "MISS %s slack %.4f ns with fill\n", row, after; misses++ }
      unit = row
      sub(/.* /, "", unit)
      name = substr(row, 1, length(row) - length(unit) - 1)
      if (row ~ /slack/ && after < 0) { printf "MISS %s %.4f %s with fill\n", name, after, unit; misses++ }
      if (row ~ /^clock-pin slew/ && after > pin_slew_limit) { printf "MISS %s %.4f ns with fill\n", name, after; misses++ }
    }
    if (misses > 0) {
      printf "CHECK FAIL fill_timing: %d targets missed or unread\n", misses
      exit 1
    }
  }' || { cat "$work/with/clock_tree.log" | grep -E '^(MISS|CHECK)'; fail "see the table above"; }
grep -E '^MISS' "$work/with/clock_tree.log"
grep -q "^CHECK PASS clock_tree" "$work/with/clock_tree.log" || fail "insertion or skew missed with fill, see $work/with/clock_tree.log"
echo "CHECK PASS fill_timing"
