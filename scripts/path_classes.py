#!/usr/bin/env python3
# ----------------------------------------------------------------------
# path_classes.py : setup endpoints of a stage by path class
# ----------------------------------------------------------------------
"""Reads the paths that flow/tcl/path_classes.tcl wrote (one worst path to
each endpoint whose slack is below the band's top) and prints the failing
endpoints by path class, the endpoint count in slack bands and the make-up
of the worst path of each class."""

import argparse
import json
import re
import sys

BANDS = [(-1e9, -40), (-40, -20), (-20, -10), (-10, 0), (0, 10), (10, 20), (20, 50), (50, 100)]


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def unit_of(instance):
    if "_icg" in instance:
        return "clock gate enables"
    names = instance.lstrip("\\").split(".")
    if names[0].startswith("rst_"):
        return "reset registers"
    if names[0] == "u_match_select" and len(names) > 2 and names[1].startswith("g_engine"):
        return "u_match_select." + re.sub(r"\[\d+\]", "", names[1])
    return names[0]


def class_of(check, start_cell, end_cell):
    start = check["startpoint"]
    end = check["endpoint"]
    target = check.get("target_clock", check.get("source_clock"))
    if check["path_group"] == "path delay" or check.get("source_clock") != target:
        return "crossing or reset input"
    if "/" not in start:
        return "input port"
    if "/" not in end:
        return "output port"
    if start_cell.startswith("fakeram"):
        return "SRAM read"
    if end_cell.startswith("fakeram"):
        return "to SRAM pins"
    start_inst = instance_of(start)
    end_inst = instance_of(end)
    engine = re.match(r"(u_match_select\.g_engine\[\d+\]\.u_extend)\.", start_inst)
    if engine and end_inst.startswith(engine.group(1) + "."):
        return "forward extension engine"
    end_unit = unit_of(end_inst)
    if end_unit == "clock gate enables":
        return end_unit
    return f"{unit_of(start_inst)} to {end_unit}"


def make_up(check):
    """Cell delay, wire delay, cell count and skew of a path, in ps."""
    points = check["source_path"]
    cell = wire = 0.0
    depth = 0
    for before, after in zip(points, points[1:]):
        step = (after["arrival"] - before["arrival"]) * 1e12
        if after.get("instance") and after.get("instance") == before.get("instance"):
            cell += step
            depth += 1
        else:
            wire += step
    launch = check["source_clock_path"][-1]["arrival"] * 1e12 if check.get("source_clock_path") else 0.0
    skew = None
    if check.get("target_clock_path"):
        capture = check["target_clock_path"][-1]["arrival"] * 1e12
        skew = capture - launch + check.get("crpr", 0.0) * 1e12
    return cell, wire, depth, launch, skew


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths")
    args = parser.parse_args()

    with open(args.paths) as handle:
        checks = json.load(handle)["checks"]
    if not checks:
        sys.exit("path_classes: no paths in " + args.paths)

    classes = {}
    bands = [0] * len(BANDS)
    for check in checks:
        slack = check["slack"] * 1e12
        points = check["source_path"]
        start_cell = points[0].get("cell", "") if points else ""
        end_cell = points[-1].get("cell", "") if points else ""
        name = class_of(check, start_cell, end_cell)
        entry = classes.setdefault(name, {"count": 0, "failing": 0, "tns": 0.0, "worst": None})
        entry["count"] += 1
        if slack < 0:
            entry["failing"] += 1
            entry["tns"] += slack
        if entry["worst"] is None or slack < entry["worst"][0]:
            entry["worst"] = (slack, check)
        for index, (low, high) in enumerate(BANDS):
            if low <= slack < high:
                bands[index] += 1

    print(f"{'class':34} {'failing':>7} {'WNS':>7} {'TNS':>10} {'cell':>6} {'wire':>6} {'depth':>5} {'skew':>6}  worst path")
    ordered = sorted(classes.items(), key=lambda item: item[1]["worst"][0])
    for name, entry in ordered:
        slack, check = entry["worst"]
        cell, wire, depth, launch, skew = make_up(check)
        skew_text = f"{skew:6.1f}" if skew is not None else "     -"
        print(f"{name:34} {entry['failing']:7d} {slack:7.1f} {entry['tns']:10.1f} {cell:6.1f} {wire:6.1f} "
              f"{depth:5d} {skew_text}  {check['startpoint']} -> {check['endpoint']}")
    print()
    print("endpoints by setup slack (ps)")
    for (low, high), count in zip(BANDS, bands):
        low_text = "below" if low < -1e8 else f"{low:5d} to"
        print(f"  {low_text} {high:4d}: {count}")
    print(f"  paths read: {len(checks)}")


if __name__ == "__main__":
    main()
