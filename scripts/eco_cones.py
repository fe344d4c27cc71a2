#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_cones.py : changed register cones of an ECO netlist
# ----------------------------------------------------------------------

import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
INSTANCE   = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
PIN        = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
PORT       = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# ======================================================================
# Netlist
# ======================================================================
class Netlist:
    def __init__(self, path, outputs):
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(");") + 2:]
        self.inputs = set()
        self.ports_out = set()
        for kind, _, high, low, name in PORT.findall(body):
            bits = [name] if not high else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            if kind == "input":
                self.inputs.update(bits)
            else:
                self.ports_out.update(bits)
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for master, name, pins in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire"):
                continue
            name = plain(name)
            connections = {pin: plain(net) for pin, net in PIN.findall(pins) if net}
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if pin in outputs.get(master, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_register(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))


def outputs_of(outputs, master):
    return outputs.get(master, set())


def lef_outputs(paths):
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and words[1] == "OUTPUT" and macro:
                    outputs.setdefault(macro, set()).add(pin)
    return outputs


# ======================================================================
# Cones
# ======================================================================
# A cone runs back from a register's data pins through combinational
# cells to registers, macros and input ports
def cone(netlist, register, data_pins):
    cells = []
    seen = set()
    stack = [net for pin, net in netlist.cells[register][1].items() if pin in data_pins]
    while stack:
        net = stack.pop()
        if net not in netlist.driver:
            continue
        cell, _ = netlist.driver[net]
        if cell in seen or netlist.is_register(cell):
            continue
        seen.add(cell)
        cells.append(cell)
        master, connections = netlist.cells[cell]
        stack.extend(net for pin, net in connections.items() if (cell, pin) != netlist.driver.get(net))
    return cells


def leaves(netlist, cells):
    found = set()
    inside = set(cells)
    for cell in cells:
        for pin, net in netlist.cells[cell][1].items():
            if netlist.driver.get(net, (None,))[0] in inside:
                continue
            found.add(net)
    return found


def main():
    parser = argparse.ArgumentParser(description="Write the cells of an ECO's changed cones as Tcl lists.")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout-netlist", required=True, help="netlist of the layout that the ECO starts from")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = lef_outputs(args.lef)
    patched = Netlist(args.netlist, outputs)
    layout = Netlist(args.layout_netlist, outputs)

    registers = [name for name in patched.cells if patched.is_register(name)]
    new = [name for name in registers if name not in layout.cells]
    new_set = set(new)
    for name in new:
        if not patched.cells[name][0].startswith("DFFHQN"):
            sys.exit(f"eco_cones: new register {name} is a {patched.cells[name][0]}, which has no scan twin here")
    print(f"eco_cones: {len(registers)} registers, {len(new)} new")

    # Registers whose next state reads a new register
    data_pins = {"D"}
    cones = {name: cone(patched, name, data_pins) for name in registers}
    changed = []
    for name in registers:
        if name in new_set:
            continue
        reads = {patched.driver.get(net, (None,))[0] for net in leaves(patched, cones[name])}
        reads |= {patched.driver.get(patched.cells[name][1].get("D"), (None,))[0]}
        if reads & new_set:
            changed.append(name)
    print(f"eco_cones: {len(changed)} registers read a new one")

    # Every load of a new register lies in a copied cone
    grafted = new + changed
    copied = []
    for name in grafted:
        for cell in cones[name]:
            if cell not in copied:
                copied.append(cell)
    copied_set = set(copied) | set(grafted)
    for name in new:
        output = patched.cells[name][1]["QN"]
        for cell, pin in patched.loads.get(output, []):
            if cell not in copied_set:
                sys.exit(f"eco_cones: {cell}/{pin} reads new register {name} outside the copied cones")

    # Names in the layout
    nets = {}

    def net_reference(net):
        source = patched.driver.get(net)
        if source is None:
            if net in patched.inputs:
                return ["port", net]
            sys.exit(f"eco_cones: net {net} has no driver")
        cell, pin = source
        if cell in copied_set and (cell in new_set or cell not in grafted):
            if net not in nets:
                nets[net] = f"{args.prefix}_n{len(nets)}"
            return ["new", nets[net]]
        if cell not in layout.cells:
            sys.exit(f"eco_cones: leaf {cell} is not in the layout")
        return ["pin", cell, pin]

    # Cells of the start whose every load is a released data pin or another
    # such cell: the sweep after the graft removes them
    released = {(name, "D") for name in changed}
    dead = set()
    work = [layout.cells[name][1]["D"] for name in changed]
    while work:
        net = work.pop()
        source = layout.driver.get(net)
        if source is None or layout.is_register(source[0]) or source[0] in dead:
            continue
        cell = source[0]
        master, pins = layout.cells[cell]
        driven = [net for pin, net in pins.items() if pin in outputs_of(outputs, master)]
        if any(net in layout.inputs or net in layout.ports_out for net in driven):
            continue
        loads = [load for net in driven for load in layout.loads.get(net, [])]
        if all(load in released or load[0] in dead for load in loads):
            dead.add(cell)
            work.extend(net for pin, net in pins.items() if pin not in outputs_of(outputs, master))
    print(f"eco_cones: {len(dead)} start cells left without loads")

    cell_names = {cell: f"{args.prefix}_g{index}" for index, cell in enumerate(copied)}
    connections = []
    for cell in copied:
        master, pins = patched.cells[cell]
        for pin, net in sorted(pins.items()):
            connections.append([cell_names[cell], pin, *net_reference(net)])
    for name in grafted:
        net = patched.cells[name][1]["D"]
        connections.append([name, "D", *net_reference(net)])
    for name in new:
        connections.append([name, "QN", *net_reference(patched.cells[name][1]["QN"])])

    def tcl(item):
        return "{" + " ".join(tcl(part) if isinstance(part, list) else "{" + part + "}" for part in item) + "}"

    with open(args.out, "w") as handle:
        handle.write(f"# Generated by scripts/eco_cones.py from {args.netlist} and {args.layout_netlist}\n")
        handle.write("set graft_new_registers {\n")
        for name in new:
            handle.write(f"    {tcl([name, patched.cells[name][0]])}\n")
        handle.write("}\nset graft_changed_registers {\n")
        for name in changed:
            handle.write(f"    {tcl([name])}\n")
        handle.write("}\nset graft_cells {\n")
        for cell in copied:
            handle.write(f"    {tcl([cell_names[cell], patched.cells[cell][0], cell])}\n")
        handle.write("}\nset graft_nets {\n")
        for net, name in nets.items():
            handle.write(f"    {tcl([name, net])}\n")
        handle.write("}\nset graft_connections {\n")
        for item in connections:
            handle.write(f"    {tcl(item)}\n")
        handle.write("}\n")
    print(f"eco_cones: {len(copied)} cells and {len(nets)} nets to copy, {len(connections)} pins")
    print(f"eco_cones: {len(copied) + len(new)} cells to add and {len(dead)} to remove")


if __name__ == "__main__":
    main()
