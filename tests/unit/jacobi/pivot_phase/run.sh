#!/usr/bin/env bash
# Proof that pivot_phase is 1 or 2 while the Jacobi control's pivot read runs, by
# k-induction with SBY and Yices, on rtl/jacobi_ctrl.sv and on a faulted copy that starts
# the read at phase 0, on which the proof must not pass
set -euo pipefail

root=$(cd "$(dirname "$0")/../../../.." && pwd)
here=$root/tests/unit/jacobi/pivot_phase
build=$root/${PIVOT_PHASE_BUILD:-build/unit_pivot_phase}
cd "$root"
rm -rf "$build"
mkdir -p "$build/faulted_rtl"

for tool in sby yosys yices-smt2; do
  if ! command -v "$tool" > /dev/null; then
    echo "pivot_phase: FAIL, $tool not found"
    exit 1
  fi
done

# The faulted copy sets pivot_phase to 0 instead of 1 when a pivot read starts
sed 's/pivot_phase <= 2'"'"'d1;/pivot_phase <= 2'"'"'d0;/' rtl/jacobi_ctrl.sv > "$build/faulted_rtl/jacobi_ctrl.sv"
if cmp -s rtl/jacobi_ctrl.sv "$build/faulted_rtl/jacobi_ctrl.sv"; then
  echo "pivot_phase: FAIL, the fault was not planted"
  exit 1
fi

# Write the SBY file for one copy of the control and run it; print SBY's last status line
prove() {
  local name=$1 source=$2
  cat > "$build/$name.sby" <<SBY
[options]
mode prove
depth 2

[engines]
smtbmc yices

[script]
read_slang jacobi_ctrl.sv pivot_phase_check.sv --top jacobi_ctrl
prep -top jacobi_ctrl
async2sync
# Keep only the bound assertion; the RTL's own assertions are not part of this proof
chformal -remove -assert t:\$assert n:*u_pivot_phase_check* %d
select -assert-count 1 t:\$assert

[files]
$source
$here/pivot_phase_check.sv
SBY
  (cd "$build" && timeout 600 sby -f "$name.sby" > "$name.log" 2>&1) || true
  grep "DONE (" "$build/$name.log" | tail -1 || echo "no DONE line"
}

status=0
rtl=$(prove rtl "$root/rtl/jacobi_ctrl.sv")
echo "pivot_phase: rtl/jacobi_ctrl.sv: $rtl"
if [[ $rtl != *"DONE (PASS, rc=0)"* ]] || ! grep -q "successful proof by k-induction" "$build/rtl.log"; then
  echo "pivot_phase: FAIL, the invariant is not proved on the RTL (see $build/rtl.log)"
  status=1
fi

fault=$(prove fault "$build/faulted_rtl/jacobi_ctrl.sv")
echo "pivot_phase: faulted copy: $fault"
# A pivot read needs more cycles from reset than the base case's depth, so the faulted copy
# fails in the induction step (SBY reports UNKNOWN) and names the assertion
if [[ $fault == *"DONE (PASS"* ]] || [[ $fault != *"DONE ("* ]] || ! grep -q "failed assertion .*u_pivot_phase_check.a_phase" "$build/fault.log"; then
  echo "pivot_phase: FAIL, the faulted copy was not refuted (see $build/fault.log)"
  status=1
fi

if [ "$status" -eq 0 ]; then
  echo "PASS pivot_phase: proved on the RTL, not proved on the faulted copy"
fi
exit "$status"
