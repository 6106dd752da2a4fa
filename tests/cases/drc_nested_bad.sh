#!/usr/bin/env bash
# The nested-SRAM marker check must fail on a marker beside a mirrored partition's SRAM:
# drc_nested/violations.txt has an M4.W.3 marker on each copy's SRAM and one at x = 140 um,
# west of the mirrored copy's SRAM (146.75 to 180 um).
set -uo pipefail
cd "$(dirname "$0")/../.."

lef=$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef
out=$(python3 scripts/check_drc_nested.py tests/cases/drc_nested/violations.txt tests/cases/drc_nested/top.def \
  tests/cases/drc_nested/block.def btb_bank "$lef" fakeram7_64x256 M4.W.3)
status=$?
echo "$out"
if [ "$status" -eq 0 ]; then
  echo "FAIL drc_nested: the check passed with a marker outside the SRAMs"
  exit 1
elif ! grep -q "2 inside the 2 fakeram7_64x256 outlines.*1 outside" <<< "$out"; then
  echo "FAIL drc_nested: the markers were not counted as the case plans"
  exit 1
fi
echo "PASS drc_nested: the check failed on the marker beside the SRAM"
