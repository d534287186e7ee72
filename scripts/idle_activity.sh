#!/bin/sh
# Idle activity of a routed netlist

set -eu

usage() {
  echo "usage: idle_activity.sh --netlist FILE.v --work DIR [--time-limit SECONDS] [simulator arguments]" >&2
  exit 2
}

# Find the simulator hook and the kit cell models
if [ -z "${SIMULATE:-}" ]; then
  echo "idle_activity: SIMULATE is not set; it names the simulator hook (see tools/)" >&2
  exit 2
fi
case $SIMULATE in
  /*) ;;
  */*) SIMULATE="$(pwd)/$SIMULATE" ;;
esac
cells="${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
if [ ! -f "$cells/sky130_fd_sc_hd.v" ] || [ ! -f "$cells/primitives.v" ]; then
  echo "idle_activity: kit cell models not found in $cells" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=""
build=""
time_limit=900

# Take the options
while [ $# -gt 0 ]; do
  case $1 in
    --netlist|--work|--time-limit)
      [ $# -ge 2 ] || usage
      case $1 in
        --netlist) netlist=$2 ;;
        --work) build=$2 ;;
        --time-limit) time_limit=$2 ;;
      esac
      shift 2
      ;;
    --*) usage ;;
    *) break ;;
  esac
done
[ -n "$netlist" ] && [ -n "$build" ] || usage
if [ ! -f "$netlist" ]; then
  echo "idle_activity: netlist $netlist not found" >&2
  exit 2
fi
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
mkdir -p "$build"
build=$(cd "$build" && pwd)
vcd="$build/idle.vcd"
rm -f "$vcd"

# Write the file list
# The netlist runs with the kit's functional cell models and the SRAM models of the RTL folder.
list="$build/files.f"
{
  echo "+define+FUNCTIONAL"
  echo "+define+UNIT_DELAY="
  ls "$root"/rtl/models/*.v
  echo "$cells/primitives.v"
  echo "$cells/sky130_fd_sc_hd.v"
  echo "$netlist"
  echo "$root/tests/power/idle_power_tb.sv"
} > "$list"

# Run the bench with a time limit and keep its log
log="$build/run.log"
echo "idle_activity: simulating $netlist, limit $time_limit s, work folder $build"
status=0
(cd "$build" && timeout "$time_limit" "$SIMULATE" "$list" idle_power_tb +vcd="$vcd" "$@") > "$log" 2>&1 || status=$?
grep "^idle_power" "$log" || true

# Judge the run by its verdict line and the dump it leaves
if [ "$status" -eq 0 ] && grep -q "^IDLE POWER BENCH PASS" "$log" && [ -s "$vcd" ]; then
  grep "^IDLE POWER BENCH PASS" "$log"
  echo "idle_activity: $(du -m "$vcd" | cut -f1) MB of activity in $vcd"
  exit 0
fi
echo "idle_activity: simulator exit $status, log in $log"
if grep -q "^IDLE POWER BENCH FAIL" "$log"; then
  grep "^IDLE POWER BENCH FAIL" "$log"
else
  tail -20 "$log"
  echo "IDLE POWER BENCH FAIL: the simulation did not complete or left no activity file"
fi
rm -f "$vcd"
exit 1
