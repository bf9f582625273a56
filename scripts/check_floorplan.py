#!/usr/bin/env python3
import argparse
import ast
import operator
import re
import sys
from pathlib import Path


class CannotRun(Exception):
    pass


def some(names, count=3):
    names = list(names)
    shown = ", ".join(names[:count])
    return shown if len(names) <= count else f"{shown} and {len(names) - count} more"


def words_of(path):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise CannotRun(f"cannot read {path}: {error}")
    text = re.sub(r'(^|\s)#[^\n]*', r'\1', text)
    return re.findall(r'"[^"]*"|\S+', text)


class Cursor:
    def __init__(self, path):
        self.path = path
        self.words = words_of(path)
        self.at = 0

    def done(self):
        return self.at >= len(self.words)

    def next(self):
        if self.done():
            raise CannotRun(f"{self.path} ends in the middle of a statement")
        self.at += 1
        return self.words[self.at - 1]

    def statement(self):
        start = self.at
        while self.next() != ";":
            pass
        return self.words[start:self.at - 1]

    def skip_to_end(self, name):
        while not (self.next() == "END" and not self.done() and self.words[self.at] == name):
            pass
        self.at += 1


def numbers(words):
    return [float(word) for word in words if re.fullmatch(r'-?[\d.]+(e-?\d+)?', word)]


# library views

class Pin:
    def __init__(self):
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    def is_block(self):
        return self.kind.startswith("BLOCK")

    def signal_pins(self, direction):
        return [name for name, pin in self.pins.items()
                if pin.direction == direction and pin.use not in ("POWER", "GROUND")]


class Library:
    def __init__(self):
        self.directions = {}
        self.layers = []
        self.sites = {}
        self.masters = {}

    def read(self, path):
        cursor = Cursor(path)
        while not cursor.done():
            word = cursor.next()
            if word == "MACRO":
                self.read_macro(cursor, cursor.next())
            elif word == "LAYER":
                self.read_layer(cursor, cursor.next())
            elif word == "SITE":
                name = cursor.next()
                start = cursor.at
                cursor.skip_to_end(name)
                body = cursor.words[start:cursor.at]
                if "SIZE" in body:
                    size = body.index("SIZE")
                    self.sites[name] = (float(body[size + 1]), float(body[size + 3]))
            elif word in ("VIA", "VIARULE", "NONDEFAULTRULE", "ARRAY"):
                cursor.skip_to_end(cursor.next())
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT"):
                cursor.skip_to_end(word)
            elif word == "END":
                cursor.next()
            else:
                cursor.statement()

    def read_layer(self, cursor, name):
        start = cursor.at
        cursor.skip_to_end(name)
        body = cursor.words[start:cursor.at]
        kind = body[body.index("TYPE") + 1] if "TYPE" in body else ""
        if kind == "ROUTING":
            self.layers.append(name)
            if "DIRECTION" in body:
                self.directions[name] = body[body.index("DIRECTION") + 1]

    def read_macro(self, cursor, name):
        master = self.masters[name] = Master(name)
        while True:
            word = cursor.next()
            if word == "CLASS":
                master.kind = " ".join(cursor.statement())
            elif word == "SIZE":
                size = cursor.statement()
                master.width, master.height = float(size[0]), float(size[2])
            elif word == "PIN":
                pin_name = cursor.next()
                master.pins[pin_name] = self.read_pin(cursor, pin_name)
            elif word == "OBS":
                while cursor.next() != "END":
                    pass
            elif word == "END":
                if cursor.next() == name:
                    return
            else:
                cursor.statement()

    def read_pin(self, cursor, name):
        pin = Pin()
        while True:
            word = cursor.next()
            if word == "DIRECTION":
                pin.direction = cursor.statement()[0]
            elif word == "USE":
                pin.use = cursor.statement()[0]
            elif word == "PORT":
                layer = None
                while (word := cursor.next()) != "END":
                    body = cursor.statement()
                    if word == "LAYER":
                        layer = body[0]
                    elif word in ("RECT", "POLYGON"):
                        values = numbers(body[2:] if body[:1] == ["MASK"] else body)
                        xs, ys = values[0::2], values[1::2]
                        pin.shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
            elif word == "END":
                cursor.next()
                return pin
            else:
                cursor.statement()

    def layer_index(self, name):
        if name not in self.layers:
            raise CannotRun(f"layer {name} is no routing layer of the LEF files given")
        return self.layers.index(name)


# layout

class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = self.y = 0
        self.orient = "N"
        self.halo = None

    def placed(self):
        return self.status in ("PLACED", "FIXED", "COVER")


class Port:
    def __init__(self, name):
        self.name = name
        self.net = name
        self.direction = "INPUT"
        self.use = "SIGNAL"
        self.shapes = []


def unescape(name):
    return name.replace("\\", "")


