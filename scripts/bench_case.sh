#!/bin/sh
# Single bench run on the RTL

set -eu

usage() {
  echo "usage: bench_case.sh [--probe | --extra TOP] [--config FILE] [--monitor FILE] [--design FILE]" \
    "[--case tests/cases/DIR/MODULE[.WHAT].sed] plusargs" >&2
  exit 2
}

# Find the simulator hook and the kit cell models
if [ -z "${SIMULATE:-}" ]; then
  echo "bench_case: SIMULATE is not set; it names the simulator hook (see tools/)" >&2
  exit 2
fi
cells="${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
if [ ! -f "$cells/sky130_fd_sc_hd.v" ] || [ ! -f "$cells/primitives.v" ]; then
  echo "bench_case: kit cell models not found in $cells" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
build="${BUILD_DIR:-$root/build}/bench_case"
mkdir -p "$build"

# Take the options
# The probe adds the head-to-port monitor, which reads the sequencer by name and so stays out of sign-off's
# bench. A case is a sed script named after the RTL module it edits, with an optional note after a dot. The
# edited copy stands in for that module, and the run is expected to fail. Another design file, such as that of
# a patched copy, names its files from the repository root, as sign-off reads them. A monitor is a file that
# binds itself into the bench and prints its own figures, so it too stays out of sign-off's bench. An extra
# bench runs the top that an [[extra_bench]] entry of the sign-off configuration names, with that entry's
# files in place of the locked bench's. Another configuration, such as that of an ECO, can hold the entry.
probe=0
monitor=""
case_file=""
design="design.json"
design_note=""
top="kairouan_fbc_tb"
extra=""
config="$root/signoff/kairouan_fbc.toml"
while [ $# -gt 0 ]; do
  case "$1" in
    --probe) probe=1; shift ;;
    --monitor) [ $# -ge 2 ] || usage; monitor=$2; shift 2 ;;
    --extra) [ $# -ge 2 ] || usage; extra=$2; top=$2; shift 2 ;;
    --design) [ $# -ge 2 ] || usage; design=$2; design_note=" from $2"; shift 2 ;;
    --config) [ $# -ge 2 ] || usage; config=$2; shift 2 ;;
    --case) [ $# -ge 2 ] || usage; case_file=$2; shift 2 ;;
    --*) usage ;;
    *) break ;;
  esac
done
[ $# -ge 1 ] || usage
if [ "$probe" -eq 1 ] && [ -n "$extra" ]; then
  echo "bench_case: the probe belongs to the locked bench and cannot join an extra bench" >&2
  exit 2
fi

# Find the sign-off configuration from the root or the current folder
if [ -f "$root/$config" ]; then
  config="$root/$config"
elif [ ! -f "$config" ]; then
  echo "bench_case: configuration $config not found" >&2
  exit 2
fi

# List the design and bench files as the design file gives them
if [ ! -f "$root/$design" ] && [ ! -f "$design" ]; then
  echo "bench_case: design file $design not found" >&2
  exit 2
fi
[ -f "$root/$design" ] && design="$root/$design"
design=$(cd "$(dirname "$design")" && pwd)/$(basename "$design")
sources=$(cd "$root" && python3 -c '
import json, sys, tomllib
design = json.load(open(sys.argv[1]))
bench = design["bench"]["files"]
if sys.argv[2]:
    with open(sys.argv[3], "rb") as handle:
        entries = [entry for entry in tomllib.load(handle).get("extra_bench", []) if entry["top"] == sys.argv[2]]
    if not entries:
        sys.exit("bench_case: " + sys.argv[3] + " has no extra bench with top " + sys.argv[2])
    bench = entries[0]["files"]
for path in design["files"] + bench:
    print(path)
' "$design" "$extra" "$config" | sed "s|^\([^/]\)|$root/\1|")
if [ -z "$sources" ]; then
  echo "bench_case: no source list for $top" >&2
  exit 2
fi
for path in $sources; do
  if [ ! -f "$path" ]; then
    echo "bench_case: $design names $path, which does not exist" >&2
    exit 2
  fi
done

if [ -n "$monitor" ]; then
  if [ ! -f "$monitor" ]; then
    echo "bench_case: monitor $monitor not found" >&2
    exit 2
  fi
  monitor=$(cd "$(dirname "$monitor")" && pwd)/$(basename "$monitor")
fi

if [ -n "$case_file" ]; then
  if [ ! -f "$case_file" ]; then
    echo "bench_case: case $case_file not found" >&2
    exit 2
  fi
  module=$(basename "$case_file" .sed | cut -d. -f1)
  original=$(echo "$sources" | grep "/rtl/$module\.sv\$" | head -n 1 || true)
  if [ -z "$original" ]; then
    echo "bench_case: case $case_file names no module of the design" >&2
    exit 2
  fi
  mkdir -p "$build/case"
  edited="$build/case/$module.sv"
  sed -f "$case_file" "$original" > "$edited"
  if cmp -s "$original" "$edited"; then
    echo "bench_case: case $case_file leaves $module unchanged" >&2
    exit 2
  fi
  echo "bench_case: case $(basename "$case_file") edits $module:"
  diff "$original" "$edited" || true
  sources=$(echo "$sources" | sed "s|^$original\$|$edited|")
fi

# Write the file list
list="$build/files.f"
{
  echo "+define+FUNCTIONAL"
  echo "+define+UNIT_DELAY="
  [ "$probe" -eq 0 ] || echo "+define+FBC_HEAD_PROBE"
  echo "$cells/primitives.v"
  echo "$cells/sky130_fd_sc_hd.v"
  echo "$sources"
  [ "$probe" -eq 0 ] || echo "$root/tb/fbc_tb_head_probe.sv"
  [ -z "$monitor" ] || echo "$monitor"
} > "$list"

# Run the bench at the core clock's period and keep its log
log="$build/run.log"
echo "bench_case: running $top $*$design_note"
status=0
(cd "$build" && timeout 300 "$SIMULATE" "$list" "$top" "$@" +period_ns=13.333) > "$log" 2>&1 || status=$?
grep -E "^FIGURE|^\[.*head to port" "$log" || true

# Judge the run by its verdict, and with the probe by its figures too
verdict=1
if [ "$status" -eq 0 ] && grep -q "^BENCH PASS" "$log"; then
  verdict=0
  if [ "$probe" -eq 1 ] && ! { grep -q "^FIGURE head_to_port_read_cycles" "$log" &&
                               grep -q "^FIGURE head_to_port_write_cycles" "$log"; }; then
    echo "bench_case: the probe printed no head-to-port figures"
    verdict=1
  fi
fi
if [ "$verdict" -eq 0 ]; then
  echo "BENCH CASE PASS"
  exit 0
fi
echo "bench_case: simulator exit $status, log in $log"
grep -E "^(ERROR|BENCH FAIL)" "$log" | head -20 || true
echo "BENCH CASE FAIL"
exit 1
