#!/usr/bin/env bash
# Lockstep simulation of the RTL against the synthesized netlist
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
export TMPDIR=/tmp
build=${LOCKSTEP_BUILD:-build/lockstep}
netlist=${LOCKSTEP_NETLIST:-build/flow/synth.v}
jobs=${LOCKSTEP_JOBS:-4}
limit=${LOCKSTEP_TIMEOUT:-3600}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
mkdir -p "$build"
start=$(date +%s)

# Report the time spent so far
elapsed() {
  echo "$(( $(date +%s) - start )) s"
}

# Run each fault on the workload, where it must show up as a mismatch
if [ "${1:-}" = faults ]; then
  caught=0
  faults=(output datapath)
  for kind in "${faults[@]}"; do
    echo "lockstep: planting fault '$kind'"
    log=$build/fault_$kind.log
    if LOCKSTEP_FAULT=$kind LOCKSTEP_BUILD=$build/fault_$kind bash "$0" +test=workload > "$log" 2>&1; then
      echo "lockstep: fault '$kind' was not caught, see $log"
    elif grep -q "lockstep: mismatch at" "$log"; then
      echo "lockstep: fault '$kind' caught:$(grep -m1 "lockstep: mismatch at" "$log" | sed 's/^.*lockstep://')"
      grep -h "mismatches$" "$build/fault_$kind"/run.*.log | sed 's/^lockstep:/lockstep: fault '"'$kind'"',/' || true
      caught=$((caught + 1))
    else
      echo "lockstep: fault '$kind' failed without a mismatch, see $log"
      tail -5 "$log"
    fi
  done
  echo "lockstep: $caught of ${#faults[@]} faults caught in $(elapsed)"
  [ "$caught" -eq "${#faults[@]}" ]
  exit
fi

