#!/usr/bin/env bash
# The partition's final LEF against the early one that the top was laid out on:
# the two must be the same file, since the top's database keeps the early one
# and sign-off's macro check compares it with the final one. Outline and pins
# are compared first, so that a moved pin is named as such.
# Usage: scripts/check_block_lef.sh EARLY.lef FINAL.lef
set -uo pipefail
early=$1
final=$2
for lef in "$early" "$final"; do
  if [ ! -s "$lef" ] || ! grep -q '^END LIBRARY' "$lef"; then
    echo "FAIL block LEF: $lef is missing or incomplete"
    exit 1
  fi
done
strip() { sed '/^  OBS$/,/^  END$/d' "$1"; }
if ! diff <(strip "$early") <(strip "$final"); then
  echo "FAIL block LEF: outline or pins of $final differ from $early, which the top was laid out on"
  exit 1
fi
if ! cmp -s "$early" "$final"; then
  echo "FAIL block LEF: the obstruction of $final differs from $early, which the top was laid out on:"
  diff "$early" "$final" | grep '^[<>]' | sort | uniq -c
  exit 1
fi
echo "PASS block LEF: $final is the same as $early"
