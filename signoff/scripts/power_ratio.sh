#!/bin/bash
set -uo pipefail

design=${1:-}
sdc=${2:-}
spef=${3:-}
top=${CHECK_TOP:-redwing_nufft}
work=$(readlink -f "${CHECK_WORK:-build/checks}")/power_ratio
here=$(dirname "$(readlink -f "$0")")
libraries=$PDK_ROOT/ihp-sg13g2/libs.ref
idle_limit_pct=15
half_limit_pct=65

fail() {
  echo "CHECK FAIL power_ratio: $1"
  exit 1
}

[[ -f $design ]] || fail "no netlist or database '$design'"
[[ -f $sdc ]] || fail "no SDC '$sdc'"
[[ -z $spef || -f $spef ]] || fail "no SPEF '$spef'"
design_json=${REDWING_DESIGN_JSON:-}
[[ -n $design_json && -f $design_json ]] || fail "REDWING_DESIGN_JSON names no design JSON; run from the project's root"
design=$(readlink -f "$design")
sdc=$(readlink -f "$sdc")
[[ -n $spef ]] && spef=$(readlink -f "$spef")
rm -rf "$work"
mkdir -p "$work"

# Builds a Verilator bench in two steps. The bench's tasks end up in one coroutine that gcc takes twenty
# minutes to optimize, so the bench's own classes are compiled without optimization and the design with it.
build_bench() {
  local folder=$1
  local top_module=$2
  shift 2
  verilator --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style --timescale "$timescale" \
    +define+FUNCTIONAL --top-module "$top_module" --Mdir "$folder" "$@" > "$folder.log" 2>&1 \
    || fail "verilator stopped, see $folder.log"
  local bench_objects
  bench_objects=$(cd "$folder" && ls V${top_module}_redwing_nufft_tb*.cpp 2>/dev/null \
    | sed 's/cpp$/o/')
  make -C "$folder" -f "V$top_module.mk" -j 4 VK_PCH_I_FAST= VK_PCH_I_SLOW= OPT_FAST=-O0 OPT_SLOW=-O0 \
    $bench_objects >> "$folder.log" 2>&1 || fail "bench classes did not compile, see $folder.log"
  make -C "$folder" -f "V$top_module.mk" -j 4 VK_PCH_I_FAST= VK_PCH_I_SLOW= >> "$folder.log" 2>&1 \
    || fail "model did not compile, see $folder.log"
}

