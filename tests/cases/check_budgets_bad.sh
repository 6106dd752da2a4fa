#!/usr/bin/env bash
# scripts/check_budgets.tcl must fail on tests/cases/check_budgets_tight.sdc, the partition's SDC
# with bist_ce's setup budget cut to 300 ps, and name bist_ce. The copy must differ from the
# partition's SDC in that budget and its first line alone.
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build}
case_sdc=tests/cases/check_budgets_tight.sdc
out=${BUDGET_CHECK_DIR:-$build/checks/budgets_tight}
mkdir -p "$out"

changed=$(diff <(tail -n +2 "$case_sdc") constraints/btb_bank.sdc | grep -c '^[<>]')
if [ "$changed" -ne 2 ] || ! grep -q '^set_input_delay {\*}$outside -max 300 \[get_ports {bist_ce}\]$' "$case_sdc"; then
  echo "FAIL: $case_sdc no longer differs from constraints/btb_bank.sdc in bist_ce's budget alone"
  exit 1
fi

${MAKE:-make} --no-print-directory check-budgets BUILD="$build" BUDGET_CHECK_SDC="$case_sdc" BUDGET_CHECK_DIR="$out" \
  > "$out.log" 2>&1
status=$?
grep -vE '^\[(INFO|WARNING)|^(TOP|BANK)_ODB' "$out.log"
if [ "$status" -eq 0 ]; then
  echo "FAIL: check_budgets passed on the tight budget"
  exit 1
fi
if ! grep -qE '^bist_ce +input .* FAIL setup' "$out.log" || ! grep -q '^check_budgets: FAIL' "$out.log"; then
  echo "FAIL: check_budgets did not fail on bist_ce's setup budget"
  exit 1
fi
echo "check_budgets failed on the tight budget, as it must"
