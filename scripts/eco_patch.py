#!/usr/bin/env python3
import argparse
import gzip
import json
import random
import re
import sys

def fail(text):
    print(f"eco_patch: FAIL {text}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def pin_directions(paths):
    # cell -> pin or bus name -> direction
    directions = {}
    for path in paths:
        text = read_text(path)
        cells = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)', text)]
        cells.append((len(text), None))
        for (start, name), (end, _) in zip(cells, cells[1:]):
            body = text[start:end]
            pins = {}
            sequential = bool(re.search(r"\b(ff|latch|ff_bank|statetable|clock_gating_integrated_cell)\s*[:(]", body))
            groups = [(m.start(), m.group(2)) for m in re.finditer(r'\b(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', body)]
            groups.append((len(body), None))
            functions = {}
            for (group_start, pin), (group_end, _) in zip(groups, groups[1:]):
                group = body[group_start:group_end]
                found = re.search(r"\bdirection\s*:\s*\"?(\w+)", group)
                if found and pin not in pins:
                    pins[pin] = found.group(1)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', group)
                if function and pin not in functions:
                    functions[pin] = function.group(1)
            directions[name] = {"pins": pins, "sequential": sequential, "functions": functions}
    return directions


def direction(directions, cell, pin):
    pins = directions[cell]["pins"]
    if pin in pins:
        return pins[pin]
    base = pin.split("[")[0]
    if base in pins:
        return pins[base]
    fail(f"no direction for {cell}/{pin}")


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def split_items(text):
    # comma-separated items of a concatenation, with escaped names kept whole
    items = []
    current = ""
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current += text[index:end] + " "
            index = end
            continue
        if char == ",":
            items.append(current.strip())
            current = ""
        else:
            current += char
        index += 1
    if current.strip():
        items.append(current.strip())
    return items


