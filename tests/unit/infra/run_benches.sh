#!/bin/sh
# Unit benches

set -eu

if [ -z "${SIMULATE:-}" ]; then
  echo "run_benches: SIMULATE is not set; it names the simulator hook (see tools/)" >&2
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

write_list sram "$root/rtl/models/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$root/rtl/models/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  "$root/rtl/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v" "$root/rtl/fbc_sram_32x256.sv" "$root/rtl/fbc_sram_32x512.sv" \
  "$root/rtl/fbc_sram_8x1024.sv" "$here/sram_tb.sv"
write_list link_real "$root/rtl/fbc_sync.sv" "$root/rtl/fbc_reset_sync.sv" "$root/rtl/fbc_link_ctrl.sv" \
  "$root/rtl/fbc_cdc_fifo.sv" "$here/link_fifo_tb.sv"
write_list link_random "$here/fbc_sync_random.sv" "$root/rtl/fbc_reset_sync.sv" "$root/rtl/fbc_link_ctrl.sv" \
  "$root/rtl/fbc_cdc_fifo.sv" "$here/link_fifo_tb.sv"
write_list race_real "$root/rtl/fbc_sync.sv" "$root/rtl/fbc_reset_sync.sv" "$root/rtl/fbc_link_ctrl.sv" \
  "$root/rtl/fbc_cdc_fifo.sv" "$here/reset_race_tb.sv"
write_list race_random "$here/fbc_sync_random.sv" "$root/rtl/fbc_reset_sync.sv" "$root/rtl/fbc_link_ctrl.sv" \
  "$root/rtl/fbc_cdc_fifo.sv" "$here/reset_race_tb.sv"
write_list handshake_real "$root/rtl/fbc_sync.sv" "$root/rtl/fbc_reset_sync.sv" "$root/rtl/fbc_link_ctrl.sv" \
  "$root/rtl/fbc_reg_handshake.sv" "$here/handshake_race_tb.sv"
write_list handshake_random "$here/fbc_sync_random.sv" "$root/rtl/fbc_reset_sync.sv" "$root/rtl/fbc_link_ctrl.sv" \
  "$root/rtl/fbc_reg_handshake.sv" "$here/handshake_race_tb.sv"
write_list ring_real "$root/rtl/fbc_pkg.sv" "$root/rtl/fbc_sync.sv" "$root/rtl/fbc_reset_sync.sv" \
  "$root/rtl/fbc_link_ctrl.sv" "$root/rtl/fbc_reg_handshake.sv" "$root/rtl/fbc_ring.sv" "$here/ring_tb.sv"
write_list ring_random "$root/rtl/fbc_pkg.sv" "$here/fbc_sync_random.sv" "$root/rtl/fbc_reset_sync.sv" \
  "$root/rtl/fbc_link_ctrl.sv" "$root/rtl/fbc_reg_handshake.sv" "$root/rtl/fbc_ring.sv" "$here/ring_tb.sv"
write_list wcb "$root/rtl/fbc_pkg.sv" "$root/rtl/models/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  "$root/rtl/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v" "$root/rtl/fbc_sram_32x256.sv" "$root/rtl/fbc_sram_8x1024.sv" \
  "$root/rtl/fbc_wcb_first.sv" "$root/rtl/fbc_wcb_order.sv" "$root/rtl/fbc_wcb_marker.sv" "$root/rtl/fbc_wcb.sv" \
  "$root/rtl/fbc_pipe_in.sv" "$root/tests/unit/wcb/tb_wcb.sv"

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

echo "run_benches: register ring"
run ring_real ring_tb +seed=1
run ring_random ring_tb +seed=2
run ring_random ring_tb +seed=3

echo "run_benches: pipeline port and combining buffer"
run wcb tb_wcb +seed=1
run wcb tb_wcb +seed=2
run wcb tb_wcb +seed=3

if [ "$failures" -ne 0 ]; then
  echo "run_benches: FAIL, $failures runs failed"
  exit 1
fi
echo "run_benches: PASS"
