#!/usr/bin/env python3
"""Projection unit testbench runner"""

import argparse
import os
import random
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import projection  # noqa: E402

BUILD = os.path.join(ROOT, "build", "unit_proj")
SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
GATE_MODEL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "tb", "sg13g2_slgcp_1.v")

PLAN = {"model": 24, "drop": 3, "sweep": 80, "overlap": 3, "skip": 1, "reset": 1}


def random_weights(rng, full_scale=False):
    if full_scale:
        return [[(rng.choice([32767, -32768]), rng.choice([32767, -32768])) for _ in range(16)] for _ in range(4)]
    return [[(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(16)] for _ in range(4)]


def random_case(rng, index, chan=None, nulls=None, reset=False, written=0xF):
    columns = projection.random_unitary(rng)
    v = projection.quantize_v(columns)
    if index % 11 == 7:
        # Saturate P with a matrix far from unitary
        v = [[(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(16)] for _ in range(16)]
    diag = [rng.randint(-200, 32767) for _ in range(16)]
    if index % 5 == 1:
        tie = rng.randint(1000, 30000)
        for k in rng.sample(range(16), 4):
            diag[k] = tie
    exp = rng.choice([0, 1, 5, 12, 17, 31, 32, 40, 127, -1, -3, -14, -15, -16, -128, rng.randint(-20, 40)])
    order = sorted(diag, reverse=True)
    pick = rng.choice([0, 1, 2, 3, 4, 8])
    level = max(order[pick], 0)
    if exp >= 0:
        threshold = (level << min(exp, 40)) if exp < 32 else rng.choice([0, 0xFFFFFFFF])
    else:
        threshold = level >> -exp
    threshold += rng.choice([-1, 0, 0, 1])
    if index % 7 == 3:
        threshold = rng.choice([0, 0xFFFFFFFF, rng.getrandbits(32)])
    threshold &= 0xFFFFFFFF
    a = [[(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(16)] for _ in range(16)]
    for k in range(16):
        a[k][k] = (diag[k], rng.randint(-50, 50))
    return {
        "chan": rng.randrange(4) if chan is None else chan,
        "nulls": rng.randrange(4) if nulls is None else nulls,
        "exp": exp & 0xFF,
        "threshold": threshold,
        "snapshots": rng.randrange(1 << 16),
        "reset": reset,
        "written": written,
        "a": a,
        "v": v,
        "w": random_weights(rng, full_scale=(index % 6 == 5)),
    }


def expect(case):
    diag = [case["a"][k][k][0] for k in range(16)]
    selected = projection.select(diag, case["exp"], case["threshold"], case["nulls"])
    p = projection.projector(case["v"], selected)
    flags = [bool(case["written"] >> b & 1) for b in range(4)]
    out = projection.project_weights(p, case["w"], flags)
    return selected, p, out


def build_cases(seed):
    rng = random.Random(seed)
    cases = []
    for index in range(PLAN["model"]):
        reset = index in (0, 9, 17)
        written = {9: 0x5, 17: 0x0}.get(index, 0xF)
        cases.append(random_case(rng, index, reset=reset, written=written))
    # Apply one update, then stop bf_clk for two more
    for index in range(PLAN["drop"]):
        cases.append(random_case(rng, 100 + index, chan=2))
    # Sweep the flip offset
    for index in range(PLAN["sweep"]):
        case = random_case(rng, 200 + index, chan=1, nulls=0)
        cases.append(case)
    # Write weights during projections
    cases.append(random_case(rng, 300, chan=0))
    cases.append(random_case(rng, 301, chan=3))
    cases.append(random_case(rng, 302, chan=0))
    # Skip behind an open update
    cases.append(random_case(rng, 400, chan=1))
    # Publish after a core reset
    cases.append(random_case(rng, 500, chan=0, reset=True))
    return cases


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def write_cases(folder, cases, corrupt=False):
    os.makedirs(folder, exist_ok=True)
    params, a_words, v_words, w_words, p_words, out_words, sel_words = [], [], [], [], [], [], []
    for case in cases:
        selected, p, out = expect(case)
        params.append((int(case["reset"]) << 64) | (case["written"] << 60) | (case["chan"] << 58)
                      | (case["nulls"] << 56) | (case["exp"] << 48) | (case["snapshots"] << 32)
                      | case["threshold"])
        a_words += [projection.pack(*case["a"][i][j]) for i in range(16) for j in range(16)]
        v_words += [projection.pack(*case["v"][i][j]) for i in range(16) for j in range(16)]
        w_words += [projection.pack(*case["w"][b][e]) for b in range(4) for e in range(16)]
        p_words += [projection.pack(*p[i][j]) for i in range(16) for j in range(16)]
        out_words += [projection.pack(*out[b][e]) for b in range(4) for e in range(16)]
        padded = selected + [0] * (3 - len(selected))
        sel_words.append((len(selected) << 12) | (padded[0] << 8) | (padded[1] << 4) | padded[2])
    if corrupt:
        out_words[5] ^= 1
    write_hex(os.path.join(folder, "params.hex"), params, 17)
    write_hex(os.path.join(folder, "amem.hex"), a_words, 8)
    write_hex(os.path.join(folder, "vmem.hex"), v_words, 8)
    write_hex(os.path.join(folder, "wmem.hex"), w_words, 8)
    write_hex(os.path.join(folder, "exp_p.hex"), p_words, 8)
    write_hex(os.path.join(folder, "exp_out.hex"), out_words, 8)
    write_hex(os.path.join(folder, "exp_sel.hex"), sel_words, 4)


def compile_bench(folder, rot_mults):
    sources = [
        os.path.join(ROOT, "tests", "unit", "projection", "tb_projection.sv"),
        os.path.join(ROOT, "rtl", "projector.sv"),
        os.path.join(ROOT, "rtl", "weight_proj.sv"),
        os.path.join(ROOT, "rtl", "bf_port.sv"),
        os.path.join(ROOT, "rtl", "clock_gate.sv"),
        os.path.join(ROOT, "rtl", "sync_2ff.sv"),
        os.path.join(ROOT, "rtl", "reset_sync.sv"),
        os.path.join(ROOT, "rtl", "sram_1p_256x64.sv"),
        os.path.join(ROOT, "rtl", "sram_1p_256x32.sv"),
        os.path.join(ROOT, "rtl", "sram_2p_256x32.sv"),
        GATE_MODEL,
        os.path.join(SRAM, "RM_IHPSG13_1P_256x64_c2_bm_bist.v"),
        os.path.join(SRAM, "RM_IHPSG13_1P_256x32_c2_bm_bist.v"),
        os.path.join(SRAM, "RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
        os.path.join(SRAM, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
        os.path.join(SRAM, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
    ]
    for path in sources:
        if not os.path.exists(path):
            raise SystemExit(f"FAIL missing source {path}")
    binary = os.path.join(folder, "tb.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", f"-Ptb_projection.ROT_MULTS={rot_mults}",
               "-s", "tb_projection", "-o", binary] + sources
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        raise SystemExit(f"FAIL compile at ROT_MULTS={rot_mults}")
    return binary


def run_bench(binary, folder, counts):
    plusargs = [f"+DIR={folder}"] + [f"+N_{key.upper()}={value}" for key, value in counts.items()]
    result = subprocess.run(["vvp", "-n", binary] + plusargs, capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    log = result.stdout + result.stderr
    with open(os.path.join(folder, "sim.log"), "w") as handle:
        handle.write(log)
    return log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rot-mults", type=int, nargs="*", default=[4, 6, 8])
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    print("run_unit: building cases from the projection model")
    cases = build_cases(args.seed)
    failures = 0
    figures = {}
    for rot_mults in args.rot_mults:
        folder = os.path.join(BUILD, f"m{rot_mults}")
        write_cases(folder, cases)
        print(f"run_unit: ROT_MULTS={rot_mults} compiling")
        binary = compile_bench(folder, rot_mults)
        print(f"run_unit: ROT_MULTS={rot_mults} running")
        log = run_bench(binary, folder, PLAN)
        for line in log.splitlines():
            if line.startswith(("PHASE", "FIGURE", "FAIL", "PASS", "ERROR")) or "error" in line.lower():
                print(f"  {line}")
        passed = "PASS tb_projection" in log and "FAIL" not in log and "ERROR" not in log
        if not passed:
            failures += 1
            print(f"run_unit: ROT_MULTS={rot_mults} FAIL (log in {folder}/sim.log)")
        figures[rot_mults] = re.findall(r"FIGURE (\S+) (\d+)", log)

    # Reject a wrong expectation
    rot_mults = args.rot_mults[0]
    folder = os.path.join(BUILD, "corrupt")
    print(f"run_unit: ROT_MULTS={rot_mults} with one corrupted expected word")
    write_cases(folder, cases, corrupt=True)
    binary = compile_bench(folder, rot_mults)
    log = run_bench(binary, folder, {"model": 1, "drop": 0, "sweep": 0, "overlap": 0, "skip": 0, "reset": 0})
    if "FAIL" in log and "PASS tb_projection" not in log:
        print("run_unit: corrupted expectation rejected as it should be")
    else:
        failures += 1
        print("run_unit: FAIL corrupted expectation was not detected")

    for rot_mults, values in figures.items():
        print(f"run_unit: ROT_MULTS={rot_mults} " + " ".join(f"{name}={value}" for name, value in values))
    print("run_unit: PASS" if failures == 0 else f"run_unit: FAIL ({failures})")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
