#!/bin/bash
set -uo pipefail

design=${1:-}
top=${2:-redwing_nufft}
here=$(dirname "$(readlink -f "$0")")

if [[ ! -f $design ]]; then
  echo "CHECK FAIL gated_share: no netlist or database '$design'"
  exit 1
fi

log=$(mktemp)
trap 'rm -f $log' EXIT
CHECK_DESIGN=$design CHECK_TOP=$top openroad -no_splash -no_init -exit "$here/gated_share.tcl" 2>&1 | tee "$log"
status=$?
if ! grep -q "^CHECK " "$log"; then
  echo "CHECK FAIL gated_share: openroad ended with status $status and no verdict"
  exit 1
fi
[[ $status -eq 0 ]] && grep -q "^CHECK PASS gated_share" "$log"