# BENCH AND MODELS
mapfile -t rtl < <(jq -r '.files[]' "$design_json")
mapfile -t defines < <(jq -r '(.defines // {}) | to_entries[] | "+define+\(.key)=\(.value)"' "$design_json")
mapfile -t bench < <(jq -r '.bench.files[]' "$design_json")
bench_top=$(jq -r '.bench.top' "$design_json")
timescale=$(jq -r '.bench.timescale // "1ns/1ps"' "$design_json")
period_ns=$(jq -r '.clocks[0].period_ns' "$design_json")
[[ $bench_top == redwing_nufft_tb ]] || fail "power_window.sv wraps redwing_nufft_tb, $design_json names $bench_top"
sram=(
  "$libraries/sg13g2_sram/verilog/${REDWING_BANK_MACRO:?}.v"
  "$libraries/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func \
  $libraries/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
  delete sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1; \
  write_verilog -noattr $work/cells.v" > /dev/null || fail "yosys could not model the cells"

# POWER WINDOWS FROM THE RTL
printf '`verilator_config\nno_inline -module "%s"\n' "$top" > "$work/design.vlt"
build_bench "$work/rtl" "$bench_top" "$work/design.vlt" "${defines[@]}" ${rtl[@]} "${bench[@]}" "$here/cell_models.sv" "${sram[@]}"
declare -A from_ns to_ns
runs=(workload half idle)
for run in "${runs[@]}"; do
  "$work/rtl/V$bench_top" +test=$run +period_ns=$period_ns > "$work/rtl_$run.log" 2>&1
  if ! grep -q "^BENCH PASS" "$work/rtl_$run.log" || grep -q "BENCH FAIL" "$work/rtl_$run.log"; then
    fail "run $run fails on the RTL, see $work/rtl_$run.log"
  fi
  from_ns[$run]=$(awk '/^FIGURE window_start_ns/ {print $3}' "$work/rtl_$run.log")
  to_ns[$run]=$(awk '/^FIGURE window_end_ns/ {print $3}' "$work/rtl_$run.log")
  [[ -n ${from_ns[$run]} && -n ${to_ns[$run]} ]] || fail "run $run prints no power window"
  echo "window $run: ${from_ns[$run]} to ${to_ns[$run]} ns"
done

# GATE-LEVEL BENCH
if [[ $design == *.odb ]]; then
  CHECK_DESIGN=$design CHECK_TOP=$top CHECK_OUTPUT=$work/netlist.v \
    openroad -no_splash -no_init -exit "$here/write_netlist.tcl" > "$work/netlist.log" 2>&1 \
    || fail "openroad could not write the netlist, see $work/netlist.log"
  netlist=$work/netlist.v
else
  netlist=$design
fi

# Dataflow optimization trips an internal error of Verilator on this bench once tracing is on.
build_bench "$work/gates" power_bench --trace-saif --trace-underscore -fno-dfg "$work/design.vlt" \
  "$here/power_window.sv" "${bench[@]}" "$netlist" "$work/cells.v" "$here/cell_models.sv" "${sram[@]}"

for run in "${runs[@]}"; do
  "$work/gates/Vpower_bench" +test=$run +period_ns=$period_ns +power_from_ns=${from_ns[$run]} \
    +power_to_ns=${to_ns[$run]} +power_file=$work/$run.saif > "$work/gates_$run.log" 2>&1 &
done
wait
for run in "${runs[@]}"; do
  log=$work/gates_$run.log
  grep -q "BENCH FAIL" "$log" && fail "run $run fails on the netlist, see $log"
  start=$(awk '/^FIGURE window_start_ns/ {print $3}' "$log")
  if [[ $start != "${from_ns[$run]}" ]]; then
    fail "run $run opens its window at '$start' ns on the netlist and ${from_ns[$run]} ns on the RTL"
  fi
  grep -q "^POWER WINDOW" "$log" || fail "run $run ended before its power window closed, see $log"
done

# POWER
# Verilator counts the SAIF duration from time zero, though toggles and high times only from $dumpvars on.
declare -A cells_mw macros_mw
for run in "${runs[@]}"; do
  duration_ps=$(awk -v from=${from_ns[$run]} -v to=${to_ns[$run]} 'BEGIN {printf "%d", (to - from) * 1000}')
  sed -i "0,/(DURATION [0-9]*)/s//(DURATION $duration_ps)/" "$work/$run.saif"
  CHECK_DESIGN=$design CHECK_TOP=$top CHECK_SDC=$sdc CHECK_SPEF=$spef CHECK_SAIF=$work/$run.saif \
    CHECK_SCOPE=power_bench/bench/dut CHECK_OUTPUT=$work/power_$run \
    openroad -no_splash -no_init -exit "$here/power_report.tcl" > "$work/power_$run.log" 2>&1 \
    || fail "openroad stopped on run $run, see $work/power_$run.log"
  read -r annotated unannotated < <(awk '/^saif/ {a = $2} /^unannotated/ {u = $2} END {print a + 0, u + 0}' \
    "$work/power_$run.annotation")
  awk -v a=$annotated -v u=$unannotated 'BEGIN {exit !(a > 0 && u <= 0.05 * (a + u))}' \
    || fail "run $run annotates $annotated pins and leaves $unannotated without activity"
  cells_mw[$run]=$(jq '1000 * (.Sequential.total + .Combinational.total + .Clock.total)' "$work/power_$run.json")
  macros_mw[$run]=$(jq '1000 * .Macro.total' "$work/power_$run.json")
done

# PARTS
"$here/power_breakdown.sh" "$work" || fail "no breakdown of the runs by part"

# REPORT
printf "%-10s %12s %12s\n" run cells_mw sram_mw
for run in "${runs[@]}"; do
  printf "%-10s %12.3f %12.3f\n" $run ${cells_mw[$run]} ${macros_mw[$run]}
done
awk -v idle=${cells_mw[idle]} -v half=${cells_mw[half]} -v full=${cells_mw[workload]} \
  -v sram_idle=${macros_mw[idle]} -v sram_half=${macros_mw[half]} -v sram_full=${macros_mw[workload]} \
  -v idle_limit=$idle_limit_pct -v half_limit=$half_limit_pct '
  BEGIN {
    printf "FIGURE idle_power_mw %.3f\n", idle
    printf "FIGURE half_power_mw %.3f\n", half
    printf "FIGURE sustained_power_mw %.3f\n", full
    printf "FIGURE sram_idle_power_mw %.3f\n", sram_idle
    printf "FIGURE sram_half_power_mw %.3f\n", sram_half
    printf "FIGURE sram_sustained_power_mw %.3f\n", sram_full
    if (full <= 0) {
      print "CHECK FAIL power_ratio: no standard-cell power in the sustained run"
      exit 1
    }
    idle_pct = 100 * idle / full
    half_pct = 100 * half / full
    printf "FIGURE idle_ratio_pct %.2f\n", idle_pct
    printf "FIGURE half_ratio_pct %.2f\n", half_pct
    if (idle_pct > idle_limit) {
      printf "CHECK FAIL power_ratio: idle draws %.2f%% of sustained power, limit %d%%\n", idle_pct, idle_limit
      exit 1
    }
    if (half_pct > half_limit) {
      printf "CHECK FAIL power_ratio: half rate draws %.2f%% of sustained power, limit %d%%\n", half_pct, half_limit
      exit 1
    }
    print "CHECK PASS power_ratio"
  }'
