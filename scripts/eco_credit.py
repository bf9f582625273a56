"""Map the credit check that counts a restore under way, and a new REVISION value, onto spare cells
of a routed top that was built without them."""

import argparse
import json
import re
import sys
from pathlib import Path

from check_floorplan import CannotRun, tcl_words as floorplan_words
from eco_spares import Decode, PlanError, read_functions, to_python


def fail(message):
    print(f"eco_credit: FAIL {message}")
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
    for name in ("eco_register_address", "eco_register_value_before", "eco_register_value", "eco_address_register",
                 "eco_write_register", "eco_start_register", "eco_data_register"):
        match = re.search(rf"^set\s+{name}\s+(\S+)\s*$", text, re.M)
        if not match:
            raise PlanError(f"{path} sets no {name}")
        plan[name] = match.group(1)
    match = re.search(r"^set\s+eco_credit_clusters\s+(\{.*?^\})", text, re.M | re.S)
    if not match:
        raise PlanError(f"{path} sets no eco_credit_clusters as a braced list")
    words = tcl_words(tcl_words(match.group(1))[0])
    if len(words) % 2 or not words:
        raise PlanError(f"{path}: eco_credit_clusters is not a list of lane and clusters")
    plan["lanes"] = {int(words[at]): tcl_words(words[at + 1]) for at in range(0, len(words), 2)}
    match = re.search(r"^set\s+eco_register_clusters\s+\{([^{}]*)\}\s*$", text, re.M)
    if not match or not match.group(1).split():
        raise PlanError(f"{path} sets no eco_register_clusters as a braced list")
    plan["register_clusters"] = match.group(1).split()
    plan["address"] = int(plan["eco_register_address"], 0)
    plan["before"] = int(plan["eco_register_value_before"], 0)
    plan["value"] = int(plan["eco_register_value"], 0)
    return plan


# the routed layout, read from its DEF: cells, masters, places and connections

def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, def_path, lef_paths, functions):
        sizes = {}
        for path in lef_paths:
            for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", Path(path).read_text(), re.S | re.M):
                size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
                if size:
                    sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        text = Path(def_path).read_text()
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        if not units or "\nCOMPONENTS" not in text or "\nNETS" not in text:
            raise PlanError(f"{def_path} has no units, components or nets")
        units = int(units.group(1))
        components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        self.cells, self.places, self.driver, self.loads = {}, {}, {}, {}
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", components, re.M | re.S):
            name, master = unescape(match.group(1)), match.group(2)
            self.cells[name] = (master, {})
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
            if place:
                width, height = sizes.get(master, (0.0, 0.0))
                self.places[name] = (int(place.group(1)) / units + width / 2, int(place.group(2)) / units + height / 2)
        nets = text[text.index("\nNETS"):text.index("END NETS")]
        for match in re.finditer(r"^\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", nets, re.M):
            net = unescape(match.group(1))
            for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2)):
                cell = unescape(cell)
                if cell == "PIN" or cell not in self.cells:
                    continue
                master, pins = self.cells[cell]
                pins[pin] = net
                if pin in functions.get(master, {}).get("outputs", {}):
                    self.driver[net] = (cell, pin)
                else:
                    self.loads.setdefault(net, []).append((cell, pin))

    def register(self, name):
        found = [cell for cell in self.cells if cell == name or cell.startswith(name + "$")]
        if len(found) != 1:
            raise PlanError(f"register {name}: {len(found)} cells in the layout")
        return found[0]


def register_net(layout, functions, inverted, name):
    """The output net of a register's flop, and whether it carries the complement."""
    cell = layout.register(name)
    master, pins = layout.cells[cell]
    outputs = [pin for pin in functions[master]["outputs"] if pins.get(pin)]
    if len(outputs) != 1 or (master, outputs[0]) not in inverted:
        raise PlanError(f"register {name} ({master}) has no single output of known polarity")
    return pins[outputs[0]], inverted[master, outputs[0]]


def truth_tables(layout, functions, sources, full):
    """Every net that depends on the source nets alone, as a truth table over them."""
    values = dict(sources)
    pending = list(values)
    while pending:
        net = pending.pop()
        for cell, _ in layout.loads.get(net, []):
            master, pins = layout.cells[cell]
            library = functions.get(master)
            if not library or library["sequential"] or not library["outputs"]:
                continue
            inputs = {pin: value for pin, value in pins.items() if pin not in library["outputs"]}
            if not all(value in values for value in inputs.values()):
                continue
            for pin, function in library["outputs"].items():
                output = pins.get(pin)
                if not output or output in values:
                    continue
                scope = {name: values[value] for name, value in inputs.items()}
                values[output] = eval(to_python(function), {"__builtins__": {}}, scope) & full
                pending.append(output)
    return values


