#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_ci.py : continuous integration steps and their tally
# ----------------------------------------------------------------------

import os
import shutil
import subprocess
import sys
import time

BUILD = "build/qzpe"

# A step passes only on exit 0; a crash, a time-out or a missing file fails
STEPS = [
    ("lock",            ["signoff", "lock"]),
    ("signoff_bench",   ["signoff", "run", "signoff/qzpe.toml", "--only", "lock,design,bench,coverage,mutants,faults"]),
    # Every bench case at the 1.4 GHz bin's core clock
    ("bench_slow_bin",  ["make", "bench-slow-bin"]),
    ("model_cases",     ["python3", "model/gen_cases.py", "--check"]),
    ("model_decode",    ["python3", "model/check_decode.py"]),
    ("synthesis",       ["make", "synth"]),
    ("floorplan",       ["make", "floorplan"]),
    ("placement",       ["make", "place"]),
    ("signoff_early",   ["signoff", "run", "signoff/qzpe.toml", "--early", f"{BUILD}/2_place.def"]),
    ("floorplan_check", ["make", "check-floorplan"]),
    ("clock_tree",      ["make", "cts"]),
    ("routing",         ["make", "route"]),
    # The repair rounds on the routed layout, then the markers of every
    # round and the slack
    ("repair_rounds",   ["make", "eco4"]),
    ("route_check",     ["make", "check-route"]),
    # The netlist after the last repair round, through the placed one
    ("equivalence",     ["make", "equiv", f"EQUIV_NETLIST={BUILD}/5_eco_4.v"]),
    # Synthesized netlist against the RTL
    ("equivalence_synth", ["make", "equiv-synth"]),
]

# Layout steps depend on the one before; a failed stage leaves its
# followers failed, not skipped
NEEDS = {
    "floorplan":       "synthesis",
    "placement":       "floorplan",
    "signoff_early":   "placement",
    "floorplan_check": "placement",
    "clock_tree":      "placement",
    "routing":         "clock_tree",
    "repair_rounds":   "routing",
    "route_check":     "repair_rounds",
    "equivalence":     "repair_rounds",
    "equivalence_synth": "synthesis",
}

STEP_TIMEOUT = 2 * 3600

# A clean run writes about 9.1 GB under build/ (the clone of 486469f);
# the bar adds about a third for logs and temporary files.  A full disk
# stops a step part way, so it is checked before the first step
NEED_GB = float(os.environ.get("CI_NEED_GB", "12"))


def disk_space_ok():
    os.makedirs("build", exist_ok=True)
    free_gb = shutil.disk_usage("build").free / 1e9
    ok = free_gb >= NEED_GB
    print(f"{'PASS' if ok else 'FAIL'}  disk_space: {free_gb:.1f} GB free for build/, "
          f"CI needs {NEED_GB:.1f} GB", flush=True)
    return ok


def main():
    if not disk_space_ok():
        print("0 passed, 1 failed: no step was started")
        sys.exit(1)
    results = {}
    for name, command in STEPS:
        needed = NEEDS.get(name)
        if needed and not results.get(needed):
            print(f"FAIL  {name}: {needed} failed before it", flush=True)
            results[name] = False
            continue
        print(f"----  {name}: {' '.join(command)}", flush=True)
        start = time.monotonic()
        try:
            code = subprocess.run(command, timeout=STEP_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
        except OSError as error:
            code = f"not run ({error})"
        seconds = time.monotonic() - start
        results[name] = code == 0
        print(f"{'PASS' if code == 0 else 'FAIL'}  {name} ({seconds:.0f} s, exit {code})", flush=True)

    passed = sum(1 for ok in results.values() if ok)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
