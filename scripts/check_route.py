#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_route.py : router markers and slack of the routed stage
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys


def pending_keys(path):
    keys = set()
    if os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#"):
                    keys.add(words[0])
    return keys


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = words[1]
    return figures


def main():
    parser = argparse.ArgumentParser(description="router markers and slack of the routed stage")
    parser.add_argument("--log", required=True, help="log of the routing stage")
    parser.add_argument("--figures", required=True, help="figures file of the routing stage")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    pending = pending_keys(args.pending)
    failures = 0

    # A missing figure fails, as a check that cannot run
    with open(args.log) as handle:
        found = re.findall(r"^route: (\d+) markers left", handle.read(), re.M)
    if not found:
        print(f"FAIL  router_markers  no marker count in {args.log}")
        failures += 1
    else:
        markers = int(found[-1])
        passed = markers == 0 or "route_markers" in pending
        print(f"{'PASS' if passed else 'FAIL'}  router_markers  {markers} left after the route"
              + (", listed as pending" if markers and passed else ""))
        failures += 0 if passed else 1

    figures = read_figures(args.figures)
    for name, key in (("setup_wns", "route_setup_slack"), ("hold_wns", "route_hold_slack")):
        if name not in figures:
            print(f"FAIL  {key}  no {name} in {args.figures}")
            failures += 1
            continue
        slack = float(figures[name])
        passed = slack >= 0 or key in pending
        print(f"{'PASS' if passed else 'FAIL'}  {key}  {name} {slack:.1f} ps at the slow corner"
              + (", listed as pending" if slack < 0 and passed else ""))
        failures += 0 if passed else 1

    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
