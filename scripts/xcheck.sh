#!/usr/bin/env bash
# Four-state Icarus run: no egress or read-data output may be unknown after reset
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/tb/xcheck
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=${RTL_FILES:-rtl/*.sv}
mkdir -p "$build"

# Compile the RTL with the kit's SRAM models
echo "compiling for Icarus in $build"
# shellcheck disable=SC2086
if ! iverilog -g2012 -DFUNCTIONAL -o "$build/xcheck.vvp" -s xcheck_tb \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tb/sg13g2_slgcp_1.v $rtl tb/xcheck_tb.sv \
  > "$build/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$build/compile.log" | grep -m5 -i error || tail -5 "$build/compile.log"
  echo "XCHECK FAIL: the RTL does not compile in Icarus"
  exit 1
fi

# Run clean, then with a planted unknown that the check must catch
vvp -n "$build/xcheck.vvp" > "$build/clean.log" 2>&1 || true
grep '^xcheck:' "$build/clean.log" | sed 's/^/clean: /'
vvp -n "$build/xcheck.vvp" +plant_x > "$build/planted.log" 2>&1 || true
grep '^xcheck:' "$build/planted.log" | sed 's/^/planted: /'
grep -m1 'FAIL unknown' "$build/planted.log" | sed 's/^/planted: first /' || true

clean=$(grep -c '^XCHECK PASS' "$build/clean.log" || true)
planted=$(grep -c '^XCHECK FAIL' "$build/planted.log" || true)
if [ "$clean" -eq 1 ] && [ "$planted" -eq 1 ]; then
  echo "XCHECK PASS: outputs known after reset, and the planted unknown was caught"
  exit 0
fi
[ "$clean" -eq 1 ] || grep -m3 'FAIL' "$build/clean.log" | sed 's/^/clean: /'
[ "$planted" -eq 1 ] || echo "planted: the unknown register address went unnoticed"
echo "XCHECK FAIL"
exit 1
