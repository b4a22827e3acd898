#!/usr/bin/env bash
# Unit tests of the front-end units, built and run with Verilator
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_front}
mkdir -p "$build"

rtl=$root/rtl
models=$root/tb/models
tests=$root/tests/unit
options=(--binary --timing -j 4 --assert --timescale 1ps/1ps)

fifo_files=(
  "$rtl/cckrx_pkg.sv" "$rtl/cckrx_reset_sync.sv" "$rtl/cckrx_sync_bit.sv"
  "$rtl/cckrx_clock_gate.sv" "$rtl/cckrx_ingress_fifo.sv"
  "$models/ICGx1_ASAP7_75t_R.sv" "$tests/tb_ingress_fifo.sv"
)
chip_buffer_files=(
  "$rtl/cckrx_pkg.sv" "$rtl/cckrx_clock_gate.sv" "$rtl/cckrx_sram_256x64.sv"
  "$rtl/cckrx_chip_buffer.sv" "$models/ICGx1_ASAP7_75t_R.sv" "$models/fakeram_256x64.sv"
  "$tests/tb_chip_buffer.sv"
)
lane_files=(
  "$rtl/cckrx_pkg.sv" "$rtl/cckrx_clock_gate.sv" "$rtl/cckrx_sram_64x256.sv"
  "$rtl/cckrx_mac_lane.sv" "$models/ICGx1_ASAP7_75t_R.sv" "$models/fakeram7_64x256.sv"
  "$tests/tb_mac_lane.sv"
)
front_files=(
  "$rtl/cckrx_pkg.sv" "$rtl/cckrx_clock_gate.sv" "$rtl/cckrx_sram_64x256.sv"
  "$rtl/cckrx_sample_window.sv" "$rtl/cckrx_tap_port.sv" "$rtl/cckrx_lane_sched.sv"
  "$rtl/cckrx_mac_lane.sv" "$models/ICGx1_ASAP7_75t_R.sv" "$models/fakeram7_64x256.sv"
  "$tests/tb_front.sv"
)

passed=0
failed=0

# name, top module, extra options, then the files
run_test() {
  local name=$1
  local top=$2
  local extra=$3
  shift 3
  local dir=$build/$name
  if ! verilator "${options[@]}" $extra --top "$top" -Mdir "$dir" "$@" > "$build/$name.build.log" 2>&1; then
    echo "FAIL $name: build, see $build/$name.build.log"
    failed=$((failed + 1))
    return
  fi
  if "$dir/V$top" > "$build/$name.log" 2>&1 && grep -q "^TEST PASS" "$build/$name.log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name, see $build/$name.log"
    grep -E "^FAIL|%Error" "$build/$name.log" | head -5
    failed=$((failed + 1))
  fi
}

run_test ingress_fifo tb_ingress_fifo "" "${fifo_files[@]}"
run_test chip_buffer tb_chip_buffer "" "${chip_buffer_files[@]}"
run_test mac_lane tb_mac_lane "" "${lane_files[@]}"
run_test front tb_front "" "${front_files[@]}"
run_test front_8_lanes tb_front "-GLANES=8" "${front_files[@]}"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
