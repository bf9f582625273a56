#!/usr/bin/env python3
import argparse
import bisect
import csv
import math
import re
import statistics
import subprocess
import sys
import time
from array import array
from collections import Counter
from pathlib import Path


class CannotRun(Exception):
    pass


CLASSES = ("inbound", "partition", "clock", "strip")
BUFFER = re.compile(r'(BUF|HB)')
CLOCK_NAME = re.compile(r'clk')
INBOUND_PIN = re.compile(r'ib_')
FLIP = bytes.maketrans(b"\x00\x01", b"\x01\x00")


def read_text(path, what):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise CannotRun(f"cannot read the {what} {path}: {error}")


def unescape(name):
    return name.replace("\\", "")


def um(value, units):
    return value / units


# library

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.origin = (0.0, 0.0)
        self.obstructions = []


def block_end(words, start, name, path):
    at = start
    while at + 1 < len(words):
        if words[at] == "END" and words[at + 1] == name:
            return at
        at += 1
    raise CannotRun(f"{path}: {name} has no END {name}")


def statement_end(words, start, path):
    try:
        return words.index(";", start)
    except ValueError:
        raise CannotRun(f"{path} ends in the middle of a statement ({' '.join(words[start:start + 4])})")


def split_statements(words):
    statements = []
    current = []
    for word in words:
        if word == ";":
            statements.append(current)
            current = []
        else:
            current.append(word)
    return statements


class Library:
    def __init__(self):
        self.layers = {}
        self.masters = {}

    def read(self, path):
        text = re.sub(r'(^|\s)#[^\n]*', r'\1', read_text(path, "LEF"))
        words = re.findall(r'"[^"]*"|[^\s;]+|;', text)
        at = 0
        while at < len(words):
            word = words[at]
            if word in ("LAYER", "MACRO", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE") and at + 1 < len(words):
                name = words[at + 1]
                end = block_end(words, at + 2, name, path)
                if word == "LAYER":
                    self.read_layer(name, words[at + 2:end])
                elif word == "MACRO":
                    self.read_macro(name, words[at + 2:end], path)
                at = end + 2
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                at = block_end(words, at + 1, word, path) + 2
            elif word == "BEGINEXT":
                at = words.index("ENDEXT", at) + 1
            elif word == "END":
                at += 2
            else:
                at = statement_end(words, at, path) + 1

    def read_layer(self, name, body):
        layer = {"type": None, "direction": None, "pitch": None, "width": None}
        for statement in split_statements(body):
            if not statement:
                continue
            key = statement[0]
            if key == "TYPE":
                layer["type"] = statement[1]
            elif key == "DIRECTION":
                layer["direction"] = statement[1]
            elif key == "PITCH" and layer["pitch"] is None:
                layer["pitch"] = [float(value) for value in statement[1:3]]
            elif key == "WIDTH" and layer["width"] is None:
                layer["width"] = float(statement[1])
        if layer["type"] == "ROUTING":
            self.layers[name] = layer

    def read_macro(self, name, body, path):
        master = self.masters[name] = Master(name)
        at = 0
        while at < len(body):
            word = body[at]
            if word == "PIN":
                at = block_end(body, at + 2, body[at + 1], path) + 2
            elif word == "OBS":
                at = self.read_obstructions(master, body, at + 1, path)
            else:
                end = statement_end(body, at, path)
                statement = body[at:end]
                if word == "SIZE":
                    master.width, master.height = float(statement[1]), float(statement[3])
                elif word == "CLASS":
                    master.kind = statement[1]
                elif word == "ORIGIN":
                    master.origin = (float(statement[1]), float(statement[2]))
                at = end + 1

    def read_obstructions(self, master, body, at, path):
        layer = None
        while at < len(body):
            if body[at] == "END":
                return at + 1
            end = statement_end(body, at, path)
            statement = body[at:end]
            if statement[0] == "LAYER":
                layer = statement[1]
            elif statement[0] in ("RECT", "POLYGON"):
                values = [float(value) for value in statement[1:] if re.fullmatch(r'-?[\d.]+', value)]
                if statement[1:2] == ["MASK"]:
                    values = values[1:]
                xs, ys = values[0::2], values[1::2]
                master.obstructions.append((layer, min(xs), min(ys), max(xs), max(ys)))
            at = end + 1
        raise CannotRun(f"{path}: the OBS of {master.name} has no END")


# layout

class Component:
    def __init__(self, name, master, x, y, orient):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient


def section(text, name, path):
    match = re.search(rf'^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b', text, re.S | re.M)
    if match is None:
        raise CannotRun(f"{path} has no {name} section")
    return match.group(1)


def transform(rect, width, height, orient):
    x1, y1, x2, y2 = rect
    corners = []
    for x, y in ((x1, y1), (x2, y2)):
        corners.append({"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
                        "W": (height - y, x), "E": (y, width - x), "FW": (y, x),
                        "FE": (height - y, width - x)}[orient])
    xs = [corner[0] for corner in corners]
    ys = [corner[1] for corner in corners]
    return min(xs), min(ys), max(xs), max(ys)


class Layout:
    def __init__(self, path):
        self.path = path
        text = re.sub(r'(?m)^\s*#.*$', '', read_text(path, "DEF"))

        units = re.search(r'^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;', text, re.M)
        die = re.search(r'^\s*DIEAREA\s+([^;]*);', text, re.M)
        if units is None or die is None:
            raise CannotRun(f"{path} has no UNITS or DIEAREA")
        self.units = int(units.group(1))
        values = [int(value) for value in re.findall(r'-?\d+', die.group(1))]
        self.die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))

        # tracks
        self.tracks = {}
        for axis, start, count, step, layers in re.findall(
                r'^\s*TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)(?:\s+MASK\s+\d+(?:\s+SAMEMASK)?)?'
                r'\s+LAYER\s+([^;]+);', text, re.M):
            for layer in layers.split():
                positions = self.tracks.setdefault((layer, axis), set())
                positions.update(int(start) + index * int(step) for index in range(int(count)))
        if not self.tracks:
            raise CannotRun(f"{path} has no TRACKS")

        self.gcell_lines = {}
        for axis, start, count, step in re.findall(
                r'^\s*GCELLGRID\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s*;', text, re.M):
            lines = self.gcell_lines.setdefault(axis, set())
            lines.update(int(start) + index * int(step) for index in range(int(count)))

        self.components = {}
        for statement in section(text, "COMPONENTS", path).split(";"):
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                continue
            for at, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    name = unescape(words[1])
                    self.components[name] = Component(name, words[2], int(words[at + 2]), int(words[at + 3]),
                                                      words[at + 5])
                    break

        self.nets = {}
        for statement in section(text, "NETS", path).split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            connections = []
            at = 2
            while at + 3 < len(words) and words[at] == "(":
                connections.append((unescape(words[at + 1]), unescape(words[at + 2])))
                at += 4
            self.nets[unescape(words[1])] = connections

        self.special = []
        for statement in section(text, "SPECIALNETS", path).split(";"):
            self.special += special_shapes(statement.split())


