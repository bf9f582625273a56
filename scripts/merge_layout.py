import argparse
import sys
from itertools import chain

SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS",
            "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "FILLS", "SCANCHAINS", "STYLES", "PINPROPERTIES")
PART_SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
NET_KEYS = ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT") + WIRING
COMPONENT_KEYS = ("SOURCE", "PLACED", "FIXED", "COVER", "WEIGHT", "HALO", "ROUTEHALO")


def fail(message):
    raise SystemExit("merge: " + message)


class Layout:
    def __init__(self, path):
        self.path = path
        self.chunks = []
        self.sections = {}
        with open(path) as source:
            lines = iter(source)
            for line in lines:
                words = line.split()
                if words and words[0] in SECTIONS and words[-1] == ";":
                    self.sections[words[0]] = self.read_section(words[0], lines)
                    self.chunks.append((words[0],))
                else:
                    self.chunks.append(line)
        statements = [chunk.split() for chunk in self.chunks if isinstance(chunk, str)]
        self.design = self.statement(statements, "DESIGN")[1]
        self.divider = self.statement(statements, "DIVIDERCHAR")[1].strip('"')
        self.units = self.statement(statements, "UNITS")[3]
        area = self.statement(statements, "DIEAREA")
        self.die_origin = (int(area[2]), int(area[3]))

    def statement(self, statements, keyword):
        for words in statements:
            if words and words[0] == keyword:
                return words
        fail(f"{self.path}: no {keyword} statement")

    def read_section(self, name, lines):
        items = []
        current = []
        for line in lines:
            text = line.strip()
            if text.startswith("END " + name):
                if current:
                    fail(f"{self.path}: unterminated item in {name}: {current[0][:80]}")
                return items
            if not text:
                continue
            if not current and not text.startswith("- "):
                fail(f"{self.path}: unparsed line in {name}: {text[:80]}")
            current.append(text)
            if text.endswith(";"):
                items.append(" ".join(current).split())
                current = []
        fail(f"{self.path}: no END {name}")

    def items(self, name):
        return self.sections.get(name, [])


# points of a wire are absolute, the corners after RECT are relative to the point before
def shift(tokens, dx, dy):
    out = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token != "(":
            out.append(token)
            index += 1
            continue
        close = tokens.index(")", index)
        group = tokens[index + 1:close]
        if len(group) == 4 and out and out[-1] == "RECT":
            out += ["("] + group + [")"]
        elif len(group) in (2, 3):
            x, y = group[:2]
            out += ["(", x if x == "*" else str(int(x) + dx), y if y == "*" else str(int(y) + dy)] + group[2:] + [")"]
        else:
            fail("unexpected group ( " + " ".join(group) + " )")
        index = close + 1
    return out


def split_statements(tokens, owner):
    if tokens and tokens[0] != "+":
        fail(f"{owner}: unparsed {' '.join(tokens[:4])}")
    statements = []
    for token in tokens:
        if token == "+":
            statements.append([])
        else:
            statements[-1].append(token)
    return statements


def connections(tokens):
    pairs = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        if close != index + 3:
            fail(f"{tokens[1]}: connection with {close - index - 1} fields")
        pairs.append((tokens[index + 1], tokens[index + 2]))
        index = close + 1
    if tokens[-1] != ";":
        fail(f"{tokens[1]}: no closing ;")
    return pairs, tokens[index:-1]


# a regular net: its connections, attributes in order, and wiring as (kind, segments)
def parse_net(tokens):
    pairs, rest = connections(tokens)
    attributes = []
    wiring = []
    for statement in split_statements(rest, "net " + tokens[1]):
        key = statement[0]
        if key not in NET_KEYS:
            fail(f"net {tokens[1]}: + {key} is not handled")
        if key in WIRING:
            segments = [[]]
            for token in statement[1:]:
                if token == "NEW":
                    segments.append([])
                else:
                    segments[-1].append(token)
            wiring.append((key, segments))
        else:
            attributes.append(statement)
    return {"name": tokens[1], "pairs": pairs, "attributes": attributes, "wiring": wiring}


def parse_special(tokens):
    pairs, rest = connections(tokens)
    attributes = []
    wiring = []
    for statement in split_statements(rest, "power net " + tokens[1]):
        key = statement[0]
        if key in ("ROUTED", "FIXED", "COVER", "RECT", "POLYGON", "VIA"):
            wiring.append(statement)
        elif key in ("SHAPE", "MASK", "STYLE") and wiring:
            wiring[-1] += ["+"] + statement
        elif key in ("USE", "SOURCE", "WEIGHT") and not wiring:
            attributes.append(statement)
        else:
            fail(f"power net {tokens[1]}: + {key} is not handled")
    return {"name": tokens[1], "pairs": pairs, "attributes": attributes, "wiring": wiring}


