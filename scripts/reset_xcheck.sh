#!/usr/bin/env bash
# Four-state reset check: no control output unknown from the reset state through the zeroing
# sweep and the first accesses, on the partition netlist and, with a top, on the top netlist
# with the partition netlist in each bank. Each argument is a database (.odb) or a netlist (.v).
#   scripts/reset_xcheck.sh build/btb_bank/place.odb [build/iridium_btb/place.odb]
set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/netlist_sim.sh

[ $# -ge 1 ] && [ $# -le 2 ] || { echo "usage: $0 PARTITION [TOP]"; exit 2; }
partition=$(netlist_of "$1" reset_btb_bank_netlist) || exit 1
if [ $# -eq 2 ]; then
  top=$(netlist_of "$2" reset_iridium_btb_netlist) || exit 1
fi

status=0
run_bench reset_btb_bank btb_bank "$partition" +test=reset || status=1
if [ $# -eq 2 ]; then
  run_bench reset_iridium_btb iridium_btb "$top $partition" +test=reset || status=1
fi
exit $status