def special_shapes(words):
    shapes = []
    at = 0
    while at < len(words):
        word = words[at]
        if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW") and at + 2 < len(words):
            if word == "SHIELD":
                at += 1
            layer = words[at + 1]
            width = int(words[at + 2])
            at += 3
            points = []
            while at < len(words):
                word = words[at]
                if word == "(":
                    close = words.index(")", at)
                    values = words[at + 1:close]
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    points.append((x, y))
                    at = close + 1
                elif word == "+" and words[at + 1:at + 2] in (["SHAPE"], ["STYLE"], ["MASK"]):
                    at += 3
                elif word in ("NEW", "+"):
                    break
                elif word in ("RECT", "VIRTUAL"):
                    at = words.index(")", at) + 1
                else:
                    at += 1
            if width > 0:
                half = width // 2
                for (xa, ya), (xb, yb) in zip(points, points[1:]):
                    shapes.append((layer, min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half,
                                   max(ya, yb) + half))
        elif word == "RECT" and at > 0 and words[at - 1] == "+":
            layer = words[at + 1]
            values = [int(value) for value in words[at + 2:at + 12] if re.fullmatch(r'-?\d+', value)][:4]
            shapes.append((layer, min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])))
            at += 2
        else:
            at += 1
    return shapes


# guides

