#!/usr/bin/env bash
# Beamformer read port bench runner
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/${BF_PORT_BUILD:-build/unit_bfport}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
port_rtl=${BF_PORT_RTL:-rtl/bf_port.sv}
cd "$root"
mkdir -p "$build"

# Check the inputs
for file in "$port_rtl" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
  if [ ! -f "$file" ]; then
    echo "run: FAIL, $file not found"
    exit 1
  fi
done

# Waive lint in the kit's models only, so that every other warning stops the build
cat > "$build/kit_models.vlt" <<'EOF'
`verilator_config
lint_off -file "*/sg13g2_sram/verilog/*"
EOF

# Let the core model ignore the read side's clear, to see the stopped-clock trials fail
defines=(+define+FUNCTIONAL)
if [ "${IGNORE_HANDSHAKE:-0}" != 0 ]; then
  defines+=(+define+IGNORE_HANDSHAKE)
fi

echo "run: building the bench with $port_rtl in $build (${defines[*]})"
start=$(date +%s)
if ! verilator --binary --timing --no-sched-zero-delay -j 2 --timescale 1ps/1ps \
    --top-module tb_bfport -Mdir "$build/obj" -o tb_bfport "${defines[@]}" \
    "$build/kit_models.vlt" tests/unit/bfport/tb_bfport.sv \
    "$port_rtl" rtl/reset_sync.sv rtl/sync_2ff.sv rtl/sram_2p_256x32.sv \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "run: FAIL (build)"
  exit 1
fi
if grep -q "^%Warning" "$build/build.log"; then
  grep "^%Warning" "$build/build.log" | head -20
  echo "run: FAIL (build warnings)"
  exit 1
fi
echo "run: built in $(( $(date +%s) - start )) s"

# Run the trials, showing progress and the first failures
echo "run: trials with seed ${SEED:-1}"
start=$(date +%s)
status=0
"$build/obj/tb_bfport" +seed="${SEED:-1}" ${TRIALS:+"+trials=$TRIALS"} > "$build/sim.log" 2>&1 || status=$?
awk '/^FAIL/ { if (++shown > 20) next } { print }' "$build/sim.log"
failed=$(grep -c "^FAIL" "$build/sim.log" || true)
if [ "$failed" -gt 20 ]; then
  echo "run: $(( failed - 20 )) more FAIL lines in $build/sim.log"
fi
echo "run: simulated in $(( $(date +%s) - start )) s"

if [ "$status" -ne 0 ]; then
  echo "run: FAIL (bench exited with status $status)"
  exit 1
fi
if [ "$failed" -ne 0 ] || ! grep -qx "bfport bench: PASS" "$build/sim.log"; then
  echo "run: FAIL"
  exit 1
fi
echo "run: PASS"
