#!/usr/bin/env bash
# scripts/check_pin_tracks.tcl must fail on tests/cases/check_pin_tracks_bad.tcl.
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build}
log=$build/btb_bank/bad_pin_tracks.log
BUILD=$build openroad -no_init -no_splash -exit tests/cases/check_pin_tracks_bad.tcl > "$log" 2>&1 || {
  echo "FAIL: the bad database was not written"
  tail -5 "$log"
  exit 1
}
ODB=$build/btb_bank/bad_pin_tracks.odb openroad -no_init -no_splash -exit scripts/check_pin_tracks.tcl > "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$log"

# The landing stands where it stood relative to the pin; the pin moves with the outline.
expected='VDD M4 \([0-9.]+ [0-9.]+\) \([0-9.]+ [0-9.]+\) 6 nm from the track of u_ram_h0_q1\.u_macro/rd_out\[36\],'
grep -qE "$expected" "$log" || echo "expected: $expected"
[ "$status" -ne 0 ] && grep -qE "$expected" "$log"
