#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_breakdown.py : power of a sign-off run by group and gate
# ----------------------------------------------------------------------

import argparse
import glob
import gzip
import itertools
import json
import math
import os
import re
import shutil
import sys
import tempfile
from collections import defaultdict

KIT_LIBRARY_DIR = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
KIT_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
KIT_THRESHOLDS = ("RVT", "LVT", "SLVT")
MACRO_LIBRARIES = ("fakeram_256x128.lib", "fakeram_256x64.lib")

# The earlier accounting added a fixed power to each macro
FIXED_MACRO_MW = {"fakeram_256x128": 4.0, "fakeram_256x64": 2.5}

REPORT_FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                  "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                  "macro_power_mw", "workload_ns")

# Clock pins are evaluated at one input transition, since the run's slews
# are not among its outputs
CLOCK_SLEW_PS = 20.0

# Gate estimates: the cell of the project's gate wrapper, and the wire on
# a gate's output net beside its load pins
GATE_CELL = "ICGx1_ASAP7_75t_R"
GATE_WIRE_FF = 2.0

# A match table bank's gate also opens in the cycle after an insert's
# read, when the write may not follow. The other memories' gate enables
# equal their ce by their logic.
ENABLE_TERMS = [
    (r"u_match_table\.g_bank\[(\d+)\]\.u_ram\.u_macro", r"u_match_table.g_bank[\1].insert_q"),
]

HEADER_INSTANCES = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


def open_text(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# ======================================================================
# Liberty
# ======================================================================

LIBERTY_STATEMENT = re.compile(r"""
    \s*(?:
      (?P<comment>/\*.*?\*/)
    | (?P<close>\})
    | (?P<name>[A-Za-z_][\w.]*)\s*
      (?:
        \(\s*(?P<args>[^()]*?)\s*\)\s*(?P<kind>[{;]?)
      | :[ \t]*(?P<value>"[^"]*"|[^;"{}\n]*?)[ \t]*(?:;|(?=\n))
      )
    )""", re.S | re.X)


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def parse_numbers(text):
    text = text.replace("\\\n", " ").replace("\\", " ")
    numbers = []
    for part in re.findall(r'"([^"]*)"', text):
        for word in part.replace(",", " ").split():
            numbers.append(float(word))
    if not numbers:
        for word in text.replace(",", " ").split():
            numbers.append(float(word))
    return numbers


class Table:
    def __init__(self, template, index_1, index_2, values):
        self.template = template
        self.index_1 = index_1
        self.index_2 = index_2
        self.values = values


class LibertyCell:
    def __init__(self, name, library):
        self.name = name
        self.library = library
        self.pins = {}
        self.sequential = False
        self.clock_gate = False
        self.memory = False
        self.leakage = None
        self.leakage_states = []

    def outputs(self):
        return [pin for pin, data in self.pins.items() if data["direction"] == "output"]

    def inputs(self):
        return [pin for pin, data in self.pins.items() if data["direction"] == "input"]


class Library:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.cap_unit_f = None
        self.time_unit_s = None
        self.leakage_unit_w = None
        self.voltage = None
        self.templates = {}
        self.types = {}
        self.cells = {}

    def energy_j(self, value):
        # Internal power tables hold energy in capacitance unit times volt squared
        return value * self.cap_unit_f

    def slew_index(self, seconds):
        return seconds / self.time_unit_s


UNIT_SCALE = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


def parse_unit(text, base):
    match = re.fullmatch(r"\s*(\d+(?:\.\d+)?)\s*([fpnum]?)" + base + r"\s*", unquote(text), re.I)
    if not match:
        fail(f"unit '{text}' not understood")
    return float(match.group(1)) * UNIT_SCALE[match.group(2).lower()]


def read_liberty(path, keep_cells):
    with open_text(path) as handle:
        text = handle.read()
    # line continuations, kept as line ends for the line numbers
    text = re.sub(r"\\[ \t]*\n", " \n", text)
    library = Library(path)
    stack = []
    cell = None
    pin_names = []
    pin_data = None
    power = None
    table = None
    leakage = None
    position = 0
    while True:
        match = LIBERTY_STATEMENT.match(text, position)
        if not match:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                fail(f"{path} line {line}: statement not understood")
            break
        position = match.end()
        if match.group("comment"):
            continue
        if match.group("close"):
            if not stack:
                line = text.count("\n", 0, position) + 1
                fail(f"{path} line {line}: closing brace without a group")
            kind, _ = stack.pop()
            if kind == "cell":
                cell = None
            elif kind in ("pin", "bus") and len(stack) == 2:
                pin_names = []
                pin_data = None
            elif kind == "internal_power":
                power = None
            elif kind == "leakage_power":
                leakage = None
            elif kind in ("rise_power", "fall_power"):
                table = None
            continue
        name = match.group("name")
        if match.group("value") is not None:
            value = unquote(match.group("value"))
            parent = stack[-1][0] if stack else None
            depth = len(stack)
            if depth == 1 and name == "time_unit":
                library.time_unit_s = parse_unit(value, "s")
            elif depth == 1 and name == "leakage_power_unit":
                library.leakage_unit_w = parse_unit(value, "w")
            elif depth == 1 and name == "nom_voltage":
                library.voltage = float(value)
            elif cell is not None and depth == 2 and name == "cell_leakage_power":
                cell.leakage = float(value)
            elif leakage is not None and parent == "leakage_power" and name in ("value", "when", "related_pg_pin"):
                leakage[name] = value
            elif parent in ("lu_table_template", "power_lut_template") and name.startswith("variable_"):
                library.templates[stack[-1][1]][name] = value
            elif parent == "type" and name in ("bit_from", "bit_to"):
                library.types[stack[-1][1]][name] = int(float(value))
            elif cell is not None and depth == 2 and name == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif pin_data is not None and depth == 3:
                if name in ("direction", "function", "state_function"):
                    pin_data[name] = value
                elif name == "clock":
                    pin_data["clock"] = value == "true"
                elif name == "capacitance":
                    pin_data["capacitance"] = float(value)
                elif name == "bus_type":
                    pin_data["bus_type"] = value
            elif power is not None and parent == "internal_power":
                power[name] = value
            continue
        args = match.group("args")
        if match.group("kind") == "{":
            argument = unquote(args.split(",")[0]) if args else ""
            depth = len(stack)
            stack.append((name, argument))
            if name == "library" and depth == 0:
                library.name = argument
            elif name in ("lu_table_template", "power_lut_template") and depth == 1:
                library.templates[argument] = {}
            elif name == "type" and depth == 1:
                library.types[argument] = {}
            elif name == "cell" and depth == 1:
                cell = LibertyCell(argument, library) if argument in keep_cells else None
                if cell is not None:
                    library.cells[argument] = cell
            elif cell is not None and depth == 2 and name in ("ff", "latch", "ff_bank", "latch_bank"):
                cell.sequential = True
            elif cell is not None and depth == 2 and name == "leakage_power":
                leakage = {}
                cell.leakage_states.append(leakage)
            elif cell is not None and depth == 2 and name == "memory":
                cell.memory = True
            elif cell is not None and depth == 2 and name in ("pin", "bus"):
                pin_names = [unquote(part) for part in args.split(",")]
                pin_data = {"direction": None, "clock": False, "internal": [], "kind": name}
                for pin in pin_names:
                    cell.pins[pin] = pin_data
            elif pin_data is not None and name == "internal_power":
                power = {}
                pin_data["internal"].append(power)
            elif power is not None and name in ("rise_power", "fall_power"):
                table = Table(argument, None, None, None)
                power[name] = table
            continue
        # complex attribute
        if stack and stack[-1][0] == "library" and name == "capacitive_load_unit":
            amount, unit = [part.strip() for part in args.split(",")]
            if unit.lower() not in ("ff", "pf"):
                fail(f"{path}: capacitive_load_unit {unit} not handled")
            library.cap_unit_f = float(amount) * UNIT_SCALE[unit.lower()[0]]
        elif table is not None and name in ("index_1", "index_2", "values"):
            setattr(table, name, parse_numbers(args))
        elif stack and stack[-1][0] in ("lu_table_template", "power_lut_template") and name.startswith("index_"):
            library.templates[stack[-1][1]][name] = parse_numbers(args)
    if stack:
        fail(f"{path}: {len(stack)} groups left open at the end, the file may be cut short")
    if library.cap_unit_f is None or library.time_unit_s is None or library.leakage_unit_w is None:
        fail(f"{path}: capacitive_load_unit, time_unit or leakage_power_unit missing")

    # bus pins become one pin a bit
    for cell in library.cells.values():
        for pin in list(cell.pins):
            data = cell.pins[pin]
            if data["kind"] == "bus":
                bus_type = library.types.get(data.get("bus_type"))
                if not bus_type or "bit_from" not in bus_type or "bit_to" not in bus_type:
                    fail(f"{path}: bus {cell.name}.{pin} has no usable bus_type")
                low = min(bus_type["bit_from"], bus_type["bit_to"])
                high = max(bus_type["bit_from"], bus_type["bit_to"])
                del cell.pins[pin]
                for bit in range(low, high + 1):
                    cell.pins[f"{pin}[{bit}]"] = data
                data["width"] = high - low + 1
        for pin, data in cell.pins.items():
            if data["direction"] not in ("input", "output", "inout", "internal"):
                fail(f"{path}: pin {cell.name}.{pin} has no direction")
    return library


def library_paths(directory, corner):
    paths = []
    for group in KIT_GROUPS:
        for threshold in KIT_THRESHOLDS:
            found = sorted(glob.glob(os.path.join(directory, f"asap7sc7p5t_{group}_{threshold}_{corner}_nldm_*.lib*")))
            if len(found) != 1:
                fail(f"expected one {group} {threshold} {corner} library in {directory}, found {len(found)}")
            paths.append(found[0])
    for name in MACRO_LIBRARIES:
        path = os.path.join(directory, name)
        if not os.path.isfile(path):
            fail(f"missing macro library {path}")
        paths.append(path)
    return paths


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    for i in range(len(axis) - 1):
        if x <= axis[i + 1] or i == len(axis) - 2:
            low, high = axis[i], axis[i + 1]
            weight = (x - low) / (high - low)
            return values[i] + weight * (values[i + 1] - values[i])
    return values[-1]


def table_energy(library, table, slew_s, load_f):
    # Energy in joules, a table of one or two variables
    if table.values is None:
        fail(f"{library.path}: power table without values")
    values = table.values
    template = library.templates.get(table.template)
    if table.index_1 is None and template is not None and "index_1" in template:
        # indices left to the template
        table.index_1 = template["index_1"]
        table.index_2 = template.get("index_2") if "variable_2" in template else None
    if table.index_1 is None:
        if len(values) != 1:
            fail(f"{library.path}: scalar power table with {len(values)} values")
        return library.energy_j(values[0])
    if template is None:
        fail(f"{library.path}: power template {table.template} not defined")
    expected = len(table.index_1) * (len(table.index_2) if table.index_2 else 1)
    if len(values) != expected:
        fail(f"{library.path}: power table with {len(values)} values for {expected} indices")

    def coordinate(variable):
        if "transition" in variable:
            return library.slew_index(slew_s)
        if "capacitance" in variable:
            return load_f / library.cap_unit_f
        fail(f"{library.path}: power variable {variable} not handled")

    first = coordinate(template["variable_1"])
    if table.index_2 is None:
        return library.energy_j(interpolate(table.index_1, values, first))
    second = coordinate(template["variable_2"])
    columns = len(table.index_2)
    rows = [interpolate(table.index_2, values[r * columns:(r + 1) * columns], second)
            for r in range(len(table.index_1))]
    return library.energy_j(interpolate(table.index_1, rows, first))


# Boolean "when" conditions, with the pins taken as independent
def condition_probability(expression, duty):
    if not expression:
        return 1.0
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    python = expression.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    python = python.replace("+", " or ").replace("|", " or ")
    if "^" in python or "'" in python:
        fail(f"condition '{expression}' not handled")
    code = compile(python.strip(), "<when>", "eval")
    total = 0.0
    for bits in itertools.product((False, True), repeat=len(names)):
        state = dict(zip(names, bits))
        weight = 1.0
        for name, bit in state.items():
            if name not in duty:
                fail(f"condition '{expression}' names pin {name} without activity")
            weight *= duty[name] if bit else 1.0 - duty[name]
        if weight and eval(code, {}, state):
            total += weight
    return total


def pin_energy(cell, pin, duty, slew_s, load_f=0.0, related=None):
    # Mean energy of one transition of the pin, over every supply pin's group
    energy = 0.0
    for power in cell.pins[pin]["internal"]:
        related_pin = power.get("related_pin")
        if related is None and related_pin not in (None, pin):
            continue
        if related is not None and related_pin != related:
            continue
        probability = condition_probability(power.get("when"), duty)
        if probability == 0.0:
            continue
        parts = [table_energy(cell.library, power[kind], slew_s, load_f)
                 for kind in ("rise_power", "fall_power") if kind in power]
        if not parts:
            continue
        energy += probability * sum(parts) / 2.0
    return energy


# ======================================================================
# Netlist
# ======================================================================

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{},;.:=])|(\S)")


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.nets = set()
        self.buses = {}
        self.cells = {}
        self.pins = {}


