#!/usr/bin/env bash
# scripts/scan_shift.sh must fail on a partition netlist whose chain 3 is cut halfway.
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build}
cases=$build/sims/cases
mkdir -p "$cases"
log=$cases/scan_shift_bad.log
CASE=scan BUILD=$build openroad -no_init -no_splash -threads 1 -exit tests/cases/netlist_sims_bad.tcl > "$log" 2>&1 || {
  echo "FAIL: the bad netlist was not written"
  tail -5 "$log"
  exit 1
}
grep '^netlist_sims_bad:' "$log"
SIM_DIR=$cases scripts/scan_shift.sh "$cases/scan_bad.odb" > "$log" 2>&1
status=$?
grep -E '^scan: |FAIL' "$log"

missing=0
for expected in "FAIL, chain 3 runs through 347 flops to open" "FAIL chain 3 at scan_out: the pattern never returns"; do
  grep -qF "$expected" "$log" || { echo "expected: $expected"; missing=1; }
done
[ "$status" -ne 0 ] && [ "$missing" -eq 0 ]
