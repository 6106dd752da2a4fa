#!/usr/bin/env bash
# Scan shift through every chain of the partition netlist and, with a top, of the top netlist
# with the partition netlist in each bank. Each argument is a database (.odb) or a netlist (.v).
#   scripts/scan_shift.sh build/btb_bank/place.odb [build/iridium_btb/place.odb]
set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/netlist_sim.sh

[ $# -ge 1 ] && [ $# -le 2 ] || { echo "usage: $0 PARTITION [TOP]"; exit 2; }
partition=$(netlist_of "$1" scan_btb_bank_netlist) || exit 1
if [ $# -eq 2 ]; then
  top=$(netlist_of "$2" scan_iridium_btb_netlist) || exit 1
fi

# Chain lengths as stitched in a database, as bench arguments, after a check
# that each chain ends where it should (% stands for the chain). A netlist
# file gives none, and the bench then checks only the sums.
traced_chains() {
  local source=$1 name=$2 end=$3
  case $source in
    *.odb) ;;
    *) return 0 ;;
  esac
  ODB=$source openroad -no_init -no_splash -threads 1 -exit scripts/scan_trace.tcl > "$sim_dir/$name.log" 2>&1 || {
    echo "$name: FAIL, no scan trace of $source" >&2
    return 1
  }
  local status=0 count=0 chain flops target
  while read -r _ _ chain flops _ _ target; do
    echo "+chain_flops$chain=$flops"
    count=$((count + 1))
    if [ "$target" != "${end//%/$chain}" ]; then
      echo "$name: FAIL, chain $chain runs through $flops flops to $target, not to ${end//%/$chain}" >&2
      status=1
    fi
  done < <(grep '^scan_trace: chain' "$sim_dir/$name.log")
  if [ "$count" -ne 8 ]; then
    echo "$name: FAIL, $count chains traced" >&2
    status=1
  fi
  return $status
}

status=0
partition_chains=$(traced_chains "$1" scan_btb_bank_trace 'scan_out[%]') || status=1
if [ $# -eq 2 ]; then
  top_chains=$(traced_chains "$2" scan_iridium_btb_trace 'u_bank0/scan_in[%]') || status=1
fi

# The pattern must fill the longest chain before it is compared, and chains may
# differ by 10%, so the run is twice the longest allowed chain and a margin.
shift_cycles() {
  local longest=$(( ($1 * 11 + 79) / 80 ))
  echo $(( 2 * longest + 64 ))
}

bank_flops=$(scan_flop_count "$partition")
# shellcheck disable=SC2086
run_bench scan_btb_bank btb_bank "$partition" +test=scan +flops="$bank_flops" $partition_chains \
  +cycles="$(shift_cycles "$bank_flops")" || exit 1
[ $# -eq 2 ] || exit $status

# the partition's chain lengths, which every bank must repeat
bank_chains=()
while read -r chain length; do
  bank_chains+=("+bank_chain$chain=$length")
done < <(awk '$1 == "scan:" && $2 ~ /^[0-9]+$/ {print $2, $3}' "$sim_dir/scan_btb_bank.log")
[ ${#bank_chains[@]} -eq 8 ] || { echo "scan: FAIL, ${#bank_chains[@]} partition chain lengths read"; exit 1; }

top_flops=$(scan_flop_count "$top")
# shellcheck disable=SC2086
run_bench scan_iridium_btb iridium_btb "$top $partition" +test=scan +top_flops="$top_flops" $top_chains \
  +bank_flops="$bank_flops" "${bank_chains[@]}" +cycles="$(shift_cycles $((top_flops + 4 * bank_flops)))" || exit 1
exit $status
