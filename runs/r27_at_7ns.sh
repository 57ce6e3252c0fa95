#!/bin/bash
set -uo pipefail

build=${R27_BUILD:-/var/cache/redwing/clean16/build}
work=$(readlink -f "${R27_WORK:-build/r27_at_7ns}")
here=$(dirname "$(readlink -f "$0")")
results=$build/flow/results/ihp-sg13g2/redwing_nufft
signoff_spef=$build/signoff/redwing_nufft/parasitics
fill_spef=$build/checks/fill_timing/parasitics/parasitics

fail() {
  echo "RUN FAIL r27_at_7ns: $1"
  exit 1
}

for file in "$results/eco/6_final.odb" "$results/base/3_place.odb" "$signoff_spef/slow_1p08V_125C.spef" \
    "$signoff_spef/fast_1p32V_m40C.spef" "$fill_spef/slow_1p08V_125C.spef"; do
  [[ -s $file ]] || fail "no '$file'"
done
mkdir -p "$work"

# VIEWS
# Each view is a database, its parasitics, a corner, the core clock's period and setup uncertainty, and the slack
# up to which endpoints are reported. The derivative's clock is 7.0 and 0.21 ns; the sign-off view at 8.0 ns is
# the reference and reports further up, since its slack is about 1 ns higher.
declare -A view_setting=(
  [signoff]="$results/eco/6_final.odb $signoff_spef/slow_1p08V_125C.spef slow 7.0 0.21 1.0"
  [fill]="$results/eco/6_final.odb $fill_spef/slow_1p08V_125C.spef slow 7.0 0.21 1.0"
  [placed]="$results/base/3_place.odb estimate slow 7.0 0.21 1.0"
  [hold]="$results/eco/6_final.odb $signoff_spef/fast_1p32V_m40C.spef fast 7.0 0.21 1.0"
  [at8]="$results/eco/6_final.odb $signoff_spef/slow_1p08V_125C.spef slow 8.0 0.24 2.0")
views=(signoff fill placed hold at8)

# At most four views at a time, one thread each.
for view in "${views[@]}"; do
  while (( $(jobs -rp | wc -l) >= 4 )); do wait -n; done
  read -r database spef corner period uncertainty slack_limit <<< "${view_setting[$view]}"
  REDWING_CLK_PERIOD=$period REDWING_CLK_SETUP_UNCERTAINTY=$uncertainty R27_DB=$database R27_SPEF=$spef \
    R27_SLACK_LIMIT=$slack_limit R27_CORNER=$corner R27_OUT=$work/$view \
    openroad -no_splash -no_init -exit -threads 1 "$here/r27_at_7ns.tcl" > "$work/$view.log" 2>&1 &
done
wait
for view in "${views[@]}"; do
  grep -q "^DONE " "$work/$view.log" || fail "openroad stopped, see $work/$view.log"
done

# TABLES
python3 "$here/r27_at_7ns.py" "$work" || fail "the tables could not be made"
