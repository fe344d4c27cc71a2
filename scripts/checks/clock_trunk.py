#!/usr/bin/env python3
# ----------------------------------------------------------------------
# clock_trunk.py : clock trunk wiring on its two layers only
# ----------------------------------------------------------------------
"""Holds the routed trunk of every clock to its trunk layers.

Each clock port's trunk is traced from the clock port through buffers and inverters.
A trunk net is a net of it that drives at least one buffer or inverter,
so the trunk runs from the port to the inputs of the last buffer level.
Registers, macros and clock gates are its leaves: the leaf nets to them,
and the local tree that a clock gate drives, may use any layer.

Rule: every wire, patch and via shape of a trunk net lies on a trunk
layer (or the cut layer between two trunk layers), except pin access.
Pin access is any shape that lies wholly within the outlines of the cells
on the net, or the port's pin, each grown by the access margin. A trunk net
without wiring fails, so the check needs the routed layout."""

import argparse
import os
import sys

from layout_reader import Def, Rect, WireShapes, kit_lefs, read_lefs, read_paths
from outcome import Outcome, judge_self_test, run_guarded, self_test_folder

CHECK = 'clock_trunk'


def is_repeater(macro):
    if macro is None or macro.is_block() or not macro.kind.startswith('CORE'):
        return False
    signals = macro.signal_pins()
    inputs = [pin for pin in signals if pin.direction == 'INPUT']
    outputs = [pin for pin in signals if pin.direction == 'OUTPUT']
    return len(inputs) == 1 and len(outputs) == 1


# ======================================================================
# Tree tracing
# ======================================================================
def trace_tree(design, lef, port):
    pin_nets = {}
    for net in design.nets.values():
        for instance, pin in net.connections:
            if instance != 'PIN':
                pin_nets[(instance, pin)] = net.name
    port_nets = [net.name for net in design.nets.values() if ('PIN', port) in net.connections]
    if not port_nets:
        raise RuntimeError(f'no net on the port {port}')

    tree = []
    trunk = set()
    pending = list(port_nets)
    seen = set(pending)
    while pending:
        name = pending.pop()
        tree.append(name)
        for instance, pin in design.nets[name].connections:
            if instance == 'PIN':
                continue
            component = design.components.get(instance)
            macro = lef.macros.get(component.master) if component else None
            if macro is None or pin not in macro.pins or macro.pins[pin].direction != 'INPUT':
                continue
            if not is_repeater(macro):
                continue
            output = [item.name for item in macro.signal_pins() if item.direction == 'OUTPUT'][0]
            following = pin_nets.get((instance, output))
            # A buffer whose output drives nothing is a dummy load of the tree
            if following is None or len(design.nets[following].connections) < 2:
                continue
            trunk.add(name)
            if following not in seen:
                seen.add(following)
                pending.append(following)
    return tree, trunk


# ======================================================================
# Pin access boxes
# ======================================================================
def access_boxes(design, lef, net, margin):
    boxes = []
    for instance, pin in net.connections:
        if instance == 'PIN':
            for _, rect in design.pins.get(pin, {}).get('shapes', []):
                boxes.append(Rect(rect.x0 - margin, rect.y0 - margin, rect.x1 + margin, rect.y1 + margin))
            continue
        component = design.components[instance]
        macro = lef.macros[component.master]
        width, height = macro.width * design.units, macro.height * design.units
        if component.orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        boxes.append(Rect(component.x - margin, component.y - margin,
                          component.x + width + margin, component.y + height + margin))
    return boxes


# A shape is pin access when the boxes cover it, together along its
# length, as a short hop between two neighbouring cells is
def inside_any(rect, boxes):
    for across, along in ((('x0', 'x1'), ('y0', 'y1')), (('y0', 'y1'), ('x0', 'x1'))):
        low, high = across
        start, end = along
        spans = sorted((getattr(box, start), getattr(box, end)) for box in boxes
                       if getattr(box, low) <= getattr(rect, low) and getattr(rect, high) <= getattr(box, high))
        reach = getattr(rect, start)
        for span_start, span_end in spans:
            if span_start > reach:
                break
            reach = max(reach, span_end)
        if reach >= getattr(rect, end):
            return True
    return False


def allowed_layers(lef, layers):
    allowed = set(layers)
    names = list(lef.layers)
    for lower, upper in zip(layers, layers[1:]):
        if lower in names and upper in names:
            between = names[names.index(lower) + 1:names.index(upper)]
            allowed.update(name for name in between if lef.layers[name].kind == 'CUT')
    return allowed