def pattern(index, size):
    return sum(1 << point for point in range(1 << size) if (point >> index) & 1)


# spare cells and the forms each can take, with the pins each form connects; the other inputs keep
# their ties, which the form needs at the level they have
FORMS = {
    "NAND2": {"nand": ("A", "B"), "inv": ("A",)},
    "NOR2": {"nor": ("A", "B"), "inv": ("A",)},
    "AOI21": {"nand": ("A1", "A2"), "nor": ("A1", "B"), "inv": ("A1",)},
    "OAI21": {"nand": ("A1", "B"), "nor": ("A1", "A2"), "inv": ("A1",)},
    "INV": {"inv": ("A",)},
}
# the cells each form takes first: the plain gate, then the complex gates
PREFERENCE = {
    "nand": ["NAND2", "AOI21", "OAI21"],
    "nor": ["NOR2", "AOI21", "OAI21"],
    "inv": ["INV", "NOR2", "OAI21", "AOI21", "NAND2"],
}


def spare_kind(master):
    return re.match(r"[A-Z]+\d*", master).group(0)


def free_spare(layout, functions, cell):
    """A spare cell whose inputs are all on ties of its cluster and whose output is open."""
    master, pins = layout.cells[cell]
    outputs = functions[master]["outputs"]
    for pin, net in pins.items():
        if pin in outputs:
            if layout.loads.get(net):
                raise PlanError(f"spare cell {cell}/{pin} already drives {net}")
        elif not re.fullmatch(r"spare_\w+_(lo|hi)", net):
            raise PlanError(f"spare cell {cell}/{pin} is on {net}, not on a tie of its cluster")
    return master


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def main():
    parser = argparse.ArgumentParser(description="Map the credit check with a restore under way and a new REVISION "
                                                 "value onto spare cells of a routed top.")
    parser.add_argument("--plan", required=True, help="the ECO's plan: register, value, lanes and their clusters")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed top")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files, for the cells' sizes")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--tcl", required=True, help="edits for the layout stage")
    parser.add_argument("--summary", required=True, help="the plan as resolved on the layout")
    parser.add_argument("--spares", required=True, help="the spare cells in use, as eco_spare_cells for the "
                                                        "floorplan check")
    args = parser.parse_args()

    edits, summary = [], {"credit": [], "revision": {}, "cells": [], "nets": []}
    try:
        plan = read_plan(args.plan)
        functions, inverted = read_functions(args.lib)
        layout = Layout(args.def_file, args.lef, functions)

        def place(cell):
            if cell not in layout.places:
                raise PlanError(f"{cell} is not placed in {args.def_file}")
            return layout.places[cell]

        used = set()
        new_nets, tapped = {}, {}

        def take(cluster_names, form, near):
            """The nearest free spare cell of the clusters that can take the form."""
            for kind in PREFERENCE[form]:
                found = []
                for cluster in cluster_names:
                    for cell, (master, _) in layout.cells.items():
                        if (cell.startswith(f"spare_{cluster}_") and cell not in used
                                and spare_kind(master) == kind and kind in FORMS and form in FORMS[kind]):
                            free_spare(layout, functions, cell)
                            found.append((sum(distance(place(cell), point) for point in near), cell))
                if found:
                    cell = min(found)[1]
                    used.add(cell)
                    return cell, kind
            raise PlanError(f"no free spare cell of clusters {cluster_names} can be a {form.upper()}")

        def gate(cell, kind, form, inputs, output):
            master = layout.cells[cell][0]
            pins = FORMS[kind][form]
            if len(pins) != len(inputs):
                raise PlanError(f"{form} takes {len(pins)} inputs, not {len(inputs)}")
            out_pin = list(functions[master]["outputs"])[0]
            edits.append(("output", cell, out_pin, output))
            for pin, net in zip(pins, inputs):
                edits.append(("input", cell, pin, net))
                if net not in new_nets:
                    tapped.setdefault(net, []).append((cell, pin))
            new_nets[output] = {"driver": (cell, out_pin), "loads": []}
            for net in inputs:
                if net in new_nets:
                    new_nets[net]["loads"].append((cell, pins[inputs.index(net)]))
            summary["cells"].append({"cell": cell, "master": master, "form": form,
                                     "x_um": round(place(cell)[0], 3), "y_um": round(place(cell)[1], 3)})

        # Credit check of each lane and output. The one gate that reads all four bits of the
        # copy's count is low while the copy holds a credit, and its one load is the lane's credit
        # check; that gate's output takes an AND with the complement of the restore, which the lane
        # already forms from its drop and closed-deducted registers.
        for lane, clusters in sorted(plan["lanes"].items()):
            drop, drop_inverted = register_net(layout, functions, inverted, f"g_input[{lane}].u_lane.credit_drop")
            closed = [register_net(layout, functions, inverted, f"g_input[{lane}].u_lane.closed_deducted[{j}]")
                      for j in range(8)]
            size = 9
            full = (1 << (1 << size)) - 1
            sources = {drop: (full & ~pattern(8, size)) if drop_inverted else pattern(8, size)}
            for j, (net, complement) in enumerate(closed):
                sources[net] = (full & ~pattern(j, size)) if complement else pattern(j, size)
            values = truth_tables(layout, functions, sources, full)
            for j in range(8):
                restore = pattern(8, size) & pattern(j, size)
                positive = sorted(net for net, table in values.items() if table == restore)
                negative = sorted(net for net, table in values.items() if table == full & ~restore)
                counts = [register_net(layout, functions, inverted, f"g_input[{lane}].u_credit.copy[{j}][{bit}]")
                          for bit in range(4)]
                if not all(complement for _, complement in counts):
                    raise PlanError(f"lane {lane} output {j}: a bit of the copy's count has no complement output")
                readers = [set(cell for cell, _ in layout.loads.get(net, [])) for net, _ in counts]
                zero = sorted(set.intersection(*readers))
                if len(zero) != 1:
                    raise PlanError(f"lane {lane} output {j}: {len(zero)} gates read all four bits of the copy")
                zero_cell = zero[0]
                master = layout.cells[zero_cell][0]
                if not re.match(r"AND[45]x", master):
                    raise PlanError(f"lane {lane} output {j}: {zero_cell} is {master}, not an AND of the count")
                fail_net = layout.cells[zero_cell][1]["Y"]
                consumers = layout.loads.get(fail_net, [])
                if len(consumers) != 1:
                    raise PlanError(f"lane {lane} output {j}: {fail_net} has {len(consumers)} loads, not one")
                consumer, consumer_pin = consumers[0]
                near = [place(zero_cell), place(consumer)]
                stem = f"eco_credit_{lane}_{j}"
                if negative:
                    # NAND with the restore's complement, then its inverse
                    restore_net = negative[0]
                    first, kind = take(clusters, "nand", near + [place(layout.driver[restore_net][0])])
                    gate(first, kind, "nand", [fail_net, restore_net], f"{stem}_n")
                    second, kind = take(clusters, "inv", [place(first), place(consumer)])
                    gate(second, kind, "inv", [f"{stem}_n"], stem)
                    form = "nand, inv"
                elif positive:
                    # the inverse of the gate's output, then a NOR with the restore
                    restore_net = positive[0]
                    first, kind = take(clusters, "inv", near)
                    gate(first, kind, "inv", [fail_net], f"{stem}_n")
                    second, kind = take(clusters, "nor", [place(first), place(consumer),
                                                          place(layout.driver[restore_net][0])])
                    gate(second, kind, "nor", [f"{stem}_n", restore_net], stem)
                    form = "inv, nor"
                else:
                    raise PlanError(f"lane {lane} output {j}: no net carries the restore or its complement")
                edits.append(("rewire", consumer, consumer_pin, stem))
                new_nets[stem]["loads"].append((consumer, consumer_pin))
                tapped.setdefault(fail_net, [])
                summary["credit"].append({"lane": lane, "output": j, "count_gate": zero_cell, "gate_net": fail_net,
                                          "load": f"{consumer}/{consumer_pin}", "restore": restore_net,
                                          "restore_inverted": bool(negative), "cells": form})

        # REVISION: each data bit that the value sets is 0 whenever the register is read, so it takes
        # an OR with the read's decode, two existing low terms: an OAI21 of those terms and of the
        # inverse of the bit's next state, which adds two short stages to the read data path
        decode_plan = {key: plan[key] for key in ("eco_address_register", "eco_write_register", "eco_start_register")}
        decode = Decode(layout, functions, inverted, decode_plan)
        covers = [cover for cover in decode.covers(plan["address"]) if len(cover) == 2
                  and not any(positive for _, positive in cover)]
        if not covers:
            raise PlanError(f"no two low terms decode the read of {plan['address']:#06x}")
        cover = covers[0]
        terms = [net for net, _ in cover]
        clusters = plan["register_clusters"]
        bits = [bit for bit in range(32) if ((plan["value"] ^ plan["before"]) >> bit) & 1]
        if not bits:
            raise PlanError("the value before and the value after are the same")
        cleared = [bit for bit in bits if (plan["before"] >> bit) & 1]
        if cleared:
            raise PlanError(f"the value clears bits {cleared}, which this plan cannot do")
        for bit in bits:
            flop = layout.register(f"{plan['eco_data_register']}[{bit}]")
            old = layout.cells[flop][1]["D"]
            near = [place(layout.driver[old][0]), place(flop)]
            stem = f"eco_revision_data_{bit}"
            first, kind = take(clusters, "inv", near)
            gate(first, kind, "inv", [old], f"{stem}_n")
            second = [cell for cell, (master, _) in layout.cells.items()
                      if any(cell.startswith(f"spare_{cluster}_") for cluster in clusters)
                      and cell not in used and spare_kind(master) == "OAI21"]
            if not second:
                raise PlanError(f"no free OAI21 in clusters {clusters} for data bit {bit}")
            second = min(second, key=lambda name: distance(place(name), place(flop)))
            free_spare(layout, functions, second)
            used.add(second)
            master = layout.cells[second][0]
            edits.append(("output", second, "Y", stem))
            for pin, net in zip(("A1", "A2", "B"), terms + [f"{stem}_n"]):
                edits.append(("input", second, pin, net))
                if net in new_nets:
                    new_nets[net]["loads"].append((second, pin))
                else:
                    tapped.setdefault(net, []).append((second, pin))
            edits.append(("rewire", flop, "D", stem))
            new_nets[stem] = {"driver": (second, "Y"), "loads": [(flop, "D")]}
            summary["cells"].append({"cell": second, "master": master, "form": f"decode or data {bit}",
                                     "x_um": round(place(second)[0], 3), "y_um": round(place(second)[1], 3)})
        summary["revision"] = {"address": f"{plan['address']:#06x}", "before": f"{plan['before']:#010x}",
                               "value": f"{plan['value']:#010x}", "bits": bits,
                               "cover": ["!" + net for net, _ in cover], "covers_found": len(covers)}
    except (PlanError, OSError, KeyError, ValueError) as error:
        fail(error)

    # the nets that the router takes again: new nets, nets with a load moved or added, and the
    # tie nets that the rewired inputs leave
    ties = sorted({layout.cells[cell][1][pin] for kind, cell, pin, _ in edits if kind == "input"})
    for net, entry in sorted(new_nets.items()):
        points = [layout.places[entry["driver"][0]]] + [layout.places[cell] for cell, _ in entry["loads"]]
        xs, ys = [point[0] for point in points], [point[1] for point in points]
        summary["nets"].append({"net": net, "kind": "new", "loads": len(entry["loads"]),
                                "box_um": round(max(xs) - min(xs) + max(ys) - min(ys), 2)})
    summary["tapped"] = sorted(tapped)
    summary["ties"] = ties
    summary["nets_touched"] = len(new_nets) + len(tapped) + len(ties)
    summary["spare_cells"] = len(summary["cells"])

    def word(text):
        return "{" + text.replace("[", "\\[").replace("]", "\\]") + "}"

    lines = ["# Credit check with a restore under way and REVISION's new value on spare cells, written by "
             "scripts/eco_credit.py"]
    lines += [f"eco_output {word(cell)} {pin} {word(net)}" for kind, cell, pin, net in edits if kind == "output"]
    lines += [f"eco_input {word(cell)} {pin} {word(net)}" for kind, cell, pin, net in edits if kind == "input"]
    lines += [f"eco_rewire {word(cell)} {pin} {word(net)}" for kind, cell, pin, net in edits if kind == "rewire"]
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")
    Path(args.spares).write_text("# spare cells in use after the ECO, written by scripts/eco_credit.py\n"
                                 "set eco_spare_cells {\n"
                                 + "".join(f"  {entry['cell']} {{{entry['form']}}}\n" for entry in summary["cells"])
                                 + "}\n")

    forms = {}
    for entry in summary["credit"]:
        forms[entry["cells"]] = forms.get(entry["cells"], 0) + 1
    print(f"eco_credit: {len(summary['credit'])} credit checks "
          f"({', '.join(f'{count} as {form}' for form, count in sorted(forms.items()))})")
    longest = max(summary["nets"], key=lambda entry: entry["box_um"])
    print(f"eco_credit: REVISION at {summary['revision']['address']} from {summary['revision']['before']} to "
          f"{summary['revision']['value']}, bits {summary['revision']['bits']}, decoded from "
          f"{', '.join(summary['revision']['cover'])}")
    print(f"eco_credit: {summary['spare_cells']} spare cells, {len(new_nets)} new nets (longest box "
          f"{longest['box_um']:.1f} um, {longest['net']}), {len(tapped)} tapped nets, {len(ties)} tie nets, "
          f"{summary['nets_touched']} nets touched")
    return 0


if __name__ == "__main__":
    sys.exit(main())
