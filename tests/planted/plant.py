"""Planted faults"""

import argparse
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent

LANE_OR = ("      mag_last[retire_chan[RETIRE_DELAY-1]] <= "
           "lane_mag_or[0] | lane_mag_or[1] | lane_mag_or[2] | lane_mag_or[3];\n")

# Faults and the runs that must catch them
# The control reorders the same OR, so its run must pass, which shows that a failure comes from the fault.
FAULTS = [
    ("lane_or_and", "rtl/cov_accum.sv", 405, LANE_OR,
     LANE_OR.replace("lane_mag_or[0] | lane_mag_or[1]", "lane_mag_or[0] & lane_mag_or[1]"),
     ["+test=element"], "caught"),
    ("control", "rtl/cov_accum.sv", 405, LANE_OR,
     LANE_OR.replace("lane_mag_or[0] | lane_mag_or[1] | lane_mag_or[2] | lane_mag_or[3]",
                     "lane_mag_or[3] | lane_mag_or[2] | lane_mag_or[1] | lane_mag_or[0]"),
     ["+test=element"], "passes"),
]


def prepare(name, path, line, old, new):
    """Copy the sources and plant one fault, or return why it cannot be planted."""
    # Copy rtl, tb, the cases and the bench script, as the bench script builds from its root
    folder = ROOT / "build" / "planted" / name
    if folder.exists():
        shutil.rmtree(folder)
    for part in ("rtl", "tb", "tests/cases"):
        shutil.copytree(ROOT / part, folder / part)
    (folder / "scripts").mkdir()
    shutil.copy2(ROOT / "scripts" / "run_bench.sh", folder / "scripts" / "run_bench.sh")
    lines = (folder / path).read_text().splitlines(keepends=True)
    if line > len(lines) or lines[line - 1] != old:
        return folder, f"{path}:{line} does not hold the expected text"
    if new == old:
        return folder, "the planted text equals the old text"
    lines[line - 1] = new
    (folder / path).write_text("".join(lines))
    return folder, None


def run_fault(fault, jobs):
    name, path, line, old, new, runs, expected = fault
    folder, problem = prepare(name, path, line, old, new)
    if problem:
        return name, False, problem
    # Build without --assert, as sign-off does, and run the fault's runs
    log = folder / "bench.log"
    print(f"planted: {name} written into {folder.relative_to(ROOT)}, building and running {' '.join(runs)}",
          flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(["bash", "scripts/run_bench.sh", *runs], cwd=folder, stdout=handle,
                                stderr=subprocess.STDOUT, env=dict(os.environ, JOBS=str(jobs)))
    text = log.read_text()
    if "bench built in" not in text:
        return name, False, f"the bench did not build, see {log.relative_to(ROOT)}"
    summary = [entry for entry in text.splitlines() if entry.endswith(" failed") and " passed, " in entry]
    if not summary:
        return name, False, f"no run summary in {log.relative_to(ROOT)}"
    verdict = "passes" if result.returncode == 0 else "caught"
    first = [entry.strip() for entry in text.splitlines() if entry.strip().startswith("first:")]
    detail = f"{verdict} ({summary[-1]}{'; ' + first[0] if first else ''})"
    return name, verdict == expected, detail


def main():
    parser = argparse.ArgumentParser(description="Plant RTL faults in copies and run the bench runs that must catch them.")
    parser.add_argument("--jobs", type=int, default=4, help="build jobs of each copy")
    options = parser.parse_args()

    with ThreadPoolExecutor(max_workers=len(FAULTS)) as pool:
        results = list(pool.map(lambda fault: run_fault(fault, options.jobs), FAULTS))
    failures = 0
    for (name, path, line, _, _, runs, expected), (_, good, detail) in zip(FAULTS, results):
        print(f"planted: {name} at {path}:{line}, runs {' '.join(runs)}: expected {expected}, {detail}"
              f"{'' if good else ', FAIL'}", flush=True)
        failures += 0 if good else 1
    print(f"planted: {'PASS' if failures == 0 else 'FAIL'}, {len(FAULTS) - failures} of {len(FAULTS)} as expected",
          flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
