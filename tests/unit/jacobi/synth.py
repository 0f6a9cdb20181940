"""Synthesize the Jacobi unit and estimate its timing before placement."""

import argparse
import collections
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIB = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
SRAM_LIB = os.path.join(KIT, "sg13g2_sram", "lib", "RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib")
TECH_LEF = os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_tech.lef")
CELL_LEF = os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
SRAM_LEF = os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_2P_256x32_c2_bm_bist.lef")
RTL = [os.path.join(ROOT, "rtl", name) for name in (
    "jacobi.sv", "jacobi_ctrl.sv", "angle_unit.sv", "rotator.sv", "bfp_loader.sv",
    "clock_gate.sv", "sram_2p_256x32.sv")]
PERIOD = 7.352
MODULES = ("u_ctrl", "u_angle", "u_rot", "u_loader")

YOSYS_SCRIPT = """read_liberty -lib {cell_lib}
read_liberty -lib {sram_lib}
read_slang --keep-hierarchy -G ROT_MULTS={mults} --top jacobi {rtl}
hierarchy -check -top jacobi
chformal -remove
synth -top jacobi {synth_options}
splitnets
rename -wire t:$_*DFF*
dfflibmap -liberty {cell_lib}
abc {abc_options} -liberty {cell_lib} -D {delay}
opt_clean -purge
tee -o {stat} stat -liberty {cell_lib}
write_verilog -noattr {netlist}
"""

# Plain mapping counts cells as before the lookahead. The flow maps with Booth multipliers, Kogge-Stone
# adders and its own ABC script. The buffered variant adds ABC fanout buffers for the timing estimate only.
VARIANTS = {
    "plain": dict(synth_options="", abc_script=None),
    "flow": dict(synth_options="-booth -extra-map +/choices/kogge-stone.v",
                 abc_script=os.path.join(ROOT, "flow", "abc.script")),
    "buffered": dict(synth_options="-booth -extra-map +/choices/kogge-stone.v", abc_script="buffered"),
}

BUFFERED_ABC = """strash
dch -f
map -B 0.9
topo
buffer -N 10 -c
topo
stime -c
upsize {D} -c
dnsize {D} -c
stime -p
"""

# Buffer for fanout, transition and capacitance without wires, then time at the slow corner.
# On an unplaced netlist repair_design leaves the largest fanout nets as they are.
TIMING_SCRIPT = """read_lef {tech_lef}
read_lef {cell_lef}
read_lef {sram_lef}
read_liberty {cell_lib}
read_liberty {sram_lib}
read_verilog {netlist}
link_design jacobi
create_clock -name clk -period {period} [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
set_max_fanout 8 [current_design]
set_max_transition 1.2 [current_design]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
set_input_delay 0.5 -clock clk $inputs
set_output_delay 0.5 -clock clk [all_outputs]
set_load 0.010 [all_outputs]
initialize_floorplan -utilization 40 -aspect_ratio 1 -core_space 10 -site CoreSite
puts "netlist as mapped: [sta::format_time [sta::worst_slack_cmd max] 3] ns"
repair_design
puts "after repair_design: [sta::format_time [sta::worst_slack_cmd max] 3] ns"
report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count {paths} -fields {{fanout}} -digits 2
"""


def run(command, log):
    print("+ " + " ".join(command), flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=dict(os.environ, TMPDIR="/tmp"))
    return result.returncode == 0


def cell_counts(path):
    counts = {}
    module = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"=== (.+) ===", line)
            if match:
                module = match.group(1)
                continue
            match = re.match(r"\s+(\d+)\s+\S+\s+cells$", line)
            if match and module:
                counts[module] = int(match.group(1))
    table = {}
    for module, count in counts.items():
        name = module.split("$")[0]
        table["total" if module == "design hierarchy" else name] = count
    return table


