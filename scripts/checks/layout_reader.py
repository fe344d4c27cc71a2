# ----------------------------------------------------------------------
# layout_reader.py : DEF and LEF reading for the layout checks
# ----------------------------------------------------------------------

import os
import re
from dataclasses import dataclass, field

TOKEN_PATTERN = re.compile(r'"[^"]*"|#[^\n]*|[^\s]+')
CONNECTION_PATTERN = re.compile(r'\(\s*(\S+)\s+(\S+)[^()]*\)')


class LayoutError(Exception):
    pass


# ======================================================================
# Geometry
# ======================================================================
@dataclass
class Rect:
    x0: float
    y0: float
    x1: float
    y1: float

    def normalized(self):
        return Rect(min(self.x0, self.x1), min(self.y0, self.y1),
                    max(self.x0, self.x1), max(self.y0, self.y1))

    def moved(self, dx, dy):
        return Rect(self.x0 + dx, self.y0 + dy, self.x1 + dx, self.y1 + dy)


# Orientation of a placed master: a point of the master's own frame
# into the placed frame, whose lower left corner is the placement point
def orient_point(orient, x, y, width, height):
    if orient == 'N':
        return x, y
    if orient == 'S':
        return width - x, height - y
    if orient == 'FN':
        return width - x, y
    if orient == 'FS':
        return x, height - y
    if orient == 'W':
        return height - y, x
    if orient == 'E':
        return y, width - x
    if orient == 'FW':
        return y, x
    if orient == 'FE':
        return height - y, width - x
    raise LayoutError(f'unknown orientation {orient}')


def orient_rect(orient, rect, width, height):
    x0, y0 = orient_point(orient, rect.x0, rect.y0, width, height)
    x1, y1 = orient_point(orient, rect.x1, rect.y1, width, height)
    return Rect(x0, y0, x1, y1).normalized()


def placed_size(orient, width, height):
    if orient in ('N', 'S', 'FN', 'FS'):
        return width, height
    return height, width


# ======================================================================
# LEF
# ======================================================================
@dataclass
class Layer:
    name: str
    kind: str = ''
    direction: str = ''
    pitch: float = 0.0
    width: float = 0.0
    offset: float = 0.0


@dataclass
class Pin:
    name: str
    direction: str = 'INPUT'
    use: str = 'SIGNAL'
    shapes: list = field(default_factory=list)


@dataclass
class Macro:
    name: str
    kind: str = ''
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)
    obstructions: list = field(default_factory=list)

    def signal_pins(self):
        return [pin for pin in self.pins.values() if pin.use not in ('POWER', 'GROUND')]

    def is_physical_only(self):
        return self.kind.startswith('CORE SPACER') or self.kind.startswith('CORE WELLTAP') \
            or self.kind.startswith('CORE ANTENNACELL')

    def is_block(self):
        return self.kind.startswith('BLOCK')


