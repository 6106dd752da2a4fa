#!/usr/bin/env bash
# MBIST march on the top netlist with the partition netlist in each bank: once on good macros,
# once with a stuck bit planted in one bank macro's model. Each argument is a database (.odb) or
# a netlist (.v); further arguments go to the bench (+fault_bank, +fault_half, +fault_quarter,
# +fault_bit, +fault_value).
#   scripts/mbist_netlist.sh build/btb_bank/place.odb build/iridium_btb/place.odb
set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/netlist_sim.sh

[ $# -ge 2 ] || { echo "usage: $0 PARTITION TOP [PLUSARGS]"; exit 2; }
partition=$(netlist_of "$1" mbist_btb_bank_netlist) || exit 1
top=$(netlist_of "$2" mbist_iridium_btb_netlist) || exit 1
shift 2
run_bench mbist_iridium_btb iridium_btb "$top $partition" +test=mbist "$@"