class Netlist:
    def __init__(self, path, directions):
        text = read_text(path)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.widths = {}
        self.ports = {}
        for kind, msb, lsb, names in re.findall(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", text, re.M):
            for name in names.split(","):
                name = net_name(name)
                if msb:
                    high, low = int(msb), int(lsb)
                    step = -1 if high >= low else 1
                    bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                    self.widths[name] = bits
                else:
                    bits = [name]
                if kind != "wire":
                    for bit in bits:
                        self.ports[bit] = kind
        self.cells = {}
        self.assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*([^;]+);", text, re.M)
        if self.assigns:
            fail(f"{path}: assign statements are not handled")
        body = text.split(");", 1)[1]
        pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
        for cell, name, connections in pattern.findall(body):
            if cell in ("input", "output", "wire", "module", "assign"):
                continue
            if cell not in directions:
                fail(f"{path}: no library cell {cell}")
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", connections.strip(), re.S):
                expression = expression.strip()
                if not expression:
                    continue
                if expression.startswith("{"):
                    items = split_items(expression.strip("{} \n"))
                    for offset, item in enumerate(items):
                        pins[f"{pin}[{len(items) - 1 - offset}]"] = self.constant_or_net(item)
                elif net_name(expression) in self.widths:
                    bits = self.widths[net_name(expression)]
                    for offset, item in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = item
                else:
                    pins[pin] = self.constant_or_net(expression)
            self.cells[net_name(name)] = (cell, pins)

        self.driver = {}
        self.loads = {}
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads.setdefault(port, []).append(("port", port))
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if net.startswith("1'b"):
                    continue
                if direction(directions, cell, pin) == "output":
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    @staticmethod
    def constant_or_net(item):
        item = item.strip()
        if re.fullmatch(r"\d*'[bB][01]", item):
            return "1'b" + item[-1]
        return net_name(item)


def is_leaf(netlist, directions, driver):
    inst, pin = driver
    if inst == "port":
        return True
    cell = netlist.cells[inst][0]
    info = directions[cell]
    if info["sequential"]:
        return True
    if not any(direction(directions, cell, p) == "input" for p in netlist.cells[inst][1]):
        # ties have no inputs and are copied, blocks and macros are leaves
        return not re.match(r"TIE(HI|LO)", cell)
    return cell not in directions or cell.startswith(("xbar_", "fakeram", "fakeregfile"))


PATTERNS = 16384
MASK = (1 << PATTERNS) - 1
compiled = {}


def cell_function(directions, cell, pin):
    key = (cell, pin)
    if key not in compiled:
        text = directions[cell]["functions"].get(pin)
        if text is None:
            fail(f"no function for {cell}/{pin}")
        expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
        compiled[key] = compile(expression, f"{cell}/{pin}", "eval")
    return compiled[key]


def simulate(netlist, directions, seed):
    # values of every net over random patterns, with the same leaf values in every netlist
    values = {}

    # Blocks of patterns with ones at 1/2, 1/8, 1/32 and 7/8, so that decodes of
    # mostly-zero addresses and counts are met too.
    def leaf_value(driver):
        generator = random.Random(f"{seed}/{driver[0]}/{driver[1]}")
        block = PATTERNS // 4
        words = [generator.getrandbits(block) for _ in range(11)]
        half = words[0]
        eighth = words[1] & words[2] & words[3]
        thirty_second = words[4] & words[5] & words[6] & words[7] & words[8]
        seven_eighths = words[8] | words[9] | words[10]
        return half | eighth << block | thirty_second << 2 * block | seven_eighths << 3 * block

    def value(net):
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return MASK
        if net in values:
            return values[net]
        driver = netlist.driver.get(net)
        if driver is None:
            fail(f"net {net} has no driver")
        if is_leaf(netlist, directions, driver):
            values[net] = leaf_value(driver)
            return values[net]
        inst, pin = driver
        cell, pins = netlist.cells[inst]
        inputs = {p: value(n) for p, n in pins.items() if direction(directions, cell, p) != "output"}
        inputs["__builtins__"] = {}
        values[net] = eval(cell_function(directions, cell, pin), inputs) & MASK
        return values[net]

    sys.setrecursionlimit(100000)
    for net in list(netlist.driver):
        value(net)
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True, help="netlist of the routed layout")
    parser.add_argument("--points", required=True, help="equivalence report of the released and patched netlists")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--substitute", nargs="*", default=[],
                        help="INSTANCE/PIN=NET: a leaf of the layout that a patched net may replace, * for every bit")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    directions = pin_directions(args.lib)
    patched = Netlist(args.patched, directions)

    report = json.load(open(args.points))
    failing = report.get("diagnosis", {}).get("failing")
    if not failing or report.get("diagnosis", {}).get("undecided"):
        fail(f"{args.points}: no list of differing points, or points left undecided")
    endpoints = []
    for point in failing:
        name, kind = point["candidate"].rsplit(":", 1)
        if kind != "data" or name not in patched.cells:
            fail(f"differing point {point['candidate']} is not the data pin of a register in both layouts")
        endpoints.append(name)

    # the patched netlist's values over random patterns, for the substitutions below
    patched_values = simulate(patched, directions, 1)

    # A patched gate is matched to a gate of the routed layout with the same function on the
    # same nets, from the registers up. The layout's buffers and inverters are looked through,
    # since repair moved loads between them, and its cells are compared by function, not size.
    layout = Netlist(args.routed, directions)

    def family(cell):
        return re.sub(r"x\d+(p\d+)?[a-z]*_ASAP7_75t_(R|L|SL)$", "", cell)

    def inverting(cell):
        # None for a gate, else whether the single-input cell inverts
        pins = directions[cell]["pins"]
        inputs = [p for p, kind in pins.items() if kind == "input"]
        outputs = [p for p, kind in pins.items() if kind == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = directions[cell]["functions"].get(outputs[0], "").replace(" ", "").strip("()")
        if function == inputs[0]:
            return False
        if function == "!" + inputs[0]:
            return True
        return None

    canonical = {}

    def canon(net):
        # (root net, inverted) of a layout net, through buffers and inverters
        if net in canonical:
            return canonical[net]
        driver = layout.driver.get(net)
        result = (net, False)
        if driver is not None and driver[0] != "port" and not is_leaf(layout, directions, driver):
            cell, pins = layout.cells[driver[0]]
            inverts = inverting(cell)
            if inverts is not None:
                source = next(n for p, n in pins.items() if direction(directions, cell, p) == "input")
                root, inverted = canon(source)
                result = (root, inverted ^ inverts)
        canonical[net] = result
        return result

    sys.setrecursionlimit(100000)
    carriers = {}
    by_structure = {}
    # a port's own net is never a carrier, so new loads hang behind its input buffer
    for net, driver in layout.driver.items():
        if driver[0] != "port":
            carriers.setdefault(canon(net), net)
    for inst, (cell, pins) in layout.cells.items():
        if is_leaf(layout, directions, (inst, None)) or inverting(cell) is not None:
            continue
        inputs = tuple(sorted((p, canon(n)) for p, n in pins.items() if direction(directions, cell, p) != "output"))
        for pin, net in pins.items():
            if direction(directions, cell, pin) == "output":
                by_structure.setdefault((family(cell), pin, inputs), canon(net))

    matched = {}

    def match(net):
        # (root net, inverted) in the layout of a patched net, or None
        if net in matched:
            return matched[net]
        matched[net] = None
        driver = patched.driver.get(net)
        if driver is None or net.startswith("1'b"):
            return None
        inst, pin = driver
        if is_leaf(patched, directions, driver):
            if inst == "port":
                matched[net] = canon(pin)
                return matched[net]
            if inst not in layout.cells or pin not in layout.cells[inst][1]:
                fail(f"leaf {inst}/{pin} is not in the routed layout")
            matched[net] = canon(layout.cells[inst][1][pin])
            return matched[net]
        cell, pins = patched.cells[inst]
        inverts = inverting(cell)
        inputs = []
        for input_pin, input_net in sorted(pins.items()):
            if direction(directions, cell, input_pin) == "output":
                continue
            found = match(input_net)
            if found is None:
                return None
            inputs.append((input_pin, found))
        if inverts is not None:
            root, inverted = inputs[0][1]
            matched[net] = (root, inverted ^ inverts)
        else:
            matched[net] = by_structure.get((family(cell), pin, tuple(inputs)))
        return matched[net]

    # the cone of each differing register, copied where the layout has no equal
    copied = {}
    reused = {}
    order = []

    def resolve(net):
        if net.startswith("1'b"):
            fail(f"constant {net} on a copied gate")
        driver = patched.driver[net]
        found = match(net)
        if found is not None and found in carriers:
            carrier = carriers[found]
            reused[net] = carrier
            return ("existing",) + layout.driver[carrier]
        inst, pin = driver
        if inst not in copied:
            cell, pins = patched.cells[inst]
            copied[inst] = None
            inputs = {}
            for input_pin, input_net in sorted(pins.items()):
                if direction(directions, cell, input_pin) == "output":
                    continue
                inputs[input_pin] = resolve(input_net)
            outputs = {p: n for p, n in pins.items() if direction(directions, cell, p) == "output"}
            copied[inst] = (cell, inputs, outputs)
            order.append(inst)
        return ("new", inst, pin)

    # Substitutions: a leaf net of the layout, and the patched net that may take its place.
    # They are judged on the routed netlist, whose repair buffers and sizes differ from synthesis.
    layout_values = simulate(layout, directions, 1)
    substitutions = {}
    for text in args.substitute:
        leaf, replacement = text.split("=")
        inst, pin = leaf.rsplit("/", 1)
        if inst not in layout.cells:
            fail(f"substitution {text}: no instance {inst}")
        for leaf_pin, net in layout.cells[inst][1].items():
            wanted = re.fullmatch(re.escape(pin).replace(r"\*", r"(\d+)"), leaf_pin)
            if not wanted:
                continue
            target = replacement.replace("*", wanted.group(1)) if wanted.groups() else replacement
            if target not in patched.driver:
                fail(f"substitution {text}: no patched net {target}")
            substitutions[net] = target
    if args.substitute and not substitutions:
        fail("the substitutions match no net of the layout")

    def layout_cone(net, gates):
        driver = layout.driver.get(net)
        if driver is None or is_leaf(layout, directions, driver) or driver[0] in gates:
            return
        gates.add(driver[0])
        cell, pins = layout.cells[driver[0]]
        for pin, input_net in pins.items():
            if direction(directions, cell, pin) != "output":
                layout_cone(input_net, gates)

    def layout_value(net, overrides, memo):
        if net in overrides:
            return overrides[net]
        if net in memo:
            return memo[net]
        driver = layout.driver.get(net)
        if driver is None or net.startswith("1'b") or is_leaf(layout, directions, driver):
            return layout_values.get(net, 0 if net != "1'b1" else MASK)
        inst, pin = driver
        cell, pins = layout.cells[inst]
        inputs = {p: layout_value(n, overrides, memo) for p, n in pins.items()
                  if direction(directions, cell, p) != "output"}
        inputs["__builtins__"] = {}
        memo[net] = eval(cell_function(directions, cell, pin), inputs) & MASK
        return memo[net]

    # the endpoints that each gate of the layout reaches
    reach = {}

    def reached(inst):
        if inst in reach:
            return reach[inst]
        reach[inst] = set()
        cell, pins = layout.cells[inst]
        result = set()
        for pin, net in pins.items():
            if direction(directions, cell, pin) != "output":
                continue
            for load_inst, load_pin in layout.loads.get(net, []):
                if load_inst == "port" or is_leaf(layout, directions, (load_inst, None)):
                    result.add((load_inst, load_pin))
                else:
                    result |= reached(load_inst)
        reach[inst] = result
        return result

    # An endpoint whose cone in the layout, with some leaves replaced by patched nets, computes
    # the patched function keeps its cone: only the pins on those leaves are moved.
    plans = {}
    for endpoint in endpoints:
        layout_d = layout.cells[endpoint][1].get("D")
        if layout_d is None:
            continue
        gates = set()
        layout_cone(layout_d, gates)
        readers = []
        for inst in gates:
            cell, pins = layout.cells[inst]
            for pin, net in pins.items():
                if net in substitutions and direction(directions, cell, pin) != "output":
                    readers.append((inst, pin, net))
        if not readers:
            continue
        leaves = sorted({net for _, _, net in readers})
        wanted = patched_values[patched.cells[endpoint][1]["D"]]
        for polarity in range(1 << len(leaves)):
            overrides = {}
            for index, net in enumerate(leaves):
                value = patched_values[substitutions[net]]
                overrides[net] = value ^ MASK if polarity >> index & 1 else value
            if layout_value(layout_d, overrides, {}) == wanted:
                plans[endpoint] = (readers, {net: bool(polarity >> index & 1) for index, net in enumerate(leaves)}, gates)
                break

    # The pins to move lie where the leaf's net, or its buffers and inverters, enter logic
    # that reaches only endpoints with the same substitution. A buffer that also feeds other
    # logic (the lookups, say) is passed through.
    def single_input(cell):
        pins = directions[cell]["pins"]
        inputs = [p for p, kind in pins.items() if kind == "input"]
        function = next(iter(directions[cell]["functions"].values()), "")
        if len(inputs) == 1 and function.replace(" ", "") in (inputs[0], "!" + inputs[0], "(!" + inputs[0] + ")"):
            return function.replace(" ", "").lstrip("(").startswith("!")
        return None

    planned = set(plans)
    while True:
        cones = set()
        for endpoint in planned:
            cones |= plans[endpoint][2]
        cuts = {}
        failed = set()

        def walk(net, leaf, parity):
            for inst, pin in layout.loads.get(net, []):
                if inst == "port" or inst not in cones:
                    continue
                users = {load[0] for load in reached(inst)}
                takers = {e for e in users if e in planned and plans[e][1].get(leaf) is not None}
                if users <= takers and len({plans[e][1][leaf] for e in takers}) == 1:
                    inverted = plans[next(iter(takers))][1][leaf]
                    cuts[(inst, pin)] = (substitutions[leaf], inverted ^ parity)
                    continue
                cell = layout.cells[inst][0]
                kind = single_input(cell)
                if kind is None:
                    failed.update(users & planned)
                    continue
                output = next(n for p, n in layout.cells[inst][1].items() if direction(directions, cell, p) == "output")
                walk(output, leaf, parity ^ kind)

        for leaf in substitutions:
            if any(leaf in plans[e][1] for e in planned):
                walk(leaf, leaf, False)
        if not failed:
            break
        planned -= failed
    rectified = planned
    repinned = cuts if planned else {}

    inverters = {}
    rewired = []
    for endpoint in endpoints:
        if endpoint in rectified:
            continue
        cell, pins = patched.cells[endpoint]
        data_pins = [p for p in pins if direction(directions, cell, p) == "input" and p == "D"]
        if not data_pins:
            fail(f"register {endpoint} has no data pin D")
        rewired.append((endpoint, "D", resolve(pins["D"])))
    for (inst, pin), (net, inverted) in sorted(repinned.items()):
        reference = resolve(net)
        if inverted:
            if net not in inverters:
                inverters[net] = reference
            reference = ("inverted", net, None)
        rewired.append((inst, pin, reference))

    names = {inst: f"{args.prefix}{index}" for index, inst in enumerate(order)}

    def tcl_word(text):
        return "{" + text.replace("[", "\\[").replace("]", "\\]") + "}"

    inverter_names = {net: f"{args.prefix}inv{index}" for index, net in enumerate(sorted(inverters))}

    def source(reference):
        kind, inst, pin = reference
        if kind == "inverted":
            return f"$eco_net({inverter_names[inst]}/Y)"
        if kind == "new":
            return f"$eco_net({names[inst]}/{pin})"
        if inst == "port":
            return f"[eco_port_net {tcl_word(pin)}]"
        return f"[eco_pin_net {tcl_word(inst)} {pin}]"

    lines = []
    lines.append("# generated by scripts/eco_patch.py from the patched netlist and the routed layout; do not edit")
    for inst in order:
        cell, inputs, outputs = copied[inst]
        lines.append(f"eco_cell {names[inst]} {cell}")
        for pin in sorted(outputs):
            lines.append(f"set eco_net({names[inst]}/{pin}) [eco_output {names[inst]} {pin}]")
    for inst in order:
        cell, inputs, outputs = copied[inst]
        for pin, reference in sorted(inputs.items()):
            lines.append(f"eco_connect {names[inst]} {pin} {source(reference)}")
    for net, reference in sorted(inverters.items()):
        lines.append(f"eco_cell {inverter_names[net]} {args.inverter}")
        lines.append(f"set eco_net({inverter_names[net]}/Y) [eco_output {inverter_names[net]} Y]")
        lines.append(f"eco_connect {inverter_names[net]} A {source(reference)}")
    for endpoint, pin, reference in rewired:
        lines.append(f"eco_rewire {tcl_word(endpoint)} {pin} {source(reference)}")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    summary = {
        "registers_changed": len(endpoints),
        "registers_kept_by_substitution": len(rectified),
        "pins_moved": len(repinned),
        "cells_copied": len(order) + len(inverters),
        "nets_reused": len(reused),
        "copied_by_cell": {},
        "copied_from": {names[inst]: inst for inst in order},
    }
    for inst in order:
        cell = copied[inst][0]
        summary["copied_by_cell"][cell] = summary["copied_by_cell"].get(cell, 0) + 1
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=1, sort_keys=True)
    print(f"eco_patch: {len(endpoints)} registers, {len(rectified)} of them kept with {len(repinned)} pins moved, "
          f"{len(order) + len(inverters)} gates copied, {len(reused)} nets taken from the layout")


if __name__ == "__main__":
    main()