def turn(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def turn_inside(x, y, width, height, orient):
    return {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orient]


class Layout:
    sections = ("SPECIALNETS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS", "SCANCHAINS",
                "PROPERTYDEFINITIONS", "STYLES", "PINPROPERTIES", "SLOTS")

    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.blockages = []
        self.nets = {}
        cursor = Cursor(path)
        readers = {"COMPONENTS": self.read_component, "PINS": self.read_port,
                   "BLOCKAGES": self.read_blockage, "NETS": self.read_net}
        while not cursor.done():
            word = cursor.next()
            if word in readers:
                cursor.statement()
                while (word_in := cursor.next()) != "END":
                    if word_in == "-":
                        readers[word](cursor.statement())
                cursor.next()
            elif word in self.sections:
                cursor.skip_to_end(word)
            elif word == "UNITS":
                self.units = int(float(cursor.statement()[-1]))
            elif word == "DIEAREA":
                values = numbers(cursor.statement())
                xs, ys = values[0::2], values[1::2]
                self.die = (min(xs), min(ys), max(xs), max(ys))
            elif word == "ROW":
                self.rows.append(cursor.statement())
            elif word == "END":
                if cursor.next() == "DESIGN":
                    break
            else:
                cursor.statement()
        if self.units is None or self.die is None:
            raise CannotRun(f"{path} has no UNITS or DIEAREA, so it is no DEF")
        if not self.components:
            raise CannotRun(f"{path} has no COMPONENTS")

    def read_component(self, body):
        component = Component(unescape(body[0]), body[1])
        at = 2
        while at < len(body):
            word = body[at]
            if word in ("PLACED", "FIXED", "COVER"):
                component.status = word
                component.x, component.y = int(body[at + 2]), int(body[at + 3])
                component.orient = body[at + 5]
                at += 6
            elif word == "UNPLACED":
                component.status = word
                at += 1
            elif word == "HALO":
                at += 2 if body[at + 1] == "SOFT" else 1
                component.halo = tuple(abs(int(value)) for value in body[at:at + 4])
                at += 4
            else:
                at += 1
        self.components[component.name] = component

    def read_port(self, body):
        port = Port(unescape(body[0]))
        ports, current, at = [], None, 1
        while at < len(body):
            word = body[at]
            if word == "NET":
                port.net = unescape(body[at + 1])
            elif word == "DIRECTION":
                port.direction = body[at + 1]
            elif word == "USE":
                port.use = body[at + 1]
            elif word == "PORT" or (word in ("LAYER", "POLYGON", "PLACED", "FIXED", "COVER") and current is None):
                current = {"shapes": [], "place": None}
                ports.append(current)
            if word in ("LAYER", "POLYGON"):
                end = body.index("+", at) if "+" in body[at:] else len(body)
                values = [int(value) for value in body[at + 2:end] if re.fullmatch(r'-?\d+', value)]
                if body[at + 2:at + 3] and body[at + 2] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    values = values[1:]
                xs, ys = values[0::2], values[1::2]
                current["shapes"].append((body[at + 1], min(xs), min(ys), max(xs), max(ys)))
                at = end
                continue
            if word in ("PLACED", "FIXED", "COVER"):
                current["place"] = (int(body[at + 2]), int(body[at + 3]), body[at + 5])
                at += 6
                continue
            at += 1
        for each in ports:
            if each["place"] is None:
                continue
            x0, y0, orient = each["place"]
            for layer, x1, y1, x2, y2 in each["shapes"]:
                corners = [turn(x, y, orient) for x, y in ((x1, y1), (x2, y2))]
                xs, ys = [x0 + x for x, _ in corners], [y0 + y for _, y in corners]
                port.shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        self.ports[port.name] = port

    def read_blockage(self, body):
        kind = body[0]
        layer = body[1] if kind == "LAYER" else None
        for at, word in enumerate(body):
            if word == "RECT":
                x1, y1, x2, y2 = (int(value) for value in (body[at + 2], body[at + 3], body[at + 6], body[at + 7]))
                self.blockages.append((kind, layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))

    def read_net(self, body):
        connections, at = [], 1
        while at + 3 < len(body) and body[at] == "(":
            instance, pin = body[at + 1], body[at + 2]
            if instance != "*":
                connections.append((None if instance == "PIN" else unescape(instance), unescape(pin)))
            at += 4
        self.nets[unescape(body[0])] = connections


# connectivity and geometry

REPEATER = re.compile(r'(BUF|HB\d|INV|CKINV)')
INVERTER = re.compile(r'(INV|CKINV)')
SCAN_FLOP = re.compile(r'SDF')
PLAIN_FLOP = re.compile(r'DFF')
CLOCK_GATE = re.compile(r'ICG')
FILL = re.compile(r'(FILLER|DECAP)')


class Design:
    def __init__(self, layout, library):
        self.layout = layout
        self.library = library
        self.units = layout.units
        missing = sorted({component.master for component in layout.components.values()} - library.masters.keys())
        if missing:
            raise CannotRun(f"{len(missing)} masters of {layout.path} are in no LEF file given: {some(missing)}")
        self.pin_net = {}
        self.driver = {}
        self.sinks = {}
        for net, connections in layout.nets.items():
            sinks = self.sinks.setdefault(net, [])
            for instance, pin in connections:
                self.pin_net[(instance, pin)] = net
                if instance is None:
                    port = layout.ports.get(pin)
                    direction = port.direction if port else "INPUT"
                    if direction == "INPUT":
                        self.driver[net] = (None, pin)
                    else:
                        sinks.append((None, pin))
                    continue
                master = self.master(instance)
                lef_pin = master.pins.get(pin) if master else None
                if lef_pin is None:
                    continue
                if lef_pin.direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                elif lef_pin.direction == "INPUT":
                    sinks.append((instance, pin))

    def um(self, value):
        return value / self.units

    def master(self, instance):
        component = self.layout.components.get(instance)
        return self.library.masters.get(component.master) if component else None

    def box(self, component):
        master = self.library.masters[component.master]
        width, height = round(master.width * self.units), round(master.height * self.units)
        if component.orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (component.x, component.y, component.x + width, component.y + height)

    def core(self):
        boxes = []
        for row in self.layout.rows:
            site = self.library.sites.get(row[1])
            if site is None:
                raise CannotRun(f"site {row[1]} of the rows is in no LEF file given")
            x, y = int(row[2]), int(row[3])
            count_x, count_y, step_x, step_y = 1, 1, 0, 0
            if "DO" in row:
                at = row.index("DO")
                count_x, count_y = int(row[at + 1]), int(row[at + 3])
                if "STEP" in row:
                    step_x, step_y = int(row[at + 5]), int(row[at + 6])
            width = (count_x - 1) * step_x + round(site[0] * self.units)
            height = (count_y - 1) * step_y + round(site[1] * self.units)
            boxes.append((x, y, x + width, y + height))
        if not boxes:
            raise CannotRun(f"{self.layout.path} has no rows, so its core is not known")
        return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))

    def area(self, component):
        master = self.library.masters[component.master]
        return master.width * master.height

    def utilization(self):
        core = self.core()
        core_area = self.um(core[2] - core[0]) * self.um(core[3] - core[1])
        cells = taps = macros = 0.0
        placed = 0
        for component in self.layout.components.values():
            master = self.library.masters[component.master]
            if FILL.match(master.name) or master.kind == "CORE SPACER":
                continue
            if master.is_block():
                box = self.box(component)
                overlap_x = min(box[2], core[2]) - max(box[0], core[0])
                overlap_y = min(box[3], core[3]) - max(box[1], core[1])
                macros += self.um(max(0, overlap_x)) * self.um(max(0, overlap_y))
            elif "WELLTAP" in master.kind:
                taps += self.area(component)
            else:
                cells += self.area(component)
                placed += component.placed()
        share = 100 * (cells + taps + macros) / core_area
        text = (f"{share:.1f}% ({cells:.0f} um2 of cells, {taps:.0f} of taps and {macros:.0f} of macros "
                f"over a core of {core_area:.0f} um2)")
        return share, text, placed

    def net_of(self, instance, pin):
        return self.pin_net.get((instance, pin))

    def through(self, instance):
        master = self.master(instance)
        inputs, outputs = master.signal_pins("INPUT"), master.signal_pins("OUTPUT")
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        return inputs[0], outputs[0]

    def is_repeater(self, instance):
        return bool(REPEATER.match(self.master(instance).name)) and self.through(instance) is not None

    def source(self, net):
        inverted, steps = False, 0
        while net is not None and steps < 256:
            steps += 1
            driver = self.driver.get(net)
            if driver is None:
                return f"undriven net {net}", inverted
            instance, pin = driver
            if instance is None:
                return pin, inverted
            if not self.is_repeater(instance):
                return f"{instance} ({self.master(instance).name})", inverted
            inverted ^= bool(INVERTER.match(self.master(instance).name))
            net = self.net_of(instance, self.through(instance)[0])
        return "an unconnected repeater input", inverted

    def clock_root(self, instance, pin="CLK"):
        net, steps = self.net_of(instance, pin), 0
        while net is not None and steps < 256:
            steps += 1
            driver = self.driver.get(net)
            if driver is None:
                return f"undriven net {net}"
            instance, pin = driver
            if instance is None:
                return pin
            name = self.master(instance).name
            if CLOCK_GATE.match(name):
                net = self.net_of(instance, "CLK")
            elif self.is_repeater(instance):
                net = self.net_of(instance, self.through(instance)[0])
            else:
                return f"{instance} ({name})"
        return "an unconnected clock pin"


