#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_bench_fault.py : ECO bench on a copy with a planted fault
# ----------------------------------------------------------------------

import argparse
import json
import os
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description="Run the sign-off bench on a patched copy with a planted fault.")
    parser.add_argument("--out", required=True, help="folder of the copy, below the project root")
    parser.add_argument("--patch", action="append", default=[], help="patch for patch -p1, in order, the fault last")
    parser.add_argument("--limits", required=True, help="limits file that the configuration includes")
    parser.add_argument("--says", required=True, help="text that the failure of every run must hold")
    parser.add_argument("--signoff", default="signoff")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    out = os.path.normpath(args.out)

    # Patched copy with the fault
    command = [sys.executable, "scripts/eco_source.py", "--out", out]
    for patch in args.patch:
        command += ["--patch", patch]
    if subprocess.run(command).returncode != 0:
        sys.exit("eco_bench_fault: the copy with the fault could not be built")

    # Configuration of the copy's bench, written into the copy
    design = os.path.join(out, "design.json")
    with open(design) as handle:
        macros = json.load(handle).get("macros") or []
    config = os.path.join(out, "bench.toml")
    with open(config, "w") as handle:
        handle.write(f'name    = "{os.path.basename(out)}_bench"\n')
        handle.write(f'include = "{args.limits}"\n')
        handle.write(f'design  = "{design}"\n')
        for macro in macros:
            handle.write(f'\n[[macro]]\nname = "{macro}"\n')

    # Bench alone
    report_folder = os.path.join(out, "signoff")
    subprocess.run([args.signoff, "run", config, "--only", "bench", "-j", str(args.jobs), "--out", report_folder])
    report_path = os.path.join(report_folder, "report.json")
    if not os.path.isfile(report_path):
        sys.exit(f"eco_bench_fault: FAIL, no report at {report_path}")
    with open(report_path) as handle:
        report = json.load(handle)

    # Every run must fail, and on the field
    bench = report.get("checks", {}).get("bench", {})
    runs = [item for item in bench.get("items", []) if item.get("name", "").startswith("run/")]
    caught = [item for item in runs
              if item.get("status") == "fail" and "BENCH FAIL" in item.get("text", "")
              and args.says in item.get("text", "")]
    for item in runs:
        print(f"{item['name']}: {item.get('status')}: {item.get('text', '')}")
    if not runs or len(caught) != len(runs):
        print(f"eco_bench_fault: FAIL, {len(caught)} of {len(runs)} runs fail with '{args.says}'")
        return 1
    print(f"eco_bench_fault: PASS, all {len(runs)} runs fail with '{args.says}'")
    return 0


if __name__ == "__main__":
    sys.exit(main())
