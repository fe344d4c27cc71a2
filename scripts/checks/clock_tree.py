#!/usr/bin/env python3
# ----------------------------------------------------------------------
# clock_tree.py : clock insertion delay and skew by corner and mode
# ----------------------------------------------------------------------
"""Measures the insertion delay and the skew of one clock at every corner
and mode, on a layout after the clock tree, in one session of the layout
tool a corner and mode (clock_tree.tcl). Insertion is the latest rising
arrival at a clock pin of a register or macro, skew the spread of those
arrivals, both from the clock port and nominal (the mode's derates are
taken off). Parasitics come from the SPEF when it is
given and present, otherwise from placement estimates with the flow's
routing layers; each line says which."""

import argparse
import os
import shlex
import subprocess
import sys

from outcome import Outcome, judge_self_test, run_guarded, self_test_folder

CHECK = 'clock_tree'
SESSION_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'clock_tree.tcl')


# ======================================================================
# Sessions
# ======================================================================
def run_session(command, work, layout, def_path, spef_path, mode, sdc, corner, libraries,
                clock, clock_ports, slew_limit_ps, layers):
    if not os.path.isfile(def_path):
        raise RuntimeError(f'missing DEF {def_path}')
    if not os.path.isfile(sdc):
        raise RuntimeError(f'missing SDC {sdc}')
    name = f'{layout}_{mode}_{corner}'
    result = os.path.join(work, f'{name}.figures')
    log = os.path.join(work, f'{name}.log')
    if os.path.exists(result):
        os.remove(result)
    environment = dict(os.environ)
    environment.update({
        'CHECK_DEF':          def_path,
        'CHECK_SPEF':         spef_path if spef_path and os.path.isfile(spef_path) else '',
        'CHECK_SDC':          sdc,
        'CHECK_LIBS':         libraries,
        'CHECK_CLOCK':        clock,
        'CHECK_CLOCK_PORTS':  ' '.join(clock_ports),
        'CHECK_SLEW_LIMIT':   '' if slew_limit_ps is None else str(slew_limit_ps),
        'CHECK_SIGNAL_LAYERS': layers[0],
        'CHECK_CLOCK_LAYERS':  layers[1],
        'CHECK_RESULT':       result,
    })
    with open(log, 'w') as handle:
        process = subprocess.run(shlex.split(command) + [SESSION_SCRIPT], env=environment,
                                 stdout=handle, stderr=subprocess.STDOUT)
    if process.returncode != 0 or not os.path.isfile(result):
        raise RuntimeError(f'session {name} ended with {process.returncode} and no figures, see {log}')
    figures = {}
    with open(result) as handle:
        for line in handle:
            words = line.split()
            if len(words) < 2:
                raise RuntimeError(f'{result}: unread line "{line.strip()}"')
            figures[words[0]] = words[1:]
    for key in ('time_unit', 'parasitics', 'sinks', 'unclocked', 'latest', 'earliest', 'tree_pins', 'slew_worst', 'slew_over'):
        if key not in figures:
            raise RuntimeError(f'{result}: no {key}')
    figures['scale'] = float(figures['time_unit'][0]) / 1e-12
    return figures


def parse_pairs(items, what):
    pairs = []
    for item in items:
        if '=' not in item:
            raise RuntimeError(f'{what} "{item}" is not NAME=VALUE')
        name, value = item.split('=', 1)
        pairs.append((name, value))
    return pairs


def corner_libraries(corners):
    found = []
    for name, variable in corners:
        value = os.environ.get(variable, '')
        if not value:
            raise RuntimeError(f'{variable} is not set for the {name} corner')
        found.append((name, value))
    return found


# ======================================================================
# Insertion and skew
# ======================================================================
def measure(arguments, layout, def_path, spef_path, modes, corners, work):
    outcome = Outcome(CHECK)
    outcome.sessions = {}
    for mode, sdc in modes:
        for corner, libraries in corners:
            label = f'{layout} {mode} {corner}'
            try:
                figures = run_session(arguments.layout_command, work, layout, def_path, spef_path, mode, sdc,
                                      corner, libraries, arguments.clock, arguments.clock_ports, None,
                                      (arguments.signal_layers, arguments.clock_layers))
            except RuntimeError as error:
                outcome.fail(label, str(error))
                continue
            outcome.sessions[(mode, corner)] = figures
            scale = figures['scale']
            sinks = int(figures['sinks'][0])
            unclocked = int(figures['unclocked'][0])
            source = 'SPEF' if figures['parasitics'][0] == 'spef' else 'placement estimates'
            if sinks == 0 or unclocked == sinks:
                outcome.fail(label, f'{sinks} sinks of {arguments.clock}, none with an arrival')
                continue
            if unclocked:
                outcome.add(f'{label} sinks', f'{unclocked} of {sinks} without an arrival', 'all clocked', False)
            latest = float(figures['latest'][0]) * scale
            earliest = float(figures['earliest'][0]) * scale
            skew = latest - earliest
            outcome.add(f'{label} insertion', f'{latest:.1f} ps at {figures["latest"][1]} ({source})',
                        f'<= {arguments.insertion_limit:g} ps', latest <= arguments.insertion_limit)
            outcome.add(f'{label} skew', f'{skew:.1f} ps over {sinks} sinks ({source})',
                        f'<= {arguments.skew_limit:g} ps', skew <= arguments.skew_limit)
    return outcome


