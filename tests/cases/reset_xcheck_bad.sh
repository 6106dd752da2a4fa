#!/usr/bin/env bash
# scripts/reset_xcheck.sh must fail on a partition netlist whose rsp_valid flop never leaves X.
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build}
cases=$build/sims/cases
mkdir -p "$cases"
log=$cases/reset_xcheck_bad.log
CASE=reset BUILD=$build openroad -no_init -no_splash -threads 1 -exit tests/cases/netlist_sims_bad.tcl > "$log" 2>&1 || {
  echo "FAIL: the bad netlist was not written"
  tail -5 "$log"
  exit 1
}
grep '^netlist_sims_bad:' "$log"
SIM_DIR=$cases scripts/reset_xcheck.sh "$cases/reset_bad.odb" > "$log" 2>&1
status=$?
grep -E '^reset: |FAIL' "$log"

expected="FAIL rsp_valid is x after edge"
grep -q "$expected" "$log" || echo "expected: $expected"
[ "$status" -ne 0 ] && grep -q "$expected" "$log"
