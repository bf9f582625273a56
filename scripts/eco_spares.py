"""Map a read-only register onto spare cells of the routed top."""

import argparse
import gzip
import json
import re
import sys
from pathlib import Path

from check_floorplan import CannotRun, tcl_words as floorplan_words


class PlanError(Exception):
    pass


def fail(message):
    print(f"eco_spares: FAIL {message}")
    sys.exit(1)


# plan

def tcl_words(text):
    try:
        return floorplan_words(text, "the plan")
    except CannotRun as error:
        raise PlanError(str(error))


def read_plan(path):
    lines = [line for line in Path(path).read_text().splitlines() if not line.lstrip().startswith("#")]
    text = "\n".join(lines)
    plan = {}
    for name in ("eco_register_address", "eco_register_value", "eco_address_register", "eco_write_register",
                 "eco_start_register", "eco_data_register"):
        match = re.search(rf"^set\s+{name}\s+(\S+)\s*$", text, re.M)
        if not match:
            raise PlanError(f"{path} sets no {name}")
        plan[name] = match.group(1)
    match = re.search(r"^set\s+eco_spare_cells\s+(\{.*?^\})", text, re.M | re.S)
    if not match:
        raise PlanError(f"{path} sets no eco_spare_cells as a braced list")
    words = tcl_words(tcl_words(match.group(1))[0])
    if len(words) % 2 or not words:
        raise PlanError(f"{path}: eco_spare_cells is not a list of cell and job")
    plan["cells"] = [(words[at], tcl_words(words[at + 1])) for at in range(0, len(words), 2)]
    plan["address"] = int(plan["eco_register_address"], 0)
    plan["value"] = int(plan["eco_register_value"], 0)
    return plan


# libraries

def to_python(function):
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def read_functions(paths):
    """Output functions of every cell, and which sequential outputs carry the complement."""
    functions, inverted = {}, {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            outputs = {}
            parts = re.split(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)', body)
            for at in range(1, len(parts), 2):
                function = re.search(r'function\s*:\s*"([^"]+)"', parts[at + 1])
                if re.search(r"direction\s*:\s*output", parts[at + 1]) and function:
                    outputs[parts[at]] = function.group(1)
            sequential = re.search(r'\bff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', body, re.S)
            if sequential:
                state, complement, group = sequential.groups()
                next_state = re.search(r'next_state\s*:\s*"([^"]+)"', group)
                # the state's polarity against D, with scan and every other input low
                follows = None
                if next_state:
                    expression = to_python(next_state.group(1))
                    names = set(re.findall(r"[A-Za-z_]\w*", expression))
                    values = [eval(expression, {"__builtins__": {}}, {name: int(name == "D" and level)
                                                                     for name in names}) & 1 for level in (0, 1)]
                    follows = {(0, 1): True, (1, 0): False}.get(tuple(values))
                for pin, function in outputs.items():
                    expression = function.replace(" ", "").strip("()")
                    if follows is None:
                        continue
                    if expression in (state, f"!{complement}"):
                        inverted[match.group(1), pin] = not follows
                    elif expression in (complement, f"!{state}"):
                        inverted[match.group(1), pin] = follows
                functions[match.group(1)] = {"sequential": True, "outputs": outputs}
            else:
                functions[match.group(1)] = {"sequential": False, "outputs": outputs}
    return functions, inverted


# netlist and layout

class Netlist:
    def __init__(self, path, functions):
        text = Path(path).read_text()
        self.cells, self.driver, self.loads = {}, {}, {}
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, re.S | re.M):
            master, name, body = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
            if master in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
            self.cells[name] = (master, pins)
            outputs = functions.get(master, {}).get("outputs", {})
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def register(self, name):
        """The flop of a register, by the register's name."""
        found = [cell for cell in self.cells if cell == name or cell.startswith(name + "$")]
        if len(found) != 1:
            raise PlanError(f"register {name}: {len(found)} cells in the netlist")
        return found[0]


