#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_source.py : patched copy of the sources for an ECO
# ----------------------------------------------------------------------

import argparse
import json
import os
import shutil
import subprocess
import sys

COPIED = ["rtl", "model", "tb", "tests"]


def prefixed(path, prefix):
    return os.path.join(prefix, path)


def main():
    parser = argparse.ArgumentParser(description="Copy the sources and apply an ECO's patches.")
    parser.add_argument("--out", required=True, help="folder of the patched copy, below the project root")
    parser.add_argument("--patch", action="append", default=[], help="patch for patch -p1, in order")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--file-list", default="rtl/files.f")
    args = parser.parse_args()

    out = os.path.normpath(args.out)
    if os.path.isabs(out) or out.startswith(".."):
        sys.exit("eco_source: the copy must lie below the project root")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    for folder in COPIED:
        shutil.copytree(folder, os.path.join(out, folder), ignore=shutil.ignore_patterns("__pycache__"))

    # Patches
    for patch in args.patch:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch",
                                 "-d", out, "-i", os.path.abspath(patch)])
        if result.returncode != 0:
            sys.exit(f"eco_source: {patch} does not apply")
        print(f"eco_source: applied {patch}")

    # File list of the patched RTL
    with open(args.file_list) as handle:
        lines = handle.read().splitlines()
    with open(os.path.join(out, args.file_list), "w") as handle:
        for line in lines:
            source = line.split("#")[0].split("//")[0].strip()
            handle.write((prefixed(source, out) if source else line) + "\n")

    # Design description of the patched copy
    with open(args.design) as handle:
        design = json.load(handle)
    design["files"] = [prefixed(path, out) for path in design["files"]]
    design["bench"]["files"] = [prefixed(path, out) for path in design["bench"]["files"]]
    design["bench"]["data"] = [prefixed(path, out) for path in design["bench"]["data"]]
    design["model"] = prefixed(design["model"], out)

    # The bench runs from the project root, so it is told where the copy's cases are.
    cases = prefixed(os.path.join("tests", "cases"), out)
    design["bench"]["defines"] = design["bench"].get("defines", []) + [f'QZPE_CASES="{cases}"']

    with open(os.path.join(out, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")

    # Cases from the patched model
    result = subprocess.run([sys.executable, os.path.join(out, "model", "gen_cases.py")])
    if result.returncode != 0:
        sys.exit("eco_source: the patched model's case generator failed")
    print(f"eco_source: cases written to {os.path.join(out, 'tests', 'cases')}")


if __name__ == "__main__":
    main()
