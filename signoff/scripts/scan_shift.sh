#!/bin/bash
set -uo pipefail

design=${1:-}
top=${2:-redwing_nufft}
work=$(readlink -f "${CHECK_WORK:-build/checks}")/scan_shift
here=$(dirname "$(readlink -f "$0")")
libraries=$PDK_ROOT/ihp-sg13g2/libs.ref
chains=8

fail() {
  echo "CHECK FAIL scan_shift: $1"
  exit 1
}

[[ -f $design ]] || fail "no netlist or database '$design'"
design=$(readlink -f "$design")
rm -rf "$work"
mkdir -p "$work"

# CHAINS FROM THE NETLIST
CHECK_DESIGN=$design CHECK_TOP=$top openroad -no_splash -no_init -exit "$here/scan_chains.tcl" \
  > "$work/chains.log" 2>&1 || fail "openroad stopped while tracing the chains, see $work/chains.log"
grep "^CHAIN\|^FLOPS" "$work/chains.log"
grep -q "^CHAIN .* broken" "$work/chains.log" && fail "a chain is broken"
plusargs=()
for ((chain = 0; chain < chains; chain++)); do
  line=$(grep "^CHAIN $chain length" "$work/chains.log") || fail "scan_in[$chain] starts no chain"
  read -r _ _ _ length _ inverted _ end <<< "$line"
  [[ $end =~ ^scan_out\[([0-9]+)\]$ ]] || fail "chain $chain ends on $end"
  plusargs+=(+chain${chain}_length=$length +chain${chain}_out=${BASH_REMATCH[1]} +chain${chain}_inverted=$inverted)
  echo "FIGURE scan_chain_${chain}_length $length"
done
awk '/^FLOPS/ {printf "FIGURE unchained_flops %d\n", $2 - $4}' "$work/chains.log"

# SHIFT SIMULATION
if [[ $design == *.odb ]]; then
  CHECK_DESIGN=$design CHECK_TOP=$top CHECK_OUTPUT=$work/netlist.v \
    openroad -no_splash -no_init -exit "$here/write_netlist.tcl" > "$work/netlist.log" 2>&1 \
    || fail "openroad could not write the netlist, see $work/netlist.log"
  netlist=$work/netlist.v
else
  netlist=$design
fi
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func \
  $libraries/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
  delete sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1; \
  write_verilog -noattr $work/cells.v" > /dev/null || fail "yosys could not model the cells"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL --top-module scan_shift_tb \
  --Mdir "$work/obj" "$here/scan_shift_tb.sv" "$netlist" "$work/cells.v" "$here/cell_models.sv" \
  "$libraries/sg13g2_sram/verilog/${REDWING_BANK_MACRO:?}.v" \
  "$libraries/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" > "$work/verilator.log" 2>&1 \
  || fail "verilator stopped, see $work/verilator.log"
"$work/obj/Vscan_shift_tb" "${plusargs[@]}" > "$work/shift.log" 2>&1 \
  || fail "the shift simulation stopped, see $work/shift.log"

grep "^MISMATCH\|^SHIFT" "$work/shift.log"
[[ $(grep -c "^SHIFT" "$work/shift.log") -eq $chains ]] || fail "the simulation did not report every chain"
awk '/^SHIFT/ && ($7 <= $5 || $9 != 0) {bad++} END {exit bad > 0}' "$work/shift.log" \
  || fail "a pattern did not arrive intact after exactly its chain's length"
echo "CHECK PASS scan_shift"
