#!/bin/bash
set -uo pipefail

work=$(readlink -f "${CHECK_WORK:-build/checks}")/clock_tree
here=$(dirname "$(readlink -f "$0")")
insertion_limit_ns=2.7
skew_limit_ns=0.6

fail() {
  echo "CHECK FAIL clock_tree: $1"
  exit 1
}

design=""
sdcs=()
declare -A spef=([slow]="" [fast]="")
for file in "$@"; do
  [[ -f $file ]] || fail "no file '$file'"
  case $file in
    *.odb) design=$(readlink -f "$file") ;;
    *.sdc) sdcs+=("$(readlink -f "$file")") ;;
    *slow*.spef) spef[slow]=$(readlink -f "$file") ;;
    *fast*.spef) spef[fast]=$(readlink -f "$file") ;;
    *.spef) spef[slow]=$(readlink -f "$file"); spef[fast]=${spef[slow]} ;;
    *) fail "cannot tell what '$file' is" ;;
  esac
done
[[ -n $design ]] || fail "no database given"
[[ ${#sdcs[@]} -gt 0 ]] || fail "no SDC given"
rm -rf "$work"
mkdir -p "$work"

# ONE SESSION FOR EACH CORNER AND MODE
for corner in slow fast; do
  for sdc in "${sdcs[@]}"; do
    mode=$(basename "$sdc" .sdc)
    CHECK_CORNER=$corner CHECK_MODE=$mode CHECK_DESIGN=$design CHECK_SDC=$sdc CHECK_SPEF=${spef[$corner]} \
      openroad -no_splash -no_init -exit "$here/clock_tree.tcl" > "$work/${corner}_$mode.log" 2>&1 &
  done
done
wait

for corner in slow fast; do
  for sdc in "${sdcs[@]}"; do
    log=$work/${corner}_$(basename "$sdc" .sdc).log
    grep -q "^SLEW " "$log" || grep -q "^SLEW_LIMIT none" "$log" || fail "openroad stopped, see $log"
    grep -q "^CLOCK" "$log" || fail "no clock has a sink, see $log"
  done
done

# INSERTION DELAY AND SKEW
cat "$work"/*.log | grep -h "^CLOCK\|^SINKS\|^SLEW\|^OVER" | sed 's/^/  /'
cat "$work"/*.log | awk -v insertion_limit=$insertion_limit_ns -v skew_limit=$skew_limit_ns '
  /^CLOCK/ {
    clock = $2
    latest = $8
    skew = $8 - $12
    clocks[clock] = 1
    if (!(clock in insertion) || latest > insertion[clock]) insertion[clock] = latest
    if (!(clock in spread) || skew > spread[clock]) spread[clock] = skew
  }
  /^SLEW / {
    limited = 1
    if ($7 > worst_slew) worst_slew = $7
    slew_limit = $11
    over += $13
  }
  END {
    misses = 0
    for (clock in clocks) {
      printf "FIGURE clock_insertion_max_ns_%s %.3f\n", clock, insertion[clock]
      printf "FIGURE clock_skew_ns_%s %.3f\n", clock, spread[clock]
      if (insertion[clock] > insertion_limit) {
        printf "MISS %s insertion delay %.3f ns over %.1f ns\n", clock, insertion[clock], insertion_limit
        misses++
      }
      if (spread[clock] > skew_limit) {
        printf "MISS %s skew %.3f ns over %.1f ns\n", clock, spread[clock], skew_limit
        misses++
      }
    }
    if (limited) {
      printf "FIGURE clock_slew_worst_ns %.4f\n", worst_slew
      if (over > 0) {
        printf "MISS %d clock tree pins over the SDC slew limit of %s ns\n", over, slew_limit
        misses++
      }
    } else {
      print "note: the SDC sets no slew limit on clock paths"
    }
    if (misses > 0) {
      printf "CHECK FAIL clock_tree: %d targets missed\n", misses
      exit 1
    }
    print "CHECK PASS clock_tree"
  }'
