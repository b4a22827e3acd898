#!/usr/bin/env bash
# Landing checks; each step's log goes to build/ci/, and the last line counts
# the steps that passed and failed.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
log=build/ci
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log/$name.log:"
    tail -15 "$log/$name.log" | sed 's/^/  /'
  fi
}

docs() {
  local file
  for file in doc/*.rst runs/*.rst tools/README.rst model/README.rst; do
    python3 -m docutils --halt=warning "$file" /dev/null || return 1
  done
}

# The sign-off bench, coverage and mutants build the whole design in the
# simulator for several minutes, so they run beside the layout flow.
signoff run signoff/cckrx.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_bench > "$log/signoff_bench.log" 2>&1 &
bench_pid=$!

step model python3 -m pytest -q -p no:cacheprovider tests/model
step documents docs
step unit make unit
step reset_xcheck make xcheck
step random_start make random-start
step place make place check-floorplan
step scan_shift make scan-shift
step scan_shift_broken_fails bash -c '! make scan-shift SCAN_BREAK=tests/cases/scan_shift_broken.txt'
step early make early
step equivalence make equiv

start=$SECONDS
if wait "$bench_pid"; then
  passed=$((passed + 1))
  echo "PASS signoff_bench (ran beside the flow)"
else
  failed=$((failed + 1))
  echo "FAIL signoff_bench, last lines of $log/signoff_bench.log:"
  tail -15 "$log/signoff_bench.log" | sed 's/^/  /'
fi
grep -E "^(PASS|FAIL|OPEN|SIGNOFF)" "$log/signoff_bench.log" | sed 's/^/  /'

echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
