#!/usr/bin/env python3
# ----------------------------------------------------------------------
# reserved_tracks.py : no block shape on the chip's reserved tracks
# ----------------------------------------------------------------------
"""Holds every shape of the block off the reserved tracks of the given
layers. The reserved tracks are read from the DEF's track definition:
on each layer the block's tracks leave out one position in every group
of the given count at the layer's pitch, and that position, which must
match the given phase, is the reserved one. A shape lies on a reserved
track when it overlaps the band of one minimum-width wire centred on it.
Shapes are the wires, patches and vias of signal and supply nets, the
pins, fill, and the metal of every placed master."""

import argparse
import math
import os
import sys

from layout_reader import Def, Rect, WireShapes, kit_lefs, orient_rect, read_lefs
from outcome import Outcome, judge_self_test, run_guarded, self_test_folder

CHECK = 'reserved_tracks'


# ======================================================================
# Reserved positions from the track definition
# ======================================================================
class ReservedGrid:
    def __init__(self, layer, axis, offset, period, half_width):
        self.layer = layer
        self.axis = axis
        self.offset = offset
        self.period = period
        self.half_width = half_width

    # Extent of a shape across the tracks: x for vertical, y for horizontal
    def span(self, rect):
        return (rect.x0, rect.x1) if self.axis == 'X' else (rect.y0, rect.y1)

    def hit(self, rect):
        low, high = self.span(rect)
        index = math.floor((low + self.half_width - self.offset) / self.period)
        for candidate in (index, index + 1):
            position = self.offset + candidate * self.period
            if low < position + self.half_width and high > position - self.half_width:
                return position
        return None


