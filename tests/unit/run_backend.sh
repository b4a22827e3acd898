#!/bin/sh
# Builds and runs the back-end and register-file unit testbenches.
# BUILD_DIR sets the folder for the simulator's objects (default build/unit).
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}
rtl=$root/rtl
mkdir -p "$build"

passed=0
failed=0

run_bench() {
  name=$1
  shift
  log=$build/$name.log
  if ! verilator --binary --timing --timescale 1ps/1ps --assert -j 4 -Wno-fatal -Wno-WIDTHEXPAND \
      --top-module "$name" -Mdir "$build/$name" "$@" > "$build/$name.build.log" 2>&1; then
    echo "FAIL $name: build, see $build/$name.build.log"
    failed=$((failed + 1))
    return
  fi
  "$build/$name/V$name" > "$log" 2>&1
  status=$?
  grep -E '^(PASS|FAIL) ' "$log"
  passed=$((passed + $(grep -c '^PASS ' "$log")))
  failed=$((failed + $(grep -c '^FAIL ' "$log")))
  if [ $status -ne 0 ] || grep -q '%Error' "$log"; then
    echo "FAIL $name: simulator error, see $log"
    failed=$((failed + 1))
  fi
  if ! grep -q ': 0 failed$' "$log" && ! grep -q '^FAIL ' "$log"; then
    echo "FAIL $name: no summary, see $log"
    failed=$((failed + 1))
  fi
}

run_bench cckrx_back_end_tb \
  "$rtl/cckrx_pkg.sv" "$rtl/cckrx_descrambler.sv" "$rtl/cckrx_crc16.sv" "$rtl/cckrx_header_check.sv" \
  "$rtl/cckrx_stream_fifo.sv" "$rtl/cckrx_event_queue.sv" "$rtl/cckrx_back_end.sv" \
  "$root/tests/unit/cckrx_back_end_tb.sv"

run_bench cckrx_reg_file_tb \
  "$rtl/cckrx_pkg.sv" "$rtl/cckrx_event_counters.sv" "$rtl/cckrx_reg_file.sv" \
  "$root/tests/unit/cckrx_reg_file_tb.sv"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
