#!/usr/bin/env bash
# scripts/check_floorplan.tcl must fail on tests/cases/check_floorplan_bad.tcl.
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build}
log=$build/btb_bank/bad_floorplan.log
BUILD=$build openroad -no_init -no_splash -exit tests/cases/check_floorplan_bad.tcl > "$log" 2>&1 || {
  echo "FAIL: the bad database was not written"
  tail -5 "$log"
  exit 1
}
DESIGN=btb_bank ODB=$build/btb_bank/bad_floorplan.odb \
  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$log" 2>&1
status=$?
cat "$log" | grep -E '^(PASS|FAIL) |check_floorplan:'

missing=0
for name in keep-outs pin-sides pin-layers macro-orientation scan-chains; do
  grep -qE "^FAIL +$name " "$log" || { echo "expected FAIL for $name"; missing=1; }
done
[ "$status" -ne 0 ] && [ "$missing" -eq 0 ]
