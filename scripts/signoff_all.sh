#!/usr/bin/env bash
# make signoff: both levels from the checkout to GDS, the sign-off command at each level, then
# the project's own checks on the routed databases. Every step runs; the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

make=${MAKE:-make}
threads=${FLOW_THREADS:-8}
logs=build/release
mkdir -p "$logs"
rm -f "$logs"/*.result "$logs"/partition-views.done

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

# layout and sign-off
# The partition is built up to its clock tree, and its early views written.
# The top's layout up to its route then runs on those views beside the rest
# of the partition's layout, and the partition's sign-off starts once its
# final views exist, beside the top's route. The top's ECO steps and final
# stage read the partition's final views; the top's sign-off, which reads the
# partition's run for its levels check, follows both.
# Each level's thread count is pinned, since the router's result depends on
# it, and the two together fill the machine's 15 cores.
# SIGNOFF_LEVELS names the levels whose sign-off runs (default both); a
# level left out keeps its last run.
# the top's last layout stage, the database that its final stage reads
# (FINAL_FROM_iridium_btb in flow/flow.mk)
top_stage=eco_reroute
partition_threads=${PARTITION_THREADS:-7}
signoff_jobs=${SIGNOFF_THREADS:-6}
top_signoff_jobs=${TOP_SIGNOFF_THREADS:-10}
levels=${SIGNOFF_LEVELS:-btb_bank iridium_btb}
# SIGNOFF_RECORD names the levels whose sign-off writes its figures to
# runs/signoff.csv (--record) instead of comparing them with it, after a
# change that moves them; commit the file after such a run. Default none.
record=${SIGNOFF_RECORD:-}
record_flag() {
  if [[ " $record " == *" $1 "* ]]; then
    echo --record
  fi
}
for level in $levels; do
  case $level in
    btb_bank|iridium_btb) ;;
    *) echo "unknown level $level" > "$logs/levels.log"; echo "FAILED 0" > "$logs/levels.result" ;;
  esac
done
step partition-early $make early-btb_bank FLOW_THREADS="$partition_threads"
{
  step partition-gds $make final-btb_bank FLOW_THREADS="$partition_threads"
  step partition-views $make abstract-btb_bank FLOW_THREADS="$partition_threads"
  touch "$logs/partition-views.done"
  if [[ " $levels " == *" btb_bank "* ]]; then
    step partition-signoff signoff run signoff/btb_bank.toml -j "$signoff_jobs" $(record_flag btb_bank)
  fi
} &
partition=$!
step top-route $make route-iridium_btb FLOW_THREADS="$threads"
while [ ! -e "$logs/partition-views.done" ] && kill -0 "$partition" 2>/dev/null; do
  sleep 30
done
step structure-partition $make check-structure-btb_bank STRUCTURE_STAGE=eco
step top-gds $make final-iridium_btb FLOW_THREADS="$threads"
wait "$partition"
# The top's sign-off and the own checks read the top's ECO database and GDS.
# If its layout failed they cannot run, and are failed without running: their
# make targets would start the failed stage again, several at once (run 52).
if ! grep -q '^passed' "$logs/top-gds.result"; then
  for name in top-signoff drc-nested structure-top clock-tree flat-timing budgets views scan-shift mbist reset; do
    echo "not run: top-gds failed" > "$logs/$name.log"
    echo "FAILED 0" > "$logs/$name.result"
    echo "$name: not run, top-gds failed"
  done
  passed=$(grep -l '^passed' "$logs"/*.result | wc -l)
  total=$(ls "$logs"/*.result | wc -l)
  echo "make signoff: $passed of $total steps passed"
  exit 1
fi
# The nested-SRAM marker check reads the top's drc markers (signoff/pending).
if [[ " $levels " == *" iridium_btb "* ]]; then
  {
    step top-signoff signoff run signoff/iridium_btb.toml -j "$top_signoff_jobs" $(record_flag iridium_btb)
    step drc-nested $make check-drc-nested
  } &
fi

# the project's own checks on the built layouts; the simulations are single threaded
{
  step structure-top $make check-structure-iridium_btb STRUCTURE_STAGE="$top_stage"
  step clock-tree $make clock-tree CLOCK_TREE_BANK=build/btb_bank/eco.odb CLOCK_TREE_TOP=build/iridium_btb/"$top_stage".odb \
    CLOCK_TREE_BANK_SPEF=build/btb_bank/final/btb_bank_SS.spef CLOCK_TREE_TOP_SPEF=build/iridium_btb/final/iridium_btb_SS.spef
  step flat-timing $make flat-sta
  step budgets $make check-budgets
  step views $make views
} &
step scan-shift $make scan-sim SIM_STAGE=eco SIM_TOP_STAGE="$top_stage" &
{
  step mbist $make mbist-sim SIM_STAGE=eco SIM_TOP_STAGE="$top_stage"
  step reset $make reset-sim SIM_STAGE=eco SIM_TOP_STAGE="$top_stage"
} &
wait

passed=$(grep -l '^passed' "$logs"/*.result | wc -l)
total=$(ls "$logs"/*.result | wc -l)
echo "make signoff: $passed of $total steps passed"
[ "$passed" -eq "$total" ]
