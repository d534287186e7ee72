#!/bin/sh
# Four-state reset check

set -eu

usage() {
  echo "usage: xprop_check.sh [--rtl DIR | --netlist FILE.v] [--work DIR] [--time-limit SECONDS]" \
    "[--case tests/cases/xprop/MODULE[.WHAT].sed] [--watch PATH]... [simulator arguments]" >&2
  exit 2
}

# Find the simulator hook and the kit cell models
if [ -z "${SIMULATE:-}" ]; then
  echo "xprop_check: SIMULATE is not set; it names the simulator hook (see tools/)" >&2
  exit 2
fi
cells="${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
if [ ! -f "$cells/sky130_fd_sc_hd.v" ] || [ ! -f "$cells/primitives.v" ]; then
  echo "xprop_check: kit cell models not found in $cells" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
build="${BUILD_DIR:-$root/build}/xprop"
rtl="$root/rtl"
netlist=""
time_limit=""

# Take the options
# The RTL in rtl/ is the default. --rtl names a patched copy of that folder,
# and --netlist a gate-level netlist, which runs with the kit's cell models and
# the SRAM models of the RTL folder. A case is a sed script named after the RTL
# module it edits, with an optional note after a dot. The edited copy stands in
# for that module, and the run is expected to fail. Each --watch names a
# register or net below the bench, such as u_dut.u_regs.flag, that must be
# known after every reset.
case_file=""
watches=""
while [ $# -gt 0 ]; do
  case $1 in
    --rtl|--netlist|--work|--time-limit|--case|--watch)
      [ $# -ge 2 ] || usage
      case $1 in
        --rtl) rtl=$2 ;;
        --netlist) netlist=$2 ;;
        --work) build=$2 ;;
        --time-limit) time_limit=$2 ;;
        --case) case_file=$2 ;;
        --watch)
          if ! echo "$2" | grep -Eq '^[A-Za-z_][A-Za-z0-9_]*(\.[A-Za-z_][A-Za-z0-9_]*)*$'; then
            echo "xprop_check: --watch $2 is not a plain hierarchical name" >&2
            exit 2
          fi
          watches="$watches $2"
          ;;
      esac
      shift 2
      ;;
    --*) usage ;;
    *) break ;;
  esac
done
if [ ! -f "$rtl/fbc_pkg.sv" ]; then
  echo "xprop_check: no RTL in $rtl" >&2
  exit 2
fi
rtl=$(cd "$rtl" && pwd)
if [ -n "$netlist" ]; then
  if [ ! -f "$netlist" ]; then
    echo "xprop_check: netlist $netlist not found" >&2
    exit 2
  fi
  if [ -n "$case_file" ]; then
    echo "xprop_check: a case edits the RTL and cannot run with a netlist" >&2
    exit 2
  fi
  netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
fi

# Give a netlist run more time
# The whole block in gates simulates far slower than its RTL.
if [ -z "$time_limit" ]; then
  if [ -n "$netlist" ]; then
    time_limit=3600
  else
    time_limit=120
  fi
fi
mkdir -p "$build"
build=$(cd "$build" && pwd)

rtl_files=$(ls "$rtl"/*.sv | grep -v '/fbc_pkg\.sv$')
if [ -n "$case_file" ]; then
  if [ ! -f "$case_file" ]; then
    echo "xprop_check: case $case_file not found" >&2
    exit 2
  fi
  module=$(basename "$case_file" .sed | cut -d. -f1)
  original="$rtl/$module.sv"
  if [ ! -f "$original" ]; then
    echo "xprop_check: case $case_file names no module in $rtl" >&2
    exit 2
  fi
  mkdir -p "$build/case"
  edited="$build/case/$module.sv"
  sed -f "$case_file" "$original" > "$edited"
  if cmp -s "$original" "$edited"; then
    echo "xprop_check: case $case_file leaves $module unchanged" >&2
    exit 2
  fi
  echo "xprop_check: case $(basename "$case_file") edits $module:"
  diff "$original" "$edited" || true
  rtl_files=$(echo "$rtl_files" | sed "s|^$original\$|$edited|")
fi

# Write the module that checks the watched names
# Each name is read from the bench's scope, and one that the design lacks
# stops the build.
watch_module="$build/xprop_watch.sv"
if [ -n "$watches" ]; then
  {
    echo "// Registers watched by name"
    echo
    echo "module xprop_watch;"
    echo
    echo "  function automatic int watched();"
    echo "    return $(echo $watches | wc -w);"
    echo "  endfunction"
    echo
    echo "  function automatic int unknown_count(string phase);"
    echo "    int count;"
    echo "    count = 0;"
    for name in $watches; do
      echo "    if (\$isunknown(xprop_tb.$name)) begin"
      echo "      count++;"
      echo "      \$display(\"xprop: %t $name unknown, phase %s, fail\", \$realtime, phase);"
      echo "    end else begin"
      echo "      \$display(\"xprop: %t $name is %b, phase %s\", \$realtime, xprop_tb.$name, phase);"
      echo "    end"
    done
    echo "    return count;"
    echo "  endfunction"
    echo
    echo "endmodule"
  } > "$watch_module"
  echo "xprop_check: watching$watches"
fi

# Write the file list
list="$build/files.f"
{
  echo "+define+FUNCTIONAL"
  echo "+define+UNIT_DELAY="
  if [ -n "$watches" ]; then
    echo "+define+XPROP_WATCH"
  fi
  if [ -n "$netlist" ]; then
    echo "+define+NETLIST"
  else
    echo "$rtl/fbc_pkg.sv"
  fi
  echo "$root/tests/xprop/xprop_pkg.sv"
  ls "$rtl"/models/*.v
  echo "$cells/primitives.v"
  echo "$cells/sky130_fd_sc_hd.v"
  if [ -n "$netlist" ]; then
    echo "$netlist"
  else
    echo "$rtl_files"
  fi
  echo "$root/tests/xprop/xprop_gate_probe.sv"
  if [ -n "$watches" ]; then
    echo "$watch_module"
  fi
  echo "$root/tests/xprop/xprop_tb.sv"
} > "$list"

# Run the bench with a time limit and keep its log
log="$build/run.log"
echo "xprop_check: running xprop_tb on ${netlist:-the RTL in $rtl}, limit $time_limit s, work folder $build"
echo "xprop_check: arguments $*"
status=0
(cd "$build" && timeout "$time_limit" "$SIMULATE" "$list" xprop_tb "$@") > "$log" 2>&1 || status=$?
grep "^xprop" "$log" || true

# Judge the run by its verdict line
if [ "$status" -eq 0 ] && grep -q "^XPROP PASS" "$log"; then
  grep "^XPROP PASS" "$log"
  exit 0
fi
echo "xprop_check: simulator exit $status, log in $log"
if grep -q "^XPROP FAIL" "$log"; then
  grep "^XPROP FAIL" "$log"
else
  tail -20 "$log"
  echo "XPROP FAIL: the simulation did not complete"
fi
exit 1