# flow settings

OPERATORS = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul, ast.Div: operator.truediv}


def evaluate(node):
    if isinstance(node, ast.Expression):
        return evaluate(node.body)
    if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
        return float(node.value)
    if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
        return OPERATORS[type(node.op)](evaluate(node.left), evaluate(node.right))
    if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
        return -evaluate(node.operand)
    raise ValueError("not a plain number")


def read_settings(path):
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise CannotRun(f"cannot read the flow settings {path}: {error}")
    values = {}
    for line in lines:
        match = re.fullmatch(r'set\s+(\w+)\s+(.+?)\s*', line)
        if not match:
            continue
        name, value = match.groups()
        expression = re.fullmatch(r'\[expr\s*\{(.*)\}\]', value)
        if expression:
            try:
                value = evaluate(ast.parse(expression.group(1), mode="eval"))
            except (SyntaxError, ValueError):
                pass
        elif value.startswith("{") and value.endswith("}"):
            value = value[1:-1].split()
        else:
            try:
                value = float(value)
            except ValueError:
                value = value.strip('"')
        values[name] = value
    return values


class Report:
    def __init__(self):
        self.judged = 0
        self.missed = 0

    def item(self, name, ok, text):
        self.judged += 1
        self.missed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")

    def note(self, text):
        print(f"note: {text}")


def within(value, target, share):
    return abs(value - target) <= share * abs(target)


# settings checks

def layer_range(library, value):
    words = value if isinstance(value, list) else [value]
    names = [name for word in words for name in str(word).split("-")]
    return sorted((library.layer_index(name) for name in names))


def check_setting(report, settings, name, judge):
    if name not in settings:
        report.item(f"settings/{name}", False, "not set in the flow settings")
        return
    try:
        ok, text = judge(settings[name])
    except (TypeError, ValueError, CannotRun) as error:
        ok, text = False, f"cannot be read ({settings[name]!r}: {error})"
    report.item(f"settings/{name}", ok, text)


def check_layer_settings(report, settings, library, top_layer):
    top = library.layer_index(top_layer)

    def signal(value):
        indexes = layer_range(library, value)
        return indexes[-1] == top, f"signals up to {library.layers[indexes[-1]]} (top layer {top_layer})"

    def clock(value):
        indexes = layer_range(library, value)
        return indexes[-1] <= top, f"clocks up to {library.layers[indexes[-1]]} (at most {top_layer})"

    check_setting(report, settings, "signal_layers", signal)
    check_setting(report, settings, "clock_layers", clock)


def vertical_layers(library, value):
    names = value if isinstance(value, list) else [value]
    wrong = [name for name in names if library.directions.get(name) != "VERTICAL"]
    return not wrong, f"{' '.join(names)}" + (f", not vertical: {' '.join(wrong)}" if wrong else ", all vertical")


# placement checks

def edge_of(die, box):
    edges = [name for name, hit in (("south", box[1] == die[1]), ("north", box[3] == die[3]),
                                    ("west", box[0] == die[0]), ("east", box[2] == die[2])) if hit]
    return edges or ["inside"]


def signal_ports(design):
    return [port for port in design.layout.ports.values() if port.use not in ("POWER", "GROUND")]


def port_box(port):
    shapes = port.shapes
    return (min(s[1] for s in shapes), min(s[2] for s in shapes), max(s[3] for s in shapes), max(s[4] for s in shapes))


def check_pins(report, design):
    die = design.layout.die
    ports = signal_ports(design)
    unplaced = [port.name for port in ports if not port.shapes]
    report.item("pins/placed", not unplaced, f"{len(ports) - len(unplaced)} of {len(ports)} signal pins placed"
                + (f", not placed: {some(unplaced)}" if unplaced else ""))
    placed = [port for port in ports if port.shapes]
    off = []
    for port in placed:
        box = port_box(port)
        if box[1] != die[1]:
            off.append(f"{port.name} on the {'/'.join(edge_of(die, box))} edge "
                       f"(x {design.um(box[0]):.3f}, y {design.um(box[1]):.3f})")
    report.item("pins/south", not off, f"{len(placed) - len(off)} of {len(placed)} placed pins on the south edge"
                + (f", off it: {some(off)}" if off else ""))
    across = [f"{port.name} on {shape[0]}" for port in placed for shape in port.shapes
              if design.library.directions.get(shape[0]) != "VERTICAL"]
    report.item("pins/layers", not across, f"{len(placed) - len(across)} of {len(placed)} placed pins on vertical layers"
                + (f", not vertical: {some(across)}" if across else ""))


