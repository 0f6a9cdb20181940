#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

passed=0
failed=0
failures=()

# Run one check and keep its verdict
check() {
  local name=$1
  shift
  echo "ci: $name started"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s"
  fi
}

# Accept SIGNOFF OPEN and PARTIAL, reject FAIL and ERROR
signoff_check() {
  local log=$1
  shift
  signoff "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -q "^SIGNOFF \(PASS\|OPEN\|PARTIAL\)" "$log"
}

mkdir -p build/ci

check model python3 -m pytest -q tests/model
check xcheck bash scripts/xcheck.sh
check bench-assert make bench-assert
check read-port-reset bash tests/unit/bfport/run.sh
check pivot-phase-proof bash tests/unit/jacobi/pivot_phase/run.sh
check planted-faults python3 tests/planted/plant.py
check signoff-function signoff_check build/ci/function.log run signoff/rfi_engine.toml --only lock,design,bench,coverage,mutants
check flow make ci-flow
check lockstep make check-lockstep
check signoff-early signoff_check build/ci/early.log run signoff/rfi_engine.toml --early build/flow/place.odb
check floorplan make check-floorplan
check scan make check-scan CHECK_DB=build/flow/place.odb

echo "ci: failed checks: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
