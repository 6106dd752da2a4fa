#!/usr/bin/env bash
# The project's test command: function sign-off at both levels, the partition's flow through
# placement (stopping on an unconstrained endpoint, an unmatched constraint, an illegal macro or
# an unconnected supply), early sign-off at every level, the floorplan and scan target check, and the check of the supply shapes beside the SRAM pins.
# The function sign-off runs beside the flow; each step is counted, and the last line gives the totals.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
rm -f "$logs"/*.result

# run one step, writing its log and result; signoff's verdict must be PASS, OPEN or PARTIAL
step() {
  local name=$1
  shift
  local log="$logs/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "passed $((SECONDS - start))" > "$logs/$name.result"
  else
    echo "FAILED $((SECONDS - start))" > "$logs/$name.result"
  fi
}

signoff_run() {
  signoff run "$@"
  local status=$?
  local verdict
  verdict=$(grep -hE '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$logs/$current.log" | tail -1)
  [ "$status" -eq 0 ] && [[ "$verdict" =~ ^SIGNOFF\ (PASS|OPEN|PARTIAL) ]]
}

function_signoff() {
  current=partition-function
  step $current signoff_run signoff/btb_bank.toml --only lock,design,bench,mutants,coverage
  current=top-function
  step $current signoff_run signoff/iridium_btb.toml --only lock,design,bench,mutants,coverage
}

flow_checks() {
  current=partition-flow
  step $current make place-btb_bank FLOW_THREADS=8
  current=partition-flow-checks-fail-on-bad-input
  step $current tests/cases/gplace_checks_bad.sh
  current=rail-feed-check-fails-on-bad-input
  step $current tests/cases/rail_feeds_bad.sh
  current=drc-nested-check-fails-on-bad-input
  step $current tests/cases/drc_nested_bad.sh
  current=partition-early
  step $current signoff_run signoff/btb_bank.toml --early build/btb_bank/place.odb
  current=floorplan-and-scan-targets
  step $current make check-floorplan-btb_bank
  current=floorplan-check-fails-on-bad-input
  step $current tests/cases/check_floorplan_bad.sh
  current=pin-tracks-and-bad-input
  step $current make check-pin-tracks
  current=top-synthesis
  step $current make synth-iridium_btb FLOW_THREADS=4
  current=top-early
  step $current signoff_run signoff/iridium_btb.toml --early build/iridium_btb/synth.v
}

function_signoff &
function_pid=$!
flow_checks
wait $function_pid

passed=0
failed=0
for result in "$logs"/*.result; do
  name=$(basename "$result" .result)
  read -r verdict seconds < "$result"
  echo "=== $name: $verdict in $seconds s"
  if [ "$verdict" = passed ]; then
    passed=$((passed + 1))
    grep -hE '^(PASS|FAIL|ERROR|N/A|OPEN) |^SIGNOFF|^figures' "$logs/$name.log" | cut -c1-300
  else
    failed=$((failed + 1))
    tail -40 "$logs/$name.log"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
