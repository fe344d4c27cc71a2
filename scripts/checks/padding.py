#!/usr/bin/env python3
# ----------------------------------------------------------------------
# padding.py : free sites beside scan flops, gates and wide cells
# ----------------------------------------------------------------------
"""Holds every scan flop, clock gate and cell with five or more signal
pins to the given number of free sites on its left and its right. A site
is free when no other instance covers it, apart from cells without signal
pins or metal of their own (fillers and taps), which leave pin access
open. Decap cells and macros carry metal and count as neighbours."""

import argparse
import bisect
import os
import sys
from collections import defaultdict

from layout_reader import Def, kit_lefs, read_lefs
from outcome import Outcome, judge_self_test, run_guarded, self_test_folder

CHECK = 'padding'
LISTED_PREFIXES = ('SDF', 'ICG')


def routing_layers(lef):
    return {name for name, layer in lef.layers.items() if layer.kind == 'ROUTING'}


def leaves_access_open(macro, metal):
    if macro.signal_pins():
        return False
    return not any(layer in metal for layer, _ in macro.obstructions)


def is_listed(macro, pin_count):
    return macro.name.startswith(LISTED_PREFIXES) or len(macro.signal_pins()) >= pin_count


def measure(def_path, lef, sites, pin_count):
    outcome = Outcome(CHECK)
    design = Def(def_path, sections={'COMPONENTS'})
    metal = routing_layers(lef)
    row_heights = sorted({row.y for row in design.rows})
    if not row_heights:
        outcome.fail('rows', 'the DEF has no rows')
        return outcome
    site_width = min(row.step_x for row in design.rows if row.step_x > 0)
    row_height = min(upper - lower for lower, upper in zip(row_heights, row_heights[1:]))
    margin = sites * site_width

    # Occupied spans by row
    spans = defaultdict(list)
    missing = set()
    listed = 0
    for component in design.components.values():
        if component.status == 'UNPLACED':
            outcome.fail('placement', f'{component.name} is not placed')
            continue
        macro = lef.macros.get(component.master)
        if macro is None:
            missing.add(component.master)
            continue
        if leaves_access_open(macro, metal):
            continue
        width, height = macro.width * design.units, macro.height * design.units
        if component.orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        x0, y0 = component.x, component.y
        padded = not macro.is_block() and is_listed(macro, pin_count)
        listed += padded
        first = bisect.bisect_right(row_heights, y0 - row_height)
        last = bisect.bisect_left(row_heights, y0 + height)
        for row_y in row_heights[first:last]:
            spans[row_y].append((x0, x0 + width, component.name, padded))
    if missing:
        outcome.fail('masters', f'{len(missing)} masters not in the LEFs, such as {sorted(missing)[0]}')

    # Neighbours of each listed cell
    short = []
    for row_y, row_spans in spans.items():
        row_spans.sort()
        for index, (x0, x1, name, padded) in enumerate(row_spans):
            if not padded:
                continue
            left = row_spans[index - 1] if index > 0 else None
            right = row_spans[index + 1] if index + 1 < len(row_spans) else None
            if left is not None and x0 - left[1] < margin:
                short.append((name, 'left', left[2], (x0 - left[1]) / design.units))
            if right is not None and right[0] - x1 < margin:
                short.append((name, 'right', right[2], (right[0] - x1) / design.units))

    for name, side, neighbour, gap in short[:10]:
        outcome.add(f'cell {name}', f'{gap:.3f} um free on the {side}, next to {neighbour}',
                    f'>= {margin / design.units:.3f} um', False)
    outcome.add('listed cells', f'{len(short)} of {listed} short of padding',
                f'{sites} site each side', not short and listed > 0)
    return outcome


# A padded flop of the copy is moved against its right-hand neighbour
def self_test(def_path, lef, sites, pin_count):
    design = Def(def_path, sections={'COMPONENTS'})
    metal = routing_layers(lef)
    by_row = defaultdict(list)
    for component in design.components.values():
        macro = lef.macros.get(component.master)
        if macro and not macro.is_block() and not leaves_access_open(macro, metal):
            by_row[component.y].append(component)
    target = None
    for row_cells in by_row.values():
        row_cells.sort(key=lambda component: component.x)
        for left, right in zip(row_cells, row_cells[1:]):
            if left.master.startswith('SDF'):
                width = lef.macros[left.master].width * design.units
                target = (left.name, right.x - width)
                break
        if target:
            break
    if target is None:
        raise RuntimeError('no scan flop with a right-hand neighbour to move')

    folder = self_test_folder(CHECK)
    bad_path = os.path.join(folder, 'abutted.def')
    name, new_x = target
    with open(def_path) as source, open(bad_path, 'w') as output:
        for line in source:
            words = line.split()
            if len(words) > 8 and words[0] == '-' and words[1] == name and 'PLACED' in words:
                index = words.index('PLACED')
                words[index + 2] = str(int(new_x))
                line = '    ' + ' '.join(words) + '\n'
            output.write(line)
    return judge_self_test(CHECK, measure(bad_path, lef, sites, pin_count), f'cell {name}')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_path', required=True, help='placed or final DEF')
    parser.add_argument('--sites', type=int, required=True, help='free sites on each side')
    parser.add_argument('--pin-count', type=int, required=True, help='signal pins that make a cell listed')
    parser.add_argument('--self-test', action='store_true', help='show the failure on a copy with an abutted flop')
    arguments = parser.parse_args()

    def body():
        lef = read_lefs(kit_lefs(os.environ))
        if arguments.self_test:
            return self_test(arguments.def_path, lef, arguments.sites, arguments.pin_count)
        outcome = measure(arguments.def_path, lef, arguments.sites, arguments.pin_count)
        outcome.print()
        return outcome.exit_code()

    return run_guarded(CHECK, body)


if __name__ == '__main__':
    sys.exit(main())