def read_guide(path, known_layers):
    try:
        handle = open(path)
    except OSError as error:
        raise CannotRun(f"cannot read the guide file {path}: {error}")
    names = []
    starts = array("i")
    boxes = array("i")
    layer_names = []
    layer_index = {}
    pending = None
    inside = False
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if inside:
                if words == [")"]:
                    inside = False
                    continue
                if len(words) != 5:
                    raise CannotRun(f"{path} line {number} is no guide box: {line.strip()!r}")
                try:
                    x1, y1, x2, y2 = (int(value) for value in words[:4])
                except ValueError:
                    raise CannotRun(f"{path} line {number} is no guide box: {line.strip()!r}")
                layer = words[4]
                if layer not in layer_index:
                    if layer not in known_layers:
                        raise CannotRun(f"{path} line {number}: layer {layer} is no routing layer of the LEF files")
                    layer_index[layer] = len(layer_names)
                    layer_names.append(layer)
                if x1 >= x2 or y1 >= y2:
                    raise CannotRun(f"{path} line {number}: box {x1} {y1} {x2} {y2} is empty")
                boxes.extend((x1, y1, x2, y2, layer_index[layer]))
            elif words == ["("]:
                if pending is None:
                    raise CannotRun(f"{path} line {number}: a guide block opens without a net name")
                names.append(pending)
                starts.append(len(boxes))
                pending = None
                inside = True
            elif len(words) == 1 and pending is None and words[0] not in ("(", ")"):
                pending = unescape(words[0])
            else:
                raise CannotRun(f"{path} line {number} does not parse: {line.strip()!r}")
    if inside or pending is not None:
        raise CannotRun(f"{path} ends inside the guide of net {names[-1] if inside else pending}")
    if not names:
        raise CannotRun(f"{path} holds no net")
    starts.append(len(boxes))
    return names, starts, boxes, layer_names


def grid_lines(layout, axis, coordinates):
    low, high = (layout.die[0], layout.die[2]) if axis == "X" else (layout.die[1], layout.die[3])
    if axis in layout.gcell_lines:
        lines = set(layout.gcell_lines[axis])
        source = "GCELLGRID"
    else:
        # A DEF written before global routing has no GCELLGRID. The guide boxes lie on the
        # router's grid, so the most common spacing of their edges gives it.
        values = sorted(set(coordinates))
        steps = Counter(b - a for a, b in zip(values, values[1:]))
        if not steps:
            raise CannotRun(f"the guide boxes do not show the gcell grid along {axis}")
        step = steps.most_common(1)[0][0]
        origin = values[0] % step
        lines = set(range(origin, high, step))
        source = "guide"
    lines = sorted(line for line in lines | {low, high} if low <= line <= high)
    return lines, source


# netlist classes

def net_classes(layout, partition):
    pin_net = {}
    for net, connections in layout.nets.items():
        for connection in connections:
            pin_net[connection] = net

    def master_of(instance):
        component = layout.components.get(instance)
        return component.master if component else None

    flags = {}

    def reach(start):
        stack = [(start, False)]
        seen = set()
        while stack:
            net, expanded = stack.pop()
            if net in flags:
                continue
            onward = []
            own = 0
            for instance, pin in layout.nets.get(net, []):
                master = master_of(instance)
                if master == partition:
                    own |= 1 if INBOUND_PIN.match(pin) else 2
                elif pin == "CLK":
                    own |= 4
                elif master and BUFFER.match(master) and pin == "A":
                    output = pin_net.get((instance, "Y"))
                    if output is not None:
                        onward.append(output)
            if expanded:
                for output in onward:
                    own |= flags.get(output, 0)
                flags[net] = own
                continue
            if net in seen:
                continue
            seen.add(net)
            stack.append((net, True))
            stack.extend((output, False) for output in onward if output not in flags)
        return flags[start]

    def class_of(net):
        found = reach(net)
        if found & 1:
            return 0
        if found & 2:
            return 1
        if found & 4 or CLOCK_NAME.match(net):
            return 2
        return 3

    return class_of


# capacity

