# Shared steps of the netlist simulations, sourced from the project's root:
# netlists from databases, cell models from the kit's Liberty, and one Icarus
# run of tb/netlist_tb.sv.

sim_dir=${SIM_DIR:-build/sims}
sim_timeout=${SIM_TIMEOUT:-7200}
mkdir -p "$sim_dir"

# netlist_of SOURCE NAME: the netlist of a database, written as sim_dir/NAME.v
# on every run so that no two checks share one, or a netlist file as given.
netlist_of() {
  local source=$1 name=$2
  case $source in
    *.v)
      [ -s "$source" ] || { echo "netlist_sim: no netlist $source" >&2; return 1; }
      echo "$source"
      ;;
    *.odb)
      [ -s "$source" ] || { echo "netlist_sim: no database $source" >&2; return 1; }
      local netlist=$sim_dir/$name.v
      ODB=$source NETLIST=$netlist openroad -no_init -no_splash -threads 1 -exit scripts/write_netlist.tcl \
        > "$sim_dir/$name.netlist.log" 2>&1 && [ -s "$netlist" ] || {
        echo "netlist_sim: no netlist written from $source" >&2
        tail -5 "$sim_dir/$name.netlist.log" >&2
        return 1
      }
      echo "$name: netlist of $source, $(date -r "$source" '+%F %T'), $(md5sum < "$source" | cut -c1-8)" >&2
      echo "$netlist"
      ;;
    *)
      echo "netlist_sim: $source is neither a database (.odb) nor a netlist (.v)" >&2
      return 1
      ;;
  esac
}

# Behavioural models of every cell with a Liberty function, from the slow
# corner of the three Vts. The clock gate has none and comes from tb/cells.
cell_models() {
  local models=$sim_dir/asap7_cells.v
  if [ ! -s "$models" ]; then
    local dir=$FLOW_HOME/platforms/asap7/lib/NLDM
    local libs=()
    local vt group
    for vt in RVT LVT SLVT; do
      for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                   OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
        [ -f "$dir/asap7sc7p5t_$group" ] || { echo "netlist_sim: no Liberty $dir/asap7sc7p5t_$group" >&2; return 1; }
        libs+=("$dir/asap7sc7p5t_$group")
      done
    done
    yosys -q -p "read_liberty -ignore_miss_func ${libs[*]}; opt_clean -purge; write_verilog -noattr $models.$$" \
      > "$sim_dir/asap7_cells.log" 2>&1 && [ -s "$models.$$" ] || {
      echo "netlist_sim: no cell models" >&2
      tail -5 "$sim_dir/asap7_cells.log" >&2
      rm -f "$models.$$"
      return 1
    }
    mv "$models.$$" "$models"
  fi
  echo "$models"
}

scan_flop_count() {
  grep -cE '^ *SDFH[A-Za-z0-9_]+ ' "$1"
}

# run_bench NAME LEVEL NETLISTS PLUSARGS...: LEVEL is btb_bank or iridium_btb,
# NETLISTS the netlist files separated by spaces. The bench's last line must be
# its PASS, with no FAIL before it; a compile error, a crash or the time-out fails.
run_bench() {
  local name=$1 level=$2 netlists=$3
  shift 3
  local models
  models=$(cell_models) || return 1
  local defines=()
  local macros=(tb/models/fakeram7_64x256.sv)
  if [ "$level" = iridium_btb ]; then
    defines=(-DBTB_TOP)
    macros+=(tb/models/fakeram7_256x34.sv)
  fi
  local start=$SECONDS
  # shellcheck disable=SC2086
  iverilog -g2012 -o "$sim_dir/$name.vvp" -s netlist_tb "${defines[@]}" \
    tb/btb_fault_pkg.sv "${macros[@]}" tb/cells/ICGx1_ASAP7_75t_R.sv "$models" $netlists tb/netlist_tb.sv \
    > "$sim_dir/$name.compile.log" 2>&1 || {
    echo "$name: FAIL, the bench does not compile (log $sim_dir/$name.compile.log)"
    grep -m5 -i error "$sim_dir/$name.compile.log"
    return 1
  }
  echo "vvp -n $sim_dir/$name.vvp $*" > "$sim_dir/$name.log"
  timeout "$sim_timeout" vvp -n "$sim_dir/$name.vvp" "$@" >> "$sim_dir/$name.log" 2>&1
  local status=$?
  echo "$name: $((SECONDS - start)) s, log $sim_dir/$name.log"
  if [ "$status" -eq 124 ]; then
    echo "$name: FAIL, no result within $sim_timeout s"
    return 1
  fi
  grep -E '^(scan|reset|mbist): |^netlist_tb: FAIL' "$sim_dir/$name.log"
  if [ "$status" -ne 0 ]; then
    echo "$name: FAIL, vvp exit $status"
    tail -3 "$sim_dir/$name.log"
    return 1
  fi
  if grep -q '^netlist_tb: FAIL' "$sim_dir/$name.log" \
     || [ "$(grep '^netlist_tb: ' "$sim_dir/$name.log" | tail -1 | cut -d' ' -f2)" != PASS ]; then
    echo "$name: FAIL"
    return 1
  fi
  echo "$name: PASS"
}
