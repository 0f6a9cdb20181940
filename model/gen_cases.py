"""Testbench case generator"""

import argparse
import sys
from pathlib import Path

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import rfi_model as rm
from model import stream

ROOT = Path(__file__).resolve().parent.parent
CASES_DIR = ROOT / "tests" / "cases"


def steering(degrees):
    """Half-wavelength line array response toward an angle from broadside."""
    return np.exp(1j * np.pi * np.arange(rm.ELEMENTS) * np.sin(np.radians(degrees)))


def quantize(values, low, high):
    re = np.clip(np.rint(values.real), low, high)
    im = np.clip(np.rint(values.imag), low, high)
    return re + 1j * im


def scene_tables(rng, interferers, noise, drift):
    """Two tables of 256 snapshots for one channel, and the interferer directions."""
    tables = []
    directions = []
    for table in range(rm.TABLES):
        x = np.zeros((rm.TABLE_SNAPSHOTS, rm.ELEMENTS), dtype=complex)
        here = []
        for amplitude, degrees in interferers:
            a = steering(degrees + drift * table)
            phase = rng.uniform(0, 2 * np.pi, rm.TABLE_SNAPSHOTS)
            x += amplitude * np.exp(1j * phase)[:, None] * a[None, :]
            here.append(a)
        x += rng.normal(0, noise, x.shape) + 1j * rng.normal(0, noise, x.shape)
        tables.append(quantize(x, -128, 127))
        directions.append(here)
    return tables, directions


def beam_weights(degrees, amplitude):
    return quantize(amplitude * steering(degrees), -32768, 32767)


def pick_threshold(case, chan, count):
    """Geometric mean of the weakest interferer and the strongest noise eigenvalue."""
    weakest = np.inf
    noise = 0.0
    for number in range(rm.TABLES):
        sums = rm.table_sums(rm.integration_vectors(case, chan, number))
        values = np.sort(np.linalg.eigvalsh(rm.full_matrix(sums)))[::-1]
        weakest = min(weakest, values[count - 1])
        noise = max(noise, values[count])
    threshold = int(np.sqrt(weakest * noise))
    print(f"gen_cases: channel {chan}: weakest interferer {weakest:.4g}, noise {noise:.4g}, "
          f"threshold {threshold}", flush=True)
    return threshold


# Workload scene per channel, interferers as (amplitude, degrees)
WORKLOAD = [
    dict(interferers=[(70, 20.0)], noise=5.0, nulls=1, beams=[-40, -10, 15, 45]),
    dict(interferers=[(60, -35.0), (28, 10.0)], noise=5.0, nulls=2, beams=[-50, -5, 25, 55]),
    dict(interferers=[(45, 50.0)], noise=4.0, nulls=3, beams=[-30, 0, 30, 60]),
    dict(interferers=[(75, -15.0), (20, 30.0)], noise=5.0, nulls=3, beams=[-60, -20, 10, 40]),
]


def workload():
    rng = np.random.default_rng(136)
    samples = np.zeros((rm.TABLES, rm.CHANNELS, rm.TABLE_SNAPSHOTS, rm.ELEMENTS), dtype=complex)
    weights = np.zeros((rm.CHANNELS, rm.BEAMS, rm.ELEMENTS), dtype=complex)
    interferers = {}
    for chan, scene in enumerate(WORKLOAD):
        tables, directions = scene_tables(rng, scene["interferers"], scene["noise"], drift=1.0)
        for table in range(rm.TABLES):
            samples[table, chan] = tables[table]
            interferers[table, chan] = directions[table]
        for beam, degrees in enumerate(scene["beams"]):
            weights[chan, beam] = beam_weights(degrees, 8000)

    case = rm.Case(samples=samples, weights=weights, written=np.ones((rm.CHANNELS, rm.BEAMS), dtype=bool),
                   thresholds=[0] * rm.CHANNELS, nulls=[scene["nulls"] for scene in WORKLOAD],
                   interferers=interferers)
    for chan, scene in enumerate(WORKLOAD):
        case.thresholds[chan] = pick_threshold(case, chan, len(scene["interferers"]))
    return case, [len(scene["interferers"]) for scene in WORKLOAD]


# Element case scenes
# A local interferer reaches one element alone, so that its diagonal sum holds the leading one of the
# magnitude OR in one lane. The hot elements take each lane twice, in both macros and both diagonal slots.
ELEMENT = [
    dict(local=80, far=[], noise=4.0, nulls=1, beams=[-40, -10, 15, 45]),
    dict(local=70, far=[(30, -25.0)], noise=4.0, nulls=2, beams=[-50, -5, 25, 55]),
    dict(local=80, far=[], noise=5.0, nulls=2, beams=[-30, 0, 30, 60]),
    dict(local=60, far=[(25, -40.0)], noise=4.0, nulls=3, beams=[-60, -20, 10, 40]),
]
HOT_ELEMENT = [[0, 3, 4, 7], [9, 10, 13, 14]]


def lane_of_element(element):
    return (element % 8) // 2