class Lef:
    def __init__(self):
        self.layers = {}
        self.vias = {}
        self.macros = {}

    def read(self, path):
        if not os.path.isfile(path):
            raise LayoutError(f'missing LEF {path}')
        with open(path) as handle:
            tokens = [token for token in TOKEN_PATTERN.findall(handle.read())
                      if not token.startswith('#')]
        position = 0
        while position < len(tokens):
            word = tokens[position]
            if word == 'LAYER':
                position = self._read_layer(tokens, position + 1)
            elif word == 'VIA':
                position = self._read_via(tokens, position + 1)
            elif word == 'MACRO':
                position = self._read_macro(tokens, position + 1)
            elif word in ('VIARULE', 'SITE', 'NONDEFAULTRULE', 'PROPERTYDEFINITIONS', 'UNITS', 'SPACING'):
                name = 'PROPERTYDEFINITIONS' if word == 'PROPERTYDEFINITIONS' else tokens[position + 1]
                if word in ('UNITS', 'SPACING'):
                    name = word
                position = skip_block(tokens, position + 1, name)
            elif word == 'END':
                position += 2
            else:
                position = skip_statement(tokens, position)

    def _read_layer(self, tokens, position):
        name = tokens[position]
        layer = Layer(name)
        for statement, position in block_statements(tokens, position + 1, name):
            key = statement[0]
            if key == 'TYPE':
                layer.kind = statement[1]
            elif key == 'DIRECTION':
                layer.direction = statement[1]
            elif key == 'PITCH':
                layer.pitch = float(statement[1])
            elif key == 'WIDTH':
                layer.width = float(statement[1])
            elif key == 'OFFSET':
                layer.offset = float(statement[1])
        self.layers[name] = layer
        return position

    def _read_via(self, tokens, position):
        name = tokens[position]
        position += 1
        if tokens[position].upper() in ('DEFAULT', 'GENERATED'):
            position += 1
        shapes = []
        layer = None
        for statement, position in block_statements(tokens, position, name):
            if statement[0] == 'LAYER':
                layer = statement[1]
            elif statement[0] == 'RECT' and layer is not None:
                values = [float(value) for value in statement[1:] if value not in ('MASK',)][-4:]
                shapes.append((layer, Rect(*values).normalized()))
        self.vias[name] = shapes
        return position

    def _read_macro(self, tokens, position):
        name = tokens[position]
        macro = Macro(name)
        position += 1
        while True:
            word = tokens[position]
            if word == 'END' and tokens[position + 1] == name:
                position += 2
                break
            if word == 'PIN':
                pin, position = self._read_pin(tokens, position + 1)
                macro.pins[pin.name] = pin
            elif word == 'OBS':
                shapes, position = read_shapes(tokens, position + 1)
                macro.obstructions.extend(shapes)
            else:
                end = tokens.index(';', position)
                statement = tokens[position:end]
                if statement[0] == 'CLASS':
                    macro.kind = ' '.join(statement[1:])
                elif statement[0] == 'SIZE':
                    macro.width = float(statement[1])
                    macro.height = float(statement[3])
                position = end + 1
        self.macros[name] = macro
        return position

    def _read_pin(self, tokens, position):
        name = tokens[position]
        pin = Pin(name)
        position += 1
        while True:
            word = tokens[position]
            if word == 'END' and tokens[position + 1] == name:
                return pin, position + 2
            if word == 'PORT':
                shapes, position = read_shapes(tokens, position + 1)
                pin.shapes.extend(shapes)
                continue
            end = tokens.index(';', position)
            statement = tokens[position:end]
            if statement[0] == 'DIRECTION':
                pin.direction = statement[1]
            elif statement[0] == 'USE':
                pin.use = statement[1]
            position = end + 1


def skip_statement(tokens, position):
    while position < len(tokens) and tokens[position] != ';':
        position += 1
    return position + 1


def skip_block(tokens, position, name):
    while position < len(tokens) - 1:
        if tokens[position] == 'END' and tokens[position + 1] == name:
            return position + 2
        position += 1
    raise LayoutError(f'LEF block {name} has no end')


def block_statements(tokens, position, name):
    while True:
        if tokens[position] == 'END' and tokens[position + 1] == name:
            yield [None], position + 2
            return
        end = tokens.index(';', position)
        yield tokens[position:end], end + 1
        position = end + 1


# PORT and OBS bodies: LAYER lines followed by RECT lines, up to END
def read_shapes(tokens, position):
    shapes = []
    layer = None
    while tokens[position] != 'END':
        end = tokens.index(';', position)
        statement = tokens[position:end]
        if statement[0] == 'LAYER':
            layer = statement[1]
        elif statement[0] == 'RECT' and layer is not None:
            values = [float(value) for value in statement[1:] if value != 'MASK'][-4:]
            shapes.append((layer, Rect(*values).normalized()))
        position = end + 1
    return shapes, position + 1


def read_lefs(paths):
    lef = Lef()
    for path in paths:
        lef.read(path)
    return lef


# ======================================================================
# DEF
# ======================================================================
@dataclass
class Component:
    name: str
    master: str
    status: str
    x: float = 0.0
    y: float = 0.0
    orient: str = 'N'


@dataclass
class Row:
    name: str
    site: str
    x: float
    y: float
    orient: str
    count_x: int
    count_y: int
    step_x: float
    step_y: float


@dataclass
class Tracks:
    axis: str
    start: float
    count: int
    step: float
    layers: list