# Take the bench runs of scripts/run_bench.sh
# The +verilator+rand+reset+2 options are left out, because both copies must start from zero to stay in step.
runs=(
  "+test=workload"
  "+test=element"
  "+test=bf_stop"
  "+test=reset +seed=1"
  "+test=reset +seed=2 +recover=0"
  "+test=length"
  "+test=weights"
  "+test=stream"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# Check the inputs
for file in "$netlist" rtl/rfi_engine.sv tb/rfi_engine_tb.sv tb/lockstep_top.sv tb/sg13g2_slgcp_1.v; do
  [ -f "$file" ] || { echo "lockstep: FAIL, $file does not exist"; exit 1; }
done
echo "lockstep: netlist $netlist, build in $build"

# Generate the standard cell models from Liberty
echo "lockstep: generating cell models from Liberty"
yosys -q -l "$build/models.log" -p "
  read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib;
  write_verilog -noattr $build/cells.v" > /dev/null

# Rename the top of each copy
sed -E 's/^module rfi_engine\(/module rfi_engine_gate(/' "$netlist" > "$build/rfi_engine_gate.v"
sed -E 's/^module rfi_engine\b/module rfi_engine_rtl/' rtl/rfi_engine.sv > "$build/rfi_engine_rtl.sv"
if [ "$(grep -c '^module rfi_engine_gate(' "$build/rfi_engine_gate.v")" -ne 1 ] \
  || [ "$(grep -c '^module rfi_engine_rtl\b' "$build/rfi_engine_rtl.sv")" -ne 1 ]; then
  echo "lockstep: FAIL, no single module rfi_engine to rename"
  exit 1
fi
gate=$build/rfi_engine_gate.v

# Plant a fault in the netlist copy
# The output fault inverts the D input of the out_data[3] flop. The datapath fault swaps A1 and B1 of
# the first AND-OR gate on partial product bit part_high[0][16] of the rotator's first multiplier.
fault=${LOCKSTEP_FAULT:-}
if [ -n "$fault" ]; then
  python3 - "$fault" "$gate" "$build/rfi_engine_gate_$fault.v" <<'EOF'
import re
import sys

kind, source, target = sys.argv[1:]
text = open(source).read()
cell_pattern = re.compile(r"^  (sg13g2_\w+) (\S+) +\((.*?)\);$", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")


def module_span(prefix):
    begin = text.index("\nmodule " + prefix)
    return begin, text.index("\nendmodule", begin)


def cells(prefix):
    begin, end = module_span(prefix)
    for match in cell_pattern.finditer(text, begin, end):
        pins = {pin: net.strip() for pin, net in pin_pattern.findall(match.group(3))}
        yield match, pins


if kind == "output":
    site = next((match, pins) for match, pins in cells("\\egress$")
                if match.group(2) == "\\out_data[3]$_DFF_PN0_")
    match, pins = site
    body = match.group(3).replace(".D(" + pins["D"], ".D(~" + pins["D"] + " ", 1)
    note = f"{match.group(2)} in egress, D inverted"
elif kind == "datapath":
    rotator = list(cells("\\rotator$"))
    nets = {"\\part_high[0][16]"}
    site = None
    for depth in range(4):
        for match, pins in rotator:
            if match.group(1).startswith(("sg13g2_a21oi", "sg13g2_o21ai")) and nets & set(pins.values()) \
                    and pins["A1"] != pins["B1"]:
                site = match, pins
                break
        if site:
            break
        nets |= {pins.get("Y", pins.get("X")) for match, pins in rotator if nets & set(pins.values())}
    match, pins = site
    body = match.group(3)
    body = body.replace(".A1(" + pins["A1"], ".A1(@B1@", 1).replace(".B1(" + pins["B1"], ".B1(" + pins["A1"] + " ", 1)
    body = body.replace("@B1@", pins["B1"] + " ")
    note = f"{match.group(1)} {match.group(2)} in the rotator, A1 ({pins['A1']}) and B1 ({pins['B1']}) swapped"
else:
    sys.exit(f"lockstep: no fault named {kind}")

open(target, "w").write(text[:match.start(3)] + body + text[match.end(3):])
print(f"lockstep: planted {note}")
EOF
  gate=$build/rfi_engine_gate_$fault.v
fi

# Build the bench around both copies, every register starting from zero
echo "lockstep: building ($(elapsed))"
rtl=()
for file in rtl/*.sv; do
  [ "$file" = rtl/rfi_engine.sv ] || rtl+=("$file")
done
rm -rf "$build/obj"
verilator --cc --main --exe --timing --prefix Vlockstep --top-module rfi_engine_tb -o lockstep \
  --x-initial 0 --x-assign 0 --verilate-jobs "$jobs" --output-groups "$jobs" --output-split-cfuncs 1000 \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -Wno-MULTIDRIVEN -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$build/obj" -Irtl -Itb \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tb/sg13g2_slgcp_1.v "$build/cells.v" "$gate" \
  "$build/rfi_engine_rtl.sv" "${rtl[@]}" tb/lockstep_top.sv tb/rfi_engine_tb.sv \
  > "$build/verilate.log" 2>&1 || { tail -30 "$build/verilate.log"; echo "lockstep: FAIL, Verilator stopped"; exit 1; }
make -s -C "$build/obj" -f Vlockstep.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$build/compile.log" 2>&1 \
  || { tail -30 "$build/compile.log"; echo "lockstep: FAIL, the C++ build stopped"; exit 1; }
echo "lockstep: built ($(elapsed))"

# Run side by side, one log a run
names=()
for index in "${!runs[@]}"; do
  name=$(echo "${runs[$index]}" | sed 's/^+//; s/ +/,/g; s|[^A-Za-z0-9_.,=+-]|_|g')
  names+=("$name")
  (
    begun=$(date +%s)
    status=0
    # shellcheck disable=SC2086
    timeout "$limit" "$build/obj/lockstep" +verilator+seed+1 ${runs[$index]} +period_ns=7.352 \
      > "$build/run.$name.log" 2>&1 || status=$?
    echo "$status $(( $(date +%s) - begun ))" > "$build/run.$name.status"
    echo "lockstep: finished $name in $(( $(date +%s) - begun )) s, exit $status"
  ) &
  echo "lockstep: started $name ($(elapsed))"
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    sleep 0.2
  done
done
wait

# Judge every run
failed=0
total_core=0
total_bf=0
printf '%-30s %-7s %8s %10s %10s %10s\n' run result wall_s clk bf_clk mismatches
for name in "${names[@]}"; do
  log=$build/run.$name.log
  read -r status wall < "$build/run.$name.status" || { status=1; wall=0; }
  summary=$(grep -m1 '^lockstep: .* cycles compared' "$log" || true)
  read -r core bf bits mismatches < <(echo "$summary" \
    | sed -E 's/^lockstep: ([0-9]+) clk and ([0-9]+) bf_clk cycles compared, ([0-9]+) output bits each, ([0-9]+) mismatches$/\1 \2 \3 \4/;t;s/.*/0 0 0 -1/')
  result=pass
  if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS$' "$log" || grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log" \
    || [ "$mismatches" -ne 0 ] || [ "$core" -eq 0 ] || [ "$bf" -eq 0 ]; then
    result=FAIL
    failed=$((failed + 1))
  fi
  [ "$status" -eq 124 ] && result=TIMEOUT
  printf '%-30s %-7s %8s %10s %10s %10s\n' "$name" "$result" "$wall" "$core" "$bf" "$mismatches"
  if [ "$result" != pass ]; then
    grep -m3 -E 'lockstep: mismatch|FAIL|%Error|%Fatal' "$log" | sed 's/^/    /' || true
  fi
  total_core=$((total_core + core))
  total_bf=$((total_bf + bf))
done
echo "lockstep: $total_core clk and $total_bf bf_clk cycles compared in ${#names[@]} runs, ${bits:-0} output bits each"

if [ "$failed" -eq 0 ]; then
  echo "lockstep: PASS, the netlist matches the RTL at every compared edge ($(elapsed))"
else
  echo "lockstep: FAIL, $failed of ${#names[@]} runs failed ($(elapsed))"
  exit 1
fi
