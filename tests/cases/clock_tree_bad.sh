#!/usr/bin/env bash
# scripts/clock_tree.tcl must fail on the partition of tests/cases/clock_tree_bad.tcl, alone or
# under TOP_ODB. BANK_ODB is the partition after clock tree synthesis.
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build}
bank=${BANK_ODB:-$build/btb_bank/cts.odb}
bad=$build/checks/bad_clock_tree.odb
log=$build/checks/bad_clock_tree.log
mkdir -p "$build/checks"
if [ ! -r "$bank" ]; then
  echo "FAIL: $bank is missing"
  exit 1
fi
BANK_ODB=$bank OUT=$bad openroad -no_init -no_splash -exit tests/cases/clock_tree_bad.tcl > "$log" 2>&1 || {
  echo "FAIL: the bad database was not written"
  tail -5 "$log"
  exit 1
}
BANK_ODB=$bad openroad -no_init -no_splash -exit scripts/clock_tree.tcl > "$log" 2>&1
status=$?
grep -vE '^\[(INFO|WARNING)' "$log"

missing=0
for name in insertion clocked; do
  grep -qE "^FAIL +$name " "$log" || { echo "expected FAIL for $name"; missing=1; }
done
[ "$status" -ne 0 ] && [ "$missing" -eq 0 ]