def check_keepouts(report, design, macros, halo_um, label):
    cells = [component for component in design.layout.components.values()
             if component.placed() and not design.library.masters[component.master].is_block()]
    if not cells:
        report.item("keepouts", False, "no standard cell is placed in the DEF, so the keep-outs cannot be judged")
        return
    intruders, bare = [], []
    boxes = [(cell, design.box(cell)) for cell in cells]
    for macro in macros:
        if macro.halo is not None and any(macro.halo):
            left, bottom, right, top = macro.halo
        elif halo_um:
            left = bottom = right = top = round(halo_um * design.units)
        else:
            bare.append(macro.name)
            continue
        x1, y1, x2, y2 = design.box(macro)
        x1, y1, x2, y2 = x1 - left, y1 - bottom, x2 + right, y2 + top
        for cell, box in boxes:
            if box[0] < x2 and box[2] > x1 and box[1] < y2 and box[3] > y1:
                intruders.append(f"{cell.name} ({cell.master}) at ({design.um(box[0]):.3f}, {design.um(box[1]):.3f}) "
                                 f"by {macro.name}")
    ok = not intruders and not bare
    text = f"no standard cell within the keep-out of {len(macros) - len(bare)} {label}"
    if bare:
        text = f"{len(bare)} {label} without a keep-out (no HALO in the DEF, none in the settings): {some(bare, 2)}"
    if intruders:
        text = f"cells inside a keep-out: {len(intruders)} ({some(intruders, 2)})"
    report.item("keepouts", ok, text)


def macro_side(design, component):
    master = design.library.masters[component.master]
    centres = [((shape[1] + shape[3]) / 2, (shape[2] + shape[4]) / 2)
               for pin in master.pins.values() if pin.use not in ("POWER", "GROUND") for shape in pin.shapes]
    if not centres:
        return None
    x = sum(point[0] for point in centres) / len(centres)
    y = sum(point[1] for point in centres) / len(centres)
    x, y = turn_inside(x, y, master.width, master.height, component.orient)
    box = design.box(component)
    width, height = design.um(box[2] - box[0]), design.um(box[3] - box[1])
    return min((("west", x), ("east", width - x), ("south", y), ("north", height - y)), key=lambda entry: entry[1])[0]


SEPARATOR = r'[\[\]._/]*'
CROSSPOINT = re.compile(rf'(?:^|.*{SEPARATOR})gen_input{SEPARATOR}(\d+){SEPARATOR}gen_output{SEPARATOR}(\d+)'
                        rf'{SEPARATOR}u_crosspoint{SEPARATOR}u_sram{SEPARATOR}u_mem')
TABLE = re.compile(rf'(?:^|.*{SEPARATOR})g_input{SEPARATOR}(\d+){SEPARATOR}u_table{SEPARATOR}u_sram{SEPARATOR}u_mem')
PARTITION = re.compile(rf'(?:^|.*{SEPARATOR})u_part(\d+)')


def check_memories(report, design, memories):
    placed = {}
    unnamed = []
    for memory in memories:
        match = CROSSPOINT.fullmatch(memory.name)
        if match:
            placed.setdefault((int(match.group(1)), int(match.group(2))), []).append(memory)
        else:
            unnamed.append(memory.name)
    wanted = {(i, j) for i in range(8) for j in range(2)}
    missing = sorted(wanted - placed.keys())
    doubled = sorted(key for key, found in placed.items() if len(found) > 1)
    strange = sorted(placed.keys() - wanted)
    ok = not (missing or doubled or strange or unnamed) and len(memories) == 16
    text = f"{len(memories)} fakeregfile_64x64 macros, one for each crosspoint (i, j)"
    if not ok:
        text = (f"{len(memories)} macros; missing {missing or 'none'}, doubled {doubled or 'none'}, "
                f"outside 8 x 2 {strange or 'none'}, unnamed {some(unnamed) if unnamed else 'none'}")
    report.item("memories/count", ok, text)
    sram = {key: found[0] for key, found in placed.items() if key in wanted}
    unplaced = [memory.name for memory in sram.values() if not memory.placed()]
    if unplaced:
        report.item("memories/placed", False, f"not placed: {some(unplaced)}")
        return
    if missing:
        return

    wrong = [f"XP({i},{j}) is {memory.orient}, planned {'FN (mirrored)' if j == 0 else 'N'}"
             for (i, j), memory in sorted(sram.items()) if memory.orient != ("FN" if j == 0 else "N")]
    report.item("memories/orientation", not wrong,
                "XP(i,0) FN (mirrored) and XP(i,1) N for every input" if not wrong else some(wrong))

    boxes = {key: design.box(memory) for key, memory in sram.items()}
    south = {boxes[(i, j)][1] for i in range(4) for j in range(2)}
    north = {boxes[(i, j)][1] for i in range(4, 8) for j in range(2)}
    stacked = len(south) == 1 and len(north) == 1 and min(north) >= max(boxes[(i, j)][3] for i in range(4) for j in range(2))
    columns = [f"input {i + 4} not above input {i}" for i in range(4) for j in range(2)
               if boxes[(i + 4, j)][0] != boxes[(i, j)][0]]
    core = design.core()
    middle = (core[1] + core[3]) / 2
    low = [f"XP({i},{j})" for (i, j), box in sorted(boxes.items()) if (box[1] + box[3]) / 2 <= middle]
    rows_ok = stacked and not columns and not low
    text = (f"inputs 0-3 at y {design.um(min(south)):.3f}, inputs 4-7 at y {design.um(min(north)):.3f}, "
            f"above the core's middle at {design.um(middle):.3f}")
    if not stacked:
        text = (f"rows not as planned: inputs 0-3 at y {sorted(design.um(y) for y in south)}, "
                f"inputs 4-7 at y {sorted(design.um(y) for y in north)}")
    elif columns or low:
        text = some(columns + [f"{name} in the south half of the core" for name in low])
    report.item("memories/rows", rows_ok, text)

    faults, channels = [], []
    for i in range(8):
        left, right = boxes[(i, 0)], boxes[(i, 1)]
        sides = macro_side(design, sram[(i, 0)]), macro_side(design, sram[(i, 1)])
        between = [memory.name for memory in memories if memory not in (sram[(i, 0)], sram[(i, 1)])
                   and design.box(memory)[0] < right[0] and design.box(memory)[2] > left[2]
                   and design.box(memory)[1] < left[3] and design.box(memory)[3] > left[1]]
        if left[1] != right[1] or left[2] > right[0]:
            faults.append(f"XP({i},0) is not west of XP({i},1) in one row")
        elif sides != ("east", "west"):
            faults.append(f"input {i}: pins face {sides[0]} and {sides[1]}, not one channel")
        elif between:
            faults.append(f"input {i}: {some(between)} stands in the channel")
        else:
            channels.append(design.um(right[0] - left[2]))
    text = (f"each pair's pins face one channel of {min(channels):.3f} to {max(channels):.3f} um"
            if not faults else some(faults))
    report.item("memories/channels", not faults, text)