def read_netlist(path):
    with open_text(path) as handle:
        text = handle.read()
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        if match.group(6):
            line = text.count("\n", 0, match.start()) + 1
            fail(f"{path} line {line}: character '{match.group(6)}' not understood")
        if match.group(1) is not None:
            tokens.append(("id", match.group(1)))
        elif match.group(2) is not None:
            tokens.append(("id", match.group(2)))
        elif match.group(3) is not None:
            tokens.append(("const", match.group(3)))
        elif match.group(4) is not None:
            tokens.append(("num", match.group(4)))
        else:
            tokens.append(("sym", match.group(5)))
    del text
    netlist = Netlist()
    count = len(tokens)
    index = 0

    def expect(symbol):
        nonlocal index
        if index >= count or tokens[index] != ("sym", symbol):
            found = tokens[index][1] if index < count else "end of file"
            fail(f"{path}: expected '{symbol}' at token {index}, found '{found}'")
        index += 1

    def identifier():
        nonlocal index
        if index >= count or tokens[index][0] != "id":
            found = tokens[index][1] if index < count else "end of file"
            fail(f"{path}: expected a name at token {index}, found '{found}'")
        index += 1
        return tokens[index - 1][1]

    def reference():
        # one net, a bit of a bus, a constant, or a whole bus
        nonlocal index
        kind, value = tokens[index]
        if kind == "const":
            index += 1
            return [None]
        name = identifier()
        if index < count and tokens[index] == ("sym", "["):
            index += 1
            if tokens[index][0] != "num":
                fail(f"{path}: bit select of {name} is not a number")
            bit = tokens[index][1]
            index += 1
            expect("]")
            return [f"{name}[{bit}]"]
        if name in netlist.buses:
            high, low = netlist.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    if identifier() != "module":
        fail(f"{path}: does not begin with a module")
    netlist.module = identifier()
    expect("(")
    while tokens[index] != ("sym", ")"):
        identifier()
        if tokens[index] == ("sym", ","):
            index += 1
    expect(")")
    expect(";")
    while True:
        if index >= count:
            fail(f"{path}: no endmodule, the file may be cut short")
        word = identifier()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            bus = None
            if tokens[index] == ("sym", "["):
                index += 1
                high = int(tokens[index][1])
                index += 1
                expect(":")
                low = int(tokens[index][1])
                index += 1
                expect("]")
                bus = (high, low)
            while True:
                name = identifier()
                if bus:
                    netlist.buses[name] = bus
                    names = [f"{name}[{bit}]" for bit in range(min(bus), max(bus) + 1)]
                else:
                    names = [name]
                netlist.nets.update(names)
                if word != "wire":
                    for net in names:
                        netlist.ports[net] = word
                if tokens[index] == ("sym", ","):
                    index += 1
                    continue
                break
            expect(";")
            continue
        if word == "assign":
            fail(f"{path}: assign statements are not handled")
        cell = word
        instance = identifier()
        if instance in netlist.cells:
            fail(f"{path}: instance {instance} defined twice")
        expect("(")
        connections = {}
        while tokens[index] != ("sym", ")"):
            expect(".")
            pin = identifier()
            expect("(")
            nets = []
            if tokens[index] == ("sym", "{"):
                index += 1
                while tokens[index] != ("sym", "}"):
                    nets.extend(reference())
                    if tokens[index] == ("sym", ","):
                        index += 1
                expect("}")
            elif tokens[index] != ("sym", ")"):
                nets = reference()
            expect(")")
            connections[pin] = nets
            if tokens[index] == ("sym", ","):
                index += 1
        expect(")")
        expect(";")
        netlist.cells[instance] = cell
        if connections:
            netlist.pins[instance] = connections
    if index != count:
        fail(f"{path}: text after endmodule")
    return netlist


def expand_pins(netlist, libraries_by_cell):
    # Instance pins, bit by bit, named as the Liberty names them
    pins = {}
    for instance, connections in netlist.pins.items():
        cell = libraries_by_cell.get(netlist.cells[instance])
        if cell is None:
            fail(f"cell {netlist.cells[instance]} of {instance} is in no Liberty file")
        expanded = {}
        for pin, nets in connections.items():
            if pin in cell.pins:
                if len(nets) != 1:
                    fail(f"{instance}.{pin} connects {len(nets)} nets")
                expanded[pin] = nets[0]
                continue
            width = len(nets)
            names = [f"{pin}[{bit}]" for bit in range(width - 1, -1, -1)]
            if any(name not in cell.pins for name in names):
                fail(f"{instance}: pin {pin} is not a pin of {cell.name}")
            for name, net in zip(names, nets):
                expanded[name] = net
        pins[instance] = expanded
    return pins


