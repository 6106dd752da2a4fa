#!/usr/bin/env bash
# The top's power stage must stop when a partition's axis is off the grid's pitches.
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build}
case_dir=$build/iridium_btb/cases/power_axes
mkdir -p "$case_dir/logs"
if ! BUILD_DIR=$build/iridium_btb CASE_DIR=$case_dir \
   openroad -no_init -no_splash -exit tests/cases/power_axes_bad.tcl > "$case_dir/logs/case.log" 2>&1; then
  echo "FAIL power_axes: the broken database was not written"
  tail -5 "$case_dir/logs/case.log"
  exit 1
fi

log=$case_dir/logs/power.log
if DESIGN=iridium_btb BUILD_DIR=$case_dir SDC=constraints/iridium_btb.sdc BLOCK_VIEWS=$build/btb_bank/abstract \
   FLOW_THREADS=${FLOW_THREADS:-4} FLOW_HOME=$FLOW_HOME \
   openroad -no_init -no_splash -exit flow/iridium_btb/power.tcl > "$log" 2>&1; then
  echo "FAIL power_axes: the power stage passed on a broken input"
  exit 1
elif ! grep -q "ERROR FLW-0031" "$log"; then
  echo "FAIL power_axes: stopped without FLW-0031"
  tail -5 "$log"
  exit 1
fi
echo "PASS power_axes: $(grep -m1 'ERROR FLW-0031' "$log")"