def read_places(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", Path(path).read_text(), re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        width, height = sizes.get(match.group(2), (0.0, 0.0))
        name = match.group(1).replace("\\", "")
        places[name] = (int(match.group(3)) / units + width / 2, int(match.group(4)) / units + height / 2)
    return places


# values of the register port's decode

class Decode:
    """Every net whose inputs are only the address, write flag and start registers, as a truth table."""

    def __init__(self, netlist, functions, inverted, plan):
        self.variables = [f"{plan['eco_address_register']}[{bit}]" for bit in range(16)]
        self.variables += [plan["eco_write_register"], plan["eco_start_register"]]
        self.size = 1 << len(self.variables)
        self.all = (1 << self.size) - 1
        self.values, self.sources = {}, {}
        for index, register in enumerate(self.variables):
            cell = netlist.register(register)
            master, pins = netlist.cells[cell]
            outputs = [pin for pin in functions[master]["outputs"] if pins.get(pin)]
            if len(outputs) != 1 or (master, outputs[0]) not in inverted:
                raise PlanError(f"register {register} ({master}) has no single output of known polarity")
            net = pins[outputs[0]]
            pattern = self.variable(index)
            self.values[net] = (self.all & ~pattern) if inverted[master, outputs[0]] else pattern
            self.sources[register] = net
        pending = list(self.values)
        while pending:
            net = pending.pop()
            for cell, _ in netlist.loads.get(net, []):
                master, pins = netlist.cells[cell]
                library = functions.get(master)
                if not library or library["sequential"] or not library["outputs"]:
                    continue
                inputs = {pin: value for pin, value in pins.items() if pin not in library["outputs"]}
                if not all(value in self.values for value in inputs.values()):
                    continue
                for pin, function in library["outputs"].items():
                    output = pins.get(pin)
                    if not output or output in self.values:
                        continue
                    expression = to_python(function)
                    scope = {name: self.values[value] for name, value in inputs.items()}
                    self.values[output] = eval(expression, {"__builtins__": {}}, scope) & self.all
                    pending.append(output)

    def variable(self, index):
        length = 1 << (index + 1)
        pattern = ((1 << (1 << index)) - 1) << (1 << index)
        while length < self.size:
            pattern |= pattern << length
            length *= 2
        return pattern

    def point(self, address, write, start):
        bits = [(address >> bit) & 1 for bit in range(16)] + [write, start]
        return sum(bit << index for index, bit in enumerate(bits))

    def target(self, address):
        return 1 << self.point(address, 0, 1)

    def covers(self, address, longest=8):
        """ANDs of existing nets and register outputs that are exactly the access of one address, fewest first."""
        goal = self.target(address)
        terms = []
        for net, value in sorted(self.values.items()):
            for positive, table in ((True, value), (False, self.all & ~value)):
                if table & goal:
                    terms.append((net, positive, table))
        found = set()
        for first in terms:
            chosen, current = [first], first[2]
            while current != goal and len(chosen) < longest:
                following = min(terms, key=lambda term: ((current & term[2]).bit_count(), term[0], not term[1]))
                if (current & following[2]) == current:
                    break
                chosen.append(following)
                current &= following[2]
            if current == goal:
                found.add(tuple(sorted((net, positive) for net, positive, _ in chosen)))
        if not found:
            raise PlanError(f"no AND of up to {longest} existing nets gives the access of {address:#06x}")
        return sorted(found, key=lambda cover: (len(cover), cover))


# edits

def spare_state(netlist, functions, cell):
    """Whether a spare cell is free: every input on a tie net of its cluster, its output open."""
    if cell not in netlist.cells:
        raise PlanError(f"spare cell {cell} is not in the netlist")
    master, pins = netlist.cells[cell]
    outputs = functions[master]["outputs"]
    cluster = cell.rsplit("_", 2)[0] if cell.count("_") >= 3 else cell
    for pin, net in pins.items():
        if pin in outputs:
            if net and netlist.loads.get(net):
                raise PlanError(f"spare cell {cell}/{pin} already drives {netlist.loads[net][0]}")
        elif not net.startswith("spare_"):
            raise PlanError(f"spare cell {cell}/{pin} is on {net}, not on a tie of its cluster")
    return master, pins, cluster


def main():
    parser = argparse.ArgumentParser(description="Map a read-only register onto spare cells of the routed top.")
    parser.add_argument("--plan", required=True, help="the ECO's plan: register, address, value and spare cells")
    parser.add_argument("--netlist", required=True, help="netlist of the routed top")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed top")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files, for the cells' sizes")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--difference", help="equivalence report of the released and patched netlists")
    parser.add_argument("--tcl", help="edits for the layout stage")
    parser.add_argument("--summary", help="the plan as resolved on the layout")
    parser.add_argument("--rank", nargs="+", help="word addresses to cost instead, by the terms of their least decode")
    args = parser.parse_args()
    if not args.rank and not (args.tcl and args.summary):
        parser.error("give --tcl and --summary, or --rank")

    try:
        plan = read_plan(args.plan)
        functions, inverted = read_functions(args.lib)
        netlist = Netlist(args.netlist, functions)
        places = read_places(args.def_file, args.lef)
        decode = Decode(netlist, functions, inverted, plan)
        if args.rank:
            print("address  terms  2-input gates  cover")
            for text in args.rank:
                cover = decode.covers(int(text, 0), longest=18)[0]
                terms = ", ".join(("" if positive else "!") + net for net, positive in cover)
                print(f"{int(text, 0):#06x}   {len(cover):5}  {len(cover) - 1:13}  {terms}")
            return 0

        # the registers whose next state the patch changes must be the data bits that the value sets
        bits = [bit for bit in range(32) if (plan["value"] >> bit) & 1]
        data = {bit: netlist.register(f"{plan['eco_data_register']}[{bit}]") for bit in bits}
        if args.difference:
            report = json.loads(Path(args.difference).read_text())
            failing = report.get("diagnosis", {}).get("failing")
            if not failing or report["diagnosis"].get("undecided"):
                raise PlanError(f"{args.difference}: no list of differing registers, or some undecided")
            changed = sorted(point["candidate"].rsplit(":", 1)[0] for point in failing)
            if changed != sorted(data.values()):
                raise PlanError(f"the patch changes {changed}, the value sets {sorted(data.values())}")

        # decode: two terms that are low, one that is high, then the last low term
        decoders = [cell for cell, job in plan["cells"] if job == ["decode"]]
        masters = [spare_state(netlist, functions, cell)[0] for cell in decoders]
        kinds = [re.match(r"[A-Z]+\d*", master).group(0) for master in masters]
        if kinds != ["NOR2", "NAND2", "NOR2"]:
            raise PlanError(f"the plan's decode cells are {list(zip(decoders, kinds))}, not NOR2, NAND2 and NOR2")
        covers = decode.covers(plan["address"])
        fitting = [cover for cover in covers if len(cover) == 4 and sum(positive for _, positive in cover) == 1]
        if not fitting or len(fitting[0]) > len(covers[0]):
            raise PlanError(f"no least cover of {plan['address']:#06x} has three low terms and one high: {covers[:3]}")
        cover = fitting[0]
        low = [net for net, positive in cover if not positive]
        high = [net for net, positive in cover if positive]
        first, second, third = decoders
        select = "eco_revision_select"
        nets = {first: "eco_revision_decode_0", second: "eco_revision_decode_1", third: select}
        inputs = [(first, "A", low[0]), (first, "B", low[1]), (second, "A", nets[first]), (second, "B", high[0]),
                  (third, "A", nets[second]), (third, "B", low[2])]

        # one exclusive OR a data bit, which holds 0 whenever the register is read
        rewires = []
        for cell, job in plan["cells"]:
            if job[0] != "rdata":
                continue
            bit = int(job[1])
            if bit not in data:
                raise PlanError(f"{cell} is planned for data bit {bit}, which the value leaves at 0")
            master = spare_state(netlist, functions, cell)[0]
            if not master.startswith("XOR2"):
                raise PlanError(f"{cell} is {master}, not an exclusive OR")
            flop = data.pop(bit)
            old = netlist.cells[flop][1]["D"]
            nets[cell] = f"eco_revision_data_{bit}"
            inputs += [(cell, "A", old), (cell, "B", select)]
            rewires.append((flop, "D", nets[cell], old))
        if data:
            raise PlanError(f"no spare cell is planned for data bits {sorted(data)}")
        for cell, _ in plan["cells"]:
            if cell not in nets:
                raise PlanError(f"{cell} has no job in the plan")
    except (PlanError, OSError, KeyError, ValueError) as error:
        fail(error)

    # pins of each net after the edits, for the wire estimates
    def place(cell):
        if cell not in places:
            fail(f"{cell} is not placed in {args.def_file}")
        return places[cell]

    def length(points):
        xs, ys = [point[0] for point in points], [point[1] for point in points]
        return (max(xs) - min(xs)) + (max(ys) - min(ys))

    after = {}
    for cell, _ in plan["cells"]:
        output = [pin for pin in functions[netlist.cells[cell][0]]["outputs"]][0]
        after.setdefault(nets[cell], {"driver": (cell, output), "loads": []})
    for cell, pin, net in inputs:
        if net not in after:
            driver = netlist.driver.get(net)
            after[net] = {"driver": driver, "loads": [load for load in netlist.loads.get(net, [])
                                                      if not any(load == (flop, "D") for flop, _, _, _ in rewires)],
                          "tapped": True}
        after[net]["loads"].append((cell, pin))
    for flop, pin, net, _ in rewires:
        after[net]["loads"].append((flop, pin))
    ties = sorted({netlist.cells[cell][1][pin] for cell, pin, _ in inputs})

    summary = {"address": f"{plan['address']:#06x}", "value": f"{plan['value']:#010x}",
               "least_terms": len(covers[0]), "covers_found": len(covers),
               "cover": [("" if positive else "!") + net for net, positive in cover],
               "registers": sorted(decode.sources), "cells": [], "nets": [], "ties": ties}
    for cell, job in plan["cells"]:
        summary["cells"].append({"cell": cell, "master": netlist.cells[cell][0], "job": " ".join(job),
                                 "x_um": round(place(cell)[0], 3), "y_um": round(place(cell)[1], 3)})
    for net, entry in sorted(after.items()):
        points = [place(entry["driver"][0])] if entry["driver"] else []
        points += [place(cell) for cell, _ in entry["loads"]]
        before = ([place(netlist.driver[net][0])] + [place(cell) for cell, _ in netlist.loads.get(net, [])]
                  if entry.get("tapped") else [])
        summary["nets"].append({"net": net, "kind": "tapped" if entry.get("tapped") else "new",
                                "driver": "/".join(entry["driver"]) if entry["driver"] else None,
                                "loads": len(entry["loads"]),
                                "box_um": round(length(points), 2),
                                "box_before_um": round(length(before), 2) if before else None})
    summary["nets_touched"] = len(after) + len(ties)

    def word(text):
        return "{" + text.replace("[", "\\[").replace("]", "\\]") + "}"

    lines = [f"# REVISION at {plan['address']:#06x} from spare cells, written by scripts/eco_spares.py"]
    for cell, _ in plan["cells"]:
        output = list(functions[netlist.cells[cell][0]]["outputs"])[0]
        lines.append(f"eco_output {word(cell)} {output} {word(nets[cell])}")
    for cell, pin, net in inputs:
        lines.append(f"eco_input {word(cell)} {pin} {word(net)}")
    for flop, pin, net, _ in rewires:
        lines.append(f"eco_rewire {word(flop)} {pin} {word(net)}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")

    print(f"eco_spares: {plan['address']:#06x} decoded from {', '.join(summary['cover'])}")
    for entry in summary["cells"]:
        print(f"  {entry['cell']:24} {entry['master']:22} {entry['job']:8} at ({entry['x_um']:.2f}, {entry['y_um']:.2f})")
    for entry in summary["nets"]:
        before = f", {entry['box_before_um']:.1f} before" if entry["box_before_um"] is not None else ""
        print(f"  {entry['kind']:6} {entry['net']:24} {entry['loads']} loads, box {entry['box_um']:.1f} um{before}")
    print(f"eco_spares: {len(summary['cells'])} spare cells, {summary['nets_touched']} nets touched "
          f"({len(ties)} tie nets)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