# ======================================================================
# Sign-off outputs
# ======================================================================

def read_report(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    with open(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            fail(f"{path}: not JSON ({error})")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{path}: no figures")
    for key in REPORT_FIGURES:
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path}: figure {key} missing")
    return report


def read_instances(path):
    rows = {}
    with open_text(path) as handle:
        text = handle.read()
    if not text.endswith("\n"):
        fail(f"{path}: the last line has no newline, the file may be cut short")
    lines = text.split("\n")[:-1]
    if not lines or lines[0] != HEADER_INSTANCES:
        fail(f"{path}: header is not '{HEADER_INSTANCES}'")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path} line {number}: {len(fields)} fields, 6 expected")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            fail(f"{path} line {number}: a power field is not a number")
        # Liberty internal power tables may hold negative values, so a cell's
        # internal power may fall a little below 0; the others may not
        if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
            fail(f"{path} line {number}: a power field is not finite")
        if min(switching, leakage) < 0.0 or internal < -1e-12:
            fail(f"{path} line {number}: a power field is negative")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * total:
            fail(f"{path} line {number}: total is not the sum of its parts")
        if fields[0] in rows:
            fail(f"{path} line {number}: instance {fields[0]} listed twice")
        rows[fields[0]] = (fields[1], internal, switching, leakage)
    return rows


ACTIVITY_LINE = re.compile(r'set "::so::activity\(((?:[^"\\]|\\.)+)\)" \{(\S+) (\S+)\}')