def check_band(report, design, settings):
    layer = settings.get("band_layer", "M6")
    core = design.core()
    height = core[3] - core[1]
    spans = sorted((box[1], box[3]) for kind, name, box in design.layout.blockages
                   if kind == "LAYER" and name == layer and box[0] <= core[0] and box[2] >= core[2])
    if not spans:
        report.item("band", False, f"no routing blockage on {layer} across the core")
        return
    merged = [list(spans[0])]
    for low, high in spans[1:]:
        if low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    covered = sum(high - low for low, high in merged)
    place = settings.get("band_place", "north")
    if place == "south":
        edge = merged[0][0] <= core[1]
    else:
        edge = merged[-1][1] >= core[3]
    share = covered / height
    ok = within(share, 1 / 3, 0.05) and edge and len(merged) == 1
    text = (f"{layer} blocked from y {design.um(merged[0][0]):.3f} to {design.um(merged[-1][1]):.3f} um, "
            f"{design.um(covered):.3f} of {design.um(height):.3f} um ({100 * share:.1f}%, a third within 5%)")
    if not edge:
        text += f", short of the {place} edge"
    report.item("band", ok, text)


# scan checks

def scan_targets(design, net):
    found, seen, queue = [], {net}, [net]
    while queue:
        current = queue.pop()
        for instance, pin in design.sinks.get(current, []):
            if instance is None:
                match = re.fullmatch(r'scan_out\[(\d+)\]', pin)
                if match:
                    found.append(("port", int(match.group(1))))
                continue
            master = design.master(instance)
            if SCAN_FLOP.match(master.name):
                if pin == "SI":
                    found.append(("flop", instance))
            elif master.is_block():
                match = re.fullmatch(r'scan_in\[(\d+)\]', pin)
                if match:
                    found.append(("block", instance, int(match.group(1))))
            elif design.is_repeater(instance):
                onward = design.net_of(instance, design.through(instance)[1])
                if onward is not None and onward not in seen:
                    seen.add(onward)
                    queue.append(onward)
    return found


def trace_chain(design, index):
    net = design.pin_net.get((None, f"scan_in[{index}]"))
    flops, blocks, visited = [], [], set()
    if net is None:
        return flops, blocks, f"scan_in[{index}] is on no net"
    while True:
        targets = scan_targets(design, net)
        if not targets:
            return flops, blocks, f"stops at net {net} after {len(flops)} flops"
        if len(targets) > 1:
            return flops, blocks, f"forks at net {net} into {some(str(target[1]) for target in targets)}"
        target = targets[0]
        if target[0] == "port":
            if target[1] != index:
                return flops, blocks, f"ends at scan_out[{target[1]}]"
            return flops, blocks, None
        if target[1:] in visited:
            return flops, blocks, f"loops back to {target[1]}"
        visited.add(target[1:])
        if target[0] == "flop":
            flops.append(target[1])
            outputs = design.master(target[1]).signal_pins("OUTPUT")
            net = design.net_of(target[1], outputs[0]) if outputs else None
        else:
            blocks.append(f"{target[1]}/scan_in[{target[2]}]")
            net = design.net_of(target[1], f"scan_out[{target[2]}]")
        if net is None:
            return flops, blocks, f"the scan output of {target[1]} is on no net"


def check_scan(report, design, scan_enable, chains_wanted, chain_count):
    components = design.layout.components.values()
    plain = [c.name + f" ({c.master})" for c in components if PLAIN_FLOP.match(c.master)]
    spares = [c.name for c in components if SCAN_FLOP.match(c.master) and c.name.startswith(SPARE_PREFIX)]
    scan = [c.name for c in components if SCAN_FLOP.match(c.master) and not c.name.startswith(SPARE_PREFIX)]
    report.item("scan/flops", not plain and bool(scan),
                f"{len(scan)} scan flops" + (f", plain flops left: {len(plain)} ({some(plain)})" if plain else ", no plain flop"))

    gates = [c.name for c in components if CLOCK_GATE.match(c.master)]
    blocks = [c.name for c in components if design.library.masters[c.master].is_block()
              and "scan_en" in design.library.masters[c.master].pins]
    off = []
    for instance in scan + gates + blocks:
        pin = "scan_en" if instance in blocks else "SE"
        root, inverted = design.source(design.net_of(instance, pin))
        if root != scan_enable or inverted:
            off.append(f"{instance}/{pin} from {'inverted ' if inverted else ''}{root}")
    report.item("scan/enable", not off,
                f"{len(scan)} scan flops, {len(gates)} clock gates and {len(blocks)} blocks on {scan_enable}"
                + (f"; {len(off)} off it: {some(off)}" if off else ""))

    indexes = sorted(int(match.group(1)) for name in design.layout.ports
                     if (match := re.fullmatch(r'scan_in\[(\d+)\]', name)))
    outputs = sorted(int(match.group(1)) for name in design.layout.ports
                     if (match := re.fullmatch(r'scan_out\[(\d+)\]', name)))
    ports_ok = indexes == outputs == list(range(chain_count))
    report.item("scan/ports", ports_ok, f"scan_in and scan_out {indexes} and {outputs}, planned 0 to {chain_count - 1}")
    traces = {index: trace_chain(design, index) for index in indexes}
    on_chains = [flop for flops, _, _ in traces.values() for flop in flops]
    if not on_chains:
        if chains_wanted:
            report.item("scan/chains", False, "chains not stitched (no scan flop is on a chain from scan_in)")
        else:
            report.note("chains not stitched (no scan flop is on a chain from scan_in); they are judged with --chains")
        return
    for index, (flops, passes, error) in traces.items():
        roots = {}
        for flop in flops:
            roots.setdefault(design.clock_root(flop), []).append(flop)
        text = f"{len(flops)} flops" + (f" and {len(passes)} partition chains" if passes else "")
        text += f" from scan_in[{index}]" + (f", {error}" if error else f" to scan_out[{index}]")
        text += f", clocked by {' and '.join(f'{root} ({len(members)})' for root, members in roots.items()) or 'nothing'}"
        report.item(f"scan/chain{index}", error is None and len(roots) <= 1, text)
    stray = sorted(set(scan) - set(on_chains))
    report.item("scan/coverage", not stray, f"{len(set(on_chains) - set(spares))} of {len(scan)} scan flops on a chain"
                + (f", off every chain: {some(stray)}" if stray else ""))
    chained = sorted(set(spares) & set(on_chains))
    report.item("scan/spares", not chained, f"{len(spares) - len(chained)} of {len(spares)} spare flops off every chain"
                + (f", on a chain: {some(chained)}" if chained else ""))


