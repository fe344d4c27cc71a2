#!/usr/bin/env python3
# ----------------------------------------------------------------------
# clock_slew.py : slew at every clock tree pin against the SDC limit
# ----------------------------------------------------------------------
"""Reads the slew at every pin of the clock trees (buffers, inverters,
gates and the clock pins they drive) at every corner and mode, and fails
where one is over the limit that the mode's SDC sets on clock paths with
set_max_transition -clock_path. A mode whose SDC sets no such limit has
nothing to judge, and its line says so."""

import argparse
import os
import re
import shutil
import sys

from clock_tree import corner_libraries, parse_pairs, run_session
from outcome import Outcome, judge_self_test, run_guarded, self_test_folder

CHECK = 'clock_slew'
LIMIT_PATTERN = re.compile(r'^\s*set_max_transition\b([^\n]*-clock_path[^\n]*)$', re.M)


def sdc_clock_slew_limit(sdc_path):
    if not os.path.isfile(sdc_path):
        raise RuntimeError(f'missing SDC {sdc_path}')
    with open(sdc_path) as handle:
        text = handle.read()
    units = re.search(r'set_units\b[^\n]*-time\s+(\w+)', text)
    scale = {'ps': 1.0, 'ns': 1000.0}.get(units.group(1) if units else 'ps')
    if scale is None:
        raise RuntimeError(f'{sdc_path}: time unit {units.group(1)} is not read')
    limits = []
    for match in LIMIT_PATTERN.finditer(text):
        words = re.sub(r'\[[^\]]*\]', ' ', match.group(1)).split()
        values = [float(word) for word in words if re.fullmatch(r'[0-9.]+', word)]
        if len(values) != 1:
            raise RuntimeError(f'{sdc_path}: unread set_max_transition line "{match.group(0).strip()}"')
        limits.append(values[0] * scale)
    return min(limits) if limits else None


def measure(arguments, def_path, spef_path, modes, corners, work):
    outcome = Outcome(CHECK)
    for mode, sdc in modes:
        limit = sdc_clock_slew_limit(sdc)
        if limit is None:
            outcome.add(f'{arguments.layout} {mode}', 'no clock path slew limit in the SDC', 'N/A', True)
            continue
        for corner, libraries in corners:
            label = f'{arguments.layout} {mode} {corner}'
            try:
                figures = run_session(arguments.layout_command, work, arguments.layout, def_path, spef_path,
                                      mode, sdc, corner, libraries, arguments.clock, arguments.clock_ports,
                                      limit, (arguments.signal_layers, arguments.clock_layers))
            except RuntimeError as error:
                outcome.fail(label, str(error))
                continue
            pins = int(figures['tree_pins'][0])
            over = int(figures['slew_over'][0])
            if pins == 0 or len(figures['slew_worst']) < 2:
                outcome.fail(label, f'{pins} tree pins and no slew read')
                continue
            worst = float(figures['slew_worst'][0]) * figures['scale']
            source = 'SPEF' if figures['parasitics'][0] == 'spef' else 'placement estimates'
            outcome.add(label, f'worst {worst:.1f} ps at {figures["slew_worst"][1]}, {over} of {pins} pins over '
                        f'({source})', f'<= {limit:g} ps', over == 0 and worst <= limit)
    return outcome


# The copy of the first mode's SDC limits clock path slew to 1 ps
def self_test(arguments, def_path, modes, corners):
    work = self_test_folder(CHECK)
    mode, sdc = modes[0]
    bad_sdc = os.path.join(work, os.path.basename(sdc))
    shutil.copyfile(sdc, bad_sdc)
    with open(bad_sdc, 'a') as handle:
        handle.write('\nset_max_transition 1 -clock_path [all_clocks]\n')
    outcome = measure(arguments, def_path, None, [(mode, bad_sdc)], corners[:1], work)
    return judge_self_test(CHECK, outcome, f'{arguments.layout} {mode} {corners[0][0]}')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--layout', required=True, help='name of the layout stage for the lines')
    parser.add_argument('--def', dest='def_path', required=True, help='final DEF')
    parser.add_argument('--spef', default='', help='parasitics of the layout, used when present')
    parser.add_argument('--clock', required=True, help='SDC clock whose sinks the session also reads')
    parser.add_argument('--clock-ports', nargs='+', required=True, help='ports at the roots of the trees')
    parser.add_argument('--mode', nargs='+', required=True, help='MODE=SDC')
    parser.add_argument('--corner', nargs='+', required=True, help='CORNER=VARIABLE holding its Liberty files')
    parser.add_argument('--signal-layers', required=True, help='signal routing layers of the flow, as M2-M7')
    parser.add_argument('--clock-layers', required=True, help='clock routing layers of the flow, as M5-M6')
    parser.add_argument('--layout-command', required=True, help='command that runs a layout tool script')
    parser.add_argument('--work', required=True, help='folder for the sessions')
    parser.add_argument('--self-test', action='store_true', help='show the failure with a 1 ps limit')
    arguments = parser.parse_args()

    def body():
        modes = parse_pairs(arguments.mode, 'mode')
        corners = corner_libraries(parse_pairs(arguments.corner, 'corner'))
        if arguments.self_test:
            return self_test(arguments, arguments.def_path, modes, corners)
        os.makedirs(arguments.work, exist_ok=True)
        outcome = measure(arguments, arguments.def_path, arguments.spef, modes, corners, arguments.work)
        outcome.print()
        return outcome.exit_code()

    return run_guarded(CHECK, body)


if __name__ == '__main__':
    sys.exit(main())
