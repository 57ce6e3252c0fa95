#!/bin/bash
set -uo pipefail

work=${1:-}
signoff_report=${2:-}
signoff_record=${3:-}
top=${CHECK_TOP:-redwing_nufft}
output=${POWER_BREAKDOWN:-$work/breakdown.txt}

fail() {
  echo "CHECK FAIL power_breakdown: $1"
  exit 1
}

runs=(idle half workload)
for run in "${runs[@]}"; do
  [[ -s $work/power_$run.json ]] || fail "no power report '$work/power_$run.json'; run check-power-ratio first"
done
if [[ -n $signoff_report ]]; then
  [[ -f $signoff_report ]] || fail "no sign-off report '$signoff_report'"
  jq -e '.checks.power.figures.power_mw.value' "$signoff_report" > /dev/null \
    || fail "'$signoff_report' has no power figure"
fi
if [[ -n $signoff_record ]]; then
  [[ -f $signoff_record ]] || fail "no sign-off record '$signoff_record'"
  recorded=$(awk -F, -v top="$top" '$1 == top && $2 == "power_mw" {print $3}' "$signoff_record")
  [[ -n $recorded ]] || fail "'$signoff_record' records no power_mw for $top"
fi
mkdir -p "$(dirname "$output")"

# PARTS OF EACH RUN
# OpenSTA puts an instance in Clock when one of its outputs is on a clock network, so the clock part holds
# the tree's buffers and inverters, the clock gates and the switching of every clock net up to the register
# pins. Register is the Sequential group, flops with their own clock-pin power. The SRAMs are the Macro group.
parts() {
  jq -r '[1000 * .Clock.total, 1000 * .Sequential.total, 1000 * .Combinational.total,
    1000 * (.Clock.total + .Sequential.total + .Combinational.total), 1000 * .Macro.total, 1000 * .Pad.total,
    1000 * .Total.total] | map(. * 1000 | round / 1000) | @tsv' "$1"
}

window() {
  awk '/^FIGURE window_start_ns/ {from = $3} /^FIGURE window_end_ns/ {to = $3} END {print from " to " to " ns"}' "$1"
}

sustained=$(jq '1000 * (.Clock.total + .Sequential.total + .Combinational.total)' "$work/power_workload.json")
awk -v cells=$sustained 'BEGIN {exit !(cells > 0)}' || fail "no standard-cell power in the sustained run"
row() {
  printf "%-10s %9.3f %9.3f %14.3f %9.3f %9.3f %7.3f %9.3f %12s\n" "$@"
}

{
  echo "Power by part in mW at the typical corner"
  printf "%-10s %9s %9s %14s %9s %9s %7s %9s %12s\n" run clock register combinational cells sram pad total of_sustained
  for run in "${runs[@]}"; do
    read -r -a figures < <(parts "$work/power_$run.json")
    row $run "${figures[@]}" $(awk -v cells=${figures[3]} -v full=$sustained 'BEGIN {printf "%.2f%%", 100 * cells / full}')
  done

  # SIGN-OFF
  # The power check of sign-off reports one total with the SRAMs included, and its own parts beside it.
  if [[ -n $signoff_report ]]; then
    read -r -a figures < <(jq -r '.checks.power.figures | [.clock_power_mw.value, .sequential_power_mw.value,
      .combinational_power_mw.value, .clock_power_mw.value + .sequential_power_mw.value + .combinational_power_mw.value,
      .macro_power_mw.value, .pad_power_mw.value, .power_mw.value] | @tsv' "$signoff_report")
    row sign-off "${figures[@]}" -
    read -r -a project < <(parts "$work/power_workload.json")
    row difference $(for i in "${!figures[@]}"; do
      awk -v a=${figures[$i]} -v b=${project[$i]} 'BEGIN {printf "%.3f ", a - b}'
    done) -
  fi
  if [[ -n $signoff_record ]]; then
    printf "%-10s %9s %9s %14s %9s %9s %7s %9.3f %12s\n" recorded - - - - - - "$recorded" -
  fi
  echo

  echo "cells = clock + register + combinational; the ratios and the specification's budget use it."
  echo "The workload run is the sustained one."
  echo "SRAM power is an estimate: it rests on the typical Liberty model of the SRAM alone."
  [[ -f $work/rtl_workload.log ]] && echo "Project window (workload): $(window "$work/rtl_workload.log")"
  if [[ -n $signoff_report ]]; then
    echo "difference = sign-off - workload, part by part."
    jq -r '.checks.power | [(.items[] | select(.name == "total") | .text), .notes[]] | map("Sign-off: " + .) | .[]' \
      "$signoff_report"
  fi
  if [[ -n $signoff_record ]]; then
    echo "Recorded: power_mw of $top in $signoff_record, the sign-off total with the SRAMs."
  fi
} > "$output"

cat "$output"
echo "power breakdown written to $output"
