#!/usr/bin/env bash
# scripts/check_structure.tcl must fail on the databases of tests/cases/check_structure_bad.tcl.
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build}
mkdir -p "$build/checks"
failed=0
# case, level, checks that must fail, and a line that must be printed
for entry in "partition:btb_bank:read-capture bist-mux hold-buffers slvt-share utilization scan-chains:read_probe/A" \
             "top:iridium_btb:channels:over: spine" \
             "bypass:btb_bank:bist-mux:u_ram_h0_q2.u_macro/we_in no BIST cell" \
             "stage:btb_bank:bist-mux:bist_stage (AND2x2_ASAP7_75t_R) 3 cells from the pin"; do
  IFS=: read -r case design expected line <<< "$entry"
  source_odb=$build/$design/place.odb
  bad=$build/checks/bad_structure_$case.odb
  log=$build/checks/bad_structure_$case.log
  if [ ! -r "$source_odb" ]; then
    echo "FAIL $case: $source_odb is missing"
    failed=1
    continue
  fi
  CASE=$case ODB=$source_odb OUT=$bad openroad -no_init -no_splash -exit tests/cases/check_structure_bad.tcl > "$log" 2>&1 || {
    echo "FAIL $case: the bad database was not written"
    tail -5 "$log"
    failed=1
    continue
  }
  ODB=$bad openroad -no_init -no_splash -exit scripts/check_structure.tcl > "$log" 2>&1
  status=$?
  grep -E '^(PASS|FAIL) |check_structure:' "$log"
  for name in $expected; do
    grep -qE "^FAIL +$name " "$log" || { echo "expected FAIL for $name"; failed=1; }
  done
  grep -q "$line" "$log" || { echo "expected '$line' for $case"; failed=1; }
  [ "$status" -ne 0 ] || { echo "check_structure passed the bad $case database"; failed=1; }
done
exit $failed
