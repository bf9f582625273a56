#!/usr/bin/env python3
import argparse
import collections
import gzip
import hashlib
import heapq
import math
import re
import sys
from pathlib import Path

import numpy

CHECK = "glitch"

# bar on the peak, in percent of the supply; None is not held to a bar
BARS = {
    "clock": 20.0,
    "async reset": 20.0,
    "scan enable": 20.0,
    "clock gate enable": 20.0,
    "synchronizer first stage": 20.0,
    "register": 30.0,
    "macro pin": 30.0,
    "output port only": None,
    "no endpoint": None,
}

# Tie cells have no timing arcs. Their output device has two fins against three in INVx1 of
# the same threshold (the kit's cell netlists), so they hold with 1.5 times its drive.
TIE_CELL = re.compile(r"^TIE(HI|LO)x1_(ASAP7_\w+)$")
TIE_SCALE = 1.5

# faults that the self-test plants to see its own cases fail: a span at the other clock edge, a
# clock gate enable without the open phase, no decay after an aggressor's window, asynchronous
# clocks taken as related, resets judged as data and taken as timed aggressors, aggressors without a
# window taken as quiet, a timed net without one edge's window taken as quiet on that edge, and windows
# of another session accepted
FAULTS = ("span", "gate", "decay", "async", "reset", "missing", "edge", "session")

# an aggressor whose glitch has decayed below this share of its peak is not listed as counted
FADED = 0.01

WORST_PER_CLASS = 5
WORST_OF_LEVEL = 10
LISTED = 20


class CannotRun(Exception):
    pass


def open_text(path, what):
    try:
        if str(path).endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError, EOFError) as error:
        raise CannotRun(f"cannot read the {what} {path}: {error}")


def plain(name):
    return name.replace("\\", "")


# liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\[\s\S])*"|[{}();:,\n]|\\[ \t\r]*\n|[^\s{}();:,"]+')
CELL_START = re.compile(r'\bcell\s*\(\s*"?([^"\s)]+)"?\s*\)\s*\{')
BRACE = re.compile(r"[{}]")
COMMENT = re.compile(r"/\*.*?\*/", re.S)
TIME_UNITS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}
CAP_UNITS = {"ff": 1.0, "pf": 1000.0}
DRIVING_ARCS = ("combinational", "combinational_rise", "combinational_fall", "rising_edge", "falling_edge",
                "three_state_enable", "preset", "clear")


