#!/usr/bin/env python3
# ----------------------------------------------------------------------
# slvt_share.py : share of SLVT cells in the placed layout
# ----------------------------------------------------------------------
"""Counts the standard cells of a DEF by threshold voltage and holds the
SLVT share to the limit. Fill, decap and tap cells are left out of the
count, so that it stays the same from placement to the final layout."""

import argparse
import os
import re
import sys

from layout_reader import Def, kit_lefs, read_lefs
from outcome import Outcome, judge_self_test, run_guarded, self_test_folder

CHECK = 'slvt_share'
FLAVOR = re.compile(r'_ASAP7_75t_(R|L|SL)$')


def measure(def_path, lef, limit):
    outcome = Outcome(CHECK)
    design = Def(def_path, sections={'COMPONENTS'})
    counts = {'R': 0, 'L': 0, 'SL': 0}
    unknown = []
    for component in design.components.values():
        macro = lef.macros.get(component.master)
        if macro is None:
            unknown.append(component.master)
            continue
        if macro.is_block() or macro.is_physical_only():
            continue
        match = FLAVOR.search(component.master)
        if not match:
            unknown.append(component.master)
            continue
        counts[match.group(1)] += 1

    if unknown:
        outcome.fail('masters', f'{len(unknown)} cells of unknown flavor, such as {unknown[0]}')
    total = sum(counts.values())
    if total == 0:
        outcome.fail('cells', 'no standard cell found')
        return outcome
    share = 100.0 * counts['SL'] / total
    outcome.add('SLVT share', f'{share:.1f} % of {total} cells ({counts["SL"]} SLVT, '
                f'{counts["L"]} LVT, {counts["R"]} RVT)', f'<= {limit:g} %', share <= limit)
    return outcome


# Every RVT and LVT cell of the copy becomes its SLVT twin
def self_test(def_path, lef, limit):
    folder = self_test_folder(CHECK)
    bad_path = os.path.join(folder, 'all_slvt.def')
    inside = False
    with open(def_path) as source, open(bad_path, 'w') as target:
        for line in source:
            if line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                inside = False
            elif inside:
                line = re.sub(r'(\S+)_ASAP7_75t_(R|L) ', lambda match: f'{match.group(1)}_ASAP7_75t_SL '
                              if not match.group(1).startswith(('FILLER', 'DECAP', 'TAPCELL'))
                              else match.group(0), line)
            target.write(line)
    return judge_self_test(CHECK, measure(bad_path, lef, limit), 'SLVT share')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_path', required=True, help='placed or final DEF')
    parser.add_argument('--limit', type=float, required=True, help='largest SLVT share in percent')
    parser.add_argument('--self-test', action='store_true', help='show the failure on an all-SLVT copy')
    arguments = parser.parse_args()

    def body():
        lef = read_lefs(kit_lefs(os.environ))
        if arguments.self_test:
            return self_test(arguments.def_path, lef, arguments.limit)
        outcome = measure(arguments.def_path, lef, arguments.limit)
        outcome.print()
        return outcome.exit_code()

    return run_guarded(CHECK, body)


if __name__ == '__main__':
    sys.exit(main())
