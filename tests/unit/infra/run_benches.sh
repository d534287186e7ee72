#!/bin/sh
# Unit benches

set -eu

if [ -z "${SIMULATE:-}" ]; then
  echo "run_benches: SIMULATE is not set; it names the simulator hook (see tools/)" >&2
  exit 2
fi

cells="${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
if [ ! -f "$cells/sky130_fd_sc_hd.v" ] || [ ! -f "$cells/primitives.v" ]; then
  echo "run_benches: kit cell models not found in $cells" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/infra"
build="${BUILD_DIR:-$root/build/infra}/unit"
mkdir -p "$build"
failures=0

# Write one file list per bench and synchronizer model
write_list() {
  list="$build/$1.f"
  shift
  : > "$list"
  for file in "$@"; do
    echo "$file" >> "$list"
  done
}

# Give the clock gate wrapper its kit cell
kit="+define+FUNCTIONAL +define+UNIT_DELAY= $cells/primitives.v $cells/sky130_fd_sc_hd.v"
gate="$kit $root/rtl/fbc_clock_gate.sv"

# shellcheck disable=SC2086
write_list gate_race $gate "$here/gate_race_tb.sv"
# shellcheck disable=SC2086
write_list sram $gate "$root/rtl/models/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$root/rtl/models/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  "$root/rtl/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v" "$root/rtl/fbc_sram_32x256.sv" "$root/rtl/fbc_sram_32x512.sv" \
  "$root/rtl/fbc_sram_8x1024.sv" "$here/sram_tb.sv"
# shellcheck disable=SC2086
write_list link_real $gate "$root/rtl/fbc_sync.sv" "$root/rtl/fbc_reset_sync.sv" "$root/rtl/fbc_link_ctrl.sv" \
  "$root/rtl/fbc_cdc_fifo.sv" "$here/link_fifo_tb.sv"
# shellcheck disable=SC2086
write_list link_random $gate "$here/fbc_sync_random.sv" "$root/rtl/fbc_reset_sync.sv" "$root/rtl/fbc_link_ctrl.sv" \
  "$root/rtl/fbc_cdc_fifo.sv" "$here/link_fifo_tb.sv"
# shellcheck disable=SC2086
write_list race_real $gate "$root/rtl/fbc_sync.sv" "$root/rtl/fbc_reset_sync.sv" "$root/rtl/fbc_link_ctrl.sv" \
  "$root/rtl/fbc_cdc_fifo.sv" "$here/reset_race_tb.sv"
# shellcheck disable=SC2086
write_list race_random $gate "$here/fbc_sync_random.sv" "$root/rtl/fbc_reset_sync.sv" "$root/rtl/fbc_link_ctrl.sv" \
  "$root/rtl/fbc_cdc_fifo.sv" "$here/reset_race_tb.sv"
write_list handshake_real "$root/rtl/fbc_sync.sv" "$root/rtl/fbc_reset_sync.sv" "$root/rtl/fbc_link_ctrl.sv" \
  "$root/rtl/fbc_reg_handshake.sv" "$here/handshake_race_tb.sv"
write_list handshake_random "$here/fbc_sync_random.sv" "$root/rtl/fbc_reset_sync.sv" "$root/rtl/fbc_link_ctrl.sv" \
  "$root/rtl/fbc_reg_handshake.sv" "$here/handshake_race_tb.sv"
write_list ring_real "$root/rtl/fbc_pkg.sv" "$root/rtl/fbc_sync.sv" "$root/rtl/fbc_reset_sync.sv" \
  "$root/rtl/fbc_link_ctrl.sv" "$root/rtl/fbc_reg_handshake.sv" "$root/rtl/fbc_ring.sv" "$here/ring_tb.sv"
write_list ring_random "$root/rtl/fbc_pkg.sv" "$here/fbc_sync_random.sv" "$root/rtl/fbc_reset_sync.sv" \
  "$root/rtl/fbc_link_ctrl.sv" "$root/rtl/fbc_reg_handshake.sv" "$root/rtl/fbc_ring.sv" "$here/ring_tb.sv"
