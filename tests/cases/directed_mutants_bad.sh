#!/usr/bin/env bash
# The bench runs must fail on faults planted in a copy of the RTL
# (tests/cases/directed_mutants_bad.py): the top-level mutants that the
# design's bench and the first directed runs let through, and the region
# repair, occupancy and error-count rules. Every run must pass on the same
# build with no fault on.
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build}/cases/directed_mutants
mkdir -p "$build"
python3 tests/cases/directed_mutants_bad.py "$build/rtl" || exit 1

rtl="$build/rtl/btb_bank_pkg.sv"
for name in $(jq -r '.files[]' design.json | grep -v btb_bank_pkg); do
  rtl="$rtl $build/rtl/$(basename "$name")"
done

for top in btb_tb btb_directed_tb; do
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --top-module $top --Mdir "$build/$top" -o bench -j "${FLOW_THREADS:-4}" -Itb -Itb/models -Imodel -I"$build/rtl" \
    tb/btb_fault_pkg.sv tb/btb_tb_pkg.sv tb/cells/ICGx1_ASAP7_75t_R.sv $rtl \
    tb/models/fakeram7_64x256.sv tb/models/fakeram7_256x34.sv model/btb_model.sv tb/$top.sv > "$build/$top.log" 2>&1 || {
    echo "FAIL: $top did not build"
    tail -5 "$build/$top.log"
    exit 1
  }
done

failed=0
for entry in btb_directed_tb:useful:plant_keep btb_directed_tb:parity_ways:plant_repair \
             btb_directed_tb:quota_large:plant_donor btb_directed_tb:quota_kept:plant_record \
             btb_directed_tb:quota_useful:plant_useful \
             btb_directed_tb:region_repair:plant_region_wait btb_tb:parity:plant_occupancy \
             btb_tb:fill:plant_occupancy btb_directed_tb:quota_large:plant_saturate; do
  IFS=: read -r top test plant <<< "$entry"
  log=$build/$top.$test
  "$build/$top/bench" +test=$test +period_ns=1 > "$log.log" 2>&1
  if ! grep -q "^BENCH PASS" "$log.log" || grep -q "BENCH FAIL" "$log.log"; then
    echo "FAIL $top $test: no BENCH PASS without a fault"
    failed=1
    continue
  fi
  # The RTL's own assertions are off, as in the mutant check, so the bench's checks must do it.
  "$build/$top/bench" +test=$test +$plant +verilator+noassert +period_ns=1 > "$log.$plant.log" 2>&1
  if grep -q "BENCH PASS" "$log.$plant.log"; then
    echo "FAIL $top $test: passed with $plant"
    failed=1
  else
    echo "PASS $top $test caught $plant: $(grep -m1 -E 'BENCH FAIL|Error' "$log.$plant.log")"
  fi
done
exit $failed
