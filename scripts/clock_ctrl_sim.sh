#!/bin/sh
# Clock controller simulation

set -eu

# Find the simulator hook and the kit cell models
if [ -z "${SIMULATE:-}" ]; then
  echo "clock_ctrl_sim: SIMULATE is not set; it names the simulator hook (see tools/)" >&2
  exit 2
fi
cells="${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
if [ ! -f "$cells/sky130_fd_sc_hd.v" ]; then
  echo "clock_ctrl_sim: kit cell models not found in $cells" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
build="${BUILD_DIR:-$root/build/infra}/clock_ctrl"
mkdir -p "$build"

# Take the controller's sources from another folder, such as a patched copy
rtl="$root/rtl"
if [ "${1:-}" = "--rtl" ]; then
  if [ $# -lt 2 ] || [ ! -d "$2" ]; then
    echo "clock_ctrl_sim: --rtl needs a folder of RTL sources" >&2
    exit 2
  fi
  rtl=$(cd "$2" && pwd)
  shift 2
fi

# Write the file list
cat > "$build/files.f" <<LIST
+define+FUNCTIONAL
+define+UNIT_DELAY=
$cells/primitives.v
$cells/sky130_fd_sc_hd.v
$rtl/fbc_sync.sv
$rtl/fbc_clock_gate.sv
$rtl/fbc_clock_or.sv
$rtl/fbc_clock_ctrl.sv
$root/tests/unit/infra/clock_ctrl_tb.sv
LIST

# Run the bench and keep its log
echo "clock_ctrl_sim: running clock_ctrl_tb $* on $rtl"
status=0
"$SIMULATE" "$build/files.f" clock_ctrl_tb "$@" > "$build/run.log" 2>&1 || status=$?
grep -v -i "warning" "$build/run.log" || true

# Judge the run by its verdict line
if [ "$status" -eq 0 ] && grep -q "^CLOCK CONTROLLER PASS" "$build/run.log"; then
  exit 0
fi
echo "clock_ctrl_sim: FAIL (exit $status), log in $build/run.log"
exit 1
