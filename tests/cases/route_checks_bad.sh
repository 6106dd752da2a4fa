#!/usr/bin/env bash
# The checks of the cts, route and final stages must each stop on a broken input.
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build}
failed=0
for entry in hold:FLW-0016 missing:FLW-0021 unread:FLW-0022 markers:FLW-0023 unrouted:FLW-0024; do
  case=${entry%%:*}
  id=${entry#*:}
  mkdir -p "$build/btb_bank/cases"
  log=$build/btb_bank/cases/route_$case.log
  if CASE=$case BUILD_DIR=$build/btb_bank SDC=constraints/btb_bank.sdc FLOW_THREADS=${FLOW_THREADS:-4} \
     openroad -no_init -no_splash -exit tests/cases/route_checks_bad.tcl > "$log" 2>&1; then
    echo "FAIL $case: the check passed on a broken input"
    failed=1
  elif ! grep -q "ERROR $id" "$log"; then
    echo "FAIL $case: stopped without $id"
    tail -5 "$log"
    failed=1
  else
    echo "PASS $case: $(grep -m1 "ERROR $id" "$log")"
  fi
done
exit $failed