# ======================================================================
# Self-test
# ======================================================================
# The latest sink of the first mode and corner is moved to the far
# corner of the die, without parasitics from a file, so that its leaf
# wire and the skew grow
def self_test(arguments, layout, def_path, modes, corners):
    work = self_test_folder(CHECK)
    modes, corners = modes[:1], corners[:1]
    baseline = measure(arguments, f'{layout}_baseline', def_path, None, modes, corners, work)
    figures = baseline.sessions.get((modes[0][0], corners[0][0]))
    if figures is None:
        baseline.print()
        raise RuntimeError('the baseline session gave no figures')
    pin = figures['latest'][1]
    instance = pin.rsplit('/', 1)[0]

    bad_path = os.path.join(work, 'far_sink.def')
    moved = False
    with open(def_path) as source, open(bad_path, 'w') as target:
        die = None
        for line in source:
            if line.startswith('DIEAREA'):
                words = line.split()
                die = [int(word) for word in words if word.lstrip('-').isdigit()][:4]
            words = line.split()
            if not moved and len(words) > 8 and words[0] == '-' and words[1].replace('\\', '') == instance \
                    and ('PLACED' in words or 'FIXED' in words):
                index = words.index('PLACED' if 'PLACED' in words else 'FIXED')
                x, y = int(words[index + 2]), int(words[index + 3])
                width, height = die[2] - die[0], die[3] - die[1]
                words[index + 2] = str(die[0] + width // 20 if x > die[0] + width / 2 else die[2] - width // 10)
                words[index + 3] = str(die[1] + height // 20 if y > die[1] + height / 2 else die[3] - height // 10)
                line = '    ' + ' '.join(words) + '\n'
                moved = True
            target.write(line)
    if not moved:
        raise RuntimeError(f'instance {instance} of the latest sink is not in the DEF')
    print(f'{CHECK:<16} self-test  sink {instance} moved to the far corner of the die')
    bad = measure(arguments, f'{layout}_far_sink', bad_path, None, modes, corners, work)
    bad_figures = bad.sessions.get((modes[0][0], corners[0][0]))
    if bad_figures is None:
        return judge_self_test(CHECK, bad, 'no such item')

    def spread(session):
        return (float(session['latest'][0]) - float(session['earliest'][0])) * session['scale']

    before, after = spread(figures), spread(bad_figures)
    print(f'{CHECK:<16} self-test  skew {before:.1f} ps before the move, {after:.1f} ps after')
    item = f'{layout}_far_sink {modes[0][0]} {corners[0][0]} skew'
    if after <= before:
        bad.lines = [line for line in bad.lines if line[0] != item]
    return judge_self_test(CHECK, bad, item)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--layout', required=True, help='name of the layout stage for the lines')
    parser.add_argument('--def', dest='def_path', required=True, help='DEF after the clock tree')
    parser.add_argument('--spef', default='', help='parasitics of the layout, used when present')
    parser.add_argument('--clock', required=True, help='SDC clock to measure')
    parser.add_argument('--clock-ports', nargs='+', required=True, help='ports at the roots of the trees')
    parser.add_argument('--mode', nargs='+', required=True, help='MODE=SDC')
    parser.add_argument('--corner', nargs='+', required=True, help='CORNER=VARIABLE holding its Liberty files')
    parser.add_argument('--insertion-limit', type=float, required=True, help='ps')
    parser.add_argument('--skew-limit', type=float, required=True, help='ps')
    parser.add_argument('--signal-layers', required=True, help='signal routing layers of the flow, as M2-M7')
    parser.add_argument('--clock-layers', required=True, help='clock routing layers of the flow, as M5-M6')
    parser.add_argument('--layout-command', required=True, help='command that runs a layout tool script')
    parser.add_argument('--work', required=True, help='folder for the sessions')
    parser.add_argument('--self-test', action='store_true', help='show the failure on a copy with a far sink')
    arguments = parser.parse_args()

    def body():
        modes = parse_pairs(arguments.mode, 'mode')
        corners = corner_libraries(parse_pairs(arguments.corner, 'corner'))
        if arguments.self_test:
            return self_test(arguments, arguments.layout, arguments.def_path, modes, corners)
        os.makedirs(arguments.work, exist_ok=True)
        outcome = measure(arguments, arguments.layout, arguments.def_path, arguments.spef, modes, corners,
                          arguments.work)
        outcome.print()
        return outcome.exit_code()

    return run_guarded(CHECK, body)


if __name__ == '__main__':
    sys.exit(main())
