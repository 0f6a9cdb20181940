#!/usr/bin/env bash
# Stream unit bench runner
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit_stream
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cd "$root"
mkdir -p "$build"

echo "run: generating stimulus and expected results"
python3 tests/unit/stream/gen_stream.py --out "$build/cases" --seed "${SEED:-1}"

echo "run: building the bench"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module stream_tb -Mdir "$build/obj" -o stream_tb \
  -I"$build/cases" +define+FUNCTIONAL \
  tests/unit/stream/stream_tb.sv \
  rtl/ingress.sv rtl/cov_accum.sv rtl/accum_lane.sv rtl/egress.sv \
  rtl/reset_sync.sv rtl/clock_gate.sv rtl/sram_2p_256x32.sv \
  tb/sg13g2_slgcp_1.v \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; echo "run: FAIL (build)"; exit 1; }

echo "run: main run"
"$build/obj/stream_tb" +cases="$build/cases" | tee "$build/main.log" | grep -v "event kind\|read back" || true
if grep -q "stream bench: PASS" "$build/main.log" && ! grep -q "FAIL\|Assertion failed" "$build/main.log"; then
  main=PASS
else
  main=FAIL
fi

# The bad loader request reads the bank that the lanes are writing, so the lane assertion must fire
echo "run: loader collision run, expected to fail"
if "$build/obj/stream_tb" +cases="$build/cases" +bad_loader > "$build/bad_loader.log" 2>&1 \
   && ! grep -q "Assertion failed\|Assertion error" "$build/bad_loader.log"; then
  collision=FAIL
  echo "run: collision went unnoticed"
else
  grep -m1 -i "assert" "$build/bad_loader.log" || true
  collision=PASS
fi

echo "run: main $main, collision check $collision"
[ "$main" = PASS ] && [ "$collision" = PASS ]
