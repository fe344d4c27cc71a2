#!/usr/bin/env python3
# ----------------------------------------------------------------------
# stage_inputs.py : content hash of a flow stage's inputs
# ----------------------------------------------------------------------
"""Write the sha256 of each input of a stage into a list file.

The list is rewritten only when a sum or a variable changes, so make
redoes a stage on a change of content and never on a new date alone.
"""

import argparse
import hashlib
import os
import sys


def file_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="list file of the stage")
    parser.add_argument("inputs", nargs="*", help="files the stage reads")
    parser.add_argument("--var", action="append", default=[],
                        help="NAME=VALUE setting that the stage reads")
    args = parser.parse_args()

    lines = []
    for path in args.inputs:
        if not os.path.isfile(path):
            sys.exit(f"stage_inputs: missing input {path}")
        lines.append(f"{file_sum(path)}  {path}")
    for setting in sorted(args.var):
        lines.append(f"var  {setting}")
    text = "\n".join(lines) + "\n"

    if os.path.isfile(args.output):
        with open(args.output) as handle:
            if handle.read() == text:
                return
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