@dataclass
class Net:
    name: str
    connections: list = field(default_factory=list)
    use: str = 'SIGNAL'
    rule: str = ''
    paths: list = None
    text: str = ''
    special: bool = False


@dataclass
class PathItem:
    kind: str
    layer: str
    rect: Rect = None
    via: str = ''
    x: float = 0.0
    y: float = 0.0


SECTION_NAMES = ('COMPONENTS', 'PINS', 'NETS', 'SPECIALNETS', 'VIAS', 'BLOCKAGES',
                 'NONDEFAULTRULES', 'REGIONS', 'GROUPS', 'FILLS', 'PROPERTYDEFINITIONS',
                 'SCANCHAINS', 'PINPROPERTIES', 'STYLES')


class Def:
    def __init__(self, path, sections=None):
        if not os.path.isfile(path):
            raise LayoutError(f'missing DEF {path}')
        self.path = path
        self.units = 0
        self.die = None
        self.rows = []
        self.tracks = []
        self.components = {}
        self.pins = {}
        self.vias = {}
        self.nets = {}
        self.special_nets = {}
        self.rules = {}
        self.raw_sections = {}
        with open(path) as handle:
            text = handle.read()
        self._read(text, sections)
        if self.units == 0 or self.die is None:
            raise LayoutError(f'{path} has no UNITS or DIEAREA')

    def microns(self, value):
        return float(value) / self.units

    def _read(self, text, wanted):
        position = 0
        section_start = re.compile(r'^(%s)\s+\d+\s*;' % '|'.join(SECTION_NAMES), re.M)
        while True:
            match = section_start.search(text, position)
            header = text[position:match.start() if match else len(text)]
            self._read_header(header)
            if not match:
                break
            name = match.group(1)
            declared = int(re.search(r'\d+', match.group(0)).group(0))
            end_match = re.compile(r'^\s*END\s+%s\b' % name, re.M).search(text, match.end())
            if not end_match:
                raise LayoutError(f'{self.path}: section {name} has no end')
            body = text[match.end():end_match.start()]
            if wanted is None or name in wanted or name in ('VIAS', 'NONDEFAULTRULES'):
                self._read_section(name, body)
                self._check_count(name, declared)
            position = end_match.end()

    # Every entry that a section declares must have been read
    def _check_count(self, name, declared):
        read = {'COMPONENTS': self.components, 'PINS': self.pins, 'NETS': self.nets,
                'SPECIALNETS': self.special_nets, 'VIAS': self.vias}.get(name)
        if read is not None and len(read) != declared:
            raise LayoutError(f'{self.path}: {name} declares {declared} entries, {len(read)} were read')

    def _read_header(self, header):
        for statement in header.split(';'):
            words = statement.split()
            if not words:
                continue
            if words[0] == 'UNITS':
                self.units = int(words[3])
            elif words[0] == 'DIEAREA':
                points = numbers_in(words[1:])
                xs = points[0::2]
                ys = points[1::2]
                if len(xs) == 2:
                    self.die_points = [(xs[0], ys[0]), (xs[1], ys[0]), (xs[1], ys[1]), (xs[0], ys[1])]
                else:
                    self.die_points = list(zip(xs, ys))
                self.die = Rect(min(xs), min(ys), max(xs), max(ys))
            elif words[0] == 'ROW':
                step = words.index('STEP') if 'STEP' in words else None
                count_x, count_y = (int(words[7]), int(words[9])) if 'DO' in words else (1, 1)
                step_x, step_y = (float(words[step + 1]), float(words[step + 2])) if step else (0.0, 0.0)
                self.rows.append(Row(words[1], words[2], float(words[3]), float(words[4]), words[5],
                                     count_x, count_y, step_x, step_y))
            elif words[0] == 'TRACKS':
                layers = words[words.index('LAYER') + 1:]
                self.tracks.append(Tracks(words[1], float(words[2]), int(words[4]), float(words[6]), layers))

    def _read_section(self, name, body):
        statements = body.split(';')
        if name == 'COMPONENTS':
            for statement in statements:
                self._read_component(statement.split())
        elif name == 'PINS':
            for statement in statements:
                self._read_pin(statement.split())
        elif name == 'VIAS':
            for statement in statements:
                self._read_via(statement.split())
        elif name == 'NONDEFAULTRULES':
            self._read_rules(statements)
        elif name in ('NETS', 'SPECIALNETS'):
            special = name == 'SPECIALNETS'
            target = self.special_nets if special else self.nets
            for statement in statements:
                net = read_net_header(statement, special)
                if net:
                    target[net.name] = net
        else:
            self.raw_sections[name] = body

    def _read_component(self, words):
        if len(words) < 3 or words[0] != '-':
            return
        component = Component(words[1], words[2], 'UNPLACED')
        for index, word in enumerate(words):
            if word in ('PLACED', 'FIXED', 'COVER') and words[index - 1] == '+':
                component.status = word
                component.x = float(words[index + 2])
                component.y = float(words[index + 3])
                component.orient = words[index + 5]
        self.components[component.name] = component

    def _read_pin(self, words):
        if len(words) < 2 or words[0] != '-':
            return
        name = words[1]
        ports = []
        shapes = []
        place = None
        direction = ''
        use = 'SIGNAL'
        index = 2
        while index < len(words):
            word = words[index]
            if word == 'PORT' and words[index - 1] == '+':
                if shapes or place:
                    ports.append((shapes, place))
                shapes, place = [], None
            elif word == 'LAYER' and words[index - 1] == '+':
                layer = words[index + 1]
                values = numbers_in(words[index + 2:index + 14])[:4]
                shapes.append((layer, Rect(*values).normalized()))
            elif word in ('PLACED', 'FIXED', 'COVER') and words[index - 1] == '+':
                place = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
            elif word == 'DIRECTION':
                direction = words[index + 1]
            elif word == 'USE':
                use = words[index + 1]
            index += 1
        ports.append((shapes, place))
        placed = []
        for port_shapes, port_place in ports:
            if port_place is None:
                continue
            x, y, orient = port_place
            for layer, rect in port_shapes:
                placed.append((layer, rotate_rect(orient, rect).moved(x, y)))
        self.pins[name] = {'direction': direction, 'use': use, 'shapes': placed,
                           'net': words[words.index('NET') + 1] if 'NET' in words else name}

    def _read_via(self, words):
        if len(words) < 2 or words[0] != '-':
            return
        name = words[1]
        shapes = []
        if 'VIARULE' in words:
            values = {}
            index = 2
            while index < len(words):
                if words[index] == '+':
                    key = words[index + 1]
                    arguments = []
                    index += 2
                    while index < len(words) and words[index] != '+':
                        arguments.append(words[index])
                        index += 1
                    values[key] = arguments
                else:
                    index += 1
            cut_x, cut_y = [float(value) for value in values['CUTSIZE']]
            bottom, cut, top = values['LAYERS']
            space_x, space_y = [float(value) for value in values['CUTSPACING']]
            bottom_x, bottom_y, top_x, top_y = [float(value) for value in values['ENCLOSURE']]
            rows, columns = [int(value) for value in values.get('ROWCOL', ['1', '1'])]
            origin_x, origin_y = [float(value) for value in values.get('ORIGIN', ['0', '0'])]
            offsets = [float(value) for value in values.get('OFFSET', ['0', '0', '0', '0'])]
            half_width = (columns * cut_x + (columns - 1) * space_x) / 2
            half_height = (rows * cut_y + (rows - 1) * space_y) / 2
            shapes.append((bottom, Rect(-half_width - bottom_x, -half_height - bottom_y,
                                        half_width + bottom_x, half_height + bottom_y)
                           .moved(origin_x + offsets[0], origin_y + offsets[1])))
            shapes.append((top, Rect(-half_width - top_x, -half_height - top_y,
                                     half_width + top_x, half_height + top_y)
                           .moved(origin_x + offsets[2], origin_y + offsets[3])))
            shapes.append((cut, Rect(-half_width, -half_height, half_width, half_height)
                           .moved(origin_x, origin_y)))
        else:
            for index, word in enumerate(words):
                if word == 'RECT' and words[index - 1] == '+':
                    layer = words[index + 1]
                    values = numbers_in(words[index + 2:index + 14])[:4]
                    shapes.append((layer, Rect(*values).normalized()))
        self.vias[name] = shapes

    def _read_rules(self, statements):
        for statement in statements:
            words = statement.split()
            if len(words) < 2 or words[0] != '-':
                continue
            widths = {}
            for index, word in enumerate(words):
                if word == 'LAYER' and words[index - 1] == '+':
                    if 'WIDTH' in words[index:index + 4]:
                        widths[words[index + 1]] = float(words[index + 3])
            self.rules[words[1]] = widths


