#!/usr/bin/env bash
# make signoff: both levels from the checkout to GDS, the sign-off command at each level, then
# the project's own checks on the routed databases. Every step runs; the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

make=${MAKE:-make}
threads=${FLOW_THREADS:-8}
logs=build/release
mkdir -p "$logs"
rm -f "$logs"/*.result

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "$name: $*"
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "passed $((SECONDS - start))" > "$logs/$name.result"
  else
    echo "FAILED $((SECONDS - start))" > "$logs/$name.result"
  fi
  echo "$name: $(cat "$logs/$name.result") s"
}

# layout
step partition-gds $make final-btb_bank FLOW_THREADS="$threads"
step partition-views $make abstract-btb_bank ABSTRACT_STAGE=eco FLOW_THREADS="$threads"
step top-gds $make final-iridium_btb ABSTRACT_STAGE=eco FLOW_THREADS="$threads"

# Sign-off, partition first, since the top's levels check reads the
# partition's run; beside it the project's own checks, which read only the
# built layouts. The simulations are single threaded.
# SIGNOFF_LEVELS names the levels whose sign-off runs (default both); a
# level left out keeps its last run, which the top's levels check reads.
signoff_jobs=${SIGNOFF_THREADS:-6}
levels=${SIGNOFF_LEVELS:-btb_bank iridium_btb}
{
  for level in $levels; do
    case $level in
      btb_bank) step partition-signoff signoff run signoff/btb_bank.toml -j "$signoff_jobs" ;;
      iridium_btb) step top-signoff signoff run signoff/iridium_btb.toml -j "$signoff_jobs" ;;
      *) echo "unknown level $level" > "$logs/levels.log"; echo "FAILED 0" > "$logs/levels.result" ;;
    esac
  done
} &
{
  step structure-partition $make check-structure-btb_bank STRUCTURE_STAGE=eco
  step structure-top $make check-structure-iridium_btb STRUCTURE_STAGE=eco
  step clock-tree $make clock-tree CLOCK_TREE_BANK=build/btb_bank/eco.odb CLOCK_TREE_TOP=build/iridium_btb/eco.odb \
    CLOCK_TREE_BANK_SPEF=build/btb_bank/final/btb_bank_SS.spef CLOCK_TREE_TOP_SPEF=build/iridium_btb/final/iridium_btb_SS.spef
  step flat-timing $make flat-sta
} &
step scan-shift $make scan-sim SIM_STAGE=eco &
{
  step mbist $make mbist-sim SIM_STAGE=eco
  step reset $make reset-sim SIM_STAGE=eco
} &
wait

passed=$(grep -l '^passed' "$logs"/*.result | wc -l)
total=$(ls "$logs"/*.result | wc -l)
echo "make signoff: $passed of $total steps passed"
[ "$passed" -eq "$total" ]