def attribute(net, key):
    for statement in net["attributes"]:
        if statement[0] == key:
            return statement[1]
    return None


# segments of a joined net keep the width that their own rule gave them
def taper(segment, rule):
    if len(segment) > 1 and segment[1] in ("TAPER", "TAPERRULE"):
        return segment
    return segment[:1] + (["TAPERRULE", rule] if rule else ["TAPER"]) + segment[1:]


def format_net(net):
    lines = ["- " + net["name"] + " " + " ".join(f"( {a} {b} )" for a, b in net["pairs"])]
    lines += ["  + " + " ".join(statement) for statement in net["attributes"]]
    kinds = []
    for kind, _ in net["wiring"]:
        if kind not in kinds:
            kinds.append(kind)
    for kind in kinds:
        segments = [segment for each, group in net["wiring"] if each == kind for segment in group]
        lines.append(f"  + {kind} " + " ".join(segments[0]))
        lines += ["    NEW " + " ".join(segment) for segment in segments[1:]]
    return "\n".join(lines) + " ;"


def format_special(net):
    lines = ["- " + net["name"] + " " + " ".join(f"( {a} {b} )" for a, b in net["pairs"])]
    lines += ["  + " + " ".join(statement) for statement in net["attributes"]]
    lines += ["  + " + " ".join(statement).replace(" NEW ", "\n    NEW ") for statement in net["wiring"]]
    return "\n".join(lines) + " ;"


def parse_pin(tokens):
    name = tokens[1]
    pin = {"name": name, "net": None, "special": False, "power": False, "ports": []}
    port = None
    for statement in split_statements(tokens[2:-1], "pin " + name):
        key = statement[0]
        if key in ("PORT", "LAYER", "PLACED", "FIXED", "COVER") and (key == "PORT" or port is None):
            port = {"rects": [], "place": None}
            pin["ports"].append(port)
        if key == "NET":
            pin["net"] = statement[1]
        elif key == "SPECIAL":
            pin["special"] = True
        elif key == "USE":
            pin["power"] = statement[1] in ("POWER", "GROUND")
        elif key == "LAYER":
            numbers = [token for token in statement[2:] if token not in ("(", ")")]
            if len(numbers) != 4:
                fail(f"pin {name}: layer shape {' '.join(statement)} is not handled")
            port["rects"].append((statement[1], [int(number) for number in numbers]))
        elif key in ("PLACED", "FIXED", "COVER"):
            if statement[5] != "N":
                fail(f"pin {name}: orientation {statement[5]} is not handled")
            port["place"] = (int(statement[2]), int(statement[3]))
        elif key not in ("PORT", "DIRECTION"):
            fail(f"pin {name}: + {key} is not handled")
    return pin


# the pin's shapes as patches of its net's wiring
def pin_segments(pin, dx, dy):
    segments = []
    for port in pin["ports"]:
        if port["place"] is None:
            fail(f"pin {pin['name']}: a port is not placed")
        x, y = port["place"]
        for layer, (x0, y0, x1, y1) in port["rects"]:
            segments.append([layer, "(", str(x + dx), str(y + dy), ")", "RECT",
                             "(", str(x0), str(y0), str(x1), str(y1), ")"])
    return segments