def numbers_in(words):
    values = []
    for word in words:
        try:
            values.append(float(word))
        except ValueError:
            pass
    return values


# Rotation of a shape about its own origin, as DEF orients vias and pins
def rotate_rect(orient, rect):
    def turn(x, y):
        return {'N': (x, y), 'S': (-x, -y), 'E': (y, -x), 'W': (-y, x),
                'FN': (-x, y), 'FS': (x, -y), 'FE': (y, x), 'FW': (-y, -x)}[orient]
    x0, y0 = turn(rect.x0, rect.y0)
    x1, y1 = turn(rect.x1, rect.y1)
    return Rect(x0, y0, x1, y1).normalized()


# ======================================================================
# Nets and their wiring
# ======================================================================
# Connections and kind are read at once, the wiring only when a check
# asks for it, since it is most of a routed DEF
def read_net_header(statement, special):
    words = statement.split(None, 2)
    if len(words) < 2 or words[0] != '-':
        return None
    net = Net(words[1])
    net.text = statement
    net.special = special
    rest = words[2] if len(words) > 2 else ''
    plus = rest.find('+')
    connections = rest if plus < 0 else rest[:plus]
    net.connections = CONNECTION_PATTERN.findall(connections)
    keys = rest[plus:].split() if plus >= 0 else []
    for index, word in enumerate(keys[:-1]):
        if word == 'USE' and keys[index - 1] == '+':
            net.use = keys[index + 1]
        elif word == 'NONDEFAULTRULE' and keys[index - 1] == '+':
            net.rule = keys[index + 1]
    return net


