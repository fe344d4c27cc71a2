#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py : placed layout against the floorplan and scan targets
# ----------------------------------------------------------------------

import argparse
import os
import re
import shutil
import sys
import tempfile
from collections import defaultdict

# Outline targets of the specification
DIE_AREA_RANGE = (73100, 74400)
DIE_ASPECT = 1.6


# ======================================================================
# Settings
# ======================================================================
def read_settings(path):
    settings = {}
    pattern = re.compile(r"^export\s+(\w+)\s*[:?]?=\s*(.*)$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


# ======================================================================
# LEF views
# ======================================================================
class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.is_block = False
        self.pins = {}
        self.pin_edges = set()


def read_lef(path, masters):
    master = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = Master(words[1])
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and words[1] == "BLOCK":
                master.is_block = True
            elif words[0] == "SIZE":
                master.width = float(words[1])
                master.height = float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                master.pins[pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                master.pins[pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                master.pins[pin]["use"] = words[1]
            elif words[0] == "RECT" and pin and master.is_block \
                    and master.pins[pin]["use"] == "SIGNAL":
                x0, x1 = float(words[1]), float(words[3])
                if x0 <= 0.001:
                    master.pin_edges.add("west")
                if x1 >= master.width - 0.001:
                    master.pin_edges.add("east")
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    master = None


def signal_pins(master):
    return [name for name, pin in master.pins.items() if pin["use"] in ("SIGNAL", "CLOCK")]


# ======================================================================
# DEF
# ======================================================================
class Layout:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.rows = []
        self.tracks = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.shapes = []
        self.signal_shapes = []
        self.vias = {}


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)\s*(\S+)?\s*\)")


def statements(handle):
    buffer = []
    for line in handle:
        # Section ends carry no semicolon
        if not buffer and line.startswith("END "):
            yield line.strip()
            continue
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


def route_shapes(text, default_widths, shapes, special):
    # Segments of one ROUTED or NEW clause: layer, width (special only),
    # points, and an optional via at the last point
    for clause in re.split(r"\+ ROUTED |\bNEW ", text)[1:]:
        words = clause.split()
        if not words:
            continue
        layer = words[0]
        width = None
        if special and len(words) > 1 and re.fullmatch(r"\d+", words[1]):
            width = int(words[1])
        if width is None:
            width = default_widths.get(layer, 0)
        points = []
        last_x = last_y = None
        for match in POINT.finditer(clause):
            x = last_x if match.group(1) == "*" else int(match.group(1))
            y = last_y if match.group(2) == "*" else int(match.group(2))
            points.append((x, y))
            last_x, last_y = x, y
        tail = clause[clause.rfind(")") + 1:].split() if ")" in clause else []
        via = None
        for word in tail:
            if word not in ("+", ";") and not word.startswith("SHAPE") and word.isidentifier():
                via = word
                break
        if len(points) >= 2:
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            half = width // 2
            shapes.append((layer, min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half))
        if via and points:
            shapes.append(("VIA", via, points[-1][0], points[-1][1]))
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", clause)
        if rect and points:
            x, y = points[-1]
            x0, y0, x1, y1 = (int(value) for value in rect.groups())
            shapes.append((layer, x + x0, y + y0, x + x1, y + y1))


def read_def(path, default_widths):
    layout = Layout()
    section = None
    with open(path) as handle:
        for text in statements(handle):
            words = text.split()
            if not words:
                continue
            head = words[0]
            if head == "END" and len(words) > 1 and words[1] in (
                    "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS"):
                section = None
                continue
            if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS") and section is None:
                section = head
                continue
            if section is None:
                if head == "UNITS":
                    layout.units = int(words[3])
                elif head == "DIEAREA":
                    values = [int(v) for v in re.findall(r"-?\d+", text)]
                    layout.die = (values[0], values[1], values[2], values[3])
                elif head == "ROW":
                    x, y = int(words[3]), int(words[4])
                    count, step = int(words[7]), int(words[11])
                    layout.rows.append((x, y, x + count * step))
                elif head == "TRACKS":
                    layout.tracks.append((words[1], int(words[2]), int(words[4]), int(words[6]),
                                          words[words.index("LAYER") + 1]))
                continue
            if head != "-":
                continue
            name = words[1]
            if section == "COMPONENTS":
                placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if placed:
                    layout.components[name] = (words[2], int(placed.group(2)), int(placed.group(3)),
                                               placed.group(4))
                else:
                    layout.components[name] = (words[2], None, None, None)
            elif section == "PINS":
                layer = re.search(r"\+ LAYER (\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                placed = re.search(r"\+ (PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                direction = re.search(r"\+ DIRECTION (\S+)", text)
                use = re.search(r"\+ USE (\S+)", text)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                box = None
                if layer and placed:
                    x, y = int(placed.group(2)), int(placed.group(3))
                    box = (x + int(layer.group(2)), y + int(layer.group(3)),
                           x + int(layer.group(4)), y + int(layer.group(5)))
                layout.pins[name] = (layer.group(1) if layer else None, box,
                                     direction.group(1) if direction else "INPUT")
                if layer:
                    layout.shapes.append(("PIN", layer.group(1), name))
            elif section == "NETS":
                connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
                layout.nets[name] = connections
                route_shapes(text, default_widths, layout.signal_shapes, special=False)
            elif section == "SPECIALNETS":
                route_shapes(text, default_widths, layout.shapes, special=True)
            elif section == "VIAS":
                rects = re.findall(r"\+ RECT (\S+) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                layout.vias[name] = [(layer, int(a), int(b), int(c), int(d)) for layer, a, b, c, d in rects]
    return layout


def read_lef_vias(path):
    vias = {}
    name = None
    layer = None
    scale = 1000
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) >= 2 and not line.startswith(" "):
                name = words[1]
                vias[name] = []
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT":
                values = [round(float(v) * scale) for v in words[1:5]]
                vias[name].append((layer, *values))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return vias


# ======================================================================
# Checks
# ======================================================================
class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            self.failures += 1


def core_box(layout):
    x0 = min(row[0] for row in layout.rows)
    y0 = min(row[1] for row in layout.rows)
    x1 = max(row[2] for row in layout.rows)
    row_height = sorted({row[1] for row in layout.rows})
    pitch = row_height[1] - row_height[0] if len(row_height) > 1 else 0
    y1 = max(row[1] for row in layout.rows) + pitch
    return x0, y0, x1, y1


def placed_box(layout, masters, name):
    master_name, x, y, orient = layout.components[name]
    master = masters[master_name]
    width = round(master.width * layout.units)
    height = round(master.height * layout.units)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def check_outline(report, layout, masters, settings):
    # Frozen die, its shape and its area
    die_x0, die_y0, die_x1, die_y1 = layout.die
    die_width = (die_x1 - die_x0) / layout.units
    die_height = (die_y1 - die_y0) / layout.units
    wanted_width = float(settings["DIE_WIDTH"])
    wanted_height = float(settings["DIE_HEIGHT"])
    report.result("die_outline", abs(die_width - wanted_width) < 1e-3 and abs(die_height - wanted_height) < 1e-3,
                  f"{die_width:.3f} x {die_height:.3f} um, frozen at {wanted_width:.3f} x {wanted_height:.3f}")
    die_area = die_width * die_height
    report.result("die_area", DIE_AREA_RANGE[0] <= die_area <= DIE_AREA_RANGE[1],
                  f"{die_area:.0f} um2, {DIE_AREA_RANGE[0]} to {DIE_AREA_RANGE[1]}")
    aspect = die_width / die_height
    report.result("aspect_ratio", abs(aspect / DIE_ASPECT - 1.0) <= 0.005,
                  f"die {aspect:.4f} east-west over north-south, target {DIE_ASPECT} +- 0.5 %")

    # Frozen design's utilization of the core, and the placed one
    x0, y0, x1, y1 = core_box(layout)
    core_area = (x1 - x0) * (y1 - y0) / layout.units ** 2
    target = float(settings["CORE_UTILIZATION"])
    frozen = float(settings["FROZEN_AREA"]) / core_area
    report.result("utilization", abs(frozen - target) <= 0.005,
                  f"{frozen:.4f} of the core of {core_area:.0f} um2 by the frozen design's "
                  f"{float(settings['FROZEN_AREA']):.0f} um2, target {target}")
    used = 0.0
    for master_name, x, y, orient in layout.components.values():
        master = masters[master_name]
        if master_name.startswith(("FILLER", "DECAP")):
            continue
        used += master.width * master.height
    placed = used / core_area
    # The tree, hold and repair cells come after placement
    report.result("placed_utilization", target - 0.06 <= placed <= target + 0.01,
                  f"{placed:.3f} of the core after placement")


def macro_names(layout, masters):
    return [name for name, (master, *_rest) in layout.components.items() if masters[master].is_block]


def check_macros(report, layout, masters, settings):
    core = core_box(layout)
    names = macro_names(layout, masters)
    boxes = {name: placed_box(layout, masters, name) for name in names}
    channel = round(float(settings["MACRO_CHANNEL"]) * layout.units * 0.6)
    tier_gap = round(float(settings["MACRO_TIER_GAP"]) * layout.units)
    problems = []
    for name in names:
        master_name, x, y, orient = layout.components[name]
        master = masters[master_name]
        box = boxes[name]
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            problems.append(f"{name} outside the core")
        if box[1] != core[1] and not any(other[3] <= box[1] <= other[3] + tier_gap and other[0] == box[0]
                                         for other in boxes.values()):
            problems.append(f"{name} neither on the south edge nor on another macro")
        flipped = orient in ("FN", "S")
        edges = {"west": "east", "east": "west"} if flipped else {"west": "west", "east": "east"}
        for edge in master.pin_edges:
            side = edges[edge]
            if side == "west":
                channel_box = (box[0] - channel, box[1], box[0], box[3])
            else:
                channel_box = (box[2], box[1], box[2] + channel, box[3])
            blocked = channel_box[0] < core[0] or channel_box[2] > core[2]
            for other, other_box in boxes.items():
                if other != name and other_box[0] < channel_box[2] and other_box[2] > channel_box[0] \
                        and other_box[1] < channel_box[3] and other_box[3] > channel_box[1]:
                    blocked = True
            if blocked:
                problems.append(f"{name} ({orient}) has its pins on the {side} edge against no channel")
    report.result("macro_orientation", not problems and len(names) == 18,
                  f"{len(names)} macros" + ("; " + "; ".join(problems[:4]) if problems else
                                            ", every pin edge faces a logic channel"))

    halo = round(float(settings["MACRO_HALO"]) * layout.units)
    intruders = []
    for name, (master_name, x, y, orient) in layout.components.items():
        if masters[master_name].is_block or x is None:
            continue
        cell = placed_box(layout, masters, name)
        for macro, box in boxes.items():
            if cell[0] < box[2] + halo and cell[2] > box[0] - halo \
                    and cell[1] < box[3] + halo and cell[3] > box[1] - halo:
                intruders.append(name)
                break
    report.result("macro_keepout", not intruders,
                  f"{len(intruders)} cells within {settings['MACRO_HALO']} um of a macro"
                  + (f", such as {intruders[0]}" if intruders else ""))


def check_padding(report, layout, masters, settings):
    site = 54
    sites = int(settings["PAD_SITES"])
    minimum = int(settings["PAD_PIN_COUNT"])
    by_row = defaultdict(list)
    for name, (master_name, x, y, orient) in layout.components.items():
        master = masters[master_name]
        if master.is_block or x is None or master_name.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        box = placed_box(layout, masters, name)
        padded = master_name.startswith(("SDF", "ICG")) or len(signal_pins(master)) >= minimum
        by_row[y].append((box[0], box[2], padded, name))
    tight = []
    for cells in by_row.values():
        cells.sort()
        for left, right in zip(cells, cells[1:]):
            gap = right[0] - left[1]
            if (left[2] or right[2]) and gap < sites * site:
                tight.append(left[3] if left[2] else right[3])
    report.result("padding", not tight,
                  f"{len(tight)} padded cells closer than {sites} site to a neighbour"
                  + (f", such as {tight[0]}" if tight else ""))


def check_pins(report, layout, settings):
    x0, y0, x1, y1 = layout.die
    sides = {
        "west":  ("s_axis_",),
        "east":  ("m_axis_",),
        "north": ("m_axi_", "clk_fab", "rst_fab_n"),
        "south": ("clk_core", "rst_core_n", "scan_"),
    }
    layers = {"west": settings["PIN_LAYER_EAST_WEST"], "east": settings["PIN_LAYER_EAST_WEST"],
              "north": settings["PIN_LAYER_NORTH_SOUTH"], "south": settings["PIN_LAYER_NORTH_SOUTH"]}
    wrong = []
    for name, (layer, box, direction) in layout.pins.items():
        port = name.split("[")[0].replace("\\", "")
        wanted = [side for side, prefixes in sides.items() if any(port.startswith(p) for p in prefixes)]
        if not wanted:
            continue
        side = wanted[0]
        on_side = box is not None and {"west": box[0] == x0, "east": box[2] == x1,
                                       "north": box[3] == y1, "south": box[1] == y0}[side]
        if not on_side or layer != layers[side]:
            wrong.append(f"{name} ({layer} at {box})")
    clock = layout.pins.get("clk_core")
    middle = clock is not None and clock[1] is not None and clock[1][1] == y0 \
        and abs((clock[1][0] + clock[1][2]) / 2 - (x0 + x1) / 2) <= 0.01 * (x1 - x0)
    report.result("pin_sides", not wrong and middle,
                  f"{len(layout.pins)} pins" + (f"; off their edge or layer: {', '.join(wrong[:3])}"
                                                if wrong else ", each on its interface's edge and layer")
                  + ("" if middle else "; clk_core is not at the middle of the south edge"))


def reserved_positions(low, high, settings, units):
    every = int(settings["RESERVED_EVERY"])
    phase = int(settings["RESERVED_PHASE"])
    pitch = round(0.064 * every * units)
    first = round((0.016 + 0.064 * phase) * units)
    position = first
    positions = []
    while position <= high:
        if position >= low:
            positions.append(position)
        position += pitch
    return positions, pitch, first


def check_reserved(report, layout, settings, vias):
    units = layout.units
    x0, y0, x1, y1 = layout.die
    positions_y, pitch, first = reserved_positions(y0, y1, settings, units)
    half = round(0.016 * units)

    def on_reserved(low, high):
        index = (low + half - first) // pitch
        for candidate in (index, index + 1):
            centre = first + candidate * pitch
            if low < centre + half and high > centre - half:
                return True
        return False

    hits = defaultdict(int)
    for shape in layout.shapes + layout.signal_shapes:
        if shape[0] == "PIN":
            if shape[1] in ("M6", "M7"):
                hits["pin"] += 1
            continue
        if shape[0] == "VIA":
            _, name, x, y = shape
            for layer, a, b, c, d in vias.get(name, []):
                if layer == "M6" and on_reserved(y + b, y + d):
                    hits["via on M6"] += 1
                if layer == "M7" and on_reserved(x + a, x + c):
                    hits["via on M7"] += 1
            continue
        layer, a, b, c, d = shape
        if layer == "M6" and on_reserved(b, d):
            hits["wire on M6"] += 1
        if layer == "M7" and on_reserved(a, c):
            hits["wire on M7"] += 1

    track_hits = 0
    for direction, start, count, step, layer in layout.tracks:
        if layer not in ("M6", "M7"):
            continue
        if (layer == "M6" and direction == "Y") or (layer == "M7" and direction == "X"):
            for index in range(count):
                position = start + index * step
                if (position - first) % pitch == 0:
                    track_hits += 1
                    break
    detail = ", ".join(f"{count} {kind}" for kind, count in sorted(hits.items())) or "no shape"
    report.result("reserved_tracks", not hits and track_hits == 0,
                  f"{detail} on a reserved track; {track_hits} routing grids hold one")


def clock_port(layout, masters, drivers, pin_net, instance, pin):
    for _ in range(32):
        net = pin_net.get((instance, pin))
        if net is None:
            return None
        driver = drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "PIN":
            return driver[1]
        instance = driver[0]
        master = masters[layout.components[instance][0]]
        inputs = [name for name in ("CLK", "A") if name in master.pins]
        if not inputs:
            return None
        pin = inputs[0]
    return None


# Loads of a net, looking through the buffers and inverters that repair
# puts on it
def behind_buffers(layout, pin_net, loads, net):
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in loads[current]:
            master = layout.components[instance][0] if instance != "PIN" else ""
            if master.startswith(("BUF", "INV", "HB")) and pin == "A":
                output = pin_net.get((instance, "Y"))
                if output:
                    pending.append(output)
            else:
                found.append((instance, pin))
    return found


def check_scan(report, layout, masters, settings):
    pin_net = {}
    drivers = {}
    loads = defaultdict(list)
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
            if instance == "PIN":
                if layout.pins.get(pin, (None, None, "INPUT"))[2] == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            master = masters[layout.components[instance][0]]
            if master.pins.get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))

    chains = 0
    problems = []
    chained = set()
    expected = int(settings["SCAN_CHAINS_CORE"]) + int(settings["SCAN_CHAINS_FAB"])
    for index in range(expected):
        net = pin_net.get(("PIN", f"scan_in[{index}]"))
        wanted = "clk_core" if index < int(settings["SCAN_CHAINS_CORE"]) else "clk_fab"
        length = 0
        last = None
        while net is not None and length <= len(layout.components):
            net_loads = behind_buffers(layout, pin_net, loads, net)
            next_flop = [load for load in net_loads if load[1] == "SI"]
            if not next_flop:
                break
            instance = next_flop[0][0]
            if instance in chained:
                problems.append(f"chain {index} loops at {instance}")
                break
            chained.add(instance)
            clock = clock_port(layout, masters, drivers, pin_net, instance, "CLK")
            if clock != wanted:
                problems.append(f"chain {index} holds {instance} on {clock}")
            last = instance
            length += 1
            net = pin_net.get((instance, "QN"))
        ends = net is not None and ("PIN", f"scan_out[{index}]") in behind_buffers(layout, pin_net, loads, net)
        if not ends:
            problems.append(f"chain {index} does not reach scan_out[{index}]")
        elif last and "stage_first" in last:
            problems.append(f"chain {index} ends on the synchronizer stage {last}")
        else:
            chains += 1
    flops = [name for name, (master, *_rest) in layout.components.items() if master.startswith("SDF")]
    unchained = len(flops) - len(chained & set(flops))
    report.result("scan_chains", chains == expected and not problems and unchained == 0,
                  f"{chains} of {expected} chains whole, {len(chained)} flops chained, {unchained} left out"
                  + ("; " + "; ".join(problems[:3]) if problems else ""))


def check_layers(report, layout, settings):
    order = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
    top = order.index(settings["ROUTE_LAYER_MAX"])
    signal_layers = {shape[0] for shape in layout.signal_shapes if shape[0] in order}
    high = [layer for layer in signal_layers if order.index(layer) > top]
    pins_high = [name for name, (layer, box, direction) in layout.pins.items()
                 if layer and order.index(layer) > top]
    report.result("routing_layers", not high and not pins_high and settings["ROUTE_LAYER_MIN"] == "M2"
                  and settings["ROUTE_LAYER_MAX"] == "M7",
                  f"signals on {settings['ROUTE_LAYER_MIN']} to {settings['ROUTE_LAYER_MAX']}, "
                  f"{len(high)} signal layers and {len(pins_high)} pins above")


def run_checks(def_path, settings_path, lef_paths):
    settings = read_settings(settings_path)
    masters = {}
    for path in lef_paths:
        read_lef(path, masters)
    vias = read_lef_vias(lef_paths[0])
    widths = {"M6": 32, "M7": 32}
    layout = read_def(def_path, widths)
    vias.update(layout.vias)

    report = Report()
    check_outline(report, layout, masters, settings)
    check_macros(report, layout, masters, settings)
    check_padding(report, layout, masters, settings)
    check_pins(report, layout, settings)
    check_reserved(report, layout, settings, vias)
    check_scan(report, layout, masters, settings)
    check_layers(report, layout, settings)
    return report.failures


# ======================================================================
# Self-test
# ======================================================================
# A copy of the layout with one pin moved to the wrong edge and one macro
# turned, which the checks must refuse
def corrupt(def_path, copy_path):
    with open(def_path) as handle:
        text = handle.read()
    pin = re.search(r"(- s_axis_tdata\[0\] .*?\+ (?:PLACED|FIXED) \(\s*)(-?\d+)(\s+-?\d+\s*\))", text, re.S)
    if pin is None:
        sys.exit("check_floorplan: self-test found no s_axis_tdata[0] pin to move")
    die_corner = [int(v) for v in re.search(r"DIEAREA\s*\(([^)]*)\)\s*\(([^)]*)\)", text).group(2).split()]
    text = text[:pin.start(2)] + str(die_corner[0]) + text[pin.end(2):]
    macro = re.search(r"(- \S*u_match_table\S* fakeram_256x128 \+ \w+ \(\s*-?\d+\s+-?\d+\s*\)\s+)(\w+)", text)
    if macro is None:
        sys.exit("check_floorplan: self-test found no match table macro to turn")
    turned = "FN" if macro.group(2) == "N" else "N"
    text = text[:macro.start(2)] + turned + text[macro.end(2):]
    with open(copy_path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="placed layout against the floorplan and scan targets")
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.mk")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--self-test", action="store_true", help="also run on a corrupted copy")
    args = parser.parse_args()

    failures = run_checks(args.def_file, args.settings, args.lef)
    print(f"check_floorplan: {failures} failed on {args.def_file}")
    if args.self_test:
        folder = tempfile.mkdtemp()
        copy_path = os.path.join(folder, "corrupted.def")
        corrupt(args.def_file, copy_path)
        print("check_floorplan: self-test on a copy with a moved pin and a turned macro")
        corrupted_failures = run_checks(copy_path, args.settings, args.lef)
        shutil.rmtree(folder)
        if corrupted_failures == 0:
            print("check_floorplan: self-test FAILED, the corrupted copy passed")
            failures += 1
        else:
            print(f"check_floorplan: self-test passed, the corrupted copy failed {corrupted_failures} checks")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