# Vias and rules that both layouts define alike are kept once. One that the
# partition defines otherwise is renamed in its copies.
def union_definitions(top_items, part_items, kind):
    known = {tokens[1]: tokens for tokens in top_items}
    renamed = {}
    added = []
    for tokens in part_items:
        name = tokens[1]
        if name not in known:
            added.append(tokens)
        elif known[name] != tokens:
            renamed[name] = "part_" + name
            added.append(tokens[:1] + [renamed[name]] + tokens[2:])
    if renamed:
        print(f"{kind} of the partition renamed: {', '.join(sorted(renamed))}")
    return added, renamed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--part", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--copies", required=True)
    parser.add_argument("--boundary", required=True)
    args = parser.parse_args()

    top = Layout(args.top)
    part = Layout(args.part)
    if top.units != part.units:
        fail(f"database units differ: {top.units} and {part.units}")
    divider = top.divider
    for name in part.sections:
        if name not in PART_SECTIONS:
            fail(f"the partition's {name} section is not handled")
    if part.items("BLOCKAGES"):
        print(f"left out: the partition's {len(part.items('BLOCKAGES'))} blockages, its rows and tracks")

    # copies of the partition in the top
    copies = []
    components = []
    for tokens in top.items("COMPONENTS"):
        if tokens[2] != part.design:
            components.append(tokens)
            continue
        where = [index for index, token in enumerate(tokens) if token in ("PLACED", "FIXED")]
        if not where:
            fail(f"copy {tokens[1]} is not placed")
        index = where[0]
        if tokens[index + 5] != "N":
            fail(f"copy {tokens[1]} has orientation {tokens[index + 5]}; only N is handled")
        copies.append((tokens[1], int(tokens[index + 2]) - part.die_origin[0],
                       int(tokens[index + 3]) - part.die_origin[1]))
    if not copies:
        fail(f"no instance of {part.design} in {top.design}")
    copy_names = {name for name, _, _ in copies}
    origin = {name: (x, y) for name, x, y in copies}

    vias, via_names = union_definitions(top.items("VIAS"), part.items("VIAS"), "vias")
    rules, rule_names = union_definitions(top.items("NONDEFAULTRULES"), part.items("NONDEFAULTRULES"), "rules")

    def rename(tokens):
        return [via_names.get(token, rule_names.get(token, token)) for token in tokens]

    # the partition's ports and their nets
    pins = {}
    for tokens in part.items("PINS"):
        pin = parse_pin(tokens)
        if pin["net"] is None:
            fail(f"pin {pin['name']} names no net")
        pins[pin["name"]] = pin
    part_nets = [parse_net(rename(tokens)) for tokens in part.items("NETS")]
    by_name = {net["name"]: net for net in part_nets}
    port_pins = {}
    for pin in pins.values():
        if not (pin["special"] or pin["power"]):
            if pin["net"] not in by_name:
                fail(f"pin {pin['name']}: net {pin['net']} is not among the partition's nets")
            port_pins.setdefault(pin["net"], []).append(pin)

    def copy_pairs(net, prefix):
        return [(prefix + a, b) for a, b in net["pairs"] if a != "PIN"]

    def copy_wiring(net, dx, dy, own_rule=False):
        wiring = []
        for kind, segments in net["wiring"]:
            moved = [shift(segment, dx, dy) for segment in segments]
            if own_rule:
                moved = [taper(segment, attribute(net, "NONDEFAULTRULE")) for segment in moved]
            wiring.append((kind, moved))
        shapes = [segment for pin in port_pins.get(net["name"], []) for segment in pin_segments(pin, dx, dy)]
        if shapes:
            wiring.append(("ROUTED", shapes))
        return wiring

    # top nets, each joined with the nets of the ports that it meets
    joined = {}
    nets = []
    boundary = []
    top_connections = 0
    for tokens in top.items("NETS"):
        net = parse_net(tokens)
        top_connections += sum(1 for a, _ in net["pairs"] if a not in copy_names and a != "PIN")
        pairs = []
        extra = []
        rule = attribute(net, "NONDEFAULTRULE")
        for a, b in net["pairs"]:
            if a not in copy_names:
                pairs.append((a, b))
                continue
            if b not in pins or pins[b]["special"] or pins[b]["power"]:
                fail(f"net {net['name']} meets {a} at {b}, which is no signal port of {part.design}")
            port_net = by_name[pins[b]["net"]]
            key = (a, port_net["name"])
            if key in joined:
                if joined[key] != net["name"]:
                    fail(f"{a}{divider}{port_net['name']} meets two top nets, {joined[key]} and {net['name']}")
                continue
            joined[key] = net["name"]
            boundary += [(a, pin["name"], net["name"]) for pin in port_pins[port_net["name"]]]
            dx, dy = origin[a]
            pairs += copy_pairs(port_net, a + divider)
            extra += copy_wiring(port_net, dx, dy, attribute(port_net, "NONDEFAULTRULE") != rule)
        net["pairs"] = pairs
        net["wiring"] = net["wiring"] + extra
        nets.append(net)

    # the rest of each copy's nets, and its cells, written as they are made
    def copy_nets(name, dx, dy):
        for net in part_nets:
            if (name, net["name"]) not in joined:
                yield format_net({"name": name + divider + net["name"], "pairs": copy_pairs(net, name + divider),
                                  "attributes": net["attributes"], "wiring": copy_wiring(net, dx, dy)})

    for tokens in part.items("COMPONENTS"):
        for statement in split_statements(tokens[3:-1], "component " + tokens[1]):
            if statement[0] not in COMPONENT_KEYS:
                fail(f"component {tokens[1]}: + {statement[0]} is not handled")

    def copy_components(name, dx, dy):
        for tokens in part.items("COMPONENTS"):
            yield " ".join(tokens[:1] + [name + divider + tokens[1]] + shift(tokens[2:], dx, dy))

    # what the top and each copy bring, as the two layouts give it, for the extraction to check
    part_connections = sum(len(copy_pairs(net, "")) for net in part_nets)
    counts = [("top", 0, 0, len(components), len(nets), top_connections, 0)]
    for name, dx, dy in copies:
        joined_here = sum(1 for copy, _ in joined if copy == name)
        counts.append((name, dx, dy, len(part.items("COMPONENTS")), len(part_nets) - joined_here,
                       part_connections, joined_here))

    # power: the partition's wiring joins the top net that takes its pin at every copy
    special = [parse_special(tokens) for tokens in top.items("SPECIALNETS")]
    for tokens in part.items("SPECIALNETS"):
        source = parse_special(rename(tokens))
        ports = [b for a, b in source["pairs"] if a == "PIN"]
        cells = [(a, b) for a, b in source["pairs"] if a not in ("PIN", "*")]
        wild = [b for a, b in source["pairs"] if a == "*"]
        targets = [net for net in special if any(a == "*" and b in ports + wild for a, b in net["pairs"])
                   or any(a in copy_names and b in ports for a, b in net["pairs"])]
        if len(targets) != 1:
            fail(f"power net {source['name']} of the partition meets {len(targets)} power nets of the top")
        target = targets[0]
        for pin in wild:
            if ("*", pin) not in target["pairs"]:
                fail(f"power net {target['name']} of the top does not take every cell's {pin}")
        for name, dx, dy in copies:
            target["pairs"] += [(name + divider + a, b) for a, b in cells]
            target["wiring"] += [shift(statement, dx, dy) for statement in source["wiring"]]

    # the top's layout with its sections replaced
    sections = {name: (len(top.items(name)), (" ".join(tokens) for tokens in top.items(name)))
                for name in top.sections}
    sections["VIAS"] = (len(top.items("VIAS")) + len(vias),
                        (" ".join(tokens) for tokens in top.items("VIAS") + vias))
    sections["NONDEFAULTRULES"] = (len(top.items("NONDEFAULTRULES")) + len(rules),
                                   (" ".join(tokens) for tokens in top.items("NONDEFAULTRULES") + rules))
    sections["COMPONENTS"] = (len(components) + len(copies) * len(part.items("COMPONENTS")),
                              chain((" ".join(tokens) for tokens in components),
                                    *(copy_components(name, dx, dy) for name, dx, dy in copies)))
    sections["SPECIALNETS"] = (len(special), (format_special(net) for net in special))
    sections["NETS"] = (len(nets) + sum(row[4] for row in counts[1:]),
                        chain((format_net(net) for net in nets),
                              *(copy_nets(name, dx, dy) for name, dx, dy in copies)))
    with open(args.out, "w") as out:
        for chunk in top.chunks:
            if isinstance(chunk, str):
                out.write(chunk)
                continue
            count, items = sections[chunk[0]]
            out.write(f"{chunk[0]} {count} ;\n")
            written = 0
            for item in items:
                out.write("    " + item + "\n")
                written += 1
            if written != count:
                fail(f"{chunk[0]}: {written} items written, {count} counted")
            out.write(f"END {chunk[0]}\n")

    with open(args.copies, "w") as table:
        table.write("copy\tx\ty\tcomponents\tnets\tconnections\tport_nets_joined\n")
        for row in counts:
            table.write("\t".join(str(value) for value in row) + "\n")
    with open(args.boundary, "w") as table:
        table.write("copy\tport\tnet\n")
        for row in sorted(boundary):
            table.write("\t".join(row) + "\n")

    print(f"{top.design}: {len(copies)} copies of {part.design}, {len(components)} components and "
          f"{len(nets)} nets of the top, {len(boundary)} ports joined")
    for name, dx, dy, cells, kept, connections_here, joined_here in counts[1:]:
        print(f"{name} at ({dx}, {dy}): {cells} components, {kept} nets of its own, "
              f"{joined_here} port nets joined, {connections_here} connections")


if __name__ == "__main__":
    sys.exit(main())