def obstructions(layout, library, layers):
    found = {layer: [] for layer in layers}
    units = layout.units
    for component in layout.components.values():
        master = library.masters[component.master]
        if not master.obstructions:
            continue
        width, height = round(master.width * units), round(master.height * units)
        for layer, x1, y1, x2, y2 in master.obstructions:
            if layer not in found:
                continue
            rect = tuple(round(value * units) for value in (x1 + master.origin[0], y1 + master.origin[1],
                                                             x2 + master.origin[0], y2 + master.origin[1]))
            x1, y1, x2, y2 = transform(rect, width, height, component.orient)
            found[layer].append((component.x + x1, component.y + y1, component.x + x2, component.y + y2))
    for layer, x1, y1, x2, y2 in layout.special:
        if layer in found:
            found[layer].append((x1, y1, x2, y2))
    return found


def capacity(positions, cross_lines, along_lines, rects, clearance, horizontal):
    edges = len(along_lines)
    blocked = bytearray(len(positions) * edges)
    for rect in rects:
        if horizontal:
            along_low, cross_low, along_high, cross_high = rect
        else:
            cross_low, along_low, cross_high, along_high = rect
        first_track = bisect.bisect_right(positions, cross_low - clearance)
        last_track = bisect.bisect_left(positions, cross_high + clearance)
        first_edge = bisect.bisect_right(along_lines, along_low - clearance)
        last_edge = bisect.bisect_left(along_lines, along_high + clearance)
        if first_track >= last_track or first_edge >= last_edge:
            continue
        ones = b"\x01" * (last_edge - first_edge)
        for track in range(first_track, last_track):
            blocked[track * edges + first_edge:track * edges + last_edge] = ones

    # Each track's free edges are packed two bytes apiece into one integer, so that the
    # tracks of a gcell line are summed edge by edge in plain integer additions.
    totals = [0] * (len(cross_lines) - 1)
    wide = bytearray(2 * edges)
    for track, position in enumerate(positions):
        line = bisect.bisect_right(cross_lines, position) - 1
        if not 0 <= line < len(totals):
            continue
        wide[0::2] = blocked[track * edges:(track + 1) * edges].translate(FLIP)
        totals[line] += int.from_bytes(wide, sys.byteorder)
    return [array("H", total.to_bytes(2 * edges, sys.byteorder)) for total in totals]


# picture

STOPS = ((0.0, (40, 70, 235)), (0.5, (40, 190, 70)), (0.8, (245, 225, 40)), (1.0, (225, 35, 35)))
BLOCKED = (70, 70, 70)
GAP = 6
LEGEND = 24


