#!/bin/sh
# Scan shift simulation

set -eu

usage() {
  echo "usage: scan_shift_sim.sh [--netlist FILE.v --def FILE.def] [--work DIR] [--case tests/cases/scan/NAME.sed]" \
    "[--def-case tests/cases/scan/NAME.sed] [simulator arguments]" >&2
  exit 2
}

# Find the simulator hook and the kit cell models
if [ -z "${SIMULATE:-}" ]; then
  echo "scan_shift_sim: SIMULATE is not set; it names the simulator hook (see tools/)" >&2
  exit 2
fi
case $SIMULATE in
  /*) ;;
  */*) SIMULATE="$(pwd)/$SIMULATE" ;;
esac
cells="${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
if [ ! -f "$cells/sky130_fd_sc_hd.v" ] || [ ! -f "$cells/primitives.v" ]; then
  echo "scan_shift_sim: kit cell models not found in $cells" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
build="${BUILD_DIR:-$root/build}/scan"
place="${PLACE_DIR:-$root/build/place}"
netlist="$place/3_1_global.v"
layout="$place/3_1_global.def"

# Take the options
# The globally placed netlist and DEF are the default. A routed netlist must
# come with its own DEF, and its run should have a work folder of its own.
# A case is a sed script that edits a copy of the netlist, and the run is
# expected to fail. The chain lengths still come from the unedited layout.
# A DEF case edits a copy of the layout instead, and the tracing is expected
# to fail.
case_file=""
def_case_file=""
while [ $# -gt 0 ]; do
  case $1 in
    --netlist|--def|--work|--case|--def-case)
      [ $# -ge 2 ] || usage
      case $1 in
        --netlist) netlist=$2 ;;
        --def) layout=$2 ;;
        --work) build=$2 ;;
        --case) case_file=$2 ;;
        --def-case) def_case_file=$2 ;;
      esac
      shift 2
      ;;
    --*) usage ;;
    *) break ;;
  esac
done
for input in "$netlist" "$layout"; do
  if [ ! -f "$input" ]; then
    echo "scan_shift_sim: $input not found" >&2
    exit 2
  fi
done
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
mkdir -p "$build"
build=$(cd "$build" && pwd)

# Edit a copy of the layout for a DEF case
if [ -n "$def_case_file" ]; then
  if [ ! -f "$def_case_file" ]; then
    echo "scan_shift_sim: case $def_case_file not found" >&2
    exit 2
  fi
  mkdir -p "$build/case"
  edited="$build/case/$(basename "$layout")"
  sed -f "$def_case_file" "$layout" > "$edited"
  if cmp -s "$layout" "$edited"; then
    echo "scan_shift_sim: case $def_case_file leaves the layout unchanged" >&2
    exit 2
  fi
  echo "scan_shift_sim: case $(basename "$def_case_file") edits the layout:"
  diff "$layout" "$edited" || true
  layout=$edited
fi

# Trace the chains in the layout
echo "scan_shift_sim: tracing the chains in $layout, work folder $build"
lengths="$build/chain_lengths.txt"
status=0
python3 "$root/scripts/scan_chains.py" --def "$layout" --plusargs "$lengths" || status=$?
if [ "$status" -ne 0 ]; then
  echo "SCAN SHIFT FAIL: the chains of the layout could not be traced"
  exit "$status"
fi

# Edit a copy of the netlist for a case
if [ -n "$case_file" ]; then
  if [ ! -f "$case_file" ]; then
    echo "scan_shift_sim: case $case_file not found" >&2
    exit 2
  fi
  mkdir -p "$build/case"
  edited="$build/case/$(basename "$netlist")"
  sed -f "$case_file" "$netlist" > "$edited"
  if cmp -s "$netlist" "$edited"; then
    echo "scan_shift_sim: case $case_file leaves the netlist unchanged" >&2
    exit 2
  fi
  echo "scan_shift_sim: case $(basename "$case_file") edits the netlist:"
  diff "$netlist" "$edited" || true
  netlist=$edited
fi

# Write the file list
list="$build/files.f"
{
  echo "+define+FUNCTIONAL"
  echo "+define+UNIT_DELAY="
  ls "$root"/rtl/models/*.v
  echo "$cells/primitives.v"
  echo "$cells/sky130_fd_sc_hd.v"
  echo "$netlist"
  echo "$root/tests/scan/scan_shift_tb.sv"
} > "$list"

# Run the bench with a time limit and keep its log
log="$build/run.log"
echo "scan_shift_sim: simulating $netlist"
status=0
(cd "$build" && timeout 600 "$SIMULATE" "$list" scan_shift_tb $(cat "$lengths") "$@") > "$log" 2>&1 || status=$?
grep "^scan_shift" "$log" || true

# Judge the run by its verdict line
if [ "$status" -eq 0 ] && grep -q "^SCAN SHIFT PASS" "$log"; then
  grep "^SCAN SHIFT PASS" "$log"
  exit 0
fi
echo "scan_shift_sim: simulator exit $status, log in $log"
if grep -q "^SCAN SHIFT FAIL" "$log"; then
  grep "^SCAN SHIFT FAIL" "$log"
else
  tail -20 "$log"
  echo "SCAN SHIFT FAIL: the simulation did not complete"
fi
exit 1
