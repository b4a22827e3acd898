#!/usr/bin/env bash
# Unit testbenches of the decision engine.
# BUILD_DIR sets the folder for the simulator's objects (default build/unit/engine).
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/engine}
rtl=$root/rtl
mkdir -p "$build"

passed=0
failed=0

engine_rtl=(
  "$rtl/cckrx_pkg.sv"
  "$rtl/cckrx_metric.sv"
  "$rtl/cckrx_max4.sv"
  "$rtl/cckrx_angle16.sv"
  "$rtl/cckrx_isi_cancel.sv"
  "$rtl/cckrx_walsh.sv"
  "$rtl/cckrx_barker.sv"
  "$rtl/cckrx_chip_stream.sv"
  "$rtl/cckrx_chan_context.sv"
  "$rtl/cckrx_engine.sv"
)

run_bench() {
  name=$1
  log=$build/$name.log
  if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$name" -Mdir "$build/$name" "${engine_rtl[@]}" "$root/tests/unit/$name.sv" \
      > "$build/$name.build.log" 2>&1; then
    echo "FAIL $name: build, see $build/$name.build.log"
    failed=$((failed + 1))
    return
  fi
  "$build/$name/V$name" > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q '^PASS ' "$log" && ! grep -q '%Error' "$log"; then
    grep '^PASS ' "$log"
    passed=$((passed + 1))
  else
    grep -m 3 -E '^FAIL |%Error' "$log"
    echo "FAIL $name: see $log"
    failed=$((failed + 1))
  fi
}

run_bench engine_walsh_tb
run_bench engine_barker_tb
run_bench engine_frames_tb

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
