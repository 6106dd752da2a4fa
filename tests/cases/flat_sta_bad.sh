#!/usr/bin/env bash
# scripts/flat_sta.tcl must fail on three broken inputs made here from the hand-off views
# (or from TOP_NETLIST, BANK_NETLIST, TOP_SPEF and BANK_SPEF as make flat-sta takes them):
#   missing      the partition's SPEF under a name that does not exist
#   unannotated  the partition's SPEF without its first net
#   slow         the top's constraints with a 400 ps clock
#   unreferenced the top's constraints without the at_mean_arrival call that names the
#                port budgets' reference register
#   negative     the top's constraints with the hold uncertainty raised by the worst hold slack
#                that they give at FF and 0.03 ps more, so that hold alone misses by 0.03 ps
# Each runs mode func at the slow corner only, except negative, at the fast corner.
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build}
export TOP_NETLIST=${TOP_NETLIST:-$build/iridium_btb/final/iridium_btb.v}
export BANK_NETLIST=${BANK_NETLIST:-$build/btb_bank/final/btb_bank.v}
top_default="$build/iridium_btb/final/iridium_btb_{corner}.spef"
bank_default="$build/btb_bank/final/btb_bank_{corner}.spef"
export TOP_SPEF=${TOP_SPEF:-$top_default}
bank_spef=${BANK_SPEF:-$bank_default}
export CORNERS=SS MODES=func FLOW_THREADS=${FLOW_THREADS:-2}
cases=$build/checks/flat_sta_cases
mkdir -p "$cases"
failed=0

run() {
  local case=$1
  shift
  env "$@" LOG_DIR="$cases/$case" sta -no_init -no_splash -exit scripts/flat_sta.tcl > "$cases/$case.log" 2>&1
  local status=$?
  sed "s/^/$case: /" "$cases/$case.log"
  return $status
}

# missing
if run missing BANK_SPEF="$cases/none_{corner}.spef"; then
  echo "FAIL missing: flat_sta passed"
  failed=1
elif ! grep -q "flat_sta: FAIL, missing BANK_SPEF" "$cases/missing.log"; then
  echo "FAIL missing: stopped without naming the file"
  failed=1
fi

# unannotated
source_spef=${bank_spef//"{corner}"/SS}
if [ ! -r "$source_spef" ]; then
  echo "FAIL unannotated: $source_spef is missing"
  failed=1
else
  awk 'dropped < 2 && /^\*D_NET/ { dropped = 1 } dropped == 1 { if (/^\*END/) dropped = 2; next } { print }' \
    "$source_spef" > "$cases/bank_SS.spef"
  if run unannotated BANK_SPEF="$cases/bank_{corner}.spef"; then
    echo "FAIL unannotated: flat_sta passed"
    failed=1
  elif ! grep -qE '^func +SS .* [1-9][0-9]*\+[0-9]+ .*FAIL$' "$cases/unannotated.log"; then
    echo "FAIL unannotated: no unannotated net reported"
    failed=1
  fi
fi

# slow
sed 's/set clock_period 1000$/set clock_period 400/' constraints/iridium_btb.sdc > "$cases/slow.sdc"
if ! grep -q 'set clock_period 400' "$cases/slow.sdc"; then
  echo "FAIL slow: the clock period was not found in the constraints"
  failed=1
elif run slow BANK_SPEF="$bank_spef" SDC="$cases/slow.sdc"; then
  echo "FAIL slow: flat_sta passed"
  failed=1
elif ! grep -qE '^func +SS +-[0-9.]+ ' "$cases/slow.log"; then
  echo "FAIL slow: no negative setup slack reported"
  failed=1
fi

# unreferenced
sed 's/\[at_mean_arrival clk\]/[list -clock clk]/' constraints/iridium_btb.sdc > "$cases/unreferenced.sdc"
if grep -q 'at_mean_arrival clk' "$cases/unreferenced.sdc"; then
  echo "FAIL unreferenced: the call was not taken out of the constraints"
  failed=1
elif run unreferenced BANK_SPEF="$bank_spef" SDC="$cases/unreferenced.sdc"; then
  echo "FAIL unreferenced: flat_sta passed"
  failed=1
elif ! grep -q "does not call at_mean_arrival once" "$cases/unreferenced/func_SS.log"; then
  echo "FAIL unreferenced: stopped without naming the missing reference"
  failed=1
fi

# negative, at the fast corner, where setup has room and hold is closest
if ! run reference CORNERS=FF BANK_SPEF="$bank_spef" > /dev/null; then
  echo "note: the unchanged constraints do not pass at FF; the hold slack is read all the same"
fi
hold=$(awk '$1 == "figures" { value = $6 } END { print value }' "$cases/reference/func_FF.log")
uncertainty=$(awk -v hold="$hold" 'BEGIN { printf "%.6f", 8 + hold + 0.03 }')
sed "s/^set_clock_uncertainty -hold 8 /set_clock_uncertainty -hold $uncertainty /" constraints/iridium_btb.sdc > "$cases/negative.sdc"
if [ -z "$hold" ] || ! grep -q "^set_clock_uncertainty -hold $uncertainty " "$cases/negative.sdc"; then
  echo "FAIL negative: no hold slack read ($hold), or the hold uncertainty was not found in the constraints"
  failed=1
elif run negative CORNERS=FF BANK_SPEF="$bank_spef" SDC="$cases/negative.sdc"; then
  echo "FAIL negative: flat_sta passed a hold slack of about -0.03 ps"
  failed=1
elif ! awk '$1 == "func" && $2 == "FF" && $3 >= 0 && $5 < 0 && $5 > -0.05 && $NF == "FAIL" { found = 1 } END { exit !found }' \
    "$cases/negative.log"; then
  echo "FAIL negative: no hold slack between -0.05 and 0 ps failed alone at FF"
  failed=1
fi

exit $failed