def read_paths(net):
    if net.paths is None:
        net.paths = []
        words = net.text.split()
        index = 2
        while index < len(words):
            word = words[index]
            if word == '+' and index + 1 < len(words):
                key = words[index + 1]
                if key in ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD'):
                    index = read_wiring(words, index + 2, net, net.special)
                    continue
                if key == 'RECT' and net.special:
                    layer = words[index + 2]
                    values = numbers_in(words[index + 3:index + 11])[:4]
                    net.paths.append({'layer': layer, 'width': 0.0, 'items': [('rect_absolute', *values)]})
                    index += 3
                    continue
            index += 1
    return net.paths


# A path keeps its raw items: points as ('point', words), vias as
# ('via', name, orient, columns, rows, step_x, step_y) and patches as
# ('rect', dx0, dy0, dx1, dy1); WireShapes turns them into shapes
def read_wiring(words, index, net, special):
    while index < len(words):
        layer = words[index]
        index += 1
        path = {'layer': layer, 'width': None, 'shape': '', 'items': []}
        if special and index < len(words):
            path['width'] = float(words[index])
            index += 1
        while index < len(words):
            word = words[index]
            if word == 'NEW':
                index += 1
                break
            if word == '+':
                key = words[index + 1] if index + 1 < len(words) else ''
                if key in ('SHAPE', 'STYLE', 'MASK'):
                    if key == 'SHAPE':
                        path['shape'] = words[index + 2]
                    index += 3
                    continue
                net.paths.append(path)
                return index
            if word == '(':
                close = words.index(')', index)
                values = words[index + 1:close]
                path['items'].append(('point', values))
                index = close + 1
            elif word == 'RECT':
                values = [float(value) for value in words[index + 2:index + 6]]
                path['items'].append(('rect', *values))
                index += 7
            elif word == 'VIRTUAL':
                close = words.index(')', index)
                path['items'].append(('virtual', words[index + 2:close]))
                index = close + 1
            elif word in ('TAPER', 'TAPERRULE', 'MASK', 'STYLE'):
                index += 1 if word == 'TAPER' else 2
            else:
                via = [word, 'N', 1, 1, 0.0, 0.0]
                index += 1
                if index < len(words) and words[index] in ('N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW'):
                    via[1] = words[index]
                    index += 1
                if index < len(words) and words[index] == 'DO':
                    via[2] = int(words[index + 1])
                    via[3] = int(words[index + 3])
                    via[4] = float(words[index + 5])
                    via[5] = float(words[index + 6])
                    index += 7
                path['items'].append(('via', *via))
        net.paths.append(path)
    return index


