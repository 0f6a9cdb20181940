#!/usr/bin/env bash
# Clock check on a bad input: a memory clock feed moved off its tree must fail scripts/check_clocks.tcl
set -u

build=${FLOW_BUILD:-build/flow}
database=${CLOCK_FAULT_DB:-$build/grt.odb}
scratch=$build/clock_faults
openroad="openroad -no_init -no_splash -threads ${THREADS:-8} -exit"
mkdir -p "$scratch"

if [ ! -f "$database" ]; then
  echo "clock_faults: no database $database"
  exit 1
fi

# Hang the first memory's A_CLK feed on the trunk, far ahead of its planned lead
if ! env SOURCE_DB="$database" OUT_DB="$scratch/displaced.odb" $openroad tests/cases/clocks/displace_memory_feed.tcl \
  > "$scratch/displace.log" 2>&1; then
  echo "clock_faults: the fault could not be built, see $scratch/displace.log"
  exit 1
fi

# The check must fail, and say that a memory pin's lead is off the plan
if env CHECK_DB="$scratch/displaced.odb" $openroad scripts/check_clocks.tcl > "$scratch/check.log" 2>&1; then
  echo "clock_faults: displaced memory feed was not caught"
  exit 1
fi
if ! grep -q "memory pin .* from the plan FAILED" "$scratch/check.log"; then
  echo "clock_faults: check_clocks failed without a memory lead failure, see $scratch/check.log"
  exit 1
fi
echo "clock_faults: displaced memory feed caught ($(grep -m1 "memory pin .* from the plan FAILED" "$scratch/check.log"))"