def ramp(value):
    if value >= STOPS[-1][0]:
        return STOPS[-1][1]
    for (low, low_colour), (high, high_colour) in zip(STOPS, STOPS[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(low_colour, high_colour))
    return STOPS[-1][1]


def font_name():
    try:
        listing = subprocess.run(["convert", "-list", "font"], capture_output=True, text=True, timeout=30).stdout
    except (OSError, subprocess.TimeoutExpired):
        return None
    match = re.search(r'^\s*Font:\s*(\S+)', listing, re.M)
    return match.group(1) if match else None


def draw(path, panels, columns, rows, outlines, scale):
    levels = [ramp(index / 200) for index in range(256)]
    height = len(panels) * rows + (len(panels) - 1) * GAP + GAP + LEGEND
    pixels = bytearray(columns * height * 3)

    def put(x, y, colour):
        at = (y * columns + x) * 3
        pixels[at:at + 3] = bytes(colour)

    for number, (_, usage) in enumerate(panels):
        top = number * (rows + GAP)
        for row in range(rows):
            line = bytearray()
            for column in range(columns):
                value = usage[row][column]
                line += bytes(BLOCKED if value is None else levels[min(255, int(value * 200))])
            at = ((top + rows - 1 - row) * columns) * 3
            pixels[at:at + len(line)] = line

        # macro outlines
        for x1, y1, x2, y2 in outlines:
            for x in range(x1, x2 + 1):
                put(x, top + rows - 1 - y1, (255, 255, 255))
                put(x, top + rows - 1 - y2, (255, 255, 255))
            for y in range(y1, y2 + 1):
                put(x1, top + rows - 1 - y, (255, 255, 255))
                put(x2, top + rows - 1 - y, (255, 255, 255))

    # legend: usage 0 to 1.2, then no tracks
    legend_top = len(panels) * (rows + GAP)
    bar = min(columns - 60, 360)
    for x in range(bar):
        for y in range(legend_top + 4, height - 4):
            put(x + 10, y, ramp(1.2 * x / bar))
    for x in range(bar + 30, min(columns, bar + 60)):
        for y in range(legend_top + 4, height - 4):
            put(x, y, BLOCKED)

    ppm = path.with_suffix(".ppm")
    ppm.write_bytes(f"P6 {columns} {height} 255\n".encode() + pixels)
    command = ["convert", str(ppm), "-filter", "point", "-resize", f"{round(scale * 100)}%"]
    labels = []
    for number, (layer, _) in enumerate(panels):
        labels.append((layer, 6, round((number * (rows + GAP)) * scale) + 6))
    legend_y = round((legend_top + 4) * scale)
    for text, x in (("0", 10), ("0.5", 10 + bar * 0.5 / 1.2), ("0.8", 10 + bar * 0.8 / 1.2),
                    ("1.0", 10 + bar / 1.2), ("no tracks", bar + 62)):
        labels.append((text, round(x * scale) + 2, legend_y))
    font = font_name()
    annotated = command[:]
    if font:
        annotated += ["-font", font, "-pointsize", str(round(11 * scale)), "-fill", "white", "-undercolor", "black",
                      "-gravity", "NorthWest"]
        for text, x, y in labels:
            annotated += ["-annotate", f"+{x}+{y}", text]
    try:
        done = subprocess.run(annotated + [str(path)], capture_output=True, text=True, timeout=120)
        labelled = font is not None and done.returncode == 0
        if done.returncode != 0:
            done = subprocess.run(command + [str(path)], capture_output=True, text=True, timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CannotRun(f"convert did not run: {error}")
    finally:
        ppm.unlink(missing_ok=True)
    if done.returncode != 0:
        raise CannotRun(f"convert could not write {path}: {done.stderr.strip()}")
    return labelled


# report

def usage_text(nets, tracks):
    if tracks:
        return f"{nets / tracks:.3f}"
    return "inf" if nets else ""


def layer_text(entry):
    split = ", ".join(f"{name} {entry['classes'][index]}" for index, name in enumerate(CLASSES))
    return (f"{entry['layer']} {entry['nets']} nets ({split}) on {entry['tracks']} tracks, "
            f"usage {usage_text(entry['nets'], entry['tracks']) or '-'}")


def usage_panels(layers, horizontal, counters, free, size, columns, rows):
    totals = {layer: Counter() for layer in layers}
    for counter in counters:
        for key, count in counter.items():
            totals[layers[key // (size * size)]][key % (size * size)] += count

    # a gcell shows the higher usage of its two edges across the layer's direction
    panels = []
    for layer in layers:
        nets = totals[layer]
        capacities = free[layer]
        lines, edges = (rows, columns) if horizontal[layer] else (columns, rows)
        grid = [[None] * columns for _ in range(rows)]
        for line in range(lines):
            values = [None]
            for edge in range(1, edges):
                count = nets.get(line * size + edge, 0)
                tracks = capacities[line][edge]
                values.append(count / tracks if tracks else (math.inf if count else None))
            values.append(None)
            for cell in range(edges):
                pair = [value for value in (values[cell], values[cell + 1]) if value is not None]
                value = min(max(pair), 9.0) if pair else None
                if horizontal[layer]:
                    grid[line][cell] = value
                else:
                    grid[cell][line] = value
        panels.append((f"{layer} ({'horizontal' if horizontal[layer] else 'vertical'})", grid))
    return panels


def block_outlines(blocks, library, units, x_lines, y_lines):
    outlines = []
    for block in blocks:
        master = library.masters[block.master]
        width, height = round(master.width * units), round(master.height * units)
        outline = transform((0, 0, width, height), width, height, block.orient)
        x1 = bisect.bisect_right(x_lines, block.x) - 1
        x2 = bisect.bisect_left(x_lines, block.x + outline[2]) - 1
        y1 = bisect.bisect_right(y_lines, block.y) - 1
        y2 = bisect.bisect_left(y_lines, block.y + outline[3]) - 1
        outlines.append((max(0, x1), max(0, y1), min(len(x_lines) - 2, x2), min(len(y_lines) - 2, y2)))
    return outlines


def summary(results, ingress):
    low, high = ingress
    lines = []
    for region in ("strip", "band"):
        chosen = [result for result in results if result["region"] == region
                  and sum(entry["tracks"] for entry in result["layers"])]
        if not chosen:
            lines.append(f"{region}: no cut with tracks")
            continue
        for result in chosen:
            result["usage"] = (sum(entry["nets"] for entry in result["layers"])
                               / sum(entry["tracks"] for entry in result["layers"]))
        worst = max(chosen, key=lambda result: result["usage"])
        lines.append(f"{region}: worst cut x {worst['x']:.3f} um ({worst['over']}, y {worst['from']:.3f} to "
                     f"{worst['to']:.3f} um), usage {worst['usage']:.3f}")
        lines += [f"  {layer_text(entry)}" for entry in worst["layers"]]

        inside = [result for result in chosen if low <= result["x"] <= high]
        if not inside:
            lines.append(f"{region}: no cut between x {low:g} and {high:g} um")
            continue
        median = statistics.median(result["usage"] for result in inside)
        worst = max(inside, key=lambda result: result["usage"])
        lines.append(f"{region}: ingress x {low:g} to {high:g} um, median usage {median:.3f} over {len(inside)} cuts; "
                     f"worst x {worst['x']:.3f} um ({worst['over']}), usage {worst['usage']:.3f}")
        lines += [f"  {layer_text(entry)}" for entry in worst["layers"]]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Nets against tracks at vertical cuts across the strip, "
                                                 "from the global route guides.")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the globally routed layout")
    parser.add_argument("--guide", required=True, help="guide file of global_route -guide_file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, macro and partition LEF files")
    parser.add_argument("--partition", default="xbar_part", help="master of the partition instances")
    parser.add_argument("--band-layer", default="M6", help="layer whose partition obstructions bound the band")
    parser.add_argument("--layers", nargs="+", default=["M2", "M3", "M4", "M5", "M6", "M7"],
                        help="routing layers of the top")
    parser.add_argument("--step", type=float, default=5.7, help="cut spacing in um")
    parser.add_argument("--ingress", type=float, nargs=2, default=[190.0, 360.0], metavar=("FROM", "TO"),
                        help="x range of the ingress in um")
    parser.add_argument("--scale", type=float, default=1.5, help="scale of the picture")
    parser.add_argument("--csv", type=Path, help="CSV of the cuts")
    parser.add_argument("--picture", type=Path, help="PNG of the usage by layer")
    parser.add_argument("--summary", action="store_true", help="print the worst and median cuts")
    args = parser.parse_args()

    started = time.monotonic()
    try:
        report = run(args)
    except (CannotRun, ValueError, IndexError, KeyError) as error:
        print(f"congestion_cuts: cannot run: {error}", file=sys.stderr)
        return 2
    for line in report:
        print(line)
    print(f"congestion_cuts: done in {time.monotonic() - started:.1f} s")
    return 0


def run(args):
    if args.step <= 0:
        raise CannotRun(f"the cut step must be positive, not {args.step}")
    library = Library()
    for path in args.lef:
        library.read(path)
    for layer in args.layers:
        if layer not in library.layers:
            raise CannotRun(f"layer {layer} is no routing layer of the LEF files given")
        entry = library.layers[layer]
        if entry["direction"] not in ("HORIZONTAL", "VERTICAL") or entry["pitch"] is None or entry["width"] is None:
            raise CannotRun(f"layer {layer} has no DIRECTION, PITCH or WIDTH in the LEF files given")
    master = library.masters.get(args.partition)
    if master is None or master.width is None:
        raise CannotRun(f"the partition {args.partition} is in no LEF file given, or has no SIZE")
    band_shapes = [shape[1:] for shape in master.obstructions if shape[0] == args.band_layer]
    if not band_shapes:
        raise CannotRun(f"the abstract of {args.partition} has no {args.band_layer} obstruction, so the band "
                        "cannot be found")

    layout = Layout(args.def_file)
    units = layout.units
    missing = sorted({component.master for component in layout.components.values()} - library.masters.keys())
    if missing:
        raise CannotRun(f"{len(missing)} masters of the DEF are in no LEF file given: {', '.join(missing[:3])}")
    if not layout.special:
        raise CannotRun(f"{args.def_file} has no special wires with a width (power straps)")
    parts = sorted((component for component in layout.components.values() if component.master == args.partition),
                   key=lambda component: component.x)
    if not parts:
        raise CannotRun(f"no {args.partition} instance in {args.def_file}")
    blocks = [component for component in layout.components.values()
              if library.masters[component.master].kind == "BLOCK"]

    names, starts, boxes, guide_layers = read_guide(args.guide, library.layers)
    for layer in guide_layers:
        axis = "Y" if library.layers[layer]["direction"] == "HORIZONTAL" else "X"
        if (layer, axis) not in layout.tracks:
            raise CannotRun(f"layer {layer} is in the guides, but the DEF has no TRACKS {axis} on it")
    for layer in args.layers:
        axis = "Y" if library.layers[layer]["direction"] == "HORIZONTAL" else "X"
        if (layer, axis) not in layout.tracks:
            raise CannotRun(f"layer {layer} has no TRACKS {axis} in the DEF")
    unknown = [name for name in names if name not in layout.nets]
    if unknown:
        raise CannotRun(f"{len(unknown)} nets of the guide are not in the DEF (another layout?): "
                        f"{', '.join(unknown[:3])}")

    # gcell grid
    x_lines, x_source = grid_lines(layout, "X", boxes[0::5].tolist() + boxes[2::5].tolist())
    y_lines, y_source = grid_lines(layout, "Y", boxes[1::5].tolist() + boxes[3::5].tolist())
    x_index = {line: index for index, line in enumerate(x_lines)}
    y_index = {line: index for index, line in enumerate(y_lines)}
    columns, rows = len(x_lines) - 1, len(y_lines) - 1
    size = max(columns, rows) + 1

    # guide crossings per class, layer, gcell line and edge
    analysed = {layer: number for number, layer in enumerate(args.layers)}
    horizontal = {layer: library.layers[layer]["direction"] == "HORIZONTAL" for layer in args.layers}
    guide_to_layer = [analysed.get(layer, -1) for layer in guide_layers]
    guide_horizontal = [horizontal.get(layer, False) for layer in guide_layers]
    class_of = net_classes(layout, args.partition)
    counters = [Counter() for _ in CLASSES]
    for number, name in enumerate(names):
        keys = set()
        for at in range(starts[number], starts[number + 1], 5):
            layer = guide_to_layer[boxes[at + 4]]
            if layer < 0:
                continue
            try:
                first_x, last_x = x_index[boxes[at]], x_index[boxes[at + 2]]
                first_y, last_y = y_index[boxes[at + 1]], y_index[boxes[at + 3]]
            except KeyError:
                raise CannotRun(f"a guide box of net {name} ({' '.join(map(str, boxes[at:at + 4]))}) is not on the "
                                f"gcell grid ({x_source} along x, {y_source} along y)")
            if guide_horizontal[boxes[at + 4]]:
                for line in range(first_y, last_y):
                    base = (layer * size + line) * size
                    keys.update(range(base + first_x + 1, base + last_x))
            else:
                for line in range(first_x, last_x):
                    base = (layer * size + line) * size
                    keys.update(range(base + first_y + 1, base + last_y))
        counters[class_of(name)].update(keys)

    # free tracks per gcell line and edge
    rects = obstructions(layout, library, args.layers)
    free = {}
    for layer in args.layers:
        entry = library.layers[layer]
        pitch = entry["pitch"][-1] if horizontal[layer] else entry["pitch"][0]

        # Obstructions are widened by the pitch less half a wire width. A track whose centre
        # line misses a strap by a few nm cannot carry a wire either.
        clearance = round((pitch - entry["width"] / 2) * units)
        if horizontal[layer]:
            positions = sorted(layout.tracks[(layer, "Y")])
            free[layer] = capacity(positions, y_lines, x_lines, rects[layer], clearance, True)
        else:
            positions = sorted(layout.tracks[(layer, "X")])
            free[layer] = capacity(positions, x_lines, y_lines, rects[layer], clearance, False)

    # regions
    floor = min(part.y for part in parts)
    centres = [(low + high) / 2 for low, high in zip(y_lines, y_lines[1:])]
    strip_rows = bisect.bisect_left(centres, floor)
    band_boxes = []
    for part in parts:
        width, height = round(master.width * units), round(master.height * units)
        outline = transform((0, 0, width, height), width, height, part.orient)
        shapes = []
        for x1, y1, x2, y2 in band_shapes:
            rect = tuple(round(value * units) for value in (x1, y1, x2, y2))
            x1, y1, x2, y2 = transform(rect, width, height, part.orient)
            shapes.append((part.x + x1, part.y + y1, part.x + x2, part.y + y2))
        band_boxes.append((part, (part.x, part.y, part.x + outline[2], part.y + outline[3]), shapes))

    def band_rows(x):
        for part, (x1, y1, x2, y2), shapes in band_boxes:
            if x1 < x < x2:
                tops = [shape[1] for shape in shapes if shape[0] <= x <= shape[2] and shape[3] > y1]
                top = max(y1, min(tops)) if tops else y2
                return part.name, max(strip_rows, bisect.bisect_left(centres, top))
        return "channel", rows

    # cuts
    cuts = []
    target = layout.die[0] + args.step * units
    while target < layout.die[2]:
        edge = min(range(1, columns), key=lambda index: abs(x_lines[index] - target))
        if edge not in cuts:
            cuts.append(edge)
        target += args.step * units
    results = []
    for edge in cuts:
        x = x_lines[edge]
        over, band_top = band_rows(x)
        for region, first, last in (("strip", 0, strip_rows), ("band", strip_rows, band_top)):
            entries = []
            for layer in args.layers:
                if not horizontal[layer]:
                    continue
                number = analysed[layer]
                tracks = sum(free[layer][line][edge] for line in range(first, last))
                split = [sum(counter.get((number * size + line) * size + edge, 0) for line in range(first, last))
                         for counter in counters]
                entries.append({"layer": layer, "tracks": tracks, "nets": sum(split), "classes": split})
            results.append({"x": um(x, units), "region": region, "over": over, "from": um(y_lines[first], units),
                            "to": um(y_lines[last], units), "layers": entries})
    if not results or not results[0]["layers"]:
        raise CannotRun("no cut or no horizontal layer to report")

    if args.csv:
        args.csv.parent.mkdir(parents=True, exist_ok=True)
        with args.csv.open("w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["x_um", "region", "over", "y_from_um", "y_to_um", "layer", "tracks", "nets",
                             "nets_inbound", "nets_partition", "nets_clock", "nets_strip", "usage"])
            for result in results:
                for entry in result["layers"]:
                    writer.writerow([f"{result['x']:.3f}", result["region"], result["over"], f"{result['from']:.3f}",
                                     f"{result['to']:.3f}", entry["layer"], entry["tracks"], entry["nets"],
                                     *entry["classes"], usage_text(entry["nets"], entry["tracks"])])

    spacing = Counter(b - a for a, b in zip(x_lines, x_lines[1:])).most_common(1)[0][0]
    sources = {"GCELLGRID": "the DEF's GCELLGRID", "guide": "the guide boxes (the DEF has no GCELLGRID)"}
    origin = sources[x_source] if x_source == y_source else f"{sources[x_source]} along x, {sources[y_source]} along y"
    report = [f"gcell grid: {columns} x {rows} gcells of {um(spacing, units):.3f} um, from {origin}",
              f"strip: y {um(y_lines[0], units):.3f} to {um(y_lines[strip_rows], units):.3f} um, the gcell rows below "
              f"the partitions' lower edge at {um(floor, units):.3f} um; {len(cuts)} cuts every {args.step:g} um"]
    for _, (x1, _, x2, _), _ in band_boxes:
        over, band_top = band_rows((x1 + x2) // 2)
        report.append(f"band over {over}: y {um(y_lines[strip_rows], units):.3f} to "
                      f"{um(y_lines[band_top], units):.3f} um at its middle, below its lowest {args.band_layer} "
                      "obstruction")

    if args.picture:
        panels = usage_panels(args.layers, horizontal, counters, free, size, columns, rows)
        outlines = block_outlines(blocks, library, units, x_lines, y_lines)
        args.picture.parent.mkdir(parents=True, exist_ok=True)
        labelled = draw(args.picture, panels, columns, rows, outlines, args.scale)
        report.append(f"picture: {args.picture}")
        if not labelled:
            report.append("picture: no labels (fonts do not work); panels from the top: "
                          + ", ".join(layer for layer, _ in panels)
                          + "; legend from the left: usage 0 to 1.2, then no tracks")
    if args.csv:
        report.append(f"cuts: {args.csv}")

    if args.summary:
        report += summary(results, args.ingress)
    return report


if __name__ == "__main__":
    sys.exit(main())
