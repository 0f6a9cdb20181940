#!/usr/bin/env bash
# Build the top-level testbench with Verilator and run every bench run
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BUILD:-build/tb}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
jobs=${JOBS:-4}

runs=(
  "+test=workload"
  "+test=element"
  "+test=bf_stop"
  "+test=reset +seed=1 +verilator+rand+reset+2"
  "+test=reset +seed=2 +recover=0 +verilator+rand+reset+2"
  "+test=length"
  "+test=weights"
  "+test=stream"
  "+test=reset_stop"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# Build as sign-off does, with the kit's SRAM models and a clock gate model.
# ASSERT=1 adds --assert, so that the RTL's assertions run too.
flags=()
if [ "${ASSERT:-0}" = 1 ]; then
  flags+=(--assert)
fi
mkdir -p "$build"
echo "building the bench in $build"
start=$(date +%s.%N)
verilator "${flags[@]}" --cc --main --exe --timing --prefix Vbench --top-module rfi_engine_tb -o bench \
  --x-initial unique --x-assign unique --output-groups "$jobs" --output-split-cfuncs 1000 \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$build/obj" -Irtl -Itb \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tb/sg13g2_slgcp_1.v \
  rtl/*.sv tb/rfi_engine_tb.sv > "$build/verilate.log" 2>&1 || { tail -30 "$build/verilate.log"; exit 1; }
make -s -C "$build/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$build/compile.log" 2>&1 \
  || { tail -30 "$build/compile.log"; exit 1; }
echo "bench built in $(printf '%.0f' "$(echo "$(date +%s.%N) - $start" | bc)") s"

# Run side by side, one log a run
pids=()
names=()
for index in "${!runs[@]}"; do
  name=$(echo "${runs[$index]}" | sed 's/^+//; s/ +/,/g; s|[^A-Za-z0-9_.,=+-]|_|g')
  names+=("$name")
  # shellcheck disable=SC2086
  ( /usr/bin/time -f "%e %U" -o "$build/run.$name.time" \
      "$build/obj/bench" +verilator+seed+1 ${runs[$index]} +period_ns=7.352 > "$build/run.$name.log" 2>&1 ) &
  pids+=($!)
  echo "started $name"
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    sleep 0.2
  done
done
wait

# Summarize
passed=0
failed=0
total_cpu=0
printf '%-36s %-6s %8s %8s %10s %12s\n' run result wall_s cpu_s cycles cycles_per_s
for name in "${names[@]}"; do
  log="$build/run.$name.log"
  read -r wall cpu < <(tail -n 1 "$build/run.$name.time") || { wall=0; cpu=0; }
  cycles=$(grep -o 'simulated [0-9]* core cycles' "$log" | awk '{print $2}' | tail -n 1 || true)
  cycles=${cycles:-0}
  last=$(grep -v -E '^(FIGURE |SIGNOFF |- )' "$log" | grep -v '^\s*$' | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal|Assertion failed' "$log"; then
    result=pass
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  speed=$(echo "$cycles / ($cpu + 0.001)" | bc)
  total_cpu=$(echo "$total_cpu + $cpu" | bc)
  printf '%-36s %-6s %8s %8s %10s %12s\n' "$name" "$result" "$wall" "$cpu" "$cycles" "$speed"
  if [ "$result" = FAIL ]; then
    grep -m1 -E 'FAIL|%Error|Assertion' "$log" | sed 's/^/    first: /' || true
  fi
done
for name in "${names[@]}"; do grep -h "^FIGURE" "$build/run.$name.log" || true; done
echo "processor time of all runs: $total_cpu s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
