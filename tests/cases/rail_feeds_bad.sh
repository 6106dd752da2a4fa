#!/usr/bin/env bash
# The rail-feed check of the power stage must stop on a rail without vias.
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build}
odb=$build/btb_bank/power.odb
log=$build/btb_bank/cases/rail_feeds/case.log
mkdir -p "$(dirname "$log")"
if [ ! -f "$odb" ]; then
  echo "FAIL rail_feeds: $odb is missing"
  exit 1
fi
if ODB=$odb openroad -no_init -no_splash -exit tests/cases/rail_feeds_bad.tcl > "$log" 2>&1; then
  echo "FAIL rail_feeds: the check passed on a rail without vias"
  exit 1
elif ! grep -q "ERROR FLW-0043" "$log"; then
  echo "FAIL rail_feeds: stopped without FLW-0043"
  tail -5 "$log"
  exit 1
fi
echo "PASS rail_feeds: $(grep -m1 'ERROR FLW-0043' "$log")"
