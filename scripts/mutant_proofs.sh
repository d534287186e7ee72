#!/bin/bash
# Proofs on the surviving mutants

set -euo pipefail

if [ -z "${MUTANT_EQUIVALENCE:-}" ]; then
  echo "mutant proofs: MUTANT_EQUIVALENCE is not set; it names the equivalence hook (see tools/)" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "${BUILD_DIR:-$root/build}/mutants")
cases="$root/tests/cases/mutants"
formal="$root/tests/formal/mutants"
failures=0
mkdir -p "$build"

# Lay out the original files and a patched copy
prepare() {
  local dir=$1 patch=$2
  shift 2
  rm -rf "$dir"
  mkdir -p "$dir/original" "$dir/mutant"
  for file in "$@"; do
    cp "$root/rtl/$file" "$dir/original/"
    cp "$root/rtl/$file" "$dir/mutant/"
  done
  if ! patch --silent --directory "$dir/mutant" --strip 2 <"$cases/$patch"; then
    echo "mutant proofs: $patch does not apply" >&2
    exit 2
  fi
  if diff -q -r "$dir/original" "$dir/mutant" >/dev/null; then
    echo "mutant proofs: $patch changes nothing" >&2
    exit 2
  fi
}

# Record one result against its expected outcome
judge() {
  local name=$1 expected=$2 seen=$3
  if [ "$seen" = "$expected" ]; then
    echo "pass  $name: $seen"
  else
    echo "FAIL  $name: $seen, expected $expected"
    failures=$((failures + 1))
  fi
}

# Check a mutant with the equivalence tool
# Only exit 0 counts as equivalent and only exit 1 as a difference.
equivalence() {
  local name=$1 top=$2 patch=$3 expected=$4
  shift 4
  local options=()
  while [ "$1" != "--" ]; do
    options+=("$1")
    shift
  done
  shift
  local dir="$build/$name/equivalence"
  prepare "$dir" "$patch" "$@"
  echo "mutant proofs: $name, equivalence of $patch"
  local status=0
  "$MUTANT_EQUIVALENCE" "$dir" "$top" "${options[@]}" "$@" || status=$?
  case $status in
    0) judge "$name equivalence" "$expected" equivalent ;;
    1) judge "$name equivalence" "$expected" different ;;
    2) judge "$name equivalence" "$expected" undecided ;;
    *) judge "$name equivalence" "$expected" "not run (exit $status)" ;;
  esac
}

# Elaborate both copies under their own names for the open prover
elaborate() {
  local dir=$1 top=$2 copy
  shift 2
  mkdir -p "$dir/formal"
  for copy in original mutant; do
    yosys -q -l "$dir/formal/$copy.log" -p "read_slang ${*/#/$dir/$copy/} --top $top; hierarchy -top $top; proc; flatten; rename $top ${top}_$copy; write_rtlil $dir/formal/$copy.il"
  done
}

# Prove or refute the miter of a prepared case
prove() {
  local name=$1 top=$2 patch=$3 sby=$4 expected=$5
  shift 5
  local dir="$build/$name/proof"
  prepare "$dir" "$patch" "$@"
  elaborate "$dir" "$top" "$@"
  cp "$formal/$sby" "$formal/${sby%.sby}_miter.sv" "$dir/formal/"
  echo "mutant proofs: $name, open proof of $patch with $sby"
  local status=0
  (cd "$dir/formal" && timeout "${PROOF_TIMEOUT_S:-900}" sby -f "$sby" prove >"$dir/formal/sby.log" 2>&1) || status=$?
  grep -E 'DONE|summary: engine' "$dir/formal/sby.log" | sed 's/^SBY [0-9:]* /mutant proofs: /' || true
  case $status in
    0) judge "$name proof" "$expected" proved ;;
    2) judge "$name proof" "$expected" refuted ;;
    *) judge "$name proof" "$expected" "undecided (exit $status)" ;;
  esac
}

SEQUENCER_FILES=(fbc_pkg.sv fbc_seq_timer.sv fbc_seq_banks.sv fbc_sequencer.sv)
LINK_FILES=(fbc_sync.sv fbc_reset_sync.sv fbc_link_ctrl.sv)
MARKER_FILES=(fbc_wcb_marker.sv)

# Sequencer look-ahead activate
# The equivalence tool settles it, so no open proof follows.
equivalence sequencer_activate fbc_sequencer fbc_sequencer_activate.patch equivalent \
  --clock clk --reset rst_n=0 -- "${SEQUENCER_FILES[@]}"
equivalence sequencer_precharge fbc_sequencer fbc_sequencer_precharge.patch different \
  --clock clk --reset rst_n=0 -- "${SEQUENCER_FILES[@]}"

# Link controller slave in RUN
# scan_mode is held at 0, since in test modes the link resets are bypassed and every flop is loaded by scan.
# The equivalence tool gives no answer on this two-clock controller, so the open prover decides.
LINK_OPTIONS=(--clock master_clk --clock slave_clk --reset master_rst_async_n=0 --reset slave_rst_async_n=0
  --reset master_rst_n=0 --reset slave_rst_n=0 --const scan_mode=0)
equivalence link_slave_cleared fbc_link_ctrl fbc_link_ctrl_slave_cleared.patch undecided \
  "${LINK_OPTIONS[@]}" -- "${LINK_FILES[@]}"
prove link_slave_cleared fbc_link_ctrl fbc_link_ctrl_slave_cleared.patch link_ctrl.sby proved "${LINK_FILES[@]}"
equivalence link_slave_hold fbc_link_ctrl fbc_link_ctrl_slave_hold.patch different \
  "${LINK_OPTIONS[@]}" -- "${LINK_FILES[@]}"
prove link_slave_hold fbc_link_ctrl fbc_link_ctrl_slave_hold.patch link_ctrl.sby refuted "${LINK_FILES[@]}"

# Marker barrier in stop_writes
# The mutant differs at stop_writes, so the open proof bounds the difference instead.
equivalence marker_stop fbc_wcb_marker fbc_wcb_marker_stop.patch different \
  --clock clk --reset rst_n=0 -- "${MARKER_FILES[@]}"
prove marker_stop fbc_wcb_marker fbc_wcb_marker_stop.patch wcb_marker.sby proved "${MARKER_FILES[@]}"
prove marker_clear_pending fbc_wcb_marker fbc_wcb_marker_clear_pending.patch wcb_marker.sby refuted "${MARKER_FILES[@]}"

if [ "$failures" -ne 0 ]; then
  echo "mutant proofs: FAIL, $failures results differ from those expected"
  exit 1
fi
echo "mutant proofs: PASS"