def measure(def_path, lef, port, layers, margin_um):
    outcome = Outcome(CHECK)
    design = Def(def_path, sections={'COMPONENTS', 'PINS', 'NETS'})
    tree, trunk = trace_tree(design, lef, port)
    if not trunk:
        outcome.fail('trunk nets', f'{len(tree)} nets on {port} and no buffer: no tree was built')
        return outcome

    allowed = allowed_layers(lef, layers)
    margin = margin_um * design.units
    wiring = WireShapes(design, lef)
    trunk_length = 0.0
    offending = []
    unrouted = []
    for name in sorted(trunk):
        net = design.nets[name]
        if not read_paths(net):
            unrouted.append(name)
            continue
        boxes = access_boxes(design, lef, net, margin)
        for kind, layer, rect in wiring.shapes(net):
            if layer in allowed:
                if kind == 'wire':
                    trunk_length += max(rect.x1 - rect.x0, rect.y1 - rect.y0) / design.units
                continue
            if not inside_any(rect, boxes):
                offending.append((name, kind, layer, rect))

    if unrouted:
        outcome.add('routing', f'{len(unrouted)} trunk nets without wiring, such as {unrouted[0]}',
                    'routed', False)
    shown = set()
    for name, kind, layer, rect in offending:
        if name in shown or len(shown) >= 10:
            continue
        shown.add(name)
        count = sum(1 for item in offending if item[0] == name)
        outcome.add(f'net {name}', f'{count} shapes off the trunk layers, first a {kind} on {layer} at '
                    f'({rect.x0 / design.units:.3f}, {rect.y0 / design.units:.3f})',
                    '/'.join(layers), False)
    outcome.counts = {}
    for name, _, _, _ in offending:
        outcome.counts[name] = outcome.counts.get(name, 0) + 1
    outcome.add('trunk nets', f'{len(trunk)} nets, {trunk_length:.0f} um on {"/".join(layers)}, '
                f'{len(offending)} shapes off them', f'only {"/".join(layers)} beyond pin access',
                not offending and not unrouted)
    return outcome


# ======================================================================
# Self-test
# ======================================================================
# A trunk net of the copy gets a 2 um jog on the layer below its lowest
# trunk layer, in the middle of its longest trunk-layer wire
def self_test(def_path, lef, port, layers, margin_um):
    baseline = measure(def_path, lef, port, layers, margin_um)
    design = Def(def_path, sections={'COMPONENTS', 'PINS', 'NETS'})
    _, trunk = trace_tree(design, lef, port)
    wiring = WireShapes(design, lef)
    best = None
    for name in sorted(trunk):
        clean = baseline.counts.get(name, 0) == 0
        for kind, layer, rect in wiring.shapes(design.nets[name]):
            if kind == 'wire' and layer in layers:
                length = max(rect.x1 - rect.x0, rect.y1 - rect.y0)
                if best is None or (clean, length) > (best[0], best[1]):
                    best = (clean, length, name, rect)
    if best is None:
        raise RuntimeError('no routed trunk wire to build the bad copy from')
    _, _, name, rect = best
    names = list(lef.layers)
    below = [item for item in names[:names.index(layers[0])] if lef.layers[item].kind == 'ROUTING'][-1]
    x = int((rect.x0 + rect.x1) / 2)
    y = int((rect.y0 + rect.y1) / 2)
    jog = f' NEW {below} ( {x} {y} ) ( {x + 2 * design.units} * )'

    folder = self_test_folder(CHECK)
    bad_path = os.path.join(folder, 'jog.def')
    inside = False
    with open(def_path) as source, open(bad_path, 'w') as target:
        for line in source:
            words = line.split()
            if line.startswith('NETS'):
                inside = True
            if inside and len(words) > 1 and words[0] == '-' and words[1] == name:
                target.write(line)
                pending = True
                for line in source:
                    if pending and line.strip().startswith(('+ ROUTED', 'NEW')):
                        target.write(line.rstrip('\n') + jog + '\n')
                        pending = False
                        continue
                    target.write(line)
                    if line.rstrip().endswith(';'):
                        break
                continue
            target.write(line)
    bad = measure(bad_path, lef, port, layers, margin_um)
    before, after = baseline.counts.get(name, 0), bad.counts.get(name, 0)
    print(f'{CHECK:<16} self-test  net {name}: {before} shapes off the trunk layers before the jog, {after} after')
    if after <= before:
        bad.lines = [line for line in bad.lines if not line[0].startswith(f'net {name}')]
    return judge_self_test(CHECK, bad, f'net {name}')


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--def', dest='def_path', required=True, help='routed or final DEF')
    parser.add_argument('--clock-ports', nargs='+', required=True, help='ports at the roots of the trees')
    parser.add_argument('--layers', nargs='+', required=True, help='trunk layers, lowest first')
    parser.add_argument('--access-margin', type=float, required=True, help='pin access margin in um')
    parser.add_argument('--self-test', action='store_true', help='show the failure on a copy with a jog')
    arguments = parser.parse_args()

    def body():
        lef = read_lefs(kit_lefs(os.environ))
        if arguments.self_test:
            codes = [self_test(arguments.def_path, lef, port, arguments.layers, arguments.access_margin)
                     for port in arguments.clock_ports]
            return max(codes)
        outcome = Outcome(CHECK)
        for port in arguments.clock_ports:
            single = measure(arguments.def_path, lef, port, arguments.layers, arguments.access_margin)
            if not single.lines:
                single.fail('result', 'the check produced no figure')
            outcome.lines += [(f'{port} {item}', figure, limit, passed)
                              for item, figure, limit, passed in single.lines]
        outcome.print()
        return outcome.exit_code()

    return run_guarded(CHECK, body)


if __name__ == '__main__':
    sys.exit(main())
