#!/usr/bin/env bash
# The block LEF check must fail when a pin of the final LEF has moved.
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build}
early=$build/btb_bank/early/btb_bank.lef
case_dir=$build/btb_bank/cases/block_lef
mkdir -p "$case_dir"
# the first RECT of the first pin, 0.144 um further along its edge
awk '/^  PIN / && !done {inpin = 1} inpin && /RECT/ && !done {$2 += 0.144; $4 += 0.144; done = 1} {print}' \
  "$early" > "$case_dir/btb_bank.lef"
if cmp -s "$early" "$case_dir/btb_bank.lef"; then
  echo "FAIL block_lef: the broken LEF was not written"
  exit 1
fi
if scripts/check_block_lef.sh "$early" "$case_dir/btb_bank.lef" > "$case_dir/check.log" 2>&1; then
  echo "FAIL block_lef: the check passed on a moved pin"
  exit 1
elif ! grep -q '^FAIL block LEF: outline or pins' "$case_dir/check.log"; then
  echo "FAIL block_lef: the check stopped for another reason"
  tail -3 "$case_dir/check.log"
  exit 1
fi
echo "PASS block_lef: $(grep -m1 '^FAIL block LEF' "$case_dir/check.log")"