def read_activity(path):
    activity = {}
    with open_text(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    else:
        fail(f"{path}: the last line has no newline, the file may be cut short")
    number = 0
    for number, line in enumerate(lines, start=1):
        match = ACTIVITY_LINE.fullmatch(line)
        if match:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                density, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                fail(f"{path} line {number}: activity values are not numbers")
            if density < 0.0 or not 0.0 <= duty <= 1.0:
                fail(f"{path} line {number}: activity out of range")
            activity[name] = (density, duty)
            continue
        if line == "" or line.startswith("foreach "):
            break
        fail(f"{path} line {number}: line not understood")
    # The closing loop applies the table to every pin and port
    trailer = "\n".join(lines[number - 1:])
    if "sta::set_power_pin_activity" not in trailer or trailer.count("{") != trailer.count("}"):
        fail(f"{path}: the closing loop is missing or cut short")
    if not activity:
        fail(f"{path}: no activity lines")
    return activity


# ======================================================================
# Analysis
# ======================================================================

def is_buffer_or_inverter(cell):
    outputs = cell.outputs()
    inputs = cell.inputs()
    if len(outputs) != 1 or len(inputs) != 1 or cell.sequential or cell.clock_gate:
        return None
    function = (cell.pins[outputs[0]].get("function") or "").replace(" ", "")
    if function in (inputs[0], f"({inputs[0]})"):
        return "buffer"
    if function in (f"!{inputs[0]}", f"(!{inputs[0]})", f"{inputs[0]}'"):
        return "inverter"
    return None


def strip_register(name):
    # Register name without its bit index and the synthesis cell suffix
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def gate_family(name):
    return re.sub(r"\[\d+\]", "[*]", name)


class Design:
    pass


def build(folder, netlist_path, liberty):
    design = Design()
    design.report = read_report(os.path.join(folder, "report.json"))
    design.instances = read_instances(os.path.join(folder, "power", "instances.tsv"))
    design.activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    design.netlist = read_netlist(netlist_path)
    used = set(design.netlist.cells.values()) | {GATE_CELL}
    design.cells = {}
    for path in liberty:
        library = read_liberty(path, used)
        for name, cell in library.cells.items():
            if name in design.cells:
                fail(f"cell {name} is defined in {design.cells[name].library.path} and {path}")
            design.cells[name] = cell
    missing = sorted(used - set(design.cells))
    physical = [name for name in missing if re.match(r"(FILLER|TAPCELL|DECAP)", name)]
    if set(missing) - set(physical):
        fail(f"cells in no Liberty file: {', '.join(sorted(set(missing) - set(physical))[:10])}")
    design.pins = expand_pins(design.netlist, design.cells)

    # every leaf instance has a power row, and no row is left over
    netlist_names = set(design.netlist.cells)
    power_names = set(design.instances)
    if netlist_names != power_names:
        only_netlist = sorted(netlist_names - power_names)
        only_power = sorted(power_names - netlist_names)
        fail(f"instances.tsv and the netlist differ: {len(only_netlist)} instances without a power row "
             f"(first {only_netlist[:3]}), {len(only_power)} rows without an instance (first {only_power[:3]})")
    for name, row in design.instances.items():
        if row[0] != design.netlist.cells[name]:
            fail(f"{name} is {row[0]} in instances.tsv and {design.netlist.cells[name]} in the netlist")

    # nets: driver and loads
    drivers = {}
    loads = defaultdict(list)
    for net, direction in design.netlist.ports.items():
        if direction == "input":
            drivers[net] = ("port", net)
        else:
            loads[net].append(("port", net))
    for instance, pins in design.pins.items():
        cell = design.cells[design.netlist.cells[instance]]
        for pin, net in pins.items():
            if net is None:
                continue
            direction = cell.pins[pin]["direction"]
            if direction == "output":
                if net in drivers:
                    fail(f"net {net} has two drivers, {drivers[net]} and {instance}.{pin}")
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    design.drivers = drivers
    design.loads = loads

    clk = design.activity.get("clk_core")
    if clk is None or clk[0] <= 0.0:
        fail("activity has no clk_core toggle rate")
    design.clock_density = clk[0]
    design.cycle_rate = clk[0] / 2.0
    design.workload_s = design.report["figures"]["workload_ns"] * 1e-9
    return design


def duty_of(design, instance, pin):
    key = f"{instance}.{pin}"
    if key not in design.activity:
        fail(f"no activity for {key}")
    return design.activity[key]


def reaches_clock_pin(design, net):
    # Through buffers and inverters alone
    seen = set()
    frontier = [net]
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design.loads.get(net, []):
            if instance == "port":
                continue
            cell = design.cells[design.netlist.cells[instance]]
            if cell.pins[pin].get("clock"):
                return True
            if is_buffer_or_inverter(cell):
                frontier.append(design.pins[instance][cell.outputs()[0]])
    return False


def trace_clock_network(design):
    # Forward from the clock ports through buffers, inverters and gates
    clock_ports = [net for net, direction in sorted(design.netlist.ports.items())
                   if direction == "input" and reaches_clock_pin(design, net)]
    network = {}
    root_of_net = {}
    gate_of_net = {}
    sinks = []
    frontier = [(net, net, None) for net in clock_ports]
    while frontier:
        net, root, gate = frontier.pop()
        if net in root_of_net:
            continue
        root_of_net[net] = root
        gate_of_net[net] = gate
        for instance, pin in design.loads.get(net, []):
            if instance == "port":
                continue
            cell = design.cells[design.netlist.cells[instance]]
            data = cell.pins[pin]
            if cell.clock_gate and data.get("clock"):
                network[instance] = "gate"
                output = [p for p in cell.outputs()][0]
                frontier.append((design.pins[instance][output], root, instance))
            elif is_buffer_or_inverter(cell) and not cell.sequential:
                network[instance] = is_buffer_or_inverter(cell)
                output = cell.outputs()[0]
                frontier.append((design.pins[instance][output], root, gate))
            elif data.get("clock"):
                sinks.append((instance, pin, net))
            else:
                fail(f"clock net {net} reaches {instance}.{pin}, a pin that is not a clock pin")
    design.clock_ports = clock_ports
    design.network = network
    design.root_of_net = root_of_net
    design.gate_of_net = gate_of_net
    design.sinks = sinks


def classify(design):
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    group_of = {}
    for instance, (cell_name, internal, switching, leakage) in design.instances.items():
        cell = design.cells.get(cell_name)
        if cell is None:
            if internal or switching or leakage:
                fail(f"{instance} ({cell_name}) has power but no Liberty cell")
            continue
        if cell.memory or cell_name.startswith("fakeram"):
            group = "SRAMs"
        elif instance in design.network:
            group = "Clock network"
        elif cell.sequential:
            group = "Registers"
        else:
            group = "Logic"
        group_of[instance] = group
        entry = groups[group]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
    design.groups = groups
    design.group_of = group_of


def flop_clock_power(design, instance, cell, clock_pin):
    # Internal power of the clock pin, states weighted by the pins' duty
    duty = {}
    for pin, data in cell.pins.items():
        if data["direction"] in ("input", "output") and pin in design.pins[instance]:
            duty[pin] = duty_of(design, instance, pin)[1]
    density = duty_of(design, instance, clock_pin)[0]
    energy = pin_energy(cell, clock_pin, duty, CLOCK_SLEW_PS * 1e-12)
    return energy * density, energy


def leaf_share(design, net):
    # The clock net's switching power shared out over its loads
    driver = design.drivers.get(net)
    if driver is None or driver[0] == "port":
        return 0.0
    loads = len(design.loads.get(net, []))
    return design.instances[driver[0]][2] / max(loads, 1)


def registers(design):
    flops = []
    for instance, pin, net in design.sinks:
        cell = design.cells[design.netlist.cells[instance]]
        if not cell.sequential or cell.memory:
            continue
        power, energy = flop_clock_power(design, instance, cell, pin)
        output = [p for p in cell.outputs() if p in design.pins[instance]]
        toggles = sum(duty_of(design, instance, p)[0] for p in output[:1])
        flops.append({
            "instance": instance,
            "cell": cell,
            "gate": design.gate_of_net[net],
            "root": design.root_of_net[net],
            "clock_density": duty_of(design, instance, pin)[0],
            "clock_power": power,
            "clock_energy": energy,
            "leaf_power": leaf_share(design, net),
            "q_toggles": toggles,
            "internal": design.instances[instance][1],
        })
    return flops


def original_gate(name, flat_names):
    base = re.sub(r"_split_\d+$", "", name)
    match = re.match(r"clone_\d+_(.*)$", base)
    if match:
        flat = match.group(1)
        if flat not in flat_names:
            fail(f"clock gate {name} is a copy of no gate in the netlist")
        return flat_names[flat]
    return base


# ======================================================================
# Tables
# ======================================================================

def rst_table(headers, rows, align=None):
    columns = len(headers)
    if not rows:
        rows = [["None"] + [""] * (columns - 1)]
    text_rows = [[str(cell) for cell in row] for row in rows]
    widths = [max([len(headers[c])] + [len(row[c]) for row in text_rows]) for c in range(columns)]
    align = align or ["l"] + ["r"] * (columns - 1)
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        parts = [cell.rjust(widths[c]) if align[c] == "r" else cell.ljust(widths[c])
                 for c, cell in enumerate(cells)]
        return "  ".join(parts).rstrip()

    return "\n".join([rule, line(headers), rule] + [line(row) for row in text_rows] + [rule])


def mw(value_w, digits=2):
    return f"{value_w * 1e3:,.{digits}f}"


def uw(value_w, digits=1):
    return f"{value_w * 1e6:,.{digits}f}"


def literal(name):
    return f"``{name}``"


def table_groups(design, out):
    figures = design.report["figures"]
    order = ["Clock network", "Registers", "Logic", "SRAMs"]
    rows = []
    total = [0, 0.0, 0.0, 0.0]
    for group in order:
        count, internal, switching, leakage = design.groups.get(group, [0, 0.0, 0.0, 0.0])
        dynamic = internal + switching
        rows.append([group, f"{count:,}", mw(internal), mw(switching), mw(dynamic), mw(leakage),
                     mw(dynamic + leakage)])
        total = [total[0] + count, total[1] + internal, total[2] + switching, total[3] + leakage]
    rows.append(["Total", f"{total[0]:,}", mw(total[1]), mw(total[2]), mw(total[1] + total[2]), mw(total[3]),
                 mw(sum(total[1:]))])
    out.append("Table a. Power by group in the workload, in mW")
    out.append("")
    out.append(rst_table(["Group", "Cells", "Internal", "Switching", "Dynamic", "Leakage", "Total"], rows))
    out.append("")
    out.append("* Clock network: the buffers, inverters and clock gates from the clock ports to the clock "
               "pins. Registers: the other sequential cells. SRAMs: the macros, by their Liberty power. "
               "Leakage is also given for every group in its own column.")
    out.append("")

    counts = defaultdict(int)
    for cell in design.netlist.cells.values():
        if cell in FIXED_MACRO_MW:
            counts[cell] += 1
    fixed_mw = sum(FIXED_MACRO_MW[cell] * count for cell, count in counts.items())
    compare = [
        ("power_mw", sum(total[1:])),
        ("internal_power_mw", total[1]),
        ("switching_power_mw", total[2]),
        ("leakage_power_mw", total[3]),
        ("clock_power_mw", sum(design.groups["Clock network"][1:])),
        ("sequential_power_mw", sum(design.groups["Registers"][1:])),
        ("combinational_power_mw", sum(design.groups["Logic"][1:])),
        ("macro_power_mw", sum(design.groups["SRAMs"][1:])),
    ]
    rows = []
    notes = []
    for key, value_w in compare:
        difference = figures[key] - value_w * 1e3
        rows.append([key, f"{figures[key]:,.2f}", mw(value_w), f"{difference:+,.2f}"])
        if abs(difference) >= 0.005:
            if abs(difference - fixed_mw) < 0.01:
                parts = ", ".join(f"{counts[cell]} x {FIXED_MACRO_MW[cell]} mW" for cell in sorted(counts))
                notes.append(f"{literal(key)} exceeds the table by {difference:.2f} mW, the fixed macro power "
                             f"of the earlier accounting ({parts}).")
            else:
                notes.append(f"{literal(key)} differs from the table by {difference:+.3f} mW.")
    out.append("Table a2. The groups against the figures of ``report.json``, in mW")
    out.append("")
    out.append(rst_table(["Figure", "Report", "Table a", "Difference"], rows))
    out.append("")
    for note in notes or ["Every figure equals the table to within 0.005 mW."]:
        out.append(f"* {note}")
    out.append("")


def macro_data(design):
    macros = []
    for instance in sorted(name for name, cell in design.netlist.cells.items() if cell.startswith("fakeram")):
        cell_name = design.netlist.cells[instance]
        cell = design.cells[cell_name]
        clock_pin = clock_pin_of(cell)
        density = duty_of(design, instance, clock_pin)[0]
        energy = pin_energy(cell, clock_pin, {}, CLOCK_SLEW_PS * 1e-12)
        clock_w = energy * density
        _, internal, switching, leakage = design.instances[instance]
        other = internal - clock_w
        if other < -1e-9:
            fail(f"{instance}: clock pin power {clock_w} W exceeds its internal power {internal} W")
        ce_net = design.pins[instance].get("ce_in")
        ce_density, ce_duty = duty_of(design, instance, "ce_in")
        driver = design.drivers.get(ce_net)
        if driver is None:
            fail(f"{instance}: ce_in net {ce_net} has no driver")
        if driver[0] != "port" and abs(duty_of(design, driver[0], driver[1])[1] - ce_duty) > 1e-4:
            fail(f"{instance}: ce_in and its driver {driver[0]} have different duty")

        # input nets that reach this macro alone, charged to their drivers
        input_nets = 0.0
        for pin, net in design.pins[instance].items():
            if net is None or cell.pins[pin]["direction"] != "input" or pin == clock_pin:
                continue
            source = design.drivers.get(net)
            if source and source[0] != "port" and all(load[0] == instance for load in design.loads[net]):
                input_nets += design.instances[source[0]][2]

        clock_net = design.pins[instance][clock_pin]
        leaf = design.drivers.get(clock_net)
        leaf_w = (0.0, 0.0, 0.0)
        leaf_cell = None
        if leaf and leaf[0] != "port" and design.network.get(leaf[0]) == "buffer":
            row = design.instances[leaf[0]]
            leaf_w = (row[1], row[2], row[3])
            leaf_cell = design.cells[row[0]]
        macros.append({
            "instance": instance, "cell": cell_name, "energy": energy, "density": density,
            "clock_w": clock_w, "other": other, "switching": switching, "leakage": leakage,
            "ce_net": ce_net, "ce_duty": ce_duty, "we_duty": duty_of(design, instance, "we_in")[1],
            "edges": density * design.workload_s, "input_nets": input_nets,
            "leaf": leaf[0] if leaf else None, "leaf_w": leaf_w, "leaf_cell": leaf_cell,
            "memory": instance.split(".")[0],
        })
    if not macros:
        fail("the netlist has no SRAM macros")
    return macros


def table_sram_pins(design, out):
    by_type = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for macro in design.macros:
        entry = by_type[macro["cell"]]
        entry[0] += 1
        entry[1] = macro["energy"]
        entry[2] += macro["clock_w"]
        entry[3] += macro["other"]
        entry[4] += macro["switching"]
        entry[5] += macro["leakage"]
        entry[6] += macro["input_nets"]
    rows = []
    total = [0, 0.0, 0.0, 0.0, 0.0, 0.0]
    for cell_name in sorted(by_type):
        count, energy, clock_w, other, switching, leakage, input_nets = by_type[cell_name]
        rows.append([cell_name, str(count), f"{energy * 1e12:.3f}", mw(clock_w, 3), mw(other, 3), mw(switching, 3),
                     mw(leakage, 3), mw(clock_w + other + switching + leakage, 3), mw(input_nets, 3)])
        total = [total[0] + count, total[1] + clock_w, total[2] + other, total[3] + switching,
                 total[4] + leakage, total[5] + input_nets]
    rows.append(["Total", str(total[0]), "", mw(total[1], 3), mw(total[2], 3), mw(total[3], 3), mw(total[4], 3),
                 mw(sum(total[1:5]), 3), mw(total[5], 3)])
    out.append("Table b. SRAM power by pin, in mW")
    out.append("")
    out.append(rst_table(["Macro", "Count", "Clock pJ", "Clock pin", "Other pins", "Read data",
                          "Leakage", "Total", "Input nets"], rows))
    out.append("")
    out.append(f"* Clock pJ: the Liberty energy of one ``clk`` transition, rising or falling. Clock pin: that "
               f"energy times the pin's transitions ({design.clock_density:.6g} a second), whatever ``ce_in`` is.")
    out.append("* Other pins: the rest of the macros' internal power (``ce_in``, ``we_in``, ``addr_in``, "
               "``wd_in``). Read data: the switching power of the ``rd_out`` nets, which the macro drives.")
    out.append("* Input nets: the switching power of the nets that reach a macro input alone. It is charged "
               "to their drivers, in the registers and logic of table a, and is not part of the total.")
    out.append("")


def table_access(design, out):
    rows = []
    for macro in design.macros:
        rows.append([literal(macro["instance"]), macro["cell"].replace("fakeram_", ""), literal(macro["ce_net"]),
                     f"{macro['ce_duty']:.4f}", f"{macro['we_duty']:.4f}", f"{macro['edges']:,.0f}",
                     mw(macro["clock_w"], 3), mw(macro["clock_w"] * macro["ce_duty"], 3)])
    rows.append(["Total", "", "", "", "", "",
                 mw(sum(m["clock_w"] for m in design.macros), 3),
                 mw(sum(m["clock_w"] * m["ce_duty"] for m in design.macros), 3)])
    out.append("Table c. Access duty and clock edges of each macro")
    out.append("")
    out.append(rst_table(["Macro", "Size", "ce net", "ce duty", "we duty", "Clock edges", "Clock pin mW",
                          "At ce duty mW"], rows, ["l", "l", "l", "r", "r", "r", "r", "r"]))
    out.append("")
    out.append(f"* ce net: the netlist's name of the net at ``ce_in``. ce duty and we duty: the fraction of "
               f"time that ``ce_in`` and ``we_in`` are high, which is the fraction of cycles, since both "
               f"change only after a clock edge. Clock edges: the ``clk`` transitions in the workload of "
               f"{design.workload_s * 1e9:,.1f} ns ({design.workload_s * design.cycle_rate:,.0f} cycles).")
    out.append("")


def table_gates(design, out):
    flat_names = {}
    for instance, kind in design.network.items():
        if kind == "gate" and not instance.startswith("clone_"):
            base = re.sub(r"_split_\d+$", "", instance)
            flat_names[re.sub(r"[.\[\]]", "_", base)] = base
    families = defaultdict(lambda: {"rtl": set(), "cells": 0, "flops": 0, "duty": 0.0,
                                    "clock": 0.0, "leaf": 0.0, "gate_w": 0.0})
    gate_cells = [instance for instance, kind in design.network.items() if kind == "gate"]
    for gate in gate_cells:
        original = original_gate(gate, flat_names)
        entry = families[gate_family(original)]
        entry["rtl"].add(original)
        entry["cells"] += 1
        entry["gate_w"] += sum(design.instances[gate][1:])
    ungated = defaultdict(list)
    for flop in design.flops:
        if flop["gate"] is None:
            ungated[flop["root"]].append(flop)
            continue
        entry = families[gate_family(original_gate(flop["gate"], flat_names))]
        entry["flops"] += 1
        entry["duty"] += duty_of(design, flop["gate"], "ENA")[1]
        entry["clock"] += flop["clock_power"]
        entry["leaf"] += flop["leaf_power"]
    design.ungated = ungated
    gated_flops = sum(entry["flops"] for entry in families.values())
    design.flops_per_gate_cell = gated_flops / max(len(gate_cells), 1)

    rows = []
    for family in sorted(families, key=lambda name: (-families[name]["flops"], name)):
        entry = families[family]
        duty = entry["duty"] / entry["flops"] if entry["flops"] else 0.0
        rows.append([literal(family), str(len(entry["rtl"])), str(entry["cells"]), f"{entry['flops']:,}",
                     f"{duty:.3f}", mw(entry["clock"], 3), mw(entry["leaf"], 3), mw(entry["gate_w"], 3)])
    rows.append(["Gated, total", str(sum(len(e["rtl"]) for e in families.values())), f"{len(gate_cells):,}",
                 f"{gated_flops:,}", "", mw(sum(e["clock"] for e in families.values()), 3),
                 mw(sum(e["leaf"] for e in families.values()), 3),
                 mw(sum(e["gate_w"] for e in families.values()), 3)])
    for root in sorted(ungated):
        group = ungated[root]
        rows.append([f"Ungated, {literal(root)}", "", "", f"{len(group):,}", "1.000",
                     mw(sum(f["clock_power"] for f in group), 3), mw(sum(f["leaf_power"] for f in group), 3), ""])
    out.append("Table d1. Registers by clock gate, generate indices shown as ``[*]``")
    out.append("")
    out.append(rst_table(["Clock gate", "Gates", "ICG cells", "Flops", "Enable duty", "Clock pins mW",
                          "Leaf nets mW", "ICG cells mW"], rows))
    out.append("")
    out.append(f"* Gates: the RTL's gates of the family. ICG cells: those gates with the copies and splits "
               f"that the tree builder made, {len(gate_cells):,} cells for {gated_flops:,} flops "
               f"({design.flops_per_gate_cell:.1f} flops a cell). Enable duty: the fraction of time that the "
               f"``ENA`` pin of the gate that clocks each flop is high, a mean over the flops.")
    out.append(f"* Clock pins: the Liberty internal power of each flop's clock pin at {CLOCK_SLEW_PS:.0f} ps, "
               f"its states weighted by the duty of the flop's pins, at the pin's transitions. Leaf nets: the "
               f"switching power of the clock net at each flop, shared out equally over the net's loads. "
               f"ICG cells: the gates' own power, from ``instances.tsv``.")
    out.append("")


def gate_cost(design, flops, enable_duty):
    # ICG cells for the flops, by the Liberty of the gate cell
    gate_cell = design.cells[GATE_CELL]
    cells = max(1, math.ceil(len(flops) / design.flops_per_gate_cell))
    clock_pin = clock_pin_of(gate_cell)
    output = gate_cell.outputs()[0]
    duty = {clock_pin: 0.5, "ENA": enable_duty, "SE": 0.0, output: 0.5 * enable_duty}
    slew = CLOCK_SLEW_PS * 1e-12
    pin_cap = sum(flop["cell"].pins[clock_pin_of(flop["cell"])].get("capacitance", 0.0)
                  * flop["cell"].library.cap_unit_f for flop in flops)
    load = pin_cap / cells + GATE_WIRE_FF * 1e-15
    density = design.clock_density
    clock_w = pin_energy(gate_cell, clock_pin, duty, slew) * density
    output_w = pin_energy(gate_cell, output, duty, slew, load, related=clock_pin) * density * enable_duty
    leakage = cell_leakage(gate_cell, duty)
    upstream = 0.5 * gate_cell.pins[clock_pin]["capacitance"] * gate_cell.library.cap_unit_f \
        * design.supply_v ** 2 * density
    return cells, cells * (clock_w + output_w + leakage + upstream)


def table_ungated(design, out):
    registers = defaultdict(list)
    for root, group in design.ungated.items():
        for flop in group:
            registers[(root, strip_register(flop["instance"]))].append(flop)
    families = defaultdict(lambda: {"copies": 0, "flops": 0, "low": 0.0, "high": 0.0, "clock": 0.0,
                                    "leaf": 0.0, "cost": 0.0, "gain": 0.0, "cells": 0})
    for (root, register), flops in registers.items():
        rates = [flop["q_toggles"] / design.cycle_rate for flop in flops]
        high = min(1.0, sum(rates))
        cells, cost = gate_cost(design, flops, high)
        saved = sum(flop["clock_power"] + flop["leaf_power"] for flop in flops) * (1.0 - high)
        entry = families[(root, gate_family(register))]
        entry["copies"] += 1
        entry["flops"] += len(flops)
        entry["low"] = max(entry["low"], max(rates))
        entry["high"] = max(entry["high"], high)
        entry["clock"] += sum(flop["clock_power"] for flop in flops)
        entry["leaf"] += sum(flop["leaf_power"] for flop in flops)
        entry["cells"] += cells
        entry["cost"] += cost
        entry["gain"] += saved - cost
    design.families = families
    rare = sorted((key for key in families if families[key]["high"] <= design.rare),
                  key=lambda key: (-families[key]["flops"], key))
    rest = sorted((key for key in families if families[key]["high"] > design.rare),
                  key=lambda key: (-families[key]["flops"], key))
    shown = rare[:design.rows]

    def row(label, keys, detail=True):
        entries = [families[key] for key in keys]
        flops = sum(e["flops"] for e in entries)
        copies = sum(e["copies"] for e in entries)
        if detail:
            entry = entries[0]
            return [label, str(copies), f"{flops:,}", f"{entry['low']:.3f}", f"{entry['high']:.3f}",
                    uw(entry["clock"]), uw(entry["leaf"]), str(entry["cells"]), uw(entry["cost"]),
                    f"{entry['gain'] * 1e6:+,.1f}"]
        return [label, f"{copies:,}", f"{flops:,}", "", "", uw(sum(e["clock"] for e in entries)),
                uw(sum(e["leaf"] for e in entries)), f"{sum(e['cells'] for e in entries):,}",
                uw(sum(e["cost"] for e in entries)), f"{sum(e['gain'] for e in entries) * 1e6:+,.1f}"]

    rows = [row(literal(key[1]), [key]) for key in shown]
    left = rare[design.rows:]
    if left:
        rows.append(row(f"{len(left)} other rare families", left, False))
    rows.append(row(f"Rare families ({len(rare)}), total", rare, False))
    rows.append(row(f"Other families ({len(rest)}), total", rest, False))
    rows.append(row(f"All ungated ({len(families)}), total", rare + rest, False))
    out.append(f"Table d2. Ungated registers by RTL name, generate and array indices shown as ``[*]``; "
               f"the families that change in at most {design.rare:.2f} of cycles, widest first; power in uW")
    out.append("")
    out.append(rst_table(["Register", "Copies", "Flops", "Change low", "Change high", "Clock pins",
                          "Leaf nets", "ICG cells", "Gate cost", "Gain"], rows))
    out.append("")
    out.append("* Copies: the registers of the family (generate copies and array entries), each a "
               "candidate for a gate of its own. Change low: the highest toggle rate of one bit's Q, in "
               "toggles a cycle. Change high: the sum of the bits' rates, at most 1, taken for each copy and "
               "the highest copy shown. A copy changes value in a fraction of cycles between the two, so "
               "the high figure bounds the duty of a gate that opens only when the value changes.")
    out.append(f"* Gate cost: {GATE_CELL} cells, one for each {design.flops_per_gate_cell:.1f} flops as in "
               f"table d1, each with its clock pin at every edge, its output at the change-high duty, its "
               f"leakage, and its clock pin's load on the net above it. Gain: the flops' clock pins and leaf "
               f"nets times one minus the change-high duty, less the cost, summed over the copies.")
    out.append("")

    # by module
    modules = defaultdict(list)
    for key in rare:
        modules[key[1].split(".")[0]].append(key)
    def unit_row(label, keys):
        return [label, str(len(keys)), f"{sum(families[k]['flops'] for k in keys):,}",
                mw(sum(families[k]["clock"] + families[k]["leaf"] for k in keys), 3),
                mw(sum(families[k]["cost"] for k in keys), 3),
                mw(sum(families[k]["gain"] for k in keys), 3)]

    rows = []
    small = []
    for module in sorted(modules, key=lambda name: -sum(families[k]["gain"] for k in modules[name])):
        keys = modules[module]
        if sum(families[k]["gain"] for k in keys) < 0.01e-3:
            small.append(module)
            continue
        rows.append(unit_row(literal(module), keys))
    if small:
        rows.append(unit_row(f"{len(small)} other units, under 0.01 mW each",
                             [k for module in small for k in modules[module]]))
    if rare:
        rows.append(unit_row("Total", rare))
    out.append(f"Table d3. Ungated families that change in at most {design.rare:.2f} of cycles, by unit, in mW")
    out.append("")
    out.append(rst_table(["Unit", "Families", "Flops", "Clock pins and leaf nets", "Gate cost", "Gain"], rows))
    out.append("")


def table_prediction(design, out):
    gate_cell = design.cells[GATE_CELL]
    clock_pin = clock_pin_of(gate_cell)
    output = gate_cell.outputs()[0]
    slew = CLOCK_SLEW_PS * 1e-12
    density = design.clock_density
    supply = design.supply_v
    memories = defaultdict(list)
    for macro in design.macros:
        memories[macro["memory"]].append(macro)
    rows = []
    totals = defaultdict(float)
    for memory in sorted(memories):
        macros = memories[memory]
        extra = 0.0
        now = {"pins": 0.0, "leaf": 0.0}
        low = {"pins": 0.0, "leaf": 0.0, "gate": 0.0}
        high = {"pins": 0.0, "leaf": 0.0, "gate": 0.0}
        for macro in macros:
            if macro["leaf_cell"] is None:
                fail(f"{macro['instance']}: the clock pin is not driven by a leaf buffer of the tree")
            term = enable_term(design, macro)
            extra += term
            leaf_dynamic = macro["leaf_w"][0] + macro["leaf_w"][1]
            now["pins"] += macro["clock_w"]
            now["leaf"] += leaf_dynamic + macro["leaf_w"][2]
            buffer_pin = macro["leaf_cell"].pins[macro["leaf_cell"].inputs()[0]]["capacitance"] \
                * macro["leaf_cell"].library.cap_unit_f
            load = buffer_pin + GATE_WIRE_FF * 1e-15
            for bound, duty in ((low, macro["ce_duty"]), (high, min(1.0, macro["ce_duty"] + term))):
                pins = {clock_pin: 0.5, "ENA": duty, "SE": 0.0, output: 0.5 * duty}
                bound["pins"] += macro["clock_w"] * duty
                bound["leaf"] += leaf_dynamic * duty + macro["leaf_w"][2]
                upstream = 0.5 * (gate_cell.pins[clock_pin]["capacitance"] * gate_cell.library.cap_unit_f
                                  - buffer_pin) * supply ** 2 * density
                bound["gate"] += (pin_energy(gate_cell, clock_pin, pins, slew) * density
                                  + pin_energy(gate_cell, output, pins, slew, load, related=clock_pin)
                                  * density * duty
                                  + cell_leakage(gate_cell, pins) + upstream)
        duty = sum(m["ce_duty"] for m in macros) / len(macros)
        rows.append([literal(memory), str(len(macros)), f"{duty:.4f}", f"{extra / len(macros):.4f}",
                     mw(now["pins"], 3), mw(now["leaf"], 3), mw(low["pins"], 3) + " to " + mw(high["pins"], 3),
                     mw(low["leaf"], 3) + " to " + mw(high["leaf"], 3),
                     mw(low["gate"], 3) + " to " + mw(high["gate"], 3)])
        for name, value in (("now_pins", now["pins"]), ("now_leaf", now["leaf"]), ("low_pins", low["pins"]),
                            ("high_pins", high["pins"]), ("low_leaf", low["leaf"]), ("high_leaf", high["leaf"]),
                            ("low_gate", low["gate"]), ("high_gate", high["gate"])):
            totals[name] += value
    rows.append(["Total", str(len(design.macros)), "", "", mw(totals["now_pins"], 3), mw(totals["now_leaf"], 3),
                 mw(totals["low_pins"], 3) + " to " + mw(totals["high_pins"], 3),
                 mw(totals["low_leaf"], 3) + " to " + mw(totals["high_leaf"], 3),
                 mw(totals["low_gate"], 3) + " to " + mw(totals["high_gate"], 3)])
    design.prediction = totals
    out.append("Table e. SRAM clock branches now and with a gate at each macro, in mW")
    out.append("")
    out.append(rst_table(["Memory", "Macros", "ce duty", "Added duty", "Clock pins now", "Leaf buffers now",
                          "Clock pins gated", "Leaf buffers gated", "Gates"], rows))
    out.append("")
    out.append(f"* Gated figures run from the gate open at the ce duty to the gate open at the ce duty plus "
               f"the added duty, the most that the enable's terms beyond ce can add (a match table bank's "
               f"``insert_q``; the other enables equal ce). Leaf "
               f"buffers: the buffer at each macro's clock pin, its internal and output net power from "
               f"``instances.tsv`` scaled by the gate's duty, its leakage kept. Gates: one {GATE_CELL} a "
               f"macro by its Liberty, clock pin at every edge, output at the gate's duty into the buffer's "
               f"pin and {GATE_WIRE_FF:.0f} fF of wire, leakage, and the change of pin load on the net above.")
    now = totals["now_pins"] + totals["now_leaf"]
    low = totals["low_pins"] + totals["low_leaf"] + totals["low_gate"]
    high = totals["high_pins"] + totals["high_leaf"] + totals["high_gate"]
    total = sum(sum(entry[1:]) for entry in design.groups.values())
    out.append(f"* Block: {mw(total)} mW by table a, less {mw(now - high)} to {mw(now - low)} mW, gives "
               f"{mw(total - now + low)} to {mw(total - now + high)} mW.")
    out.append("")


def enable_term(design, macro):
    # Duty that the gate's enable may add over ce, by its extra registers
    for pattern, register in ENABLE_TERMS:
        match = re.fullmatch(pattern, macro["instance"])
        if match:
            name = match.expand(register)
            flops = [f for f in design.flops if strip_register(f["instance"]) == name]
            if len(flops) != 1:
                fail(f"enable term {name} of {macro['instance']}: {len(flops)} flops found")
            flop = flops[0]
            outputs = [p for p in flop["cell"].outputs() if p in design.pins[flop["instance"]]]
            high = duty_of(design, flop["instance"], outputs[0])[1]
            return 1.0 - high if outputs[0].endswith("N") else high
    return 0.0


def report_text(design, command):
    out = [f".. Generated by {command}", ".. Run the command again to refresh these tables; do not edit them.", ""]
    design.flops = registers(design)
    design.macros = macro_data(design)
    table_groups(design, out)
    table_sram_pins(design, out)
    table_access(design, out)
    table_gates(design, out)
    table_ungated(design, out)
    table_prediction(design, out)
    return "\n".join(out)


def clock_pin_of(cell):
    pins = [pin for pin, data in cell.pins.items() if data.get("clock") and data["direction"] == "input"]
    if len(pins) != 1:
        fail(f"{cell.name} has {len(pins)} clock pins")
    return pins[0]


def cell_leakage(cell, duty):
    # State leakage weighted by the pins' duty, else the cell's figure
    states = [state for state in cell.leakage_states if "when" in state and "value" in state]
    names = {name for state in states for name in re.findall(r"[A-Za-z_]\w*", state["when"])}
    if states and names <= set(duty):
        # each supply pin's states, weighted and normalized, since pins
        # taken as independent give weight to states that cannot occur
        total = 0.0
        for supply in sorted({state.get("related_pg_pin", "") for state in states}):
            own = [state for state in states if state.get("related_pg_pin", "") == supply]
            weights = [condition_probability(state["when"], duty) for state in own]
            if sum(weights) > 0.0:
                total += sum(w * float(state["value"]) for w, state in zip(weights, own)) / sum(weights)
        return total * cell.library.leakage_unit_w
    if cell.leakage is not None:
        return cell.leakage * cell.library.leakage_unit_w
    plain = [float(state["value"]) for state in cell.leakage_states if "when" not in state and "value" in state]
    if plain:
        return sum(plain) * cell.library.leakage_unit_w
    fail(f"{cell.name} has no leakage in its Liberty file")



# ======================================================================
# Self-test
# ======================================================================

SELF_TEST_CELLS = """library (self_test_cells) {
  time_unit : "1ps";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1, ff);
  nom_voltage : 0.7;
  power_lut_template (energy_in) {
    variable_1 : input_transition_time;
    index_1 ("10, 40");
  }
  power_lut_template (energy_out) {
    variable_1 : input_transition_time;
    variable_2 : total_output_net_capacitance;
    index_1 ("10, 40");
    index_2 ("1, 10");
  }
  cell (BUF_TEST) {
    cell_leakage_power : 100;
    pin (A) { direction : input; capacitance : 0.5; }
    pin (Y) { direction : output; function : "A"; }
  }
  cell (AND_TEST) {
    cell_leakage_power : 80;
    pin (A) { direction : input; capacitance : 0.4; }
    pin (B) { direction : input; capacitance : 0.4; }
    pin (Y) { direction : output; function : "(A * B)"; }
  }
  cell (DFF_TEST) {
    cell_leakage_power : 200;
    ff (IQ, IQN) { clocked_on : "CLK"; next_state : "D"; }
    pin (CLK) {
      direction : input;
      clock : true;
      capacitance : 0.5;
      internal_power () {
        when : "D";
        rise_power (energy_in) { values ("0.4, 0.5"); }
        fall_power (energy_in) { values ("0.6, 0.7"); }
      }
      internal_power () {
        when : "!D";
        rise_power (energy_in) { values ("0.2, 0.3"); }
        fall_power (energy_in) { values ("0.2, 0.3"); }
      }
    }
    pin (D) { direction : input; capacitance : 0.5; }
    pin (QN) { direction : output; function : "IQN"; }
  }
  cell (ICGx1_ASAP7_75t_R) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    leakage_power () { value : 300; when : "ENA"; related_pg_pin : VDD; }
    leakage_power () { value : 200; when : "!ENA"; related_pg_pin : VDD; }
    pin (CLK) {
      direction : input;
      clock : true;
      capacitance : 2.0;
      internal_power () {
        rise_power (energy_in) { values ("0.2, 0.2"); }
        fall_power (energy_in) { values ("0.2, 0.2"); }
      }
    }
    pin (ENA) { direction : input; capacitance : 0.5; }
    pin (SE) { direction : input; capacitance : 0.5; }
    pin (GCLK) {
      direction : output;
      state_function : "CLK & IQ";
      internal_power () {
        related_pin : "CLK";
        rise_power (energy_out) { values ("0.1, 0.2", \
                                          "0.3, 0.4"); }
        fall_power (energy_out) { values ("0.1, 0.2", "0.3, 0.4"); }
      }
    }
  }
}
"""

SELF_TEST_MACRO = """library (fakeram_test) {
  time_unit : "1ns";
  leakage_power_unit : "1uW";
  capacitive_load_unit (1,pf);
  nom_voltage : 0.7;
  type (rd_type) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }
  power_lut_template (clock_energy) {
    variable_1 : input_transition_time;
    index_1 ("0.009, 0.227");
  }
  cell (fakeram_test) {
    memory () { type : ram; address_width : 1; word_width : 2; }
    cell_leakage_power : 10;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.025;
      internal_power () {
        rise_power (clock_energy) { values ("1.0, 1.0"); }
        fall_power (clock_energy) { values ("1.0, 1.0"); }
      }
    }
    pin (ce_in) { direction : input; capacitance : 0.005; }
    pin (we_in) { direction : input; capacitance : 0.005; }
    bus (rd_out) { bus_type : rd_type; direction : output; }
  }
}
"""

SELF_TEST_NETLIST = """module top (clk_core, data_in, data_out);
 input clk_core;
 input data_in;
 output data_out;
 wire n_root;
 wire n_gated;
 wire n_sram;
 wire n_first;
 wire n_enable;
 wire n_held;
 wire [1:0] n_read;
 BUF_TEST root_buffer (.A(clk_core), .Y(n_root));
 ICGx1_ASAP7_75t_R \\u_unit.u_gate.u_icg  (.CLK(n_root), .ENA(n_enable), .SE(data_in), .GCLK(n_gated));
 DFF_TEST \\u_unit.count[0]$_DFF_P_  (.CLK(n_root), .D(data_in), .QN(n_first));
 DFF_TEST \\u_unit.count[1]$_DFF_P_  (.CLK(n_root), .D(n_first), .QN(n_enable));
 DFF_TEST \\u_unit.held[0]$_DFFE_PP_  (.CLK(n_gated), .D(n_first), .QN(n_held));
 AND_TEST and_out (.A(n_held), .B(n_enable), .Y(data_out));
 BUF_TEST clock_sram_buffer_0 (.A(n_root), .Y(n_sram));
 fakeram_test \\u_mem.u_ram.u_macro  (.clk(n_sram), .ce_in(n_first), .we_in(n_enable), .rd_out({n_read[1], n_read[0]}));
 FILLER_TEST fill_0 ();
endmodule
"""

# instance, cell, group, internal, switching, leakage (W)
SELF_TEST_ROWS = [
    ("root_buffer", "BUF_TEST", "clock", 2.0e-6, 3.0e-6, 1.0e-10),
    ("u_unit.u_gate.u_icg", "ICGx1_ASAP7_75t_R", "clock", 1.0e-6, 0.5e-6, 2.0e-10),
    ("clock_sram_buffer_0", "BUF_TEST", "clock", 1.5e-6, 2.0e-6, 1.0e-10),
    ("u_unit.count[0]$_DFF_P_", "DFF_TEST", "sequential", 1.4e-6, 0.1e-6, 2.0e-10),
    ("u_unit.count[1]$_DFF_P_", "DFF_TEST", "sequential", 1.4e-6, 0.1e-6, 2.0e-10),
    ("u_unit.held[0]$_DFFE_PP_", "DFF_TEST", "sequential", 0.2e-6, 0.0, 2.0e-10),
    ("and_out", "AND_TEST", "combinational", 0.1e-6, 0.2e-6, 0.8e-10),
    ("u_mem.u_ram.u_macro", "fakeram_test", "macro", 2.9e-3, 1.0e-6, 1.0e-5),
    ("fill_0", "FILLER_TEST", "combinational", 0.0, 0.0, 0.0),
]

SELF_TEST_ACTIVITY = {
    "clk_core": (2.8e9, 0.5), "data_in": (1.4e8, 0.5), "data_out": (1.0e7, 0.1),
    "root_buffer.A": (2.8e9, 0.5), "root_buffer.Y": (2.8e9, 0.5),
    "u_unit.u_gate.u_icg.CLK": (2.8e9, 0.5), "u_unit.u_gate.u_icg.ENA": (1.4e8, 0.25),
    "u_unit.u_gate.u_icg.SE": (1.4e8, 0.5), "u_unit.u_gate.u_icg.GCLK": (7.0e8, 0.125),
    "u_unit.count[0]$_DFF_P_.CLK": (2.8e9, 0.5), "u_unit.count[0]$_DFF_P_.D": (1.4e8, 0.5),
    "u_unit.count[0]$_DFF_P_.QN": (1.4e8, 0.5),
    "u_unit.count[1]$_DFF_P_.CLK": (2.8e9, 0.5), "u_unit.count[1]$_DFF_P_.D": (1.4e8, 0.5),
    "u_unit.count[1]$_DFF_P_.QN": (1.4e8, 0.75),
    "u_unit.held[0]$_DFFE_PP_.CLK": (7.0e8, 0.125), "u_unit.held[0]$_DFFE_PP_.D": (1.4e8, 0.5),
    "u_unit.held[0]$_DFFE_PP_.QN": (1.0e7, 0.5),
    "and_out.A": (1.0e7, 0.5), "and_out.B": (1.4e8, 0.75), "and_out.Y": (1.0e7, 0.1),
    "clock_sram_buffer_0.A": (2.8e9, 0.5), "clock_sram_buffer_0.Y": (2.8e9, 0.5),
    "u_mem.u_ram.u_macro.clk": (2.8e9, 0.5), "u_mem.u_ram.u_macro.ce_in": (1.4e8, 0.5),
    "u_mem.u_ram.u_macro.we_in": (1.4e8, 0.75),
    "u_mem.u_ram.u_macro.rd_out[0]": (1.0e6, 0.5), "u_mem.u_ram.u_macro.rd_out[1]": (1.0e6, 0.5),
}


def write_self_test(folder):
    cells = os.path.join(folder, "cells.lib")
    macro = os.path.join(folder, "fakeram_test.lib")
    netlist = os.path.join(folder, "final.v")
    for path, text in ((cells, SELF_TEST_CELLS), (macro, SELF_TEST_MACRO), (netlist, SELF_TEST_NETLIST)):
        with open(path, "w") as handle:
            handle.write(text)
    signoff = os.path.join(folder, "signoff")
    os.makedirs(os.path.join(signoff, "power"))
    os.makedirs(os.path.join(signoff, "activity"))
    with open(os.path.join(signoff, "power", "instances.tsv"), "w") as handle:
        handle.write(HEADER_INSTANCES + "\n")
        for name, cell, _, internal, switching, leakage in SELF_TEST_ROWS:
            handle.write(f"{name}\t{cell}\t{internal!r}\t{switching!r}\t{leakage!r}\t"
                         f"{internal + switching + leakage!r}\n")
    with open(os.path.join(signoff, "activity", "activity.tcl"), "w") as handle:
        for name, (density, duty) in SELF_TEST_ACTIVITY.items():
            escaped = re.sub(r"([\[\]$])", r"\\\1", name)
            handle.write(f'set "::so::activity({escaped})" {{{density:g} {duty:g}}}\n')
        handle.write("foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {\n"
                     "    foreach object $objects {\n"
                     "        $setter $object\n"
                     "    }\n"
                     "}\n")
    figures = defaultdict(float)
    for _, _, group, internal, switching, leakage in SELF_TEST_ROWS:
        total = (internal + switching + leakage) * 1e3
        figures[f"{group}_power_mw"] += total
        figures["power_mw"] += total
        figures["internal_power_mw"] += internal * 1e3
        figures["switching_power_mw"] += switching * 1e3
        figures["leakage_power_mw"] += leakage * 1e3
    figures["workload_ns"] = 1000.0
    with open(os.path.join(signoff, "report.json"), "w") as handle:
        json.dump({"figures": dict(figures)}, handle)
    return signoff, netlist, [cells, macro]


def self_test():
    # A small design that must pass, and damaged copies that must fail
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        signoff, netlist, liberty = write_self_test(folder)
        try:
            text = analyse(signoff, netlist, liberty, 0.25, 10, "self-test")
            # macro clock pin 1 pJ at 2.8e9 a second; two ungated flops of
            # 0.383 fJ a transition; count changes in 0.2 of cycles
            expected = ["Every figure equals the table", "fakeram_test      1     1.000      2.800",
                        "``u_unit.u_gate.u_icg``      1          1      1        0.250",
                        "``u_unit.count``                1      2       0.100        0.200         2.1",
                        "Table e.", "``u_mem``       1   0.5000"]
            missing = [item for item in expected if item not in text]
            if missing:
                print(f"self-test: FAIL good inputs: output lacks {missing}")
                failures += 1
            else:
                print("self-test: pass  good inputs give every table")
        except InputError as error:
            print(f"self-test: FAIL good inputs: {error}")
            failures += 1

        instances = os.path.join(signoff, "power", "instances.tsv")
        activity = os.path.join(signoff, "activity", "activity.tcl")
        report = os.path.join(signoff, "report.json")

        def cut_mid_line(path):
            with open(path) as handle:
                text = handle.read()
            with open(path, "w") as handle:
                handle.write(text[:len(text) - 25])

        def drop_last_line(path):
            with open(path) as handle:
                lines = handle.readlines()
            with open(path, "w") as handle:
                handle.writelines(lines[:-1])

        def garble_activity(path):
            with open(path) as handle:
                lines = handle.readlines()
            lines[3] = lines[3].replace("{", "(")
            with open(path, "w") as handle:
                handle.writelines(lines)

        def drop_figure(path):
            with open(path) as handle:
                data = json.load(handle)
            del data["figures"]["macro_power_mw"]
            with open(path, "w") as handle:
                json.dump(data, handle)

        def remove(path):
            os.remove(path)

        cases = [
            ("instances.tsv cut inside a line", instances, cut_mid_line, "cut short"),
            ("instances.tsv without its last line", instances, drop_last_line, "differ"),
            ("activity.tcl with a line changed", activity, garble_activity, "not understood"),
            ("activity.tcl missing", activity, remove, "missing input"),
            ("report.json without a figure", report, drop_figure, "macro_power_mw"),
            ("Liberty file cut short", liberty[0], cut_mid_line, "cells.lib"),
            ("netlist cut short", netlist, cut_mid_line, "final.v"),
        ]
        for label, path, damage, message in cases:
            keep = path + ".keep"
            shutil.copy(path, keep)
            damage(path)
            try:
                analyse(signoff, netlist, liberty, 0.1, 10, "self-test")
                print(f"self-test: FAIL {label}: accepted")
                failures += 1
            except InputError as error:
                if message in str(error):
                    print(f"self-test: pass  {label}: {error}")
                else:
                    print(f"self-test: FAIL {label}: wrong message: {error}")
                    failures += 1
            shutil.move(keep, path)
    print(f"self-test: {'FAIL' if failures else 'PASS'}, {failures} failures")
    return 1 if failures else 0


def analyse(signoff, netlist, liberty, rare, rows, command):
    design = build(signoff, netlist, liberty)
    design.rare = rare
    design.rows = rows
    design.supply_v = design.cells[GATE_CELL].library.voltage
    if not design.supply_v:
        fail(f"the Liberty file of {GATE_CELL} gives no nom_voltage")
    trace_clock_network(design)
    classify(design)
    return report_text(design, command)


def main():
    parser = argparse.ArgumentParser(description="power of a sign-off run by group, SRAM pin and clock gate")
    parser.add_argument("--signoff", help="sign-off output folder (report.json, power/, activity/)")
    parser.add_argument("--netlist", help="final netlist of the layout")
    parser.add_argument("--library-dir", default=KIT_LIBRARY_DIR)
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--rare", type=float, default=0.1, help="change fraction below which a register is listed first")
    parser.add_argument("--rows", type=int, default=25, help="rows of ungated register families")
    parser.add_argument("--self-test", action="store_true", help="run on a small built-in design and damaged copies")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.signoff or not args.netlist:
        parser.error("--signoff and --netlist are required")
    command = "scripts/power_breakdown.py " + " ".join(sys.argv[1:])
    try:
        liberty = library_paths(args.library_dir, args.corner)
        print(analyse(args.signoff, args.netlist, liberty, args.rare, args.rows, command))
    except InputError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