# shellcheck disable=SC2086
write_list wcb $gate "$root/rtl/fbc_pkg.sv" "$root/rtl/models/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  "$root/rtl/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v" "$root/rtl/fbc_sram_32x256.sv" "$root/rtl/fbc_sram_8x1024.sv" \
  "$root/rtl/fbc_wcb_first.sv" "$root/rtl/fbc_wcb_order.sv" "$root/rtl/fbc_wcb_marker.sv" "$root/rtl/fbc_wcb.sv" \
  "$root/rtl/fbc_pipe_in.sv" "$root/tests/unit/wcb/tb_wcb.sv"

# Combining buffer benches, and the marker queue that folds a request into its last entry
wcb_files="$gate $root/rtl/fbc_pkg.sv $root/rtl/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
  $root/rtl/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v $root/rtl/fbc_sram_32x256.sv $root/rtl/fbc_sram_8x1024.sv \
  $root/rtl/fbc_wcb_first.sv $root/rtl/fbc_wcb_order.sv $root/rtl/fbc_wcb.sv $root/rtl/fbc_core_regs.sv"
patch -s -o "$build/fbc_wcb_marker_fold.sv" "$root/rtl/fbc_wcb_marker.sv" "$root/tests/cases/wcb/fbc_wcb_marker.fold.patch"
for bench in tb_fold tb_same tb_later tb_wcb_random; do
  # shellcheck disable=SC2086
  write_list "$bench" $wcb_files "$root/rtl/fbc_wcb_marker.sv" "$root/tests/unit/wcb/$bench.sv"
done
for bench in tb_fold tb_wcb_random; do
  # shellcheck disable=SC2086
  write_list "${bench}_old_fold" $wcb_files "$build/fbc_wcb_marker_fold.sv" "$root/tests/unit/wcb/$bench.sv"
done
patch -s -o "$build/fbc_wcb_read_before_clear.sv" "$root/rtl/fbc_wcb.sv" "$root/tests/cases/wcb/fbc_wcb.read_before_clear.patch"
# shellcheck disable=SC2086
write_list tb_wcb_random_read_first $(echo $wcb_files | sed "s|$root/rtl/fbc_wcb.sv|$build/fbc_wcb_read_before_clear.sv|") \
  "$root/rtl/fbc_wcb_marker.sv" "$root/tests/unit/wcb/tb_wcb_random.sv"

# Flush bench, on the buffer and on copies that miss the flush's lines or its held writes
# shellcheck disable=SC2086
write_list tb_flush $wcb_files "$root/rtl/fbc_wcb_marker.sv" "$root/rtl/fbc_pipe_in.sv" \
  "$root/tests/unit/wcb/tb_flush.sv"
for note in flush_read_order flush_held_write; do
  sed -f "$root/tests/cases/bench/fbc_wcb.$note.sed" "$root/rtl/fbc_wcb.sv" > "$build/fbc_wcb_$note.sv"
  if cmp -s "$root/rtl/fbc_wcb.sv" "$build/fbc_wcb_$note.sv"; then
    echo "run_benches: fbc_wcb.$note.sed no longer changes fbc_wcb.sv" >&2
    exit 1
  fi
  # shellcheck disable=SC2086
  write_list "tb_flush_$note" $(echo $wcb_files | sed "s|$root/rtl/fbc_wcb.sv|$build/fbc_wcb_$note.sv|") \
    "$root/rtl/fbc_wcb_marker.sv" "$root/rtl/fbc_pipe_in.sv" "$root/tests/unit/wcb/tb_flush.sv"
done

# Slice turn bench on the design's own files, and on an arbiter that judges the display blocked by credits
# only once its head register holds a read
design_files=$(cd "$root" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' |
  sed "s|^|$root/|")
if ! echo "$design_files" | grep -q "^$root/rtl/fbc_arbiter.sv\$"; then
  echo "run_benches: design.json does not list rtl/fbc_arbiter.sv" >&2
  exit 1
