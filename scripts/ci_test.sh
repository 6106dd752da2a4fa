#!/usr/bin/env bash
# The project's test command: function sign-off at both levels, the partition's flow through
# global placement, early sign-off at every level, and the floorplan and scan target check.
# Each step is counted; the last line gives the totals.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED in $((SECONDS - start)) s"
  fi
}

# signoff's verdict line must be PASS, OPEN or PARTIAL, and its exit status 0
signoff_step() {
  local log
  log=$(mktemp)
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  local verdict
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -1)
  rm -f "$log"
  [ "$status" -eq 0 ] && [[ "$verdict" =~ ^SIGNOFF\ (PASS|OPEN|PARTIAL) ]]
}

step "partition function sign-off" signoff_step signoff/btb_bank.toml --only lock,design,bench,mutants
step "top function sign-off" signoff_step signoff/iridium_btb.toml --only lock,design,bench,mutants
step "partition flow to global placement" make place-btb_bank FLOW_THREADS=${FLOW_THREADS:-8}
step "partition early sign-off" signoff_step signoff/btb_bank.toml --early build/btb_bank/place.odb
step "top synthesis" make synth-iridium_btb FLOW_THREADS=${FLOW_THREADS:-8}
step "top early sign-off" signoff_step signoff/iridium_btb.toml --early build/iridium_btb/synth.v
step "floorplan and scan targets" make check-floorplan-btb_bank
step "floorplan check fails on a bad input" tests/cases/check_floorplan_bad.sh

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