def reserved_grid(design, lef, layer, every, phase, outcome):
    if layer not in lef.layers:
        raise RuntimeError(f'layer {layer} is not in the technology LEF')
    info = lef.layers[layer]
    axis = 'Y' if info.direction == 'HORIZONTAL' else 'X'
    pitch = round(info.pitch * design.units)
    period = pitch * every
    grids = [tracks for tracks in design.tracks if layer in tracks.layers and tracks.axis == axis]
    if not grids:
        outcome.fail(f'{layer} tracks', f'no {axis} tracks on {layer} in the DEF')
        return None
    steps = {round(tracks.step) for tracks in grids}
    residues = {round(tracks.start) % pitch for tracks in grids}
    if steps != {period} or len(residues) != 1:
        outcome.fail(f'{layer} tracks', f'steps {sorted(steps)} and offsets do not form {every} '
                     f'grids of {period} at one pitch: no reserved track can be read')
        return None
    base = residues.pop()
    used = {((round(tracks.start) - base) // pitch) % every for tracks in grids}
    free = sorted(set(range(every)) - used)
    agrees = free == [phase]
    outcome.add(f'{layer} reserved', f'position {free} of every {every} tracks at '
                f'{base / design.units:.3f} + k x {pitch / design.units:.3f} um',
                f'position [{phase}]', agrees)
    if not agrees or not free:
        return None
    offset = base + free[0] * pitch
    return ReservedGrid(layer, axis, offset, period, info.width * design.units / 2)


# ======================================================================
# Shapes of the block on the reserved layers
# ======================================================================
def block_shapes(design, lef, layers):
    wiring = WireShapes(design, lef)
    via_names = {name for name, shapes in design.vias.items() if any(layer in layers for layer, _ in shapes)}
    via_names |= {name for name, shapes in lef.vias.items() if any(layer in layers for layer, _ in shapes)}
    markers = [f' {layer} ' for layer in layers] + [f' {name} ' for name in via_names] \
        + [f' {name}\n' for name in via_names]

    for nets, kind in ((design.special_nets, 'supply'), (design.nets, 'net')):
        for net in nets.values():
            if not any(marker in net.text for marker in markers):
                continue
            for shape_kind, layer, rect in wiring.shapes(net):
                if layer in layers:
                    yield f'{kind} {net.name} {shape_kind}', layer, rect

    for name, pin in design.pins.items():
        for layer, rect in pin['shapes']:
            if layer in layers:
                yield f'pin {name}', layer, rect

    fills = design.raw_sections.get('FILLS', '')
    for statement in fills.split(';'):
        words = statement.split()
        if 'LAYER' in words and 'RECT' in words:
            layer = words[words.index('LAYER') + 1]
            values = [float(word) for word in words if word.lstrip('-').isdigit()]
            if layer in layers and len(values) >= 4:
                yield 'fill', layer, Rect(*values[:4]).normalized()

    with_metal = {}
    for macro in lef.macros.values():
        shapes = [(layer, rect) for pin in macro.pins.values() for layer, rect in pin.shapes]
        shapes += macro.obstructions
        shapes = [(layer, rect) for layer, rect in shapes if layer in layers]
        if shapes:
            with_metal[macro.name] = (macro, shapes)
    for component in design.components.values():
        if component.master not in with_metal or component.status == 'UNPLACED':
            continue
        macro, shapes = with_metal[component.master]
        for layer, rect in shapes:
            placed = orient_rect(component.orient, rect, macro.width, macro.height)
            yield f'instance {component.name}', layer, Rect(
                component.x + placed.x0 * design.units, component.y + placed.y0 * design.units,
                component.x + placed.x1 * design.units, component.y + placed.y1 * design.units)


def measure(def_path, lef, layers, every, phase):
    outcome = Outcome(CHECK)
    design = Def(def_path)
    grids = {}
    for layer in layers:
        grid = reserved_grid(design, lef, layer, every, phase, outcome)
        if grid:
            grids[layer] = grid
    if len(grids) != len(layers):
        return outcome

    counts = {layer: 0 for layer in layers}
    hits = []
    for owner, layer, rect in block_shapes(design, lef, layers):
        counts[layer] += 1
        position = grids[layer].hit(rect)
        if position is not None:
            hits.append((owner, layer, rect, position))

    for owner, layer, rect, position in hits[:10]:
        outcome.add(owner, f'{layer} shape ({rect.x0 / design.units:.3f}, {rect.y0 / design.units:.3f}) '
                    f'({rect.x1 / design.units:.3f}, {rect.y1 / design.units:.3f}) on the track at '
                    f'{position / design.units:.3f} um', 'off reserved tracks', False)
    for layer in layers:
        on_layer = sum(1 for hit in hits if hit[1] == layer)
        outcome.add(f'{layer} shapes', f'{on_layer} of {counts[layer]} on a reserved track',
                    'none', on_layer == 0)
    return outcome


# ======================================================================
# Self-test
# ======================================================================
# The copy gets the first supply strap on the first listed layer moved onto the
# reserved track nearest to it, or a new strap there if it has none
def self_test(def_path, lef, layers, every, phase):
    design = Def(def_path, sections={'COMPONENTS'})
    probe = Outcome(CHECK)
    layer = layers[0]
    grid = reserved_grid(design, lef, layer, every, phase, probe)
    if grid is None:
        probe.print()
        raise RuntimeError(f'no reserved track on {layer} to put a shape on')
    width = round(lef.layers[layer].width * design.units)

    folder = self_test_folder(CHECK)
    bad_path = os.path.join(folder, 'strap_on_track.def')
    inside = False
    moved = None
    with open(def_path) as source, open(bad_path, 'w') as target:
        for line in source:
            if line.startswith('SPECIALNETS'):
                inside = True
            elif line.startswith('END SPECIALNETS'):
                inside = False
            elif inside and moved is None and is_strap(line, layer):
                words = line.split()
                points = [index for index, word in enumerate(words) if word == '(']
                coordinate = 2 if grid.axis == 'Y' else 1
                value = float(words[points[0] + coordinate])
                track = grid.offset + round((value - grid.offset) / grid.period) * grid.period
                words[points[0] + coordinate] = str(int(track))
                if words[points[1] + coordinate] != '*':
                    words[points[1] + coordinate] = str(int(track))
                moved = track
                line = '      ' + ' '.join(words) + '\n'
            elif inside and moved is None and line.rstrip().endswith(';'):
                die = design.die
                if grid.axis == 'Y':
                    track = grid.offset + round((die.y0 + die.y1) / 2 / grid.period) * grid.period
                    added = f'( {int(die.x0)} {int(track)} ) ( {int(die.x1)} * )'
                else:
                    track = grid.offset + round((die.x0 + die.x1) / 2 / grid.period) * grid.period
                    added = f'( {int(track)} {int(die.y0)} ) ( * {int(die.y1)} )'
                line = line.rstrip().rstrip(';') + f'\n      + ROUTED {layer} {width} + SHAPE STRIPE {added} ;\n'
                moved = track
            target.write(line)
    if moved is None:
        raise RuntimeError('no supply net to move a strap of')
    print(f'{CHECK:<16} self-test  a {layer} strap now lies on the reserved track at {moved / design.units:.3f} um')
    return judge_self_test(CHECK, measure(bad_path, lef, layers, every, phase), 'supply ')


def is_strap(line, layer):
    words = line.split()
    points = [index for index, word in enumerate(words) if word == '(']
    return f'NEW {layer} ' in line and len(points) >= 2 and words[points[0] + 1] != '*'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_path', required=True, help='final DEF')
    parser.add_argument('--layers', nargs='+', required=True, help='layers with reserved tracks')
    parser.add_argument('--every', type=int, required=True, help='one reserved track in this many')
    parser.add_argument('--phase', type=int, required=True, help='position of the reserved track in a group')
    parser.add_argument('--self-test', action='store_true', help='show the failure on a copy with a strap on a track')
    arguments = parser.parse_args()

    def body():
        lef = read_lefs(kit_lefs(os.environ))
        if arguments.self_test:
            return self_test(arguments.def_path, lef, arguments.layers, arguments.every, arguments.phase)
        outcome = measure(arguments.def_path, lef, arguments.layers, arguments.every, arguments.phase)
        outcome.print()
        return outcome.exit_code()

    return run_guarded(CHECK, body)


if __name__ == '__main__':
    sys.exit(main())