class WireShapes:
    """Shapes of a net's wiring in DEF units, as (kind, layer, rect)"""

    def __init__(self, design, lef):
        self.design = design
        self.lef = lef

    def via_shapes(self, name):
        if name in self.design.vias:
            return self.design.vias[name]
        if name in self.lef.vias:
            units = self.design.units
            return [(layer, Rect(rect.x0 * units, rect.y0 * units, rect.x1 * units, rect.y1 * units))
                    for layer, rect in self.lef.vias[name]]
        raise LayoutError(f'via {name} is defined neither in the DEF nor in the LEF')

    def layer_width(self, net, layer):
        if net.rule and layer in self.design.rules.get(net.rule, {}):
            return self.design.rules[net.rule][layer]
        if layer not in self.lef.layers:
            raise LayoutError(f'layer {layer} of net {net.name} is not in the technology LEF')
        return self.lef.layers[layer].width * self.design.units

    def shapes(self, net):
        special = net.special
        for path in read_paths(net):
            layer = path['layer']
            width = path['width'] if special else self.layer_width(net, layer)
            last = None
            for item in path['items']:
                kind = item[0]
                if kind == 'point':
                    values = item[1]
                    x = last[0] if values[0] == '*' else float(values[0])
                    y = last[1] if values[1] == '*' else float(values[1])
                    extension = float(values[2]) if len(values) > 2 else (0.0 if special else width / 2)
                    if last is not None and (x, y) != (last[0], last[1]):
                        yield ('wire', layer, segment_rect(last, (x, y), width, last[2], extension))
                    elif last is None and not special and len(path['items']) == 1:
                        yield ('wire', layer, segment_rect((x, y), (x, y), width, extension, extension))
                    last = (x, y, extension)
                elif kind == 'virtual':
                    values = item[1]
                    x = last[0] if values[0] == '*' else float(values[0])
                    y = last[1] if values[1] == '*' else float(values[1])
                    last = (x, y, 0.0)
                elif kind == 'rect':
                    if last is None:
                        raise LayoutError(f'net {net.name}: patch without a point')
                    yield ('patch', layer, Rect(*item[1:5]).normalized().moved(last[0], last[1]))
                elif kind == 'rect_absolute':
                    yield ('patch', layer, Rect(*item[1:5]).normalized())
                elif kind == 'via':
                    if last is None:
                        raise LayoutError(f'net {net.name}: via {item[1]} without a point')
                    _, name, orient, columns, rows, step_x, step_y = item
                    for column in range(columns):
                        for row in range(rows):
                            for via_layer, rect in self.via_shapes(name):
                                yield ('via', via_layer, rotate_rect(orient, rect)
                                       .moved(last[0] + column * step_x, last[1] + row * step_y))


def segment_rect(start, end, width, start_extension, end_extension):
    half = width / 2
    x0, y0 = start[0], start[1]
    x1, y1 = end[0], end[1]
    if y0 == y1:
        low, high = min(x0, x1), max(x0, x1)
        low_extension = start_extension if x0 <= x1 else end_extension
        high_extension = end_extension if x0 <= x1 else start_extension
        return Rect(low - low_extension, y0 - half, high + high_extension, y0 + half)
    if x0 == x1:
        low, high = min(y0, y1), max(y0, y1)
        low_extension = start_extension if y0 <= y1 else end_extension
        high_extension = end_extension if y0 <= y1 else start_extension
        return Rect(x0 - half, low - low_extension, x0 + half, high + high_extension)
    raise LayoutError(f'diagonal wire from {start} to {end}')


# ======================================================================
# Kit files from the flow's settings
# ======================================================================
def kit_lefs(environment):
    paths = []
    for key in ('TECH_LEF', 'CELL_LEFS', 'MACRO_LEFS'):
        value = environment.get(key, '').split()
        if not value:
            raise LayoutError(f'{key} is not set; run through the make include')
        paths.extend(value)
    return paths
