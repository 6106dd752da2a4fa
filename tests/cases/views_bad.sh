#!/usr/bin/env bash
# scripts/check_views.sh must fail on btb_bank's views with a truncated LEF
# (tests/cases/views_truncated.lef) and with a netlist that has an unknown cell
# (tests/cases/views_unknown_cell.v), and name the broken view.
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build}
cases=$build/checks/views_bad
mkdir -p "$cases"
failed=0

run() {
  local case=$1
  shift
  env "$@" DESIGN=btb_bank VIEWS="$build/btb_bank/views" BUILD_DIR="$build/btb_bank" \
    DEF="$build/btb_bank/final/btb_bank.def" SUPPLY_LAYER=M6 BLOCK_VIEWS="$build/btb_bank/abstract" \
    LOG_DIR="$cases/$case" FLOW_THREADS=${FLOW_THREADS:-2} scripts/check_views.sh > "$cases/$case.log" 2>&1
  local status=$?
  sed "s/^/$case: /" "$cases/$case.log"
  return $status
}

# truncated LEF
if run lef PARTS=abstract LEF=tests/cases/views_truncated.lef; then
  echo "FAIL lef: check_views passed"
  failed=1
elif ! grep -qE '^FAIL lef-read .*ODB-0292' "$cases/lef.log"; then
  echo "FAIL lef: stopped without naming the LEF"
  failed=1
fi

# unknown cell
if run netlist PARTS=netlist NETLIST=tests/cases/views_unknown_cell.v; then
  echo "FAIL netlist: check_views passed"
  failed=1
elif ! grep -qE '^FAIL netlist-link .*(NAND9x1|ORD-2013)' "$cases/netlist.log"; then
  echo "FAIL netlist: stopped without naming the netlist"
  failed=1
fi

[ $failed -eq 0 ] && echo "views_bad: both broken views rejected"
exit $failed
