#!/bin/sh
# =============================================================================
# check_floorplan_bad_case.sh: the floorplan check must reject a bad case
# =============================================================================
# Arguments go to make, such as BUILD=DIR.

case=tests/cases/floorplan_wrong_sides.tcl
log=$(mktemp)
trap 'rm -f "$log"' EXIT

if FLOW_CHECK_CASE=$case ${MAKE:-make} check-floorplan "$@" >"$log" 2>&1; then
  echo "check_floorplan_bad_case: FAIL, the check passed $case"
  exit 1
fi

for item in "macro u_cpf0" "pins scan_\* on south"; do
  if ! grep -q "^FAIL  $item" "$log"; then
    echo "check_floorplan_bad_case: FAIL, no failure of '$item'"
    tail -20 "$log"
    exit 1
  fi
done

grep "^FAIL" "$log"
echo "check_floorplan_bad_case: PASS, the check rejected $case"
