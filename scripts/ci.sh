#!/bin/bash
# landing checks: each step counts once, and the last line sums them up
set -u
threads=${THREADS:-6}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "-- $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "-- $name: FAIL"
  fi
}

step model python3 tests/test_model.py
step pending_levels python3 tests/pending_levels.py
step function signoff run signoff/grodno.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/ci/function
step branch_cover make branch_cover
step bench_long make bench_long
step placement make placed
step pad_table make check_pad_table
step floorplan make check_floorplan
step grid make check_grid
step spare_faults make check_spares_faults
step scan_chain_faults make check_scan_chain_faults
step equivalence make equivalence
step early make early
step grade128_design make grade128_design
step grade128_function signoff run signoff/grodno128.toml --only lock,design,bench -j "$threads" --out build/ci/grade128
step grade128_placement make grade128_placed
step grade128_floorplan make grade128_floorplan
step grade128_grid make grade128_grid
step grade128_equivalence make grade128_equivalence
step grade128_early make grade128_early

if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
