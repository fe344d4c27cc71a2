#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare_timing_models.py : largest changes between two timing models
# ----------------------------------------------------------------------
"""Compares two Liberty timing models of the block, table by table, and
prints for each kind of table (cell_rise, cell_fall, rise_transition,
fall_transition, rise_constraint, fall_constraint) the largest changes of
value at the index points that both tables have, with the pin, the related
pin and the timing type. A table is named by its pin, related pin, timing
type and kind; tables that only one model has, or two tables of one name
with no index point in common, are listed. A model that cannot be read, or
a table whose values do not fill its indices, stops the script.

    python3 scripts/compare_timing_models.py OLD.lib NEW.lib [--top N]
"""

import argparse
import re
import sys

KINDS = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")

PATTERN = re.compile(
    r'pin\s*\(\s*"?(?P<pin>[^")\s]+)"?\s*\)'
    r'|related_pin\s*:\s*"?(?P<related>[^";]+)"?\s*;'
    r'|timing_type\s*:\s*"?(?P<type>\w+)"?\s*;'
    r'|(?P<kind>' + '|'.join(KINDS) + r')\s*\((?P<template>[^)]*)\)\s*\{(?P<body>[^}]*)\}',
    re.S)

NUMBER = re.compile(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?')


def fail(message):
    sys.exit(f'compare_timing_models: {message}')


def read_tables(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f'cannot read {path}: {error}')
    templates = {}
    for match in re.finditer(r'lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}', text, re.S):
        templates[match.group(1)] = match.group(2)
    tables = {}
    pin = related = kind_of_timing = None
    for match in PATTERN.finditer(text):
        if match.group('pin'):
            pin, related, kind_of_timing = match.group('pin'), None, None
        elif match.group('related'):
            related = match.group('related').strip()
        elif match.group('type'):
            kind_of_timing = match.group('type')
        else:
            body = match.group('body')
            values = re.search(r'values\s*\((.*)\)\s*;', body, re.S)
            if pin is None or values is None:
                fail(f'{path}: a {match.group("kind")} table outside a pin or without values')
            numbers = [float(value) for value in NUMBER.findall(values.group(1))]
            template = match.group('template').strip()
            if template != 'scalar' and template not in templates:
                fail(f'{path}: table template {template} of pin {pin} is not defined')
            indices = []
            for name in ('index_1', 'index_2'):
                index = re.search(name + r'\s*\(\s*"([^"]*)"\s*\)', body)
                if index is None and template != 'scalar':
                    index = re.search(name + r'\s*\(\s*"([^"]*)"\s*\)', templates[template])
                indices.append([float(value) for value in NUMBER.findall(index.group(1))] if index else [0.0])
            if len(numbers) != len(indices[0]) * len(indices[1]):
                fail(f'{path}: a {match.group("kind")} table of pin {pin} has {len(numbers)} values '
                     f'for {len(indices[0])} by {len(indices[1])} index points')
            points = {}
            for row, first in enumerate(indices[0]):
                for column, second in enumerate(indices[1]):
                    points[(round(first, 6), round(second, 6))] = numbers[row * len(indices[1]) + column]
            key = (pin, related, kind_of_timing, match.group('kind'))
            index = 0
            while key + (index,) in tables:
                index += 1
            tables[key + (index,)] = points
    if not tables:
        fail(f'{path}: no timing table found')
    return tables


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n\n')[0])
    parser.add_argument('old')
    parser.add_argument('new')
    parser.add_argument('--top', type=int, default=3)
    args = parser.parse_args()

    old = read_tables(args.old)
    new = read_tables(args.new)
    only_old = sorted(set(old) - set(new))
    only_new = sorted(set(new) - set(old))
    changes = {kind: [] for kind in KINDS}
    disjoint = []
    for key in sorted(set(old) & set(new)):
        common = sorted(set(old[key]) & set(new[key]))
        if not common:
            disjoint.append(key)
            continue
        deltas = [new[key][point] - old[key][point] for point in common]
        largest = max(deltas, key=abs)
        changes[key[3]].append((abs(largest), largest, deltas[0], key))

    print(f'compare_timing_models: {len(old)} tables in {args.old}, {len(new)} in {args.new}, '
          f'{len(set(old) & set(new))} in both')
    for kind in KINDS:
        ranked = sorted(changes[kind], key=lambda entry: (-entry[0], entry[3]))
        for size, largest, first, key in ranked[:args.top]:
            pin, related, timing, _, _ = key
            print(f'{kind:16s} {largest:+9.1f} largest, {first:+9.1f} at the first common point  '
                  f'{pin} from {related} ({timing})')
    for key in disjoint:
        print(f'no index point in common: {key}')
    for key in only_old:
        print(f'only in {args.old}: {key}')
    for key in only_new:
        print(f'only in {args.new}: {key}')


if __name__ == '__main__':
    main()