class Group:
    __slots__ = ("kind", "args", "attributes", "repeated", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.repeated = []
        self.groups = []

    def get(self, name, default=None):
        return self.attributes.get(name, default)


class Tokens:
    def __init__(self, text):
        self.items = []
        for match in TOKEN.finditer(text):
            token = match.group()
            if token.startswith("\\"):
                continue
            self.items.append(token[1:-1] if token.startswith('"') else token)
        self.at = 0

    def take(self, skip_lines=True):
        while self.at < len(self.items):
            token = self.items[self.at]
            self.at += 1
            if token != "\n" or not skip_lines:
                return token
        return None

    def put_back(self):
        self.at -= 1


def parse_group(tokens, group, path):
    """Statements up to the closing brace of group. A simple attribute ends at its semicolon or,
    where the semicolon is missing, at the end of its line; so does a complex one."""
    while True:
        name = tokens.take()
        if name is None:
            raise CannotRun(f"unclosed group {group.kind} in {path}")
        if name == "}":
            return group
        if name == ";":
            continue
        mark = tokens.take()
        if mark == ":":
            values = []
            while (value := tokens.take(skip_lines=False)) not in (";", "\n", None):
                values.append(value)
            group.attributes[name] = " ".join(values)
        elif mark == "(":
            args = []
            while (value := tokens.take()) != ")":
                if value is None:
                    raise CannotRun(f"unclosed arguments of {name} in {path}")
                if value != ",":
                    args.append(value)
            after = tokens.take()
            if after == "{":
                group.groups.append(parse_group(tokens, Group(name, args), path))
                continue
            group.attributes.setdefault(name, args)
            group.repeated.append((name, args))
            if after != ";":
                tokens.put_back()
        else:
            raise CannotRun(f"unparsed statement in {path} near {name} {mark}")


def numbers(args, path):
    try:
        return [float(part) for arg in args for part in arg.replace(",", " ").split()]
    except ValueError:
        raise CannotRun(f"unparsed numbers in {path}: {args}")


class Table:
    """A delay or transition table, in ps against load in fF, at the smallest input slew."""

    def __init__(self, group, templates, time_scale, cap_scale, path):
        template = templates.get(group.args[0] if group.args else "", {})
        axes = []
        loads = slews = None
        for n in (1, 2):
            variable = template.get(f"variable_{n}")
            index = group.get(f"index_{n}") or template.get(f"index_{n}")
            if variable is None:
                continue
            if index is None:
                raise CannotRun(f"table {group.kind} without index_{n} in {path}")
            if variable in ("input_net_transition", "related_pin_transition", "input_transition_time"):
                slews = numbers(index, path)
                axes.append("slew")
            elif variable == "total_output_net_capacitance":
                loads = [value * cap_scale for value in numbers(index, path)]
                axes.append("load")
            else:
                raise CannotRun(f"table variable {variable} in {path}")
        values = [value * time_scale for value in numbers(group.get("values", []), path)]
        expected = (len(slews) if slews else 1) * (len(loads) if loads else 1)
        if not values or len(values) != expected:
            raise CannotRun(f"table {group.kind} with {len(values)} values for {expected} points in {path}")
        if loads is None:
            self.loads = [0.0]
            self.row = values[:1]
        elif axes[0] == "load" and slews:
            self.loads = loads
            self.row = values[::len(slews)]
        else:
            self.loads = loads
            self.row = values[:len(loads)]

    def segment(self, load):
        at = 0
        while at < len(self.loads) - 2 and load > self.loads[at + 1]:
            at += 1
        return at, min(at + 1, len(self.loads) - 1)

    def value(self, load):
        first, second = self.segment(load)
        if first == second:
            return self.row[first]
        return self.row[first] + self.slope(load) * (load - self.loads[first])

    def slope(self, load):
        """ps per fF between the two table loads around load."""
        first, second = self.segment(load)
        if first == second:
            return 0.0
        return (self.row[second] - self.row[first]) / (self.loads[second] - self.loads[first])


Pin = collections.namedtuple("Pin", "name direction capacitance arcs")


class Library:
    def __init__(self, path, wanted):
        self.path = path
        text = COMMENT.sub(" ", open_text(path, "Liberty"))
        starts = [(match.start(), match.end(), match.group(1)) for match in CELL_START.finditer(text)]
        if "{" not in text:
            raise CannotRun(f"no library group in {path}")
        header_end = starts[0][0] if starts else len(text)
        header = parse_group(Tokens(text[text.index("{") + 1:header_end] + "}"), Group("library", []), path)

        # units, supply and slew thresholds
        self.time_scale = self.unit(header.get("time_unit", "1ns").lower(), TIME_UNITS, "time")
        load_unit = header.get("capacitive_load_unit")
        if not load_unit or len(load_unit) != 2:
            raise CannotRun(f"no capacitive_load_unit in {path}")
        self.cap_scale = float(load_unit[0]) * self.unit(load_unit[1].lower(), CAP_UNITS, "capacitance")
        self.voltage = None
        for name, value in header.repeated:
            if name == "voltage_map" and len(value) == 2 and value[0] in ("VDD", "VPWR"):
                self.voltage = float(value[1])
        if self.voltage is None and header.get("nom_voltage"):
            self.voltage = float(header.get("nom_voltage"))
        self.ramp = {}
        self.single_pole = {}
        derate = float(header.get("slew_derate_from_library", 1))
        for edge in ("rise", "fall"):
            lower = float(header.get(f"slew_lower_threshold_pct_{edge}", 20))
            upper = float(header.get(f"slew_upper_threshold_pct_{edge}", 80))
            self.ramp[edge] = derate * 100.0 / (upper - lower)
            self.single_pole[edge] = math.log((100.0 - lower) / (100.0 - upper))
        self.templates = {group.args[0]: group.attributes for group in header.groups
                          if group.kind == "lu_table_template" and group.args}

        # only the cells that the design uses
        self.cells = {}
        for start, body, name in starts:
            if name not in wanted:
                continue
            depth = 1
            for match in BRACE.finditer(text, body):
                depth += 1 if match.group() == "{" else -1
                if depth == 0:
                    break
            else:
                raise CannotRun(f"unclosed cell {name} in {path}")
            self.cells[name] = self.cell(parse_group(Tokens(text[body:match.end()]), Group("cell", [name]), path))

    def unit(self, text, table, what):
        if text not in table:
            raise CannotRun(f"unknown {what} unit {text} in {self.path}")
        return table[text]

    def pin(self, group, inherited):
        attributes = dict(inherited)
        attributes.update(group.attributes)
        capacitance = attributes.get("capacitance")
        if capacitance is None:
            capacitance = max(float(attributes.get("rise_capacitance", 0)), float(attributes.get("fall_capacitance", 0)))
        direction = attributes.get("direction", "")
        arcs = []
        for timing in group.groups:
            if timing.kind != "timing" or direction not in ("output", "inout"):
                continue
            if timing.get("timing_type", "combinational") not in DRIVING_ARCS:
                continue
            tables = {table.kind: Table(table, self.templates, self.time_scale, self.cap_scale, self.path)
                      for table in timing.groups
                      if table.kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
            if tables:
                arcs.append(tables)
        return [Pin(plain(name), direction, float(capacitance) * self.cap_scale, arcs) for name in group.args]

    def cell(self, group):
        pins = {}
        for sub in group.groups:
            found = []
            if sub.kind == "pin":
                found = self.pin(sub, {})
            elif sub.kind in ("bus", "bundle"):
                inherited = {key: value for key, value in sub.attributes.items() if key in ("direction", "capacitance")}
                for member in sub.groups:
                    if member.kind == "pin":
                        found += self.pin(member, inherited)
                found += self.pin(sub, {})
            for pin in found:
                pins[pin.name] = pin
        return pins


# slew_scale turns a slew that timing measured at the library's thresholds into a whole ramp
Drive = collections.namedtuple("Drive", "hold_low hold_high ramp_rise ramp_fall source slew_scale")


class Corner:
    """The cells of one corner, each from the first of its Liberty files that has it."""

    def __init__(self, name, paths, wanted):
        self.name = name
        self.cells = {}
        voltages = set()
        for path in paths:
            library = Library(path, wanted - set(self.cells))
            for cell, pins in library.cells.items():
                self.cells.setdefault(cell, (pins, library))
            if Path(path).name.startswith("asap7sc7p5t_") and library.voltage is not None:
                voltages.add(library.voltage)
        if len(voltages) != 1:
            raise CannotRun(f"corner {name}: the cell libraries give supplies {sorted(voltages)}, not one")
        self.vdd = voltages.pop()

    def pin(self, cell, pin):
        if cell not in self.cells:
            return None, None
        pins, library = self.cells[cell]
        found = pins.get(pin)
        if found is None and "[" in pin:
            found = pins.get(pin[:pin.index("[")])
        return found, library

    def capacitance(self, cell, pin):
        found, _ = self.pin(cell, pin)
        return None if found is None else found.capacitance

    def output(self, cell):
        pins, _ = self.cells.get(cell, ({}, None))
        outputs = [pin.name for pin in pins.values() if pin.direction == "output"]
        return outputs[0] if len(outputs) == 1 else None

    def drive(self, cell, pin, load):
        """Holding resistance (kohm) low and high and the whole ramp (ps) of each output edge,
        at a load (fF) and the smallest input slew; None where the cell has no model."""
        tie = TIE_CELL.match(cell)
        if tie:
            inverter = self.drive(f"INVx1_{tie.group(2)}", "Y", load)
            if inverter is None:
                return None
            if tie.group(1) == "HI":
                return Drive(None, inverter.hold_high * TIE_SCALE, None, None, "tie", None)
            return Drive(inverter.hold_low * TIE_SCALE, None, None, None, "tie", None)
        found, library = self.pin(cell, pin)
        if found is None or not found.arcs:
            return None
        hold = {}
        ramp = {}
        source = "delay"
        for edge in ("rise", "fall"):
            slopes = [arc[f"cell_{edge}"].slope(load) for arc in found.arcs if f"cell_{edge}" in arc]
            transitions = [arc[f"{edge}_transition"] for arc in found.arcs if f"{edge}_transition" in arc]
            if not transitions:
                return None
            resistance = max(slopes, default=0.0) / math.log(2)
            if resistance <= 0:
                # The SRAM views give a delay that does not change with load, so their drive
                # is taken from the transition table as a single pole would give it.
                resistance = max(table.slope(load) for table in transitions) / library.single_pole[edge]
                source = "transition"
            if resistance <= 0:
                return None
            hold[edge] = resistance
            ramp[edge] = max(min(table.value(load) for table in transitions) * library.ramp[edge], 1e-3)
        # held low, the falling arc's pull-down holds; held high, the rising arc's pull-up
        return Drive(hold["fall"], hold["rise"], ramp["rise"], ramp["fall"], source, min(library.ramp.values()))


# parasitics

class Net:
    __slots__ = ("name", "total", "couplings", "resistance", "sinks", "seen", "fallback")

    def __init__(self, name):
        self.name = name
        self.total = 0.0
        self.couplings = {}
        self.resistance = 0.0
        self.sinks = []
        self.seen = {}
        self.fallback = None


def spef_scale(text, units):
    fields = text.split()
    if len(fields) != 3 or fields[2].upper() not in units:
        raise CannotRun(f"unknown unit line {text}")
    return float(fields[1]) * units[fields[2].upper()]


def connections(path):
    """The net of every pin and port, the nets themselves, and the nets with a coupling
    capacitance above zero, counted from the file alone."""
    nets = set()
    pin_nets = {}
    port_nets = {}
    coupled = 0
    key = section = None
    counted = False
    try:
        for line in open_lines(path):
            if line.startswith("*D_NET"):
                key = line.split()[1]
                nets.add(key)
                section = None
                counted = False
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*"):
                if section == "conn" and line[:3] in ("*P ", "*I "):
                    fields = line.split()
                    (port_nets if fields[0] == "*P" else pin_nets)[fields[1]] = key
                elif section != "conn":
                    section = None
            elif section == "cap" and not counted:
                fields = line.split()
                if len(fields) == 4 and float(fields[3]) > 0:
                    coupled += 1
                    counted = True
    except (IndexError, ValueError) as error:
        raise CannotRun(f"cannot count the coupled nets of {path}: {error}")
    return nets, pin_nets, port_nets, coupled


def read_spef(path):
    """Each net's capacitance (fF), couplings by neighbour (fF), the wire resistance (kohm) that
    each neighbour's coupling sees at each sink, and the whole wire resistance of the net."""
    net_keys, pin_nets, port_nets, coupled_count = connections(path)

    def owner(node):
        head, colon, _ = node.rpartition(":")
        if colon and head in net_keys:
            return head
        return pin_nets.get(node) or port_nets.get(node) or (node if node in net_keys else None)

    def pin_name(node):
        head, colon, tail = node.rpartition(":")
        return f"{names.get(head, plain(head))}/{tail}" if colon else names.get(node, plain(node))

    names = {}
    nets = {}
    inputs = {}
    unresolved = []
    cap_scale = res_scale = None
    section = None
    key = current = None
    raw = edges = drivers = bidirects = sinks = None
    for number, line in enumerate(open_lines(path), 1):
        text = line.strip()
        if not text or text.startswith("//"):
            continue
        try:
            if current is None and not text.startswith("*D_NET"):
                if text.startswith("*C_UNIT"):
                    cap_scale = spef_scale(text, {"PF": 1000.0, "FF": 1.0})
                elif text.startswith("*R_UNIT"):
                    res_scale = spef_scale(text, {"OHM": 1e-3, "KOHM": 1.0})
                elif text.startswith("*NAME_MAP"):
                    section = "map"
                elif section == "map" and text[0] == "*" and " " in text:
                    index, value = text.split(None, 1)
                    names[index] = plain(value)
                else:
                    section = None
                continue
            if text.startswith("*D_NET"):
                if cap_scale is None or res_scale is None:
                    raise CannotRun(f"no *C_UNIT or *R_UNIT ahead of the nets in {path}")
                if current is not None:
                    raise CannotRun(f"{path} line {number}: a net begins inside {current.name}")
                key = text.split()[1]
                current = nets[key] = Net(names.get(key, plain(key)))
                section = None
                raw, edges, drivers, bidirects, sinks = [], [], [], [], []
                continue
            if text.startswith("*END"):
                couplings = []
                for first, second, value in raw:
                    one, other, own = owner(first), owner(second), first
                    if one != key:
                        one, other, own = other, one, second
                    if one != key or other is None:
                        unresolved.append(f"{current.name}: {first} {second}")
                    elif other != key:
                        couplings.append((own, other, value))
                        current.couplings[other] = current.couplings.get(other, 0.0) + value
                if not drivers:
                    drivers, bidirects = bidirects, []
                sinks = list(dict.fromkeys(sinks + [node for node in bidirects if node not in drivers]))
                current.resistance = wire_resistance(edges, drivers, res_scale)
                shared = walk(edges, drivers, sinks, {own for own, _, _ in couplings})
                if isinstance(shared, str):
                    current.fallback = shared
                else:
                    current.sinks = [pin_name(sink) for sink in sinks]
                    seen = {}
                    for own, other, value in couplings:
                        row = seen.setdefault(other, [0.0] * len(sinks))
                        for index, resistance in enumerate(shared[own]):
                            row[index] += value * resistance * res_scale
                    current.seen = {other: [part / current.couplings[other] for part in row]
                                    for other, row in seen.items()}
                current = None
                section = None
                continue
            if text in ("*CONN", "*CAP", "*RES"):
                section = text
                continue
            fields = text.split()
            if section == "*CONN":
                if fields[0] in ("*P", "*I") and len(fields) >= 3:
                    driving = "I" if fields[0] == "*P" else "O"
                    if fields[2] == driving:
                        drivers.append(fields[1])
                    elif fields[2] == "B":
                        bidirects.append(fields[1])
                    else:
                        sinks.append(fields[1])
                        if fields[0] == "*I":
                            head = fields[1].rpartition(":")[0]
                            inputs.setdefault(names.get(head, plain(head)), set()).add(key)
                elif fields[0] not in ("*N", "*C", "*L", "*S", "*D"):
                    raise CannotRun(f"unparsed connection line in {path} line {number}: {text}")
            elif section == "*CAP" and len(fields) in (3, 4):
                value = float(fields[-1]) * cap_scale
                current.total += value
                if len(fields) == 4 and value > 0:
                    raw.append((fields[1], fields[2], value))
            elif section == "*RES" and len(fields) == 4:
                edges.append((fields[1], fields[2], float(fields[3])))
            else:
                raise CannotRun(f"unparsed line in {path} line {number}: {text}")
        except (ValueError, IndexError):
            raise CannotRun(f"unparsed line in {path} line {number}: {text}")
    if current is not None:
        raise CannotRun(f"the last net of {path} has no *END")
    if not nets:
        raise CannotRun(f"no nets in {path}")

    by_name = {}
    for net in nets.values():
        if net.name in by_name:
            raise CannotRun(f"{path} holds the net {net.name} twice")
        by_name[net.name] = net
    for net in nets.values():
        net.couplings = {nets[other].name: value for other, value in net.couplings.items()}
        net.seen = {nets[other].name: row for other, row in net.seen.items()}
    inputs = {instance: {nets[key].name for key in keys} for instance, keys in inputs.items()}
    return by_name, unresolved, coupled_count, inputs


def open_lines(path):
    try:
        with open(path) as handle:
            yield from handle
    except (OSError, UnicodeDecodeError) as error:
        raise CannotRun(f"cannot read the SPEF {path}: {error}")


def walk(edges, drivers, sinks, nodes):
    """For each node, the resistance that its path from the driver shares with the path to each
    sink, in the SPEF's unit; where the net is no tree hanging from one driver, the reason."""
    if not drivers:
        return "no driver node"
    if len(drivers) > 1:
        return "several drivers"
    if not sinks:
        return "no sink"
    if not edges:
        return {node: [0.0] * len(sinks) for node in nodes}
    graph = {}
    for number, (first, second, value) in enumerate(edges):
        graph.setdefault(first, []).append((second, value, number))
        graph.setdefault(second, []).append((first, value, number))
    root = drivers[0]
    if root not in graph:
        return "no driver node"

    # breadth first from the driver; an edge back to a node already reached closes a loop
    parent = {root: None}
    distance = {root: 0.0}
    through = {root: None}
    queue = [root]
    for node in queue:
        for other, value, number in graph[node]:
            if number == through[node]:
                continue
            if other in parent:
                return "loop"
            parent[other] = node
            distance[other] = distance[node] + value
            through[other] = number
            queue.append(other)
    if any(node not in parent for node in sinks) or any(node not in parent for node in nodes):
        return "node off the tree"

    # The path from the driver to the sink is marked first. Each node then climbs to the first
    # marked node, and every node on its way takes that node's distance.
    shared = {node: [] for node in nodes}
    for sink in sinks:
        meet = {}
        node = sink
        while node is not None:
            meet[node] = distance[node]
            node = parent[node]
        for start in nodes:
            path = []
            node = start
            while node not in meet:
                path.append(node)
                node = parent[node]
            for step in path:
                meet[step] = meet[node]
            shared[start].append(meet[node])
    return shared


def wire_resistance(edges, drivers, res_scale):
    """Largest resistance from the driver to any node of the net; without a driver node, all of
    the net's resistance summed."""
    if not edges:
        return 0.0
    graph = {}
    for first, second, value in edges:
        graph.setdefault(first, []).append((second, value))
        graph.setdefault(second, []).append((first, value))
    starts = [node for node in drivers if node in graph]
    if not starts:
        return sum(value for _, _, value in edges) * res_scale
    distance = dict.fromkeys(starts, 0.0)
    queue = [(0.0, node) for node in starts]
    while queue:
        reached, node = heapq.heappop(queue)
        if reached > distance[node]:
            continue
        for other, value in graph[node]:
            if reached + value < distance.get(other, math.inf):
                distance[other] = reached + value
                heapq.heappush(queue, (reached + value, other))
    return max(distance.values()) * res_scale


def file_digest(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise CannotRun(f"cannot read the SPEF {path}: {error}")
    return digest.hexdigest()


# net table, known misses and routes

Row = collections.namedtuple("Row", "name driver instance sinks loads net_class gate_clocks slews")
COLUMNS = ["net", "driver", "instance", "sinks", "loads", "class", "gate_clocks"]


def read_table(path):
    """Rows by net name, with the driver's slew (ps) of each corner column slew_NAME, None where
    timing gave none."""
    rows = {}
    stages = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read the net table {path}: {error}")
    header = lines[0].split("\t") if lines else []
    corners = [column[len("slew_"):] for column in header[len(COLUMNS):]]
    if header[:len(COLUMNS)] != COLUMNS or not all(column.startswith("slew_") and column[5:]
                                                   for column in header[len(COLUMNS):]):
        raise CannotRun(f"unexpected header in {path}")
    for line in lines[1:]:
        if line.startswith("# synchronizer first stage "):
            stages.append(line[len("# synchronizer first stage "):])
            continue
        fields = line.split("\t")
        if len(fields) != len(header):
            raise CannotRun(f"unparsed line in {path}: {line}")
        if fields[0] == "-":
            continue
        try:
            slews = {corner: None if text == "-" else float(text)
                     for corner, text in zip(corners, fields[len(COLUMNS):])}
        except ValueError:
            raise CannotRun(f"unparsed slew in {path}: {line}")
        gate_clocks = tuple(plain(net) for net in fields[6].split()) if fields[6] != "-" else ()
        row = Row(plain(fields[0]), *fields[1:6], gate_clocks, slews)
        if row.net_class not in BARS:
            raise CannotRun(f"unknown class {row.net_class} in {path}")
        rows[row.name] = row
    if not rows:
        raise CannotRun(f"no nets in {path}")
    return rows, stages, corners


CLASS_ITEM = re.compile(r"^([^:]+):class:(.+)$")


def read_misses(path):
    """Entries of this check by item, LEVEL:NET, and the class entries, which are refused."""
    entries = {}
    refused = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read the known misses {path}: {error}")
    if not lines or lines[0].split("\t") != ["check", "item", "figure", "cause"]:
        raise CannotRun(f"unexpected header in {path}")
    for line in lines[1:]:
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            raise CannotRun(f"unparsed line in {path}: {line}")
        if fields[0] != CHECK:
            continue
        try:
            figure = float(fields[2])
        except ValueError:
            raise CannotRun(f"unparsed figure in {path}: {line}")
        if CLASS_ITEM.match(fields[1]):
            refused.append(fields[1])
            continue
        entries[fields[1]] = (figure, fields[3])
    return entries, refused


def def_lengths(path, wanted):
    """Routed length per layer, in um, of the wanted nets."""
    lengths = {}
    scale = None
    current = layer = last = None
    in_nets = False
    try:
        handle = open(path)
    except OSError as error:
        raise CannotRun(f"cannot read the DEF {path}: {error}")
    with handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                scale = float(text.split()[3])
            elif text.startswith("NETS "):
                in_nets = True
                continue
            elif text.startswith("END NETS"):
                break
            if not in_nets:
                continue
            if scale is None:
                raise CannotRun(f"no UNITS line ahead of the nets in {path}")
            if text.startswith("- "):
                name = plain(text.split()[1])
                current = name if name in wanted else None
                if current:
                    lengths[current] = {}
                layer = last = None
            if current is None:
                continue
            tokens = text.replace("(", " ( ").replace(")", " ) ").split()
            at = 0
            while at < len(tokens):
                token = tokens[at]
                if token in ("ROUTED", "NEW", "FIXED", "COVER") and at + 1 < len(tokens):
                    layer, last = tokens[at + 1], None
                    at += 2
                    continue
                if token == "(" and layer and ")" in tokens[at + 3:at + 5]:
                    x, y = tokens[at + 1], tokens[at + 2]
                    try:
                        point = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
                    except (TypeError, ValueError):
                        at += 1
                        continue
                    if last:
                        run = abs(point[0] - last[0]) + abs(point[1] - last[1])
                        lengths[current][layer] = lengths[current].get(layer, 0.0) + run / scale
                    last = point
                    at = tokens.index(")", at) + 1
                    continue
                at += 1
            if text.endswith(";"):
                current = None
    return lengths


# switching windows

WINDOW_COLUMNS = ["net", "clock", "period", "edge", "early", "late", "setup_required", "hold_required", "reason"]
WINDOW_REASONS = ("timed", "untimed", "no-arrival", "reset", "fast-aggressor")
WINDOW_NAME = re.compile(r"^windows_(\w+)_(\w+)\.tsv$")
Window = collections.namedtuple("Window", "clock period edge early late setup hold reason")

# periods are in ps; two periods closer than this are the same
PERIOD_TOLERANCE = 0.5

# how far back through nets without a clock, and over how many nets a step, a victim's launching
# clocks are looked for
LAUNCH_DEPTH = 6
LAUNCH_WIDTH = 2000


def clock_periods(path):
    """Clock periods (ps) that a mode's constraints create, from create_clock and the plain
    numeric variables that it names."""
    text = open_text(path, "constraints")
    values = dict(re.findall(r"^\s*set\s+(\w+)\s+([-+0-9.eE]+)\s*$", text, re.M))
    periods = {}
    for line in re.findall(r"^\s*create_clock\b.*$", text, re.M):
        name = re.search(r"-name\s+(\S+)", line)
        period = re.search(r"-period\s+(\$?)(\w[\w.]*)", line)
        if not name or not period:
            raise CannotRun(f"unparsed clock in {path}: {line.strip()}")
        figure = values.get(period.group(2)) if period.group(1) else period.group(2)
        try:
            periods[name.group(1)] = float(figure)
        except (TypeError, ValueError):
            raise CannotRun(f"unparsed clock period in {path}: {line.strip()}")
    if not periods:
        raise CannotRun(f"no clocks in {path}")
    return periods


def read_windows(path, mode, corner, periods, fault):
    """Rows by net of one session's window file, after its name and periods are checked
    against the session."""
    faults = []
    named = WINDOW_NAME.match(Path(path).name)
    if fault != "session" and (not named or named.groups() != (mode, corner)):
        faults.append(f"{mode}/{corner}: the window file {path} is not the session's own "
                      f"(windows_{mode}_{corner}.tsv)")
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise CannotRun(f"cannot read the window file {path}: {error}")
    if not lines or lines[0].split("\t") != WINDOW_COLUMNS:
        raise CannotRun(f"unexpected header in {path}")

    def number(text, line):
        if text == "-":
            return None
        try:
            return float(text)
        except ValueError:
            raise CannotRun(f"unparsed number in {path}: {line}")

    windows = {}
    mismatched = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(WINDOW_COLUMNS) or fields[3] not in ("rise", "fall", "any") \
                or fields[8] not in WINDOW_REASONS:
            raise CannotRun(f"unparsed line in {path}: {line}")
        net, clock, period, edge, early, late, setup, hold, reason = fields
        period = number(period, line)
        early, late = number(early, line), number(late, line)
        if clock == "*" or edge == "any":
            window = Window("*", None, "any", None, None, number(setup, line), number(hold, line), reason)
        else:
            if period is None or period <= 0 or early is None or late is None or late < early:
                raise CannotRun(f"a timed row without its period or window in {path}: {line}")
            if clock not in periods:
                faults.append(f"{mode}/{corner}: {path} names the clock {clock}, which the session's constraints lack")
            elif abs(periods[clock] - period) > PERIOD_TOLERANCE and fault != "session":
                mismatched.setdefault(clock, period)
            window = Window(clock, period, edge, early, late, number(setup, line), number(hold, line), reason)
        windows.setdefault(plain(net), []).append(window)
    for clock, period in mismatched.items():
        faults.append(f"{mode}/{corner}: {path} gives {clock} a period of {period:g} ps, the session's "
                      f"constraints {periods[clock]:g} ps")
    if not windows:
        raise CannotRun(f"no windows in {path}")
    return windows, faults


class Session:
    """The windows of one mode at one corner, as the victim's sensitive time and the instants
    at which each aggressor can switch, both on the victim's clock."""

    def __init__(self, mode, corner, path, windows, asynchronous, fault):
        self.mode = mode
        self.corner = corner
        self.path = path
        self.windows = windows
        self.asynchronous = asynchronous
        self.fault = fault
        self.cache = {}
        self.launched = {}
        self.phases = {}
        self.clock_nets = ()
        self.drivers = {}
        self.inputs = {}
        self.quiet = set()
        self.unlisted = set()

    def name(self):
        return f"{self.mode}/{self.corner}"

    def related(self, clock, other, period, other_period):
        """Whether edges of other fall at fixed instants on clock's cycle."""
        if clock == other:
            return True
        if self.fault != "async" and frozenset((clock, other)) in self.asynchronous:
            return False
        return abs(period - other_period) <= PERIOD_TOLERANCE

    def spans(self, name, net_class, gate_clocks):
        """The victim's sensitive time per clock as (clock, period, start, length), the length None
        for the whole cycle, and why it is whole where it is."""
        rows = self.windows.get(name)

        # A clock pin and an asynchronous reset take a glitch at any instant, so their nets and
        # the nets that lead to them are sensitive all the time, whatever the required times say.
        if net_class == "clock":
            return self.whole(name, rows), "clock"
        if net_class == "async reset" and self.fault != "reset":
            return self.whole(name, rows), "async reset"
        if not rows:
            return self.whole(name, rows), "no window"
        found = []
        for row in rows:
            if row.setup is None or row.hold is None:
                return self.whole(name, rows), "no required time"

            # A net that may switch at any time keeps its required times but loses its clock, so
            # they are taken on the clocks that launch the nets into its driver.
            clocks = [(row.clock, row.period)] if row.clock != "*" else self.launch_clocks(name)
            if not clocks:
                return self.whole(name, rows), "no launching clock"
            for clock, period in clocks:

                # The setup required time belongs to the next capture edge, so the span runs from
                # one period before it to the hold required time.
                start = row.setup - period
                length = max(row.hold - start, 0.0)
                if self.fault == "span":
                    start += period / 2

                # A clock gate's latch is open from the fall of its clock pin to the rise, and a
                # glitch on its enable then passes into the latch. The span is the setup and hold
                # span moved earlier by the longest open phase of the gate clocks that it reaches.
                if net_class == "clock gate enable" and self.fault != "gate":
                    phase = self.open_phase(gate_clocks, period)
                    if phase is None:
                        return self.whole(name, rows), "gate clock without window"
                    start -= phase
                    length += phase
                if length >= period:
                    return self.whole(name, rows), "span of a whole cycle"
                span = (clock, period, start % period, length)
                if span not in found:
                    found.append(span)
        return found, None

    def launch_clocks(self, name):
        """Clocks of the timed nets that reach the net's driver, through nets without a clock."""
        if name in self.launched:
            return self.launched[name]
        found = set()
        seen = {name}
        frontier = [name]
        for _ in range(LAUNCH_DEPTH):
            ahead = []
            for net in frontier:
                for other in self.inputs.get(self.drivers.get(net), ()):
                    if other in seen:
                        continue
                    seen.add(other)
                    timed = {(row.clock, row.period) for row in self.windows.get(other, ()) if row.clock != "*"}
                    if timed:
                        found |= timed
                    else:
                        ahead.append(other)
            frontier = ahead[:LAUNCH_WIDTH]
            if not frontier:
                break
        self.launched[name] = sorted(found)
        return self.launched[name]

    def whole(self, name, rows):
        clocks = {(row.clock, row.period) for row in rows or () if row.clock != "*"} or set(self.launch_clocks(name))
        return [(clock, period, 0.0, None) for clock, period in sorted(clocks)] or [(None, None, 0.0, None)]

    def open_phase(self, gate_clocks, period):
        longest = None
        for net in gate_clocks:
            phase = self.phase_of(net, period)

            # A gate clock that may switch at any time has lost its edges, so it takes the longest
            # open phase of every clock net of that period.
            if phase is None and all(row.clock == "*" for row in self.windows.get(net, ())):
                phase = self.longest_phase(period)
            if phase is None:
                return None
            longest = max(phase, longest or 0.0)
        return longest

    def phase_of(self, net, period):
        edges = {}
        for row in self.windows.get(net, ()):
            if row.clock == "*" or abs(row.period - period) > PERIOD_TOLERANCE:
                return None
            edges.setdefault(row.edge, []).append(row)
        if "rise" not in edges or "fall" not in edges:
            return None
        # either edge may open the latch where the tree inverts the clock
        return max((second.late - first.early) % period for opens, closes in (("fall", "rise"), ("rise", "fall"))
                   for first in edges[opens] for second in edges[closes])

    def longest_phase(self, period):
        if period not in self.phases:
            phases = [self.phase_of(net, period) for net in self.clock_nets if net in self.windows]
            self.phases[period] = max((phase for phase in phases if phase is not None), default=None)
        return self.phases[period]

    def plateaus(self, name, edge, is_clock, clock, period, ramp):
        """Where on the victim's clock the aggressor's transition of the given edge holds the
        glitch at its peak: from half a ramp before its earliest arrival to half a ramp after the
        latest. None where it can switch at any instant, and an empty list where it never makes
        that transition."""
        key = (name, edge, clock)
        if key in self.cache:
            return self.cache[key]
        rows = self.windows.get(name)
        found = []
        if not rows:
            if self.fault == "missing":
                self.cache[key] = []
                return []
            self.unlisted.add(name)
            found = None
        else:
            for row in rows:
                if row.clock == "*" or row.edge == "any" or (row.reason != "timed" and self.fault != "reset"):
                    found = None
                    break

                # a clock net's rows are the clock's edges, and either can be the net's rise
                if not is_clock and row.edge != edge:
                    continue
                if clock is None or not self.related(clock, row.clock, period, row.period):
                    found = None
                    break
                length = row.late - row.early + ramp
                if length >= period:
                    found = None
                    break
                found.append(((row.early - ramp / 2) % period, length))

            # A timed net without a window for one of its edges has lost that arrival, not the
            # transition, so it can switch at any instant.
            if found is not None and self.fault != "edge":
                for other in {row.clock for row in rows}:
                    if {row.edge for row in rows if row.clock == other} != {"rise", "fall"}:
                        found = None
                        break
        if found == []:
            self.quiet.add((name, edge))
        self.cache[key] = found
        return found


def windowed(span, total, items, fault):
    """The highest peak that the aggressors can raise together at one instant of the span, as
    (peak, instant, weights, capped). Each item is (part, coupling, decay, plateaus), with the
    part of the peak that the aggressor raises alone and the victim's decay constant through it.
    Outside its plateaus an aggressor's part decays from the end of the last one."""
    clock, period, start, length = span
    always = [index for index, item in enumerate(items) if item[3] is None]
    timed = [index for index, item in enumerate(items) if item[3]]
    weights = [0.0] * len(items)
    for index in always:
        weights[index] = 1.0
    if not timed:
        summed = sum(items[index][0] for index in always)
        bound = sum(items[index][1] for index in always) / total
        return min(summed, bound), start, weights, summed > bound

    starts = numpy.array([plateau[0] for index in timed for plateau in items[index][3]])
    lengths = numpy.array([plateau[1] for index in timed for plateau in items[index][3]])
    decays = numpy.array([items[index][2] for index in timed for _ in items[index][3]])
    offsets = numpy.cumsum([0] + [len(items[index][3]) for index in timed])[:-1]
    if length is None:
        candidates = numpy.concatenate([[0.0], starts])
    else:
        inside = numpy.mod(starts - start, period) <= length
        candidates = numpy.concatenate([[start], starts[inside]])
    since = numpy.mod(candidates[:, None] - starts[None, :], period)
    beyond = since - lengths[None, :]
    if fault == "decay":
        levels = (beyond <= 0).astype(float)
    else:
        levels = numpy.where(beyond <= 0, 1.0, numpy.exp(-numpy.maximum(beyond, 0.0) / decays[None, :]))
    levels = numpy.maximum.reduceat(levels, offsets, axis=1)
    parts = numpy.array([items[index][0] for index in timed])
    couplings = numpy.array([items[index][1] for index in timed])
    fixed = sum(items[index][0] for index in always)
    fixed_coupling = sum(items[index][1] for index in always)
    summed = levels @ parts + fixed
    bound = (levels @ couplings + fixed_coupling) / total
    peaks = numpy.minimum(summed, bound)
    best = int(numpy.argmax(peaks))
    for column, index in enumerate(timed):
        weights[index] = float(levels[best, column])
    return float(peaks[best]), float(candidates[best]), weights, bool(summed[best] > bound[best])


# the peak

def peak(hold, total, aggressors):
    """Peak of a quiet net at one sink, as a share of the supply, with each aggressor's part and
    whether the charge-sharing bound held it. Each aggressor's charge flows out through the
    holding resistance and the wire resistance that its coupling shares with the path to the sink."""
    parts = []
    for name, coupling, ramp, _, wire in aggressors:
        resistance = hold + wire
        parts.append((resistance * coupling / ramp * (1.0 - math.exp(-ramp / (resistance * total))), name))
    summed = sum(part for part, _ in parts)
    bound = sum(coupling for _, coupling, _, _, _ in aggressors) / total
    return min(summed, bound), summed > bound, parts


def judge(args):
    table, stages, slew_corners = read_table(args.table)
    misses, refused = read_misses(args.misses)
    port_driver = args.port_driver.split("/")
    if not port_driver[0] or len(port_driver) > 2:
        raise CannotRun(f"--port-driver takes CELL or CELL/PIN, not '{args.port_driver}'")

    # the cells the nets use, tie cells by the inverter that stands in for them
    wanted = {port_driver[0]}
    for row in table.values():
        if row.driver != "none" and not row.driver.startswith("port "):
            wanted.add(row.driver.split()[0].split("/")[0])
        for load in row.loads.split():
            wanted.add(load.rpartition("*")[0].split("/")[0])
    wanted.discard("port")
    wanted |= {f"INVx1_{tie.group(2)}" for tie in map(TIE_CELL.match, list(wanted)) if tie}

    # each corner's parasitics and libraries; one extraction read once for both
    corners = []
    spefs = {}
    for entry in args.corner:
        parts = entry.split(":", 2)
        if len(parts) != 3:
            raise CannotRun(f"--corner takes NAME:SPEF:LIBLIST, not {entry}")
        name, spef, libs = parts
        if args.ramp == "timing" and name not in slew_corners:
            raise CannotRun(f"the net table {args.table} has no slew_{name} column")
        lib_paths = open_text(libs, "library list").split()
        if not lib_paths:
            raise CannotRun(f"no libraries in {libs}")
        digest = file_digest(spef)
        if digest not in spefs:
            spefs[digest] = read_spef(spef)
        corner = Corner(name, lib_paths, wanted)
        if len(port_driver) == 1:
            output = corner.output(port_driver[0])
            if output is None:
                raise CannotRun(f"the port driver {port_driver[0]} has no single output in the libraries of {name}")
            port_driver.append(output)
        corners.append((corner, spef, *spefs[digest]))

    # each session's windows, checked against its mode's constraints
    faults = [f"known miss {item}: class entries are not accepted, each net over its bar needs its own"
              for item in refused]
    periods = {}
    for entry in args.constraints:
        mode, _, path = entry.partition("=")
        if not path:
            raise CannotRun(f"--constraints takes MODE=SDC, not {entry}")
        periods[mode] = clock_periods(path)
    asynchronous = set()
    for entry in args.asynchronous:
        pair = entry.split(":")
        if len(pair) != 2:
            raise CannotRun(f"--async takes CLOCK:CLOCK, not {entry}")
        asynchronous.add(frozenset(pair))
    sessions = {}
    for entry in args.windows:
        name, _, path = entry.partition("=")
        mode, _, corner_name = name.partition("/")
        if not path or not corner_name:
            raise CannotRun(f"--windows takes MODE/CORNER=FILE, not {entry}")
        if mode not in periods:
            raise CannotRun(f"no constraints given for the mode {mode}")
        windows, found = read_windows(path, mode, corner_name, periods[mode], args.fault)
        faults += found
        sessions.setdefault(corner_name, []).append(Session(mode, corner_name, path, windows, asynchronous, args.fault))
    drivers = {name: row.instance for name, row in table.items() if row.instance != "-"}
    clock_nets = [name for name, row in table.items() if row.net_class == "clock"]
    for corner, *_, inputs in corners:
        if corner.name not in sessions:
            raise CannotRun(f"no window file for the corner {corner.name}")
        for session in sessions[corner.name]:
            session.drivers = drivers
            session.inputs = inputs
            session.clock_nets = clock_nets

    results = {}
    windowed_results = {}
    notes = []
    for corner, spef, nets, unresolved, coupled_count, _ in corners:
        for text in unresolved[:LISTED]:
            faults.append(f"{corner.name}: coupling to an unknown node, {text}")
        if len(unresolved) > LISTED:
            faults.append(f"{corner.name}: {len(unresolved) - LISTED} more couplings to unknown nodes")

        # each net's load and drive
        loads = {}
        drives = {}
        missing = set()
        for name, net in nets.items():
            row = table.get(name)
            pins = 0.0
            for load in row.loads.split() if row else []:
                pin_text, _, count = load.rpartition("*")
                if pin_text == "port":
                    continue
                capacitance = corner.capacitance(*pin_text.split("/", 1))
                if capacitance is None:
                    missing.add(pin_text)
                else:
                    pins += capacitance * int(count)
            loads[name] = net.total + pins
            if row is None or row.driver == "none":
                drives[name] = None
            elif row.driver.startswith("port "):
                drives[name] = corner.drive(*port_driver, loads[name])
            else:
                drives[name] = corner.drive(*row.driver.split()[0].split("/", 1), loads[name])
        for pin_text in sorted(missing):
            faults.append(f"{corner.name}: no Liberty pin {pin_text}")

        # every coupled net, held low against rising neighbours and high against falling ones
        judged = 0
        strangers = set()
        untimed = set()
        for name, net in nets.items():
            if not net.couplings:
                continue
            row = table.get(name)
            if row is None:
                faults.append(f"{name}: coupled, but no class in the net table")
                continue
            drive = drives[name]
            if drive is None:
                faults.append(f"{name}: coupled, but no driver model for {row.driver}")
                continue
            whole = args.wire == "whole" or net.fallback is not None
            sinks = ["-"] if whole else net.sinks
            best = None
            states = []
            for held, hold, edge in (("low", drive.hold_low, "rise"), ("high", drive.hold_high, "fall")):
                if hold is None:
                    continue
                aggressors = []
                for other, coupling in net.couplings.items():
                    if other not in table:
                        strangers.add(other)
                        continue
                    other_drive = drives[other]
                    if table[other].driver == "none" or (other_drive and other_drive.source == "tie"):
                        continue
                    if other_drive is None:
                        faults.append(f"{other}: couples to {name}, but has no driver model for {table[other].driver}")
                        continue
                    slew = table[other].slews.get(corner.name) if args.ramp == "timing" else None
                    if slew:
                        aggressors.append((other, coupling, max(slew * other_drive.slew_scale, 1e-3), "timing"))
                    else:
                        if args.ramp == "timing":
                            untimed.add(other)
                        ramp = other_drive.ramp_rise if edge == "rise" else other_drive.ramp_fall
                        aggressors.append((other, coupling, ramp, "library"))
                summed = sum(coupling for _, coupling, _, _ in aggressors)
                for index, sink in enumerate(sinks):
                    seen = [(*aggressor, net.resistance if whole else net.seen[aggressor[0]][index])
                            for aggressor in aggressors]
                    share, capped, parts = peak(hold, loads[name], seen) if seen else (0.0, False, [])
                    states.append((100.0 * share, held, hold, edge, sink, seen, parts))
                    if best is not None and 100.0 * share <= best["peak"]:
                        continue
                    best = {
                        "peak": 100.0 * share, "held": held, "hold": hold, "sink": sink,
                        "wire": sum(item[1] * item[4] for item in seen) / summed if summed else 0.0,
                        "total": loads[name], "capped": capped, "parts": parts, "aggressors": seen,
                        "source": drive.source, "fallback": net.fallback, "corner": corner.name,
                    }
            judged += 1
            if name not in results or best["peak"] > results[name]["peak"]:
                results[name] = best

            # The windowed peak never exceeds the aligned one at the same sink, so sinks are
            # taken from the highest aligned peak down until none can beat the best so far.
            states.sort(key=lambda state: -state[0])
            for session in sessions[corner.name]:
                spans, whole_reason = session.spans(name, row.net_class, row.gate_clocks)
                for aligned, held, hold, edge, sink, seen, parts in states:
                    if name in windowed_results and aligned <= windowed_results[name]["peak"]:
                        break
                    for span in spans:
                        items = []
                        for (other, coupling, ramp, _, wire), (part, _) in zip(seen, parts):
                            plateaus = session.plateaus(other, edge, table[other].net_class == "clock",
                                                        span[0], span[1], ramp)
                            items.append((part, coupling, (hold + wire) * loads[name], plateaus))
                        value, instant, weights, capped = windowed(span, loads[name], items, args.fault)
                        figure = windowed_results.get(name)
                        if figure is not None and 100.0 * value <= figure["peak"]:
                            continue
                        windowed_results[name] = {
                            "peak": 100.0 * value, "aligned": aligned, "session": session.name(), "held": held,
                            "sink": sink, "span": span, "whole": whole_reason, "instant": instant, "capped": capped,
                            "counted": sorted(((part * weight, other, weight) for (part, other), weight
                                               in zip(parts, weights) if weight >= FADED), reverse=True),
                            "aggressors": len(seen),
                        }
        for other in sorted(strangers):
            faults.append(f"{corner.name}: {other} couples to judged nets, but the net table lacks it")
        if judged < coupled_count:
            faults.append(f"{corner.name}: {judged} coupled nets judged, but {spef} holds {coupled_count}")
        notes.append((corner.name, corner.vdd, spef, coupled_count, judged, sorted(untimed)))

    # a window file that names none of the coupled nets is not the level's own
    for corner, spef, nets, *_ in corners:
        coupled = [name for name, net in nets.items() if net.couplings]
        for session in sessions[corner.name]:
            listed = sum(1 for name in coupled if name in session.windows)
            session.listed = (listed, len(coupled))
            if coupled and not listed:
                faults.append(f"{session.name()}: {session.path} lists none of the {len(coupled)} coupled nets")
    return table, stages, misses, results, windowed_results, sessions, faults, notes


# report

WIRE_FORMS = {
    "shared": "the part of the path to each sink that each coupling shares, judged at every sink",
    "whole": "the whole of it from the driver to the farthest node, for every coupling",
}
RAMP_FORMS = {
    "timing": "the driver's slew from timing, the faster edge, as a whole ramp",
    "library": "the driver's Liberty transition at the smallest input slew",
}


def report(args, table, stages, misses, results, windowed_results, sessions, faults, notes):
    lines = []
    say = lines.append
    say(f"glitch check of {args.level}")
    say("")
    say(f"wire resistance: {WIRE_FORMS[args.wire]}")
    say(f"aggressor ramp: {RAMP_FORMS[args.ramp]}")
    for corner, vdd, spef, coupled, judged, _ in notes:
        say(f"{corner}: supply {vdd:.3f} V, {spef}: {coupled} coupled nets, {judged} judged")
    for corner in sessions.values():
        for session in corner:
            listed, coupled = getattr(session, "listed", (0, 0))
            say(f"{session.name()}: windows {session.path}, {len(session.windows)} nets, "
                f"{listed} of {coupled} coupled nets listed")
    if args.asynchronous:
        say(f"asynchronous clocks: {', '.join(args.asynchronous)}")
    if args.fault:
        say(f"planted fault: {args.fault}")
    say(f"synchronizer first stages in the net table: {len(stages) or 'none'}")
    for stage in stages:
        say(f"  {stage}")
    say("")

    # every net over its bar in the windowed form against its own entry
    level_entries = {item: entry for item, entry in misses.items() if item.startswith(f"{args.level}:")}
    over = []
    accepted = []
    for name, figure in windowed_results.items():
        bar = BARS[table[name].net_class]
        if bar is None or figure["peak"] < bar:
            continue
        item = f"{args.level}:{name}"
        if item in level_entries and figure["peak"] <= level_entries[item][0]:
            accepted.append(name)
        else:
            over.append(name)
            entry = f", entry {level_entries[item][0]:.2f}%" if item in level_entries else ""
            faults.append(f"{name}: peak {figure['peak']:.1f}% of the supply, bar {bar:.0f}% "
                          f"({table[name].net_class}){entry}")
    over.sort(key=lambda name: -windowed_results[name]["peak"])
    accepted.sort(key=lambda name: -windowed_results[name]["peak"])
    used = {f"{args.level}:{name}" for name in accepted}

    say(f"known misses of '{CHECK}' in {args.misses} for {args.level}: {len(level_entries) or 'none'}, "
        f"{len(used)} used")
    for item in sorted(used, key=lambda item: -level_entries[item][0]):
        figure, cause = level_entries[item]
        say(f"  {item}\t{figure:.2f}%\t{windowed_results[item.split(':', 1)[1]]['peak']:.2f}%\t{cause}")
    unused = sorted(set(level_entries) - used)
    if unused:
        say(f"entries not used, their net under its bar or over its figure: {len(unused)}")
        for item in unused:
            say(f"  {item}\t{level_entries[item][0]:.2f}%")
    say("")

    # both forms per bar
    held = {name for name in results if BARS[table[name].net_class] is not None}
    aligned_over = {name for name in held if results[name]["peak"] >= BARS[table[name].net_class]}
    windowed_over = {name for name in held if name in windowed_results
                     and windowed_results[name]["peak"] >= BARS[table[name].net_class]}
    say("both forms per bar: aligned, every neighbour at once (release 2.1, reported only); windowed, held to the bars")
    say(f"  {'form':9} {'bar':>5} {'nets':>7} {'over':>6} {'worst %':>8}  worst net")
    for form, figures, counted in (("aligned", results, aligned_over), ("windowed", windowed_results, windowed_over)):
        for bar in sorted({value for value in BARS.values() if value is not None}):
            members = [name for name in held if BARS[table[name].net_class] == bar and name in figures]
            worst = max(members, key=lambda name: figures[name]["peak"], default=None)
            say(f"  {form:9} {bar:4.0f}% {len(members):7d} {sum(1 for name in members if name in counted):6d} "
                f"{'-' if worst is None else format(figures[worst]['peak'], '.2f'):>8}  {worst or '-'}")
    say(f"nets over a bar in the aligned form: {len(aligned_over)}, of which {len(aligned_over - windowed_over)} "
        f"are under it once windows are applied and {len(aligned_over & windowed_over)} stay over")
    say("")

    lengths = {}
    ranked = {net_class: sorted((name for name in windowed_results if table[name].net_class == net_class),
                                key=lambda name: -windowed_results[name]["peak"]) for net_class in BARS}
    worst = sorted((name for name in windowed_results if BARS[table[name].net_class] is not None),
                   key=lambda name: -windowed_results[name]["peak"])[:WORST_OF_LEVEL]
    if args.def_file:
        shown = set(over[:LISTED]) | set(accepted[:LISTED]) | set(worst)
        for names in ranked.values():
            shown.update(names[:WORST_PER_CLASS])
        lengths = def_lengths(args.def_file, shown)

    def span_text(figure):
        clock, period, start, length = figure["span"]
        if length is None:
            return f"whole ({figure['whole']})"
        return f"{clock} {start:.0f}+{length:.0f}/{period:g}"

    def counted_text(figure):
        full = sum(1 for _, _, weight in figure["counted"] if weight >= 1.0)
        return f"{full}+{len(figure['counted']) - full}/{figure['aggressors']}"

    def row_text(name, count=3):
        row = table[name]
        figure = windowed_results[name]
        aligned = results[name]
        bar = BARS[row.net_class]
        main = ", ".join(f"{other} {100 * part:.1f} ({weight:.2f})" for part, other, weight in figure["counted"][:count])
        routes = lengths.get(name, {})
        layers = " ".join(f"{layer} {run:.1f}" for layer, run in sorted(routes.items(), key=lambda item: -item[1])
                          if run >= 0.05)
        return " | ".join([
            name, row.net_class, f"{figure['peak']:.2f}", f"{aligned['peak']:.2f}", "-" if bar is None else f"{bar:.0f}",
            figure["session"], figure["held"], figure["sink"], span_text(figure), f"{figure['instant']:.0f}",
            counted_text(figure), main or "-", f"{row.driver} {row.instance}",
            layers or "-",
        ])

    columns = ["net", "class", "windowed %", "aligned %", "bar %", "session", "held", "sink", "span ps", "at ps",
               "counted", "main aggressors (points of the supply, weight)", "driver", "route um"]
    say("span is the victim's sensitive time on its clock (start+length/period), at ps the instant of the windowed "
        "peak on that clock, counted the aggressors inside their windows there, plus those whose glitch is still "
        f"decaying above {FADED:.0%} of its peak, out of all coupled ones; the weight is the share of an aggressor's "
        "peak that remains at that instant")
    say("")
    say(f"worst {WORST_OF_LEVEL} nets held to a bar, windowed")
    say("  " + " | ".join(columns))
    for name in worst:
        say("  " + row_text(name))
    say("")

    say("worst nets per class, windowed")
    say("  " + " | ".join(columns))
    for names in ranked.values():
        for name in names[:WORST_PER_CLASS]:
            say("  " + row_text(name))
    say("")

    say(f"nets over their bar, windowed: {len(over)}")
    for name in over:
        say("  " + row_text(name, count=5))
    if accepted:
        say(f"nets over their bar, accepted as known misses: {len(accepted)}")
        for name in accepted:
            say(f"  {row_text(name)} | {args.level}:{name}")
    say("")

    free = sorted((name for name in windowed_results if BARS[table[name].net_class] is None),
                  key=lambda name: -windowed_results[name]["peak"])
    say(f"nets not held to a bar (output port only, no endpoint): {len(free)}")
    for name in free[:10]:
        say(f"  {name}\t{table[name].net_class}\t{windowed_results[name]['peak']:.2f}%\t{results[name]['peak']:.2f}%")
    say("")

    whole = collections.Counter(figure["whole"] for figure in windowed_results.values() if figure["whole"])
    say(f"victims sensitive all the time: {sum(whole.values())}"
        + (f" ({', '.join(f'{reason} {count}' for reason, count in whole.most_common())})" if whole else ""))
    for corner in sessions.values():
        for session in corner:
            say(f"{session.name()}: aggressors without a window, taken as switching at any instant: "
                f"{len(session.unlisted)}; aggressor edges that timing never gives: {len(session.quiet)}")
    say(f"drive from the transition table (flat delay in the view): "
        f"{sum(1 for figure in results.values() if figure['source'] == 'transition')} nets")
    reasons = collections.Counter(figure["fallback"] for figure in results.values() if figure["fallback"])
    say(f"wire resistance taken whole, the net's tree not walked: {sum(reasons.values())} nets"
        + (f" ({', '.join(f'{reason} {count}' for reason, count in reasons.most_common())})" if reasons else ""))
    for corner, _, _, _, _, untimed in notes:
        say(f"{corner}: aggressors ramped at the Liberty figure, no slew from timing: {len(untimed)} nets"
            + (f" ({', '.join(untimed[:10])}{', ...' if len(untimed) > 10 else ''})" if untimed else ""))
    say(f"peaks held to the charge-sharing bound: aligned {sum(1 for figure in results.values() if figure['capped'])}, "
        f"windowed {sum(1 for figure in windowed_results.values() if figure['capped'])} nets")
    say("")

    faults = list(dict.fromkeys(faults))
    for fault in faults:
        say(f"FAIL {fault}")
    if faults:
        say(f"{CHECK}: FAIL, {len(faults)} {'fault' if len(faults) == 1 else 'faults'}")
    else:
        say(f"{CHECK}: PASS")
    return lines, faults, over + accepted


def short(lines, report_path):
    """The report with its list of nets over the bar and their faults cut short."""
    kept = []
    listed = failed = 0
    in_list = False
    for line in lines:
        if line.startswith("nets over their bar"):
            in_list = True
        elif not line.startswith("  "):
            in_list = False
        if in_list and line.startswith("  "):
            listed += 1
            if listed > LISTED:
                continue
        if line.startswith("FAIL ") and " peak " in line:
            failed += 1
            if failed > LISTED:
                continue
        kept.append(line)
    if listed > LISTED or failed > LISTED:
        kept.insert(len(kept) - 1, f"(lists cut at {LISTED} lines, the whole report is {report_path})")
    return kept


def write_nets(path, table, results, windowed_results):
    with open(path, "w") as handle:
        handle.write("net\tclass\tpeak_pct\taligned_pct\tbar_pct\tsession\theld\tsink\tspan\tcounted\taggressors"
                     "\tcorner_aligned\trh_kohm\twire_kohm\tct_ff\tcoupling_ff\tlargest_cc_ff\tlargest_tr_ps\ttr_from\n")
        for name, figure in sorted(windowed_results.items(), key=lambda item: -item[1]["peak"]):
            aligned = results[name]
            bar = BARS[table[name].net_class]
            clock, period, start, length = figure["span"]
            span = f"whole {figure['whole']}" if length is None else f"{clock} {start:.1f}+{length:.1f}/{period:g}"
            largest = max(aligned["aggressors"], key=lambda item: item[1], default=("-", 0.0, 0.0, "-", 0.0))
            handle.write("\t".join([
                name, table[name].net_class, f"{figure['peak']:.3f}", f"{aligned['peak']:.3f}",
                "-" if bar is None else f"{bar:.0f}", figure["session"], figure["held"], figure["sink"], span,
                str(sum(1 for item in figure["counted"] if item[2] >= 1.0)), str(figure["aggressors"]), aligned["corner"],
                f"{aligned['hold']:.4f}",
                f"{aligned['wire']:.4f}", f"{aligned['total']:.3f}", f"{sum(item[1] for item in aligned['aggressors']):.3f}",
                f"{largest[1]:.3f}", f"{largest[2]:.1f}", largest[3],
            ]) + "\n")


def write_entries(path, level, table, windowed_results, names):
    """Entries that would accept the nets over their bar at their present figures."""
    with open(path, "w") as handle:
        handle.write("check\titem\tfigure\tcause\n")
        for name in names:
            figure = windowed_results[name]
            handle.write(f"{CHECK}\t{level}:{name}\t{math.ceil(figure['peak'] * 100) / 100:.2f}\t"
                         f"{table[name].net_class}, {figure['session']}, windowed\n")


def signoff_libs(run, corner):
    """The Liberty files that a sign-off run timed a corner with. Files that it kept in its own
    folder are taken from the run as given, wherever the run was first written."""
    script = Path(run) / "timing" / "func" / corner / "sta.tcl"
    text = open_text(script, "sign-off timing script")
    found = re.search(r"^set ::so::libs \[list ([^\]]*)\]$", text, re.M)
    here = re.search(r'^set ::so::here "([^"]*)"$', text, re.M)
    if not found or not here:
        raise CannotRun(f"no library list in {script}")
    recorded = str(Path(here.group(1)).parents[2])
    paths = []
    for path in re.findall(r'"([^"]*)"', found.group(1)):
        if path.startswith(recorded + "/"):
            path = str(Path(run) / path[len(recorded) + 1:])
        paths.append(path)
    return paths


def list_libs(argv):
    parser = argparse.ArgumentParser(prog="glitch.py libs", description="Liberty files of sign-off runs at one corner")
    parser.add_argument("corner")
    parser.add_argument("runs", nargs="+")
    parser.add_argument("--drop", action="append", default=[], help="leave out files whose name contains this")
    args = parser.parse_args(argv)
    seen = {}
    for run in args.runs:
        for path in signoff_libs(run, args.corner):
            name = Path(path).name
            if any(text in name for text in args.drop) or name in seen:
                continue
            if not Path(path).exists():
                raise CannotRun(f"missing Liberty file {path}")
            seen[name] = path
    print("\n".join(seen.values()))
    return 0


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "libs":
        return list_libs(sys.argv[2:])
    parser = argparse.ArgumentParser(description="peak coupling noise of every quiet net against its bar")
    parser.add_argument("--level", required=True, help="level name that known misses put before the net, LEVEL:NET")
    parser.add_argument("--table", required=True, help="net table written by net_classes.tcl")
    parser.add_argument("--corner", action="append", required=True, help="NAME:SPEF:LIBLIST, the list one path a line")
    parser.add_argument("--port-driver", required=True, help="CELL or CELL/PIN that drives each input port")
    parser.add_argument("--misses", required=True, help="known misses, tab-separated")
    parser.add_argument("--def", dest="def_file", help="routed layout, for the routes of the nets reported")
    parser.add_argument("--report", required=True)
    parser.add_argument("--nets", help="every judged net with its figures, tab-separated")
    parser.add_argument("--wire", choices=WIRE_FORMS, default="shared", help="wire resistance that a coupling sees")
    parser.add_argument("--ramp", choices=RAMP_FORMS, default="timing", help="where an aggressor's ramp comes from")
    parser.add_argument("--windows", action="append", required=True,
                        help="MODE/CORNER=FILE, the switching windows of one session")
    parser.add_argument("--constraints", action="append", required=True,
                        help="MODE=SDC, for the clock periods that the windows must carry")
    parser.add_argument("--async", dest="asynchronous", action="append", default=[],
                        help="CLOCK:CLOCK, a pair of clocks asynchronous in every mode")
    parser.add_argument("--entries", help="entries that would accept the nets over their bar, tab-separated")
    parser.add_argument("--fault", choices=FAULTS, help="plant one known fault, so that the self-test is seen to catch it")
    args = parser.parse_args()

    table, stages, misses, results, windowed_results, sessions, faults, notes = judge(args)
    lines, faults, over = report(args, table, stages, misses, results, windowed_results, sessions, faults, notes)
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    if args.nets:
        write_nets(args.nets, table, results, windowed_results)
    if args.entries:
        write_entries(args.entries, args.level, table, windowed_results, over)
    print("\n".join(short(lines, args.report)))
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"FAIL cannot run: {error}", file=sys.stderr)
        print(f"{CHECK}: FAIL, cannot run")
        sys.exit(2)
