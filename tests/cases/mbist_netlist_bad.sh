#!/usr/bin/env bash
# scripts/mbist_netlist.sh must fail when the partition's fail bit of macro (1, 2) is tied low,
# so that the stuck bit planted in u_bank1's macro (1, 2) goes unreported.
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build}
cases=$build/sims/cases
mkdir -p "$cases"
log=$cases/mbist_netlist_bad.log
CASE=mbist BUILD=$build openroad -no_init -no_splash -threads 1 -exit tests/cases/netlist_sims_bad.tcl > "$log" 2>&1 || {
  echo "FAIL: the bad netlist was not written"
  tail -5 "$log"
  exit 1
}
grep '^netlist_sims_bad:' "$log"
SIM_DIR=$cases scripts/mbist_netlist.sh "$cases/mbist_bad.odb" "$build/iridium_btb/place.odb" \
  +fault_bank=1 +fault_half=1 +fault_quarter=2 > "$log" 2>&1
status=$?
grep -E '^mbist: |FAIL' "$log"

expected="FAIL bit 77 of u_bank1.u_ram_h1_q2.u_macro stuck at 1: MBIST_FAIL reads 0x00000000, expected 0x00004000"
grep -qF "$expected" "$log" || echo "expected: $expected"
[ "$status" -ne 0 ] && grep -qF "$expected" "$log"