# spare cells

SPARE_PREFIX = "spare_"
SPARE_BOX = (10.0, 5.0)


def tcl_words(text, path):
    words, at = [], 0
    while at < len(text):
        if text[at].isspace():
            at += 1
        elif text[at] == "{":
            depth, start = 1, at + 1
            while depth:
                at += 1
                if at >= len(text):
                    raise CannotRun(f"{path}: unbalanced braces")
                depth += {"{": 1, "}": -1}.get(text[at], 0)
            words.append(text[start:at])
            at += 1
        else:
            start = at
            while at < len(text) and not text[at].isspace():
                at += 1
            words.append(text[start:at])
    return words


def spare_lines(path):
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise CannotRun(f"cannot read the spare cell list {path}: {error}")
    kept = []
    for line in lines:
        sourced = re.match(r'\s*source\s+(\S+)\s*$', line)
        if sourced:
            kept += spare_lines(sourced.group(1))
        elif not line.lstrip().startswith("#"):
            kept.append(line)
    return kept


def read_spares(path):
    text = "\n".join(spare_lines(path))
    values = {}
    for name in ("spare_cells", "spare_clusters"):
        match = re.search(rf'^set\s+{name}\s+(\{{.*?^\}})', text, re.M | re.S)
        if not match:
            raise CannotRun(f"{path} sets no {name} as a braced list")
        values[name] = tcl_words(match.group(1), path)
        if len(values[name]) != 1:
            raise CannotRun(f"{path}: {name} is not one braced list")
        values[name] = tcl_words(values[name][0], path)
    reach = re.search(r'^set\s+spare_reach\s+([\d.]+)\s*$', text, re.M)
    if not reach:
        raise CannotRun(f"{path} sets no spare_reach")
    cells, words = [], values["spare_cells"]
    if len(words) % 3 or not words:
        raise CannotRun(f"{path}: spare_cells is not a list of name, master and pins")
    for at in range(0, len(words), 3):
        pins = tcl_words(words[at + 2], path)
        if len(pins) % 2 or any(level not in ("lo", "hi") for level in pins[1::2]):
            raise CannotRun(f"{path}: the pins of spare cell {words[at]} are not pairs of pin and lo or hi")
        cells.append((words[at], words[at + 1], dict(zip(pins[0::2], pins[1::2]))))
    words = values["spare_clusters"]
    if len(words) % 2 or not words:
        raise CannotRun(f"{path}: spare_clusters is not a list of name and prefixes")
    clusters = [(words[at], tcl_words(words[at + 1], path)) for at in range(0, len(words), 2)]
    return cells, clusters, float(reach.group(1))


def read_eco_spares(path):
    """Spare cells that an ECO's plan uses, from its eco_spare_cells list."""
    text = "\n".join(spare_lines(path))
    match = re.search(r'^set\s+eco_spare_cells\s+(\{.*?^\})', text, re.M | re.S)
    if not match:
        raise CannotRun(f"{path} sets no eco_spare_cells as a braced list")
    words = tcl_words(tcl_words(match.group(1), path)[0], path)
    if len(words) % 2 or not words:
        raise CannotRun(f"{path}: eco_spare_cells is not a list of cell and job")
    return set(words[0::2])


def spare_in_use(design, name, master, pins):
    """Whether a spare cell has left its ties: an input off them or an output with loads."""
    lef = design.library.masters[master]
    for pin in lef.signal_pins("INPUT"):
        net = design.net_of(name, pin)
        if net is None or not net.startswith(SPARE_PREFIX):
            return True
    for pin in lef.signal_pins("OUTPUT"):
        net = design.net_of(name, pin)
        if pin not in pins and net is not None and any(entry != (name, pin) for entry in design.layout.nets.get(net, [])):
            return True
    return False