fi
# shellcheck disable=SC2086
write_list slice_turn $kit $design_files "$root/tests/unit/mem/slice_turn_tb.sv"
sed -f "$root/tests/cases/bench/fbc_arbiter.display_starves.sed" "$root/rtl/fbc_arbiter.sv" > "$build/fbc_arbiter_display_starves.sv"
if cmp -s "$root/rtl/fbc_arbiter.sv" "$build/fbc_arbiter_display_starves.sv"; then
  echo "run_benches: fbc_arbiter.display_starves.sed no longer changes fbc_arbiter.sv" >&2
  exit 1
fi
# shellcheck disable=SC2086
write_list slice_turn_display_starves $kit \
  $(echo "$design_files" | sed "s|^$root/rtl/fbc_arbiter.sv\$|$build/fbc_arbiter_display_starves.sv|") \
  "$root/tests/unit/mem/slice_turn_tb.sv"

# Slice rules bench on the design's own files, and on an arbiter or merge engine from each of its sed cases
# shellcheck disable=SC2086
write_list slice_rules $kit $design_files "$root/tests/unit/mem/slice_rules_tb.sv"
for case in fbc_arbiter.credit_turn fbc_arbiter.read_grant_turn fbc_arbiter.end_cycle_alloc \
  fbc_arbiter.run_on_end fbc_merge_clear.wait_other_buffer; do
  module=${case%%.*}
  if ! echo "$design_files" | grep -q "^$root/rtl/$module.sv\$"; then
    echo "run_benches: design.json does not list rtl/$module.sv" >&2
    exit 1
  fi
  sed -f "$root/tests/cases/bench/$case.sed" "$root/rtl/$module.sv" > "$build/$case.sv"
  if cmp -s "$root/rtl/$module.sv" "$build/$case.sv"; then
    echo "run_benches: $case.sed no longer changes $module.sv" >&2
    exit 1
  fi
  # shellcheck disable=SC2086
  write_list "slice_rules_$case" $kit \
    $(echo "$design_files" | sed "s|^$root/rtl/$module.sv\$|$build/$case.sv|") \
    "$root/tests/unit/mem/slice_rules_tb.sv"
done

# Run one bench and judge it by its verdict line
run() {
  list=$1
  top=$2
  shift 2
  log="$build/$list-$(echo "$*" | tr ' +=' '_..').log"
  status=0
  "$SIMULATE" "$build/$list.f" "$top" "$@" > "$log" 2>&1 || status=$?
  verdict=$(grep -E "^[A-Z ]+ (PASS|FAIL)" "$log" | tail -1 || true)
  if [ "$status" -eq 0 ] && echo "$verdict" | grep -q PASS; then
    echo "pass  $list $*: $verdict"
  else
    echo "FAIL  $list $*: ${verdict:-no verdict} (exit $status, log $log)"
    failures=$((failures + 1))
  fi
}

# Run one bench that must fail on its verdict line
run_failing() {
  list=$1
  top=$2
  shift 2
  log="$build/$list-$(echo "$*" | tr ' +=' '_..').log"
  status=0
  "$SIMULATE" "$build/$list.f" "$top" "$@" > "$log" 2>&1 || status=$?
  verdict=$(grep -oE "[A-Z ]+ (PASS|FAIL).*" "$log" | tail -1 || true)
  if [ "$status" -ne 0 ] && echo "$verdict" | grep -q FAIL; then
    echo "pass  $list $*: failed as it must, $verdict"
  else
    echo "FAIL  $list $*: ${verdict:-no verdict} (exit $status, log $log), where it must fail"
    failures=$((failures + 1))
  fi
}

echo "run_benches: gated words against their free twins"
run gate_race gate_race_tb
run_failing gate_race gate_race_tb +gate_delay_ps=1

echo "run_benches: SRAM wrappers"
run sram sram_tb +seed=1
run sram sram_tb +seed=2