def element():
    rng = np.random.default_rng(137)
    samples = np.zeros((rm.TABLES, rm.CHANNELS, rm.TABLE_SNAPSHOTS, rm.ELEMENTS), dtype=complex)
    weights = np.zeros((rm.CHANNELS, rm.BEAMS, rm.ELEMENTS), dtype=complex)
    interferers = {}
    for chan, scene in enumerate(ELEMENT):
        for table in range(rm.TABLES):
            hot = np.zeros(rm.ELEMENTS, dtype=complex)
            hot[HOT_ELEMENT[table][chan]] = 1.0
            sources = [(scene["local"], hot)] + [(amplitude, steering(degrees))
                                                 for amplitude, degrees in scene["far"]]
            x = np.zeros((rm.TABLE_SNAPSHOTS, rm.ELEMENTS), dtype=complex)
            for amplitude, a in sources:
                phase = rng.uniform(0, 2 * np.pi, rm.TABLE_SNAPSHOTS)
                x += amplitude * np.exp(1j * phase)[:, None] * a[None, :]
            noise = scene["noise"]
            x += rng.normal(0, noise, x.shape) + 1j * rng.normal(0, noise, x.shape)
            samples[table, chan] = quantize(x, -128, 127)
            interferers[table, chan] = [a for _, a in sources]
        for beam, degrees in enumerate(scene["beams"]):
            weights[chan, beam] = beam_weights(degrees, 8000)

    case = rm.Case(samples=samples, weights=weights, written=np.ones((rm.CHANNELS, rm.BEAMS), dtype=bool),
                   thresholds=[0] * rm.CHANNELS, nulls=[scene["nulls"] for scene in ELEMENT],
                   interferers=interferers)
    counts = [1 + len(scene["far"]) for scene in ELEMENT]
    for chan in range(rm.CHANNELS):
        case.thresholds[chan] = pick_threshold(case, chan, counts[chan])
    return case, counts


def check_element(case, updates, count):
    """Each update's leading magnitude bit must lie in the hot element's lane and in no other."""
    table = stream.slot_map()
    failures = 0
    for chan in range(rm.CHANNELS):
        for number in range(count):
            sums = updates[chan][number].sums
            lane_or = [0] * stream.LANES
            for lane in range(stream.LANES):
                for re_entry, im_entry in table[lane]:
                    for i, j in (re_entry, im_entry):
                        entry = sums[i][j]
                        parts = (entry,) if isinstance(entry, int) else entry
                        for part in parts:
                            lane_or[lane] |= abs(part)
            top = max(value.bit_length() for value in lane_or) - 1
            holders = [lane for lane in range(stream.LANES) if lane_or[lane] >> top & 1]
            hot = HOT_ELEMENT[number % rm.TABLES][chan]
            rest = max((lane_or[lane].bit_length() - 1 for lane in range(stream.LANES) if lane not in holders),
                       default=None)
            print(f"gen_cases: channel {chan} update {number}: hot element {hot}, leading one at bit {top} "
                  f"in lanes {holders}, other lanes' leading one at bit {rest}", flush=True)
            if holders != [lane_of_element(hot)] or top < 14:
                print(f"gen_cases: FAIL channel {chan} update {number}: the leading one is not in lane "
                      f"{lane_of_element(hot)} alone above bit 13", flush=True)
                failures += 1
    return failures


CASES = {"workload": workload, "element": element}
CHECKS = {"element": check_element}


# Case files

def write_hex(path, title, words, digits):
    with open(path, "w") as handle:
        handle.write(f"// {title}\n")
        for word in words:
            handle.write(f"{word:0{digits}X}\n")
    print(f"gen_cases: wrote {path.relative_to(ROOT)} ({len(words)} words)", flush=True)


def write_case(name, case, updates, messages, count):
    folder = CASES_DIR / name
    folder.mkdir(parents=True, exist_ok=True)
    title = f"Generated by python3 model/gen_cases.py {name}, do not edit"

    samples = []
    for table in range(rm.TABLES):
        for chan in range(rm.CHANNELS):
            for snapshot in range(rm.TABLE_SNAPSHOTS):
                for x in case.samples[table, chan, snapshot]:
                    samples.append(rm.pack_iq(int(x.real), int(x.imag), 8))
    write_hex(folder / "samples.hex", title, samples, 4)

    weights = [rm.pack_iq(int(w.real), int(w.imag), 16) for w in case.weights.reshape(-1)]
    write_hex(folder / "weights.hex", title, weights, 8)

    config = [case.length] + list(case.thresholds) + list(case.nulls)
    write_hex(folder / "config.hex", title, config, 8)

    expect = []
    status = []
    for number in range(count):
        for chan in range(rm.CHANNELS):
            expect += updates[chan][number].words
            status += messages[chan][number]
    write_hex(folder / "expect.hex", title, expect, 8)
    write_hex(folder / "status.hex", title, status, 4)


def check_nulls(case, updates, count, interferer_counts):
    failures = 0
    for chan in range(rm.CHANNELS):
        for number in range(count):
            update = updates[chan][number]
            result = rm.null_check(case, update)
            print(f"gen_cases: channel {chan} update {number}: nulls {len(update.selected)}, "
                  f"worst interferer response {result['worst_db']:.1f} dB, "
                  f"P error {result['p_error']:.2e}, eigenvalue error {result['eigen_error']:.2e}",
                  flush=True)
            if len(update.selected) != interferer_counts[chan]:
                print(f"gen_cases: FAIL channel {chan} update {number}: {len(update.selected)} nulls "
                      f"for {interferer_counts[chan]} interferers", flush=True)
                failures += 1
            for line in result["failures"]:
                print(f"gen_cases: FAIL channel {chan} update {number}: {line}", flush=True)
                failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases in tests/cases/.")
    parser.add_argument("cases", nargs="*", default=list(CASES), help="case names")
    options = parser.parse_args()

    failures = 0
    for name in options.cases:
        print(f"gen_cases: case {name}", flush=True)
        case, interferer_counts = CASES[name]()
        count = 2
        updates, messages = rm.run_case(case, count)
        failures += check_nulls(case, updates, count, interferer_counts)
        if name in CHECKS:
            failures += CHECKS[name](case, updates, count)
        write_case(name, case, updates, messages, count)
    print(f"gen_cases: {'FAIL' if failures else 'PASS'}, {failures} failures", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
