#!/usr/bin/env bash
# Sign-off of both revisions and the project's own checks on the routed databases
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

flow=${FLOW_BUILD:-build/flow}
revb=${REVB_BUILD:-build/revb}
jobs=${JOBS:-4}
record=()
if [ "${RECORD:-0}" = 1 ]; then
  record=(--record)
fi
mkdir -p build/signoff
passed=0
failed=0
failures=()

# Run one check and keep its verdict
check() {
  local name=$1
  shift
  echo "signoff: $name started"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "signoff: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff: $name FAILED in $((SECONDS - start)) s"
  fi
}

# Judge a finished sign-off log: PASS, or OPEN with every miss in signoff/pending
verdict() {
  local log=$1
  grep "^SIGNOFF " "$log" | tail -n 1
  grep -q "^SIGNOFF \(PASS\|OPEN\)" "$log"
}

# Judge a run that --only limits: PARTIAL, with every miss of its checks in signoff/pending
verdict_partial() {
  local log=$1
  grep "^SIGNOFF " "$log" | tail -n 1
  grep -q "^SIGNOFF \(PASS\|OPEN\|PARTIAL\)" "$log"
}

# The run before the ECO gives revision B's timing and electrical figures on revision A's database.
# Its other checks would repeat revision A's, and frozen would compare the database with itself.
before_checks=parasitics,corners,slack,electrical,clocks

# Revision A's sign-off and revision B's limits on revision A's database (before the ECO) start side by
# side as soon as revision A is routed; revision B's ECO runs meanwhile, and its sign-off starts once the
# run before the ECO has ended. At most two sign-off runs share the machine: three together with other
# work ran out of memory in run r9.
signoff run signoff/rfi_engine.toml -D layout="$flow" -j "$jobs" "${record[@]}" > build/signoff/rfi_engine.log 2>&1 &
run_a=$!
signoff run signoff/rfi_engine_revb.toml -D layout="$flow" -D revision_a="$flow" -D stage=_before --only "$before_checks" \
  -j "$jobs" "${record[@]}" --out build/signoff/rfi_engine_revb_before > build/signoff/rfi_engine_revb_before.log 2>&1 &
run_before=$!

# Revision B's ECO on revision A's routed database, then its hand-off views.
# The views wait for a passing ECO, since make would otherwise run a failed ECO again for them.
check revision-b-layout make --no-print-directory revb
if [[ " ${failures[*]:-} " == *" revision-b-layout "* ]]; then
  check revision-b-views false
else
  check revision-b-views make --no-print-directory handoff-b
fi

# Own checks meanwhile
check scan-shift make --no-print-directory check-scan CHECK_DB="$flow/final.odb"
check four-state bash scripts/xcheck.sh
check lockstep make --no-print-directory check-lockstep
check clocks env CHECK_DB="$flow/final.odb" CHECK_SPEF="$flow/final.spef" \
  openroad -no_init -no_splash -threads 4 -exit scripts/check_clocks.tcl
check clock-faults bash flow/clock_faults.sh
check hold-buffers env CHECK_DB="$flow/final.odb" openroad -no_init -no_splash -threads 4 -exit scripts/check_hold_buffers.tcl
# The floorplan check reads the placed database, because it counts cells without fill and traces
# the clocks before the tree
check floorplan openroad -python -no_splash -exit scripts/check_floorplan.py "$flow/place.odb"
check routed-utilization openroad -python -no_splash -exit scripts/check_floorplan.py --routed "$flow/final.odb"
check revb-budget openroad -python -no_splash -exit scripts/check_revb.py "$flow/final.odb" "$revb/final.odb"

wait "$run_before"
signoff run signoff/rfi_engine_revb.toml -D layout="$revb" -D revision_a="$flow" -j "$jobs" "${record[@]}" > build/signoff/rfi_engine_revb.log 2>&1 &
run_b=$!

# Collect the sign-off verdicts
wait "$run_a"
check signoff-revision-a verdict build/signoff/rfi_engine.log
check signoff-revision-b-before verdict_partial build/signoff/rfi_engine_revb_before.log
wait "$run_b"
check signoff-revision-b verdict build/signoff/rfi_engine_revb.log

echo "signoff: failed checks: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