echo "run_benches: link controller and FIFOs"
for model in link_real link_random; do
  run $model link_fifo_tb +seed=1
  run $model link_fifo_tb +seed=2 +master_period=40.0 +slave_period=13.333
  run $model link_fifo_tb +seed=3 +master_period=40.0 +slave_period=10.0
  run $model link_fifo_tb +seed=4 +master_period=10.0 +slave_period=13.333
done

echo "run_benches: resets against pushes"
for model in race_real race_random; do
  run $model reset_race_tb +seed=1
  run $model reset_race_tb +seed=2 +master_period=40.0 +slave_period=13.333
  run $model reset_race_tb +seed=3 +master_period=40.0 +slave_period=10.0
  run $model reset_race_tb +seed=4 +master_period=10.0 +slave_period=13.333
done
run_failing race_real reset_race_tb +seed=5 +race=publish

echo "run_benches: resets against register accesses"
for model in handshake_real handshake_random; do
  run $model handshake_race_tb +seed=1
  run $model handshake_race_tb +seed=2 +target_period=10.0
done
run_failing handshake_real handshake_race_tb +seed=3 +race=toggle
for model in handshake_real handshake_random; do
  run $model handshake_race_tb +seed=4 +hold=30
done

echo "run_benches: register ring"
run ring_real ring_tb +seed=1
run ring_random ring_tb +seed=2
run ring_random ring_tb +seed=3

echo "run_benches: pipeline port and combining buffer"
run wcb tb_wcb +seed=1
run wcb tb_wcb +seed=2
run wcb tb_wcb +seed=3

echo "run_benches: marker queue, reads and writes that meet in the buffer"
run tb_fold tb_fold +case=mask
run tb_fold tb_fold +case=clear
run tb_fold tb_fold +case=hold
run tb_same tb_same
run tb_later tb_later
for seed in 1 2 3 4; do
  run tb_wcb_random tb_wcb_random +seed=$seed +p_mask=50
done
for seed in 5 6 7 8; do
  run tb_wcb_random tb_wcb_random +seed=$seed +p_mask=40 +p_clear=10
done
run_failing tb_fold_old_fold tb_fold +case=mask
run_failing tb_fold_old_fold tb_fold +case=clear
run_failing tb_fold_old_fold tb_fold +case=hold
run_failing tb_wcb_random_old_fold tb_wcb_random +seed=1 +p_mask=50
run_failing tb_wcb_random_read_first tb_wcb_random +seed=5 +p_mask=40 +p_clear=10

echo "run_benches: flush against reads and held writes"
run tb_flush tb_flush +case=read_order
run tb_flush tb_flush +case=held_write
run_failing tb_flush_flush_read_order tb_flush +case=read_order
run_failing tb_flush_flush_held_write tb_flush +case=held_write

echo "run_benches: slice turns at the memory side"
run slice_turn fbc_slice_turn_unit_tb
run_failing slice_turn_display_starves fbc_slice_turn_unit_tb

echo "run_benches: slice choice and line staging rules at the memory side"
run slice_rules fbc_slice_rules_unit_tb
run_failing slice_rules_fbc_arbiter.credit_turn fbc_slice_rules_unit_tb +setting=turn_reads
run_failing slice_rules_fbc_arbiter.read_grant_turn fbc_slice_rules_unit_tb +setting=turn_reads
run_failing slice_rules_fbc_arbiter.read_grant_turn fbc_slice_rules_unit_tb +setting=turn_reads_short
run_failing slice_rules_fbc_arbiter.end_cycle_alloc fbc_slice_rules_unit_tb +setting=line_share
run_failing slice_rules_fbc_arbiter.run_on_end fbc_slice_rules_unit_tb +setting=run_on
run_failing slice_rules_fbc_arbiter.run_on_end fbc_slice_rules_unit_tb +setting=run_on_host
run_failing slice_rules_fbc_merge_clear.wait_other_buffer fbc_slice_rules_unit_tb +setting=host_stall

if [ "$failures" -ne 0 ]; then
  echo "run_benches: FAIL, $failures runs failed"
  exit 1
fi
echo "run_benches: PASS"
