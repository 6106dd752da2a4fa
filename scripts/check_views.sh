#!/usr/bin/env bash
# A level's hand-off views opened in the tools that read them: LEF and Liberty
# and both netlists in OpenROAD, the GDS in KLayout. Any failure fails the check.
# DESIGN=... VIEWS=... DEF=... SUPPLY_LAYER=... BLOCK_VIEWS=... scripts/check_views.sh
set -uo pipefail
cd "$(dirname "$0")/.."

views=$VIEWS
openroad=${OPENROAD:-openroad}
python=${PYTHON_EXE:-python3}
lef=${LEF:-$views/$DESIGN.lef}
logs=${LOG_DIR:-$views/../logs}
mkdir -p "$logs"
failed=0

session() {
  local name=$1
  shift
  env "$@" $openroad -no_init -no_splash -exit scripts/check_views.tcl > "$logs/check_views_$name.log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL) |^check_views:|^\[ERROR' "$logs/check_views_$name.log"
  if [ $status -ne 0 ]; then
    grep -q '^check_views:' "$logs/check_views_$name.log" || tail -5 "$logs/check_views_$name.log"
    echo "FAIL $name session, see $logs/check_views_$name.log"
    failed=1
  fi
}

# PARTS picks some of the checks
parts=${PARTS:-abstract netlist lvs gds}
for part in $parts; do
  case $part in
    abstract) session abstract CHECK=abstract LEF="$lef" ;;
    netlist) session netlist CHECK=netlist NETLIST="${NETLIST:-$views/$DESIGN.v}" TIMING=1 ;;
    lvs) session lvs CHECK=netlist NETLIST="${LVS_NETLIST:-$views/${DESIGN}_lvs.v}" SUPPLIES=1 ;;
    gds) $python scripts/check_gds.py "${GDS:-$views/$DESIGN.gds}" "$DESIGN" "$DEF" || failed=1 ;;
    *) echo "FAIL unknown part $part"; failed=1 ;;
  esac
done

if [ $failed -ne 0 ]; then
  echo "check_views: $DESIGN views FAIL"
  exit 1
fi
echo "check_views: $DESIGN views pass"
