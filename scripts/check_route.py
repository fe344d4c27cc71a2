#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_route.py : router markers of every round, and routed slack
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


def read_scenes(path):
    """Worst setup and hold slack over the scenes of a stage's scene table,
    whose lines read: STAGE SCENE setup WNS X ps TNS Y ps hold WNS Z ps TNS W ps"""
    pattern = re.compile(r"^\S+\s+(\S+)\s+setup WNS\s+(\S+) ps\s+TNS\s+\S+ ps\s+hold WNS\s+(\S+) ps\s+TNS\s+\S+ ps$")
    setup = {}
    hold = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            match = pattern.match(line.strip())
            if not match:
                print(f"FAIL  route_scenes  unread line in {path}: {line.strip()}")
                sys.exit(1)
            scene, setup_wns, hold_wns = match.groups()
            setup[scene] = float(setup_wns)
            hold[scene] = float(hold_wns)
    if not setup:
        print(f"FAIL  route_scenes  no scene in {path}")
        sys.exit(1)
    setup_scene = min(setup, key=setup.get)
    hold_scene = min(hold, key=hold.get)
    return {"setup_wns": (setup[setup_scene], setup_scene), "hold_wns": (hold[hold_scene], hold_scene)}


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = words[1]
    return figures


def main():
    parser = argparse.ArgumentParser(description="router markers of every round, and routed slack")
    parser.add_argument("--log", nargs="+", required=True, help="logs of the routing stage and of each repair round")
    parser.add_argument("--figures", help="figures file of the routing stage, slack at the slow corner in func")
    parser.add_argument("--scenes", help="scene table of the stage, slack worst over its modes and corners")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    pending = pending_keys(args.pending)
    failures = 0

    # Every detailed route leaves a count: the first route's and each
    # repair round's. A log without one fails, as a check that cannot run.
    for log in args.log:
        with open(log) as handle:
            found = re.findall(r"^(route|eco): (\d+) markers left", handle.read(), re.M)
        name = os.path.basename(log)
        if not found:
            print(f"FAIL  router_markers  no marker count in {log}")
            failures += 1
            continue
        markers = int(found[-1][1])
        passed = markers == 0 or "route_markers" in pending
        print(f"{'PASS' if passed else 'FAIL'}  router_markers  {markers} left after the route of {name}"
              + (", listed as pending" if markers and passed else ""))
        failures += 0 if passed else 1

    if args.scenes:
        if not os.path.isfile(args.scenes):
            print(f"FAIL  route_scenes  no scene table {args.scenes}")
            sys.exit(1)
        figures = read_scenes(args.scenes)
    elif args.figures:
        figures = {name: (float(value), "the slow corner in func")
                   for name, value in read_figures(args.figures).items() if name in ("setup_wns", "hold_wns")}
    else:
        print("FAIL  route_slack  neither --figures nor --scenes given")
        sys.exit(1)
    for name, key in (("setup_wns", "route_setup_slack"), ("hold_wns", "route_hold_slack")):
        if name not in figures:
            print(f"FAIL  {key}  no {name} in {args.scenes or args.figures}")
            failures += 1
            continue
        slack, where = figures[name]
        passed = slack >= 0 or key in pending
        print(f"{'PASS' if passed else 'FAIL'}  {key}  {name} {slack:.1f} ps, worst at {where}"
              + (", listed as pending" if slack < 0 and passed else ""))
        failures += 0 if passed else 1

    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