def endpoint_slacks(path):
    worst = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"(\S+)/\S+ \(\S+\)\s+\S+\s+\S+\s+(-?\d+\.\d+) \((VIOLATED|MET)\)", line)
            if not match:
                continue
            instance, slack = match.group(1), float(match.group(2))
            unit = instance.split("/")[0] if "/" in instance else "jacobi"
            group = re.split(r"[\[$]", instance.split("/")[-1].lstrip("\\"))[0]
            key = (unit, group)
            worst[key] = min(worst.get(key, slack), slack)
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "unit_jacobi", "synth"))
    parser.add_argument("--mults", default="6")
    parser.add_argument("--paths", type=int, default=3)
    parser.add_argument("--limit", type=float, default=-0.3, help="worst slack allowed before placement, ns")
    args = parser.parse_args()
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)

    buffered_script = os.path.join(build, "abc_buffered.script")
    with open(buffered_script, "w") as handle:
        handle.write(BUFFERED_ABC)

    failures = []
    for mults in (int(value) for value in args.mults.split(",")):
        for variant, settings in VARIANTS.items():
            print(f"synthesis at ROT_MULTS={mults}, {variant} mapping", flush=True)
            name = f"m{mults}_{variant}"
            netlist = os.path.join(build, f"jacobi_{name}.v")
            stat = os.path.join(build, f"stat_{name}.txt")
            script = os.path.join(build, f"synth_{name}.ys")
            abc_script = settings["abc_script"]
            if abc_script == "buffered":
                abc_script = buffered_script
            abc_options = f"-script {abc_script}" if abc_script else ""
            with open(script, "w") as handle:
                handle.write(YOSYS_SCRIPT.format(cell_lib=CELL_LIB, sram_lib=SRAM_LIB, mults=mults, rtl=" ".join(RTL),
                                                 synth_options=settings["synth_options"], abc_options=abc_options,
                                                 delay=int(PERIOD * 1000), stat=stat, netlist=netlist))
            if not run(["yosys", "-q", "-l", os.path.join(build, f"synth_{name}.log"), script],
                       os.path.join(build, f"yosys_{name}.out")):
                failures.append(f"synthesis ROT_MULTS={mults} {variant}")
                continue
            counts = cell_counts(stat)
            line = ", ".join(f"{module} {counts.get(module, 0)}" for module in
                             ("jacobi_ctrl", "angle_unit", "rotator", "bfp_loader", "jacobi"))
            print(f"  cells: {line}, total {counts.get('total', 0)}")
            if variant == "plain":
                continue

            print(f"timing estimate at ROT_MULTS={mults}, {variant} netlist", flush=True)
            timing = os.path.join(build, f"timing_{name}.tcl")
            log = os.path.join(build, f"timing_{name}.log")
            with open(timing, "w") as handle:
                handle.write(TIMING_SCRIPT.format(tech_lef=TECH_LEF, cell_lef=CELL_LEF, sram_lef=SRAM_LEF,
                                                  cell_lib=CELL_LIB, sram_lib=SRAM_LIB, netlist=netlist,
                                                  period=PERIOD, paths=args.paths))
            if not run(["openroad", "-no_init", "-no_splash", "-threads", "3", "-exit", timing], log):
                failures.append(f"timing ROT_MULTS={mults} {variant}")
                continue
            with open(log) as handle:
                for line in handle:
                    if line.startswith(("netlist as mapped:", "after repair_design:")):
                        print("  " + line.rstrip())
            groups = endpoint_slacks(log)
            if not groups:
                failures.append(f"no timing endpoints read at ROT_MULTS={mults} {variant}")
                continue
            print("  worst endpoint groups:")
            for (unit, group), slack in sorted(groups.items(), key=lambda item: item[1])[:8]:
                print(f"    {slack:7.2f} ns  {unit}/{group}")
            worst = min(groups.values())
            if variant == "buffered" and worst < args.limit:
                failures.append(f"worst slack {worst:.2f} ns at ROT_MULTS={mults}")

    if failures:
        print("FAIL: " + "; ".join(failures))
        return 1
    print("PASS jacobi synthesis estimate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