def check_cluster(design, cluster, prefixes, cells, reach, used=frozenset()):
    components = design.layout.components
    members, faults = {}, []
    missing = [cell for cell, _, _ in cells if f"{SPARE_PREFIX}{cluster}_{cell}" not in components]
    if missing:
        faults.append(f"{cluster} lacks {some(missing)}")
    for cell, master, _ in cells:
        component = components.get(f"{SPARE_PREFIX}{cluster}_{cell}")
        if component is None:
            continue
        if component.master != master:
            faults.append(f"{component.name} is {component.master}, not {master}")
        elif component.status != "FIXED":
            faults.append(f"{component.name} is {component.status}, not FIXED")
        else:
            members[cell] = component
    if len(members) < len(cells):
        return faults

    boxes = [design.box(component) for component in members.values()]
    x1, y1 = min(box[0] for box in boxes), min(box[1] for box in boxes)
    x2, y2 = max(box[2] for box in boxes), max(box[3] for box in boxes)
    if design.um(x2 - x1) > SPARE_BOX[0] or design.um(y2 - y1) > SPARE_BOX[1]:
        faults.append(f"{cluster} spreads over {design.um(x2 - x1):.1f} x {design.um(y2 - y1):.1f} um")
    logic = [component for component in components.values() if component.placed()
             and not component.name.startswith(SPARE_PREFIX)
             and not design.library.masters[component.master].is_block()
             and any(component.name.startswith(prefix) for prefix in prefixes)]
    if not logic:
        faults.append(f"{cluster}: no placed cell starts with {some(prefixes, 2)}")
    else:
        centres = [design.box(component) for component in logic]
        xs = sorted((box[0] + box[2]) / 2 for box in centres)
        ys = sorted((box[1] + box[3]) / 2 for box in centres)
        distance = design.um(((xs[len(xs) // 2] - (x1 + x2) / 2) ** 2 + (ys[len(ys) // 2] - (y1 + y2) / 2) ** 2) ** 0.5)
        if distance > reach:
            faults.append(f"{cluster} is {distance:.1f} um from the median of its {len(logic)} cells (at most {reach:g})")

    ties = {}
    for cell, master, pins in cells:
        lef = design.library.masters[master]
        for pin, level in pins.items():
            if lef.pins.get(pin) is not None and lef.pins[pin].direction == "OUTPUT":
                ties[level] = (members[cell].name, pin)
    for cell, master, pins in cells:
        name = members[cell].name
        lef = design.library.masters[master]
        in_use = spare_in_use(design, name, master, pins)
        if name in used:
            if not in_use:
                faults.append(f"{name} is in the ECO's list but still tied")
            continue
        if in_use:
            faults.append(f"{name} is in use but not in the ECO's list")
        for pin, level in pins.items():
            if lef.pins.get(pin) is None:
                faults.append(f"{master} has no pin {pin}")
            elif lef.pins[pin].direction == "INPUT" and (level not in ties
                                                         or design.driver.get(design.net_of(name, pin)) != ties[level]):
                faults.append(f"{name}/{pin} is not on the cluster's {level} tie")
        for pin in lef.signal_pins("INPUT"):
            if pin not in pins:
                faults.append(f"{name}/{pin} is not tied")
        for pin in lef.signal_pins("OUTPUT"):
            net = design.net_of(name, pin)
            if net is None or pin in pins:
                continue
            loads = [entry for entry in design.layout.nets.get(net, []) if entry != (name, pin)]
            if loads:
                faults.append(f"{name}/{pin} drives {some(instance or 'PIN ' + other for instance, other in loads)}")
    return faults


def check_spares(report, design, spares, used=frozenset()):
    cells, clusters, reach = spares
    listed = {f"{SPARE_PREFIX}{cluster}_{cell}" for cluster, _ in clusters for cell, _, _ in cells}
    placed = [component for component in design.layout.components.values() if component.name.startswith(SPARE_PREFIX)]
    faults, complete = [], 0
    for cluster, prefixes in clusters:
        found = check_cluster(design, cluster, prefixes, cells, reach, used)
        complete += not found
        faults += found
        names = [f"{SPARE_PREFIX}{cluster}_{cell}" for cell, _, _ in cells]
        taken = [name for name in names if name in used]
        if taken:
            report.note(f"spares of {cluster}: {len(taken)} used by the ECO ({', '.join(taken)}), "
                        f"{len(names) - len(taken)} unused")
    unlisted = sorted(component.name for component in placed if component.name not in listed)
    if unlisted:
        faults.append(f"not in the list: {some(unlisted)}")
    strays = sorted(used - listed)
    if strays:
        faults.append(f"the ECO's list names cells of no cluster: {some(strays)}")
    usage = f", {len(used & listed)} used as the ECO lists" if used else ""
    text = (f"{complete} of {len(clusters)} clusters complete{usage}, {len(cells)} cells each, FIXED within "
            f"{SPARE_BOX[0]:g} x {SPARE_BOX[1]:g} um and {reach:g} um of their logic, inputs tied, outputs open")
    report.item("spares", not faults, text + (f"; {len(faults)} faults: {some(faults)}" if faults else ""))

    core = design.core()
    core_area = design.um(core[2] - core[0]) * design.um(core[3] - core[1])
    area = sum(design.area(component) for component in placed)
    report.note(f"spare cells: {len(placed)}, {area:.1f} um2, {100 * area / core_area:.2f}% of the core of {core_area:.0f} um2")


# levels

def check_part(report, design, settings, spares, floorplan, args):
    die = design.layout.die
    width, height = design.um(die[2] - die[0]), design.um(die[3] - die[1])
    report.item("outline", within(width / height, 1.4, 0.05),
                f"die {width:.3f} x {height:.3f} um, aspect {width / height:.3f} (1.4 within 5%)")

    share, text, placed = design.utilization()
    if floorplan is None and placed == 0:
        floorplan = design
    if floorplan is None:
        report.item("utilization", False, "no floorplan-stage DEF given (--floorplan-def), and the DEF has placed cells")
    else:
        start, start_text, _ = floorplan.utilization()
        report.item("utilization", abs(start - 46) <= 1, f"{start_text} in {floorplan.layout.path} (46% within 1 point)")
    report.note(f"utilization of {design.layout.path}: {text}")

    check_pins(report, design)
    memories = [c for c in design.layout.components.values() if c.master == "fakeregfile_64x64"]
    check_memories(report, design, memories)
    halo = args.halo if args.halo is not None else settings.get("macro_halo")
    check_keepouts(report, design, [c for c in design.layout.components.values()
                                    if design.library.masters[c.master].is_block()], halo, "macros")
    check_band(report, design, settings)
    check_spares(report, design, spares, args.used_spares)
    check_scan(report, design, settings.get("scan_enable", "scan_en"), args.chains,
               len(settings.get("scan_inputs", [])) or 4)

    library = design.library
    check_setting(report, settings, "utilization", lambda value: (abs(value - 0.46) <= 0.02, f"{value:g} (0.46 within 0.02)"))
    check_setting(report, settings, "aspect", lambda value: (within(value, 1.4, 0.05), f"{value:g} (1.4 within 5%)"))
    check_layer_settings(report, settings, library, "M6")
    check_setting(report, settings, "pin_layers", lambda value: vertical_layers(library, value))
    check_setting(report, settings, "band_layer", lambda value: (value == "M6", f"{value} (M6)"))
    check_setting(report, settings, "band_share", lambda value: (within(value, 1 / 3, 0.05), f"{value:.4f} (a third within 5%)"))
    check_setting(report, settings, "scan_enable", lambda value: (value == "scan_en", f"{value} (scan_en)"))


OUT_LANE_BITS = {"out_data": 64, "out_hdr": 16, "out_crc": 16}
MIDDLE_PORTS = re.compile(r'(in_.*|reg_.*|clk|rst_n|scan_.*)(\[\d+\])?')


def check_plane(report, design, settings, spares, args):
    components = list(design.layout.components.values())
    parts = {}
    for component in components:
        if component.master == args.partition:
            match = PARTITION.fullmatch(component.name)
            parts.setdefault(int(match.group(1)) if match else component.name, []).append(component)
    count_ok = sorted(parts, key=str) == [0, 1, 2, 3] and all(len(found) == 1 for found in parts.values())
    names = sorted(f"u_part{key}" if isinstance(key, int) else key for key in parts)
    report.item("partitions/count", count_ok, f"{sum(map(len, parts.values()))} {args.partition} instances: "
                f"{some(names, 4)} (planned u_part0 to u_part3)")
    if not count_ok:
        return
    part = {index: found[0] for index, found in parts.items()}
    unplaced = [c.name for c in part.values() if not c.placed()]
    if unplaced:
        report.item("partitions/placed", False, f"not placed: {some(unplaced)}")
        return
    turned = [f"u_part{index} is {c.orient}" for index, c in sorted(part.items()) if c.orient != "N"]
    report.item("partitions/orientation", not turned, "all four N (R0)" if not turned else some(turned))
    boxes = {index: design.box(c) for index, c in part.items()}
    rows = {box[1] for box in boxes.values()}
    order = sorted(boxes, key=lambda index: boxes[index][0])
    report.item("partitions/row", len(rows) == 1 and order == [0, 1, 2, 3],
                f"at y {', '.join(f'{design.um(y):.3f}' for y in sorted(rows))}, west to east "
                f"{', '.join(f'u_part{index}' for index in order)}")
    gaps = [design.um(boxes[order[k + 1]][0] - boxes[order[k]][2]) for k in range(3)]
    report.item("partitions/channels", all(0 <= gap <= 12 for gap in gaps),
                f"{', '.join(f'{gap:.3f}' for gap in gaps)} um between neighbours (at most 12 um)")

    tables = [c for c in components if c.master == "fakeram7_256x32"]
    inputs = sorted(int(match.group(1)) for c in tables if (match := TABLE.fullmatch(c.name)))
    report.item("tables/count", inputs == list(range(8)),
                f"{len(tables)} fakeram7_256x32 macros, group tables of inputs {inputs} (planned 0 to 7)")
    core = design.core()
    floor = min(box[1] for box in boxes.values())
    outside = [c.name for c in tables if not c.placed() or not (
        core[0] <= design.box(c)[0] and design.box(c)[2] <= core[2]
        and core[1] <= design.box(c)[1] and design.box(c)[3] <= floor)]
    report.item("tables/strip", bool(tables) and not outside,
                f"{len(tables) - len(outside)} of {len(tables)} in the strip below the partitions (y {design.um(floor):.3f})"
                + (f", outside it: {some(outside)}" if outside else ""))
    if args.halo is not None or any(c.halo for c in tables):
        check_keepouts(report, design, tables, args.halo, "group tables")
    else:
        report.note("keep-outs around the group tables not judged: the DEF has no halo and none was given")

    check_pins(report, design)
    die = design.layout.die
    third = (die[2] - die[0]) / 3
    placed = [port for port in signal_ports(design) if port.shapes]
    far = [port.name for port in placed if MIDDLE_PORTS.fullmatch(port.name)
           and not (die[0] + third <= port_box(port)[0] and port_box(port)[2] <= die[2] - third)]
    middle = [port for port in placed if MIDDLE_PORTS.fullmatch(port.name)]
    report.item("pins/middle", bool(middle) and not far,
                f"{len(middle) - len(far)} of {len(middle)} in_*, reg_*, clock, reset and scan pins in the middle third "
                f"of the south edge (x {design.um(die[0] + third):.3f} to {design.um(die[2] - third):.3f})"
                + (f", outside it: {some(far)}" if far else ""))
    misplaced, outs = [], 0
    for port in placed:
        match = re.fullmatch(r'(out_\w+?)(?:\[(\d+)\])?', port.name)
        if not match:
            continue
        outs += 1
        bit = int(match.group(2) or 0)
        lane = bit // OUT_LANE_BITS.get(match.group(1), 1)
        box, under = port_box(port), boxes.get(lane // 2)
        if under is None or not (under[0] <= box[0] and box[2] <= under[2]):
            misplaced.append(f"{port.name} (output {lane}) at x {design.um(box[0]):.3f}")
    report.item("pins/outputs", outs > 0 and not misplaced,
                f"{outs - len(misplaced)} of {outs} out_* pins of outputs 2k and 2k+1 under u_part<k>"
                + (f", elsewhere: {some(misplaced)}" if misplaced else ""))
    report.note(f"utilization of {design.layout.path}: {design.utilization()[1]}")

    check_spares(report, design, spares, args.used_spares)
    check_scan(report, design, "scan_en", args.chains, 5)

    library = design.library
    check_layer_settings(report, settings, library, "M7")
    check_setting(report, settings, "pin_layer", lambda value: vertical_layers(library, value))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--level", choices=("part", "plane"), required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", help="DEF at the floorplan stage, for the starting utilization")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--settings", required=True, help="the flow's settings.tcl of this level")
    parser.add_argument("--spares", help="the level's spare cell list (default: spares.tcl beside the settings)")
    parser.add_argument("--partition", default="xbar_part", help="master of the partition instances")
    parser.add_argument("--halo", type=float, help="keep-out around each macro in um, where the DEF has none")
    parser.add_argument("--chains", action="store_true", help="fail when the scan chains are not stitched")
    parser.add_argument("--eco-spares", help="an ECO's plan, whose eco_spare_cells are the spare cells in use")
    args = parser.parse_args()
    args.used_spares = frozenset()

    report = Report()
    try:
        library = Library()
        for path in args.lef:
            library.read(path)
        if not library.directions:
            raise CannotRun("no technology LEF among the LEF files, so the layer directions are not known")
        settings = read_settings(args.settings)
        spares = read_spares(args.spares or Path(args.settings).with_name("spares.tcl"))
        if args.eco_spares:
            args.used_spares = frozenset(read_eco_spares(args.eco_spares))
        design = Design(Layout(args.def_file), library)
        floorplan = Design(Layout(args.floorplan_def), library) if args.floorplan_def else None
        if args.level == "part":
            check_part(report, design, settings, spares, floorplan, args)
        else:
            check_plane(report, design, settings, spares, args)
    except (CannotRun, ValueError, IndexError, KeyError) as error:
        print(f"FAIL cannot run: {error}")
        print(f"floorplan check ({args.level}): FAIL, could not run")
        return 2
    verdict = "PASS" if report.missed == 0 else "FAIL"
    print(f"floorplan check ({args.level}) of {args.def_file}: {verdict}, {report.missed} of {report.judged} items missed")
    return 0 if report.missed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
