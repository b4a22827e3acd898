#!/usr/bin/env bash
# Unit testbenches of the tap trainer and the pattern builder.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/trainer}
mkdir -p "$build"

passed=0
failed=0

run_bench() {
  local bench=$1
  shift
  local log=$build/$bench.log
  # loops in the benches stay rolled, which keeps the build short
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --unroll-count 4 \
      --top-module "$bench" -Mdir "$build/$bench" \
      "$root/rtl/cckrx_pkg.sv" "$@" "$root/tests/unit/$bench.sv" > "$build/$bench.build.log" 2>&1; then
    echo "FAIL $bench: build failed, see $build/$bench.build.log"
    failed=$((failed + 1))
    return
  fi
  "$build/$bench/V$bench" > "$log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL) ' "$log"
  local ok bad
  ok=$(grep -c '^PASS ' "$log")
  bad=$(grep -c '^FAIL ' "$log")
  if [ "$status" -ne 0 ] || ! grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$log"; then
    echo "FAIL $bench: simulation ended early, see $log"
    bad=$((bad + 1))
  fi
  passed=$((passed + ok))
  failed=$((failed + bad))
}

run_bench tb_tap_trainer "$root/rtl/cckrx_angle16.sv" "$root/rtl/cckrx_clock_gate.sv" \
  "$root/rtl/cckrx_tap_trainer.sv" "$root/tb/models/ICGx1_ASAP7_75t_R.sv"
run_bench tb_pattern_builder "$root/rtl/cckrx_pattern_builder.sv"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
