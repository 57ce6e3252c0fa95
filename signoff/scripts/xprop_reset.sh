#!/bin/bash
set -uo pipefail

work=$(readlink -f "${CHECK_WORK:-build/checks}")/xprop_reset
here=$(dirname "$(readlink -f "$0")")
libraries=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
  echo "CHECK FAIL xprop_reset: $1"
  exit 1
}

[[ $# -gt 0 ]] || fail "no design files given"
for file in "$@"; do
  [[ -f $file ]] || fail "no design file '$file'"
done
rm -rf "$work"
mkdir -p "$work"

# CELL MODELS
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func \
  $libraries/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
  delete sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1; \
  write_verilog -noattr $work/cells.v" > /dev/null || fail "yosys could not model the cells"

# SIMULATION
# Icarus reports that it makes some always_comb blocks sensitive to whole arrays, which changes no result.
iverilog -g2012 -DFUNCTIONAL ${REDWING_VERILOG_DEFINES:-} -s xprop_reset_tb -o "$work/xprop.vvp" "$here/xprop_reset_tb.sv" "$@" \
  "$work/cells.v" "$here/cell_models.sv" \
  "$libraries/sg13g2_sram/verilog/${REDWING_BANK_MACRO:?}.v" \
  "$libraries/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" > "$work/iverilog.log" 2>&1 \
  || fail "iverilog stopped, see $work/iverilog.log"
vvp -n "$work/xprop.vvp" > "$work/xprop.log" 2>&1
status=$?

grep "^UNKNOWN\|^FIGURE\|^ERROR" "$work/xprop.log"
[[ $status -eq 0 ]] || fail "vvp ended with status $status, see $work/xprop.log"
grep -q "^XPROP PASS" "$work/xprop.log" || fail "a control output is unknown after reset, see $work/xprop.log"
grep -q "^FIGURE control_samples [1-9]" "$work/xprop.log" || fail "no output was sampled"
echo "CHECK PASS xprop_reset"
