#!/usr/bin/env python3
# ----------------------------------------------------------------------
# outline.py : outline shape, aspect ratio and utilization
# ----------------------------------------------------------------------
"""Holds the layout's outline to a rectangle of the given aspect ratio
(width over height, east-west along the width) and its utilization to the
given figure. The outline is the DEF's die area and the core is the box
of its rows. Utilization counts standard cells, taps and macros over the
core, and leaves out fill and decap cells."""

import argparse
import os
import sys

from layout_reader import Def, kit_lefs, read_lefs
from outcome import Outcome, judge_self_test, run_guarded, self_test_folder

CHECK = 'outline'


def measure(def_path, lef, arguments):
    outcome = Outcome(CHECK)
    design = Def(def_path, sections={'COMPONENTS'})
    units = design.units

    # Outline
    points = design.die_points
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    rectangle = len(points) == 4 and len(xs) == 2 and len(ys) == 2
    outcome.add('outline shape', f'{len(points)} corners', 'rectangle', rectangle)

    width = (design.die.x1 - design.die.x0) / units
    height = (design.die.y1 - design.die.y0) / units
    ratio = width / height
    deviation = 100.0 * (ratio / arguments.aspect - 1.0)
    outcome.add('aspect ratio', f'{ratio:.3f} ({width:.2f} x {height:.2f} um, {deviation:+.1f} %)',
                f'{arguments.aspect:g} +- {arguments.aspect_tolerance:g} %',
                abs(deviation) <= arguments.aspect_tolerance)
    die_area = width * height
    outcome.add('die area', f'{die_area:.0f} um2', f'{arguments.die_area[0]:g} to {arguments.die_area[1]:g} um2',
                arguments.die_area[0] <= die_area <= arguments.die_area[1])

    # Core and utilization
    if not design.rows:
        outcome.fail('utilization', 'the DEF has no rows')
        return outcome
    core_x0 = min(row.x for row in design.rows)
    core_y0 = min(row.y for row in design.rows)
    core_x1 = max(row.x + row.count_x * row.step_x for row in design.rows)
    row_height = min(row_pitch(design.rows))
    core_y1 = max(row.y for row in design.rows) + row_height
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0) / units ** 2

    used = 0.0
    missing = set()
    for component in design.components.values():
        macro = lef.macros.get(component.master)
        if macro is None:
            missing.add(component.master)
            continue
        if macro.kind.startswith('CORE SPACER'):
            continue
        used += macro.width * macro.height
    if missing:
        outcome.fail('masters', f'{len(missing)} masters not in the LEFs, such as {sorted(missing)[0]}')
    utilization = 100.0 * used / core_area
    outcome.add('utilization', f'{utilization:.1f} % ({used:.0f} of {core_area:.0f} um2)',
                f'{arguments.utilization:g} +- {arguments.utilization_tolerance:g} points',
                abs(utilization - arguments.utilization) <= arguments.utilization_tolerance)
    return outcome


# The rows' pitch gives the row height, since DEF rows carry no height
def row_pitch(rows):
    heights = sorted({row.y for row in rows})
    steps = [upper - lower for lower, upper in zip(heights, heights[1:]) if upper > lower]
    if not steps:
        raise ValueError('one row only: no row height')
    return steps


# The copy's die is made square
def self_test(def_path, lef, arguments):
    folder = self_test_folder(CHECK)
    bad_path = os.path.join(folder, 'square.def')
    with open(def_path) as source, open(bad_path, 'w') as target:
        for line in source:
            if line.startswith('DIEAREA'):
                words = line.split()
                line = f'DIEAREA ( {words[2]} {words[3]} ) ( {words[7]} {words[7]} ) ;\n'
            target.write(line)
    return judge_self_test(CHECK, measure(bad_path, lef, arguments), 'aspect ratio')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_path', required=True, help='final DEF')
    parser.add_argument('--aspect', type=float, required=True, help='width over height')
    parser.add_argument('--aspect-tolerance', type=float, required=True, help='percent of the ratio')
    parser.add_argument('--die-area', type=float, nargs=2, required=True, metavar=('MIN', 'MAX'),
                        help='um2')
    parser.add_argument('--utilization', type=float, required=True, help='percent of the core')
    parser.add_argument('--utilization-tolerance', type=float, required=True, help='points')
    parser.add_argument('--self-test', action='store_true', help='show the failure on a square copy')
    arguments = parser.parse_args()

    def body():
        lef = read_lefs(kit_lefs(os.environ))
        if arguments.self_test:
            return self_test(arguments.def_path, lef, arguments)
        outcome = measure(arguments.def_path, lef, arguments)
        outcome.print()
        return outcome.exit_code()

    return run_guarded(CHECK, body)


if __name__ == '__main__':
    sys.exit(main())
