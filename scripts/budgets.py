#!/usr/bin/env python3
"""Port budgets of xbar_part from the top floorplan of xbar_plane."""

import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

PERIOD = 869.0
SETUP_UNCERTAINTY = 30.0

# share of a group's spare time that is given to the top
TOP_SHARE = 0.5

# skew allowed between a top register and the partition registers' mean arrival
CLOCK_SKEW = 30.0

# DFFHQNx1 with a short load, SS for setup and FF for hold
CLOCK_TO_Q_SLOW = 115.0
CLOCK_TO_Q_FAST = 30.0
SETUP_SLOW = 45.0
HOLD_FAST = 8.0

# Buffered M5 to M7 wire at SS, from a placed chain of 16 BUFx4_ASAP7_75t_R
# at their best spacing (160 to 250 um): 933 ps/mm on M5, 814 on M6 and 730 on
# M7. The bus runs mostly on M6 with risers on M5 and M7. A broadcast to all
# four partitions adds two buffer stages for its split. The least inbound wire
# delay at FF in the placed top stands for the earliest arrival of every group.
WIRE = {"tree_ps": 80.0, "slow_ps_per_mm": 850.0, "fast_least_ps": 10.0}

# the partition outline of the plan, until its abstract exists
PLAN_SIZE = (145.0, 104.0)

# where each group ends at the top, and the logic that each side adds to the
# wire at SS; a launch group starts at a top register, a capture group ends at one
# The ports of the first inbound group drive the enables of the lane clock gates, whose clock
# runs about 60 ps ahead of the registers' mean (release 2.0), so the partition's figure counts
# that too. The other inbound ports end at registers only.
GROUPS = [
    {"name": "inbound enable", "ports": ["ib_valid*", "ib_sop*"], "kind": "launch", "anchor": "ingress",
     "broadcast": True, "top_logic": 0.0, "part_logic": 120.0},
    {"name": "inbound", "ports": ["ib_data*", "ib_hdr*", "ib_dest*", "ib_eop*", "ib_good*"], "kind": "launch",
     "anchor": "ingress", "broadcast": True, "top_logic": 0.0, "part_logic": 60.0},
    {"name": "slot return", "ports": ["xp_free*"], "kind": "capture", "anchor": "ingress", "broadcast": False,
     "top_logic": 140.0, "part_logic": 80.0},
    {"name": "outbound", "ports": ["ob_data*", "ob_hdr*", "ob_valid*", "ob_sop*", "ob_eop*"], "kind": "capture",
     "anchor": "egress", "broadcast": False, "top_logic": 280.0, "part_logic": 30.0},
    {"name": "egress credit", "ports": ["ob_credit*"], "kind": "launch", "anchor": "egress", "broadcast": False,
     "top_logic": 0.0, "part_logic": 250.0},
    {"name": "credit limit", "ports": ["cfg_credit_limit*"], "kind": "launch", "anchor": "register",
     "broadcast": False, "top_logic": 0.0, "part_logic": 350.0},
    {"name": "reset", "ports": ["rst_n"], "kind": "launch", "anchor": "register", "broadcast": True,
     "top_logic": 0.0, "part_logic": 30.0},
]


def matcher(patterns):
    expressions = [re.compile(re.escape(pattern).replace(r"\*", ".*") + r"$") for pattern in patterns]
    return lambda name: any(expression.match(name) for expression in expressions)


def read_lef(path):
    """Size of the partition and the centre of each of its pins, in um."""
    size = None
    pins = {}
    name = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and size is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            name = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
        elif words[0] == "RECT" and name is not None and name not in pins:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            pins[name] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return size, pins


def read_def(path):
    """Placed partitions, group tables and top pins of the floorplan, in um."""
    text = path.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    parts = {}
    tables = []
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            components, re.M):
        if master == "xbar_part":
            parts[name] = (float(x) / units, float(y) / units, orient)
        elif master == "fakeram7_256x32":
            lane = int(re.search(r"g_input\\?\[(\d+)\\?\]", name).group(1))
            tables.append((lane, float(x) / units, float(y) / units))
    block = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = {name: (float(x) / units, float(y) / units)
            for name, x, y in re.findall(r"^\s*-\s+(\S+)\s+\+ NET[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)",
                                         block, re.M | re.S)}
    return parts, tables, pins


def anchors(parts, tables, pins):
    """The top end of each group: a point at mid-height of the strip."""
    strip_middle = min(y for _, y, _ in parts.values()) / 2
    found = {"ingress": (sum(x for _, x, _ in tables) / len(tables), strip_middle)}
    for lane, x, _ in tables:
        found[f"ingress lane {lane}"] = (x, strip_middle)
    registers = [x for name, (x, _) in pins.items() if name.startswith("reg_")]
    found["register"] = (sum(registers) / len(registers), strip_middle)
    for index in range(4):
        outputs = {f"[{2 * index}]", f"[{2 * index + 1}]"}
        xs = [x for name, (x, _) in pins.items()
              if name.startswith("out_") and not name.startswith(("out_data", "out_hdr", "out_crc"))
              and name[name.index("["):] in outputs]
        found[f"egress{index}"] = (sum(xs) / len(xs), strip_middle)
    return found


def plan_floorplan(size):
    """Floorplan of the plan: four partitions in a row over a 55 um strip, 6 um channels."""
    width, _ = size
    channel = 6.0
    strip = 55.0
    parts = {f"u_part{index}": (index * (width + channel), strip, "N") for index in range(4)}
    middle = 2 * width + 1.5 * channel
    found = {"ingress": (middle, strip / 2), "register": (middle, strip / 2)}
    for index in range(4):
        found[f"egress{index}"] = (index * (width + channel) + width / 2, strip / 2)
    return parts, found


# bits per input lane of the partition buses that the ingress lanes drive or take
LANE_BITS = {"ib_data": 64, "ib_hdr": 16, "ib_dest": 2, "ib_valid": 1, "ib_sop": 1, "ib_eop": 1, "ib_good": 1,
             "xp_free": 2}


def lane_of(pin):
    found = re.match(r"(\w+)\[(\d+)\]$", pin)
    if found and found.group(1) in LANE_BITS:
        return int(found.group(2)) // LANE_BITS[found.group(1)]
    return None


def distances(group, parts, found, pins, size):
    """Shortest and longest Manhattan run from the group's top end to its pins.

    An ingress group runs from the table of the input lane that each pin belongs to.
    """
    wanted = matcher(group["ports"])
    places = [(name, place) for name, place in pins.items() if wanted(name)] or \
        [("", (0.0, 0.0)), ("", (size[0], 0.0))]
    near = math.inf
    far = 0.0
    for name, (x, y, orient) in sorted(parts.items()):
        if orient not in ("N", "R0"):
            sys.exit(f"{name} is placed {orient}, and every partition must be R0")
        for pin, (px, py) in places:
            anchor = found.get(f"{group['anchor']} lane {lane_of(pin)}") or found.get(group["anchor"]) or \
                found[f"{group['anchor']}{name[-1]}"]
            run = abs(x + px - anchor[0]) + abs(y + py - anchor[1])
            near = min(near, run)
            far = max(far, run)
    return near, far


def inbound_check(slow_path, fast_path):
    """Worst and least inbound wire delay of a placed top, with the run of each."""
    found = {}
    for side, path, pick in (("slow", slow_path, max), ("fast", fast_path, min)):
        points = []
        for check in json.loads(path.read_text())["checks"]:
            start, end = check["source_path"][0], check["source_path"][-1]
            run = (abs(end["x"] - start["x"]) + abs(end["y"] - start["y"])) * 1e6
            points.append(((end["arrival"] - start["arrival"]) * 1e12, run, start["arrival"] * 1e12,
                           check["endpoint"]))
        delay, run, launch, endpoint = pick(points)
        found[side] = {"wire_ps": round(delay, 1), "run_um": round(run, 1), "clock_to_q_ps": round(launch, 1),
                       "endpoint": endpoint, "paths": len(points)}
    return found


def initial_budget(group, near, far, wire):
    wire_slow = far * wire["slow_ps_per_mm"] / 1000 + (wire["tree_ps"] if group["broadcast"] else 0.0)
    wire_fast = wire["fast_least_ps"]
    usable = PERIOD - SETUP_UNCERTAINTY
    if group["kind"] == "launch":
        top_need = CLOCK_TO_Q_SLOW + group["top_logic"] + wire_slow + CLOCK_SKEW
        part_need = group["part_logic"] + SETUP_SLOW
        hold = CLOCK_TO_Q_FAST + wire_fast - CLOCK_SKEW
    else:
        top_need = wire_slow + group["top_logic"] + SETUP_SLOW + CLOCK_SKEW
        part_need = CLOCK_TO_Q_SLOW + group["part_logic"]
        hold = wire_fast - HOLD_FAST - CLOCK_SKEW
    spare = usable - top_need - part_need
    return {"group": group["name"], "kind": group["kind"], "near_um": round(near, 1), "far_um": round(far, 1),
            "wire_slow_ps": round(wire_slow), "wire_fast_ps": round(wire_fast), "top_need_ps": round(top_need),
            "part_need_ps": round(part_need), "spare_ps": round(spare),
            "setup_ps": round(top_need + TOP_SHARE * spare), "hold_ps": round(hold)}


def rebudget(budgets, flat_path, part_path):
    """Move each setup budget to the middle of the window between the two levels.

    The top's side is the latest arrival over every pin of the group at the worst copy (for an
    output group, the cycle less the earliest required time), from flat timing. The partition's
    side is the budget in force plus the group's own setup slack at the partition's sign-off.
    Hold budgets are the earliest flat arrival over every pin, less the skew.
    """
    rows = {row["group"]: row for row in csv.DictReader(flat_path.open())}
    own = {row["group"]: row for row in csv.DictReader(part_path.open())}
    for budget in budgets:
        row = rows.get(budget["group"])
        if row is None:
            sys.exit(f"{flat_path} has no row for group {budget['group']}")
        if budget["group"] not in own:
            sys.exit(f"{part_path} has no row for group {budget['group']}")
        top_side = float(row["top_setup_ps"])
        part_slack = float(own[budget["group"]]["partition_setup_slack_ps"])
        part_side = budget["setup_ps"] + part_slack
        budget["before_setup_ps"] = budget["setup_ps"]
        budget["before_hold_ps"] = budget["hold_ps"]
        budget["top_side_ps"] = round(top_side, 1)
        budget["top_instance"] = row["top_setup_instance"]
        budget["part_slack_ps"] = round(part_slack, 1)
        budget["part_side_ps"] = round(part_side, 1)
        budget["setup_ps"] = round(top_side + TOP_SHARE * (part_side - top_side))
        budget["hold_ps"] = round(float(row["top_hold_ps"]) - CLOCK_SKEW)
    return budgets


def read_budgets(path):
    """The budgets in force per group, from an SDC that this script wrote.

    A port's budget is the last constraint that names it, as the timer reads the file, so an
    SDC written for other groups gives each group the budget of its ports. Every port of a
    group must have the same one.
    """
    constraints = []
    presented = {}
    for line in path.read_text().splitlines():
        match = re.match(r"set_(input|output)_delay \S+ -(max|min) (-?[\d.]+) \[get_ports \{([^}]*)\}\]", line)
        if match:
            constraints.append(("launch" if match.group(1) == "input" else "capture", match.group(2),
                                round(float(match.group(3))), match.group(4).split()))
            continue
        match = re.match(r"set_load -(max|min) ([\d.]+) \[get_ports \{([^}]*)\}\]$", line)
        if match:
            presented[(match.group(3), f"load_{match.group(1)}")] = float(match.group(2))
            continue
        match = re.match(r"set_driving_cell -lib_cell (\S+) -pin Y -input_transition_rise ([\d.]+) "
                         r"-input_transition_fall ([\d.]+) -(max|min) \[get_ports \{([^}]*)\}\]$", line)
        if match:
            if match.group(1) != DRIVER or match.group(2) != match.group(3):
                sys.exit(f"{path}: a driver other than {DRIVER}, or rise and fall apart: {line}")
            presented[(match.group(5), f"transition_{match.group(4)}")] = float(match.group(2))
    budgets = []
    for group in GROUPS:
        entry = {"group": group["name"], "kind": group["kind"]}
        quantity = "transition" if group["kind"] == "launch" else "load"
        for bound in ("max", "min"):
            value = presented.pop((" ".join(group["ports"]), f"{quantity}_{bound}"), None)
            if value is not None:
                entry[f"{quantity}_{bound}"] = value
        for bound, key in (("max", "setup_ps"), ("min", "hold_ps")):
            found = set()
            for port in group["ports"]:
                name = port.replace("*", "[0]")
                value = None
                for kind, constraint_bound, constraint_value, patterns in constraints:
                    if kind == group["kind"] and constraint_bound == bound and matcher(patterns)(name):
                        value = constraint_value
                found.add(value)
            if None in found:
                sys.exit(f"{path} has no {bound} budget for every port of group {group['name']}")
            if len(found) > 1:
                sys.exit(f"{path} gives the ports of group {group['name']} different {bound} budgets: "
                         f"{sorted(found)}")
            entry[key] = found.pop()
        if ("load_max" in entry) != ("load_min" in entry) or ("transition_max" in entry) != ("transition_min" in entry):
            sys.exit(f"{path} gives group {group['name']} a -max or a -min load or transition without the other")
        budgets.append(entry)
    if presented:
        sys.exit(f"{path} has loads or transitions on ports that are no group's: {sorted(presented)}")
    return budgets


def write_sdc(path, budgets, source):
    lines = [f"# generated by scripts/budgets.py from {source}; rerun it rather than edit this file"]

    # Loads and drivers come ahead of the budgets' clock reference. Sign-off holds every input to
    # the one driver, and the timer ignores set_input_transition behind a driving cell, so a
    # group's transition is given as that driver's input transition.
    for group, budget in zip(GROUPS, budgets):
        ports = " ".join(group["ports"])
        if "load_max" in budget:
            lines += ["", f"# {group['name']}"]
            lines += [f"set_load -{bound} {budget[f'load_{bound}']:g} [get_ports {{{ports}}}]" for bound in ("max", "min")]
        if "transition_max" in budget:
            lines += ["", f"# {group['name']}"]
            lines += [f"set_driving_cell -lib_cell {DRIVER} -pin Y -input_transition_rise {budget[f'transition_{bound}']:g} "
                      f"-input_transition_fall {budget[f'transition_{bound}']:g} -{bound} [get_ports {{{ports}}}]"
                      for bound in ("max", "min")]
    lines += [
        "",
        "if {[info commands at_mean_arrival] eq \"\"} {",
        "  source /opt/signoff/sdc.tcl",
        "}",
        "set budget_clock [at_mean_arrival clk]",
    ]
    for group, budget in zip(GROUPS, budgets):
        ports = " ".join(group["ports"])
        command = "set_input_delay" if group["kind"] == "launch" else "set_output_delay"
        lines += [
            "",
            f"# {group['name']}",
            f"{command} {{*}}$budget_clock -max {budget['setup_ps']} [get_ports {{{ports}}}]",
            f"{command} {{*}}$budget_clock -min {budget['hold_ps']} [get_ports {{{ports}}}]",
        ]
    path.write_text("\n".join(lines) + "\n")


# the partition SDC's stand-in for the scan ports, and its driver and output load
SCAN_SHARE_PCT = 40
DRIVER = "BUFx4_ASAP7_75t_R"
LOAD_FF = 3


def toml_list(values):
    return "[" + ", ".join(f'"{value}"' for value in values) + "]"


def write_toml(path, budgets, source):
    """The [[timing.port]] entries of xbar_part that sign-off holds the SDC budgets to, in ns."""
    lines = [
        f"# generated by scripts/budgets.py from {source}; rerun it rather than edit this file",
        "",
        "[[timing.port]]",
        'name = ["*"]',
        f'driver = "{DRIVER}"',
        f"load_ff = {LOAD_FF}",
    ]
    for group, budget in zip(GROUPS, budgets):
        key = "input_ns" if group["kind"] == "launch" else "output_ns"
        lines += [
            "",
            f"# {group['name']}",
            "[[timing.port]]",
            f"name = {toml_list(group['ports'])}",
            f"{key} = [{budget['hold_ps'] / 1000:g}, {budget['setup_ps'] / 1000:g}]",
        ]
        if "load_max" in budget:
            lines.append(f"load_ff = {budget['load_max']:g}")
    lines += [
        "",
        "# scan, at a share of the period of each mode",
        "[[timing.port]]",
        f"name = {toml_list(['scan_en', 'scan_in*'])}",
        f"input_pct = [{SCAN_SHARE_PCT}, {SCAN_SHARE_PCT}]",
        "",
        "[[timing.port]]",
        f"name = {toml_list(['scan_out*'])}",
        f"output_pct = [{SCAN_SHARE_PCT}, {SCAN_SHARE_PCT}]",
    ]
    path.write_text("\n".join(lines) + "\n")


def present(budgets, groups_path, ports_path):
    """Each group's load or transition as the top presents it at the copies' pins.

    The -max figure is the largest at SS over the pins of the copy where the top takes most of
    the setup budget, and the -min figure the least at FF at the copy that holds least. A load
    under the catch-all load of the sign-off limits is raised to it, since no port may be given
    less.
    """
    copies = {}
    for row in csv.DictReader(groups_path.open()):
        entry = copies.setdefault(row["group"], {})
        for side, column in (("setup", "top_setup_ps"), ("hold", "top_hold_ps")):
            value = float(row[column])
            if side not in entry or (value > entry[side][0] if side == "setup" else value < entry[side][0]):
                entry[side] = (value, row["instance"])
    figures = {}
    for row in csv.DictReader(ports_path.open()):
        figures.setdefault((row["corner"], row["instance"], row["group"], row["quantity"]), []).append(float(row["value"]))
    for group, budget in zip(GROUPS, budgets):
        name = group["name"]
        if "setup" not in copies.get(name, {}):
            sys.exit(f"{groups_path} has no row for group {name}")
        quantity = "transition" if group["kind"] == "launch" else "load"
        for bound, corner, side, pick in (("max", "SS", "setup", max), ("min", "FF", "hold", min)):
            copy = copies[name][side][1]
            values = figures.get((corner, copy, name, f"{quantity}_{'ps' if quantity == 'transition' else 'ff'}"))
            if not values:
                sys.exit(f"{ports_path} has no {quantity} of group {name} at {copy} at {corner}")
            value = pick(values)
            if quantity == "load":
                value = math.ceil(value * 10) / 10 if bound == "max" else math.floor(value * 10) / 10
                if bound == "max":
                    value = max(value, LOAD_FF)
            else:
                value = math.ceil(value) if bound == "max" else math.floor(value)
            budget[f"{quantity}_{bound}"] = value
            budget[f"{quantity}_{bound}_copy"] = copy
    return budgets


def rst_table(budgets):
    columns = ["group", "near_um", "far_um", "wire_slow_ps", "wire_fast_ps", "top_need_ps",
               "part_need_ps", "spare_ps", "setup_ps", "hold_ps"]
    if any("load_max_copy" in budget or "transition_max_copy" in budget for budget in budgets):
        rows = [["group", "setup_ps", "hold_ps", "quantity", "max", "setup copy", "min", "hold copy"]]
        for budget in budgets:
            quantity = "transition" if "transition_max" in budget else "load"
            rows.append([budget["group"], str(budget["setup_ps"]), str(budget["hold_ps"]),
                         "transition_ps" if quantity == "transition" else "load_ff",
                         f"{budget[f'{quantity}_max']:g}", budget[f"{quantity}_max_copy"],
                         f"{budget[f'{quantity}_min']:g}", budget[f"{quantity}_min_copy"]])
        columns = rows[0]
        budgets = [dict(zip(columns, row)) for row in rows[1:]]
    elif "top_side_ps" in budgets[0]:
        columns = ["group", "before_setup_ps", "before_hold_ps", "top_side_ps", "top_instance", "part_slack_ps",
                   "part_side_ps", "setup_ps", "hold_ps"]
    rows = [columns] + [[str(budget[column]) for column in columns] for budget in budgets]
    widths = [max(len(row[index]) for row in rows) for index in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    text.append(rule)
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="floorplan", type=Path, help="top floorplan DEF")
    parser.add_argument("--lef", type=Path, help="abstract of xbar_part, for its size and pins")
    parser.add_argument("--paths", type=Path, nargs=2, metavar=("SLOW", "FAST"),
                        help="inbound paths of a placed top (JSON), to check the wire model")
    parser.add_argument("--flat", type=Path,
                        help="flat timing per group (CSV): rebudget the SDC given by --out from it")
    parser.add_argument("--part-slack", type=Path,
                        help="the partition's own worst setup slack per group at the budgets in force (CSV), "
                             "needed with --flat")
    parser.add_argument("--ports", type=Path,
                        help="loads and transitions at the copies' pins (flat_ports.csv): give them to the groups "
                             "of the SDC given by --out, whose budgets stay")
    parser.add_argument("--groups", type=Path, help="the top's side per group and copy (flat_groups.csv), needed with --ports")
    parser.add_argument("--out", type=Path, default=ROOT / "constraints" / "xbar_part_budgets.sdc")
    parser.add_argument("--toml", type=Path, default=ROOT / "signoff" / "xbar_part_budgets.toml",
                        help="the same budgets as sign-off limits of the partition")
    parser.add_argument("--record", type=Path, help="JSON record of the figures")
    args = parser.parse_args()

    if args.ports:
        if not args.groups:
            parser.error("--ports needs --groups")
        budgets = present(read_budgets(args.out), args.groups, args.ports)
        source = "flat timing of both levels, with the top's loads and transitions"
        write_sdc(args.out, budgets, source)
        write_toml(args.toml, budgets, source)
        if args.record:
            args.record.parent.mkdir(parents=True, exist_ok=True)
            args.record.write_text(json.dumps({"budgets": budgets}, indent=2) + "\n")
        print(rst_table(budgets))
        return

    if args.flat:
        if not args.part_slack:
            parser.error("--flat needs --part-slack")
        budgets = rebudget(read_budgets(args.out), args.flat, args.part_slack)
        source = "flat timing of both levels"
        write_sdc(args.out, budgets, source)
        write_toml(args.toml, budgets, source)
        if args.record:
            args.record.parent.mkdir(parents=True, exist_ok=True)
            args.record.write_text(json.dumps({"budgets": budgets}, indent=2) + "\n")
        print(rst_table(budgets))
        return

    size = PLAN_SIZE
    part_pins = {}
    if args.lef and args.lef.exists():
        size, part_pins = read_lef(args.lef)
    if args.floorplan:
        parts, tables, top_pins = read_def(args.floorplan)
        found = anchors(parts, tables, top_pins)
        source = "the top floorplan"
    else:
        parts, found = plan_floorplan(size)
        source = "the planned floorplan"
    if len(parts) != 4:
        sys.exit(f"expected four placed partitions, found {len(parts)}")
    wire = dict(WIRE)
    measured = inbound_check(*args.paths) if args.paths else None
    if measured:
        wire["fast_least_ps"] = min(wire["fast_least_ps"], measured["fast"]["wire_ps"])

    budgets = []
    for group in GROUPS:
        near, far = distances(group, parts, found, part_pins, size)
        budgets.append(initial_budget(group, near, far, wire))
    write_sdc(args.out, budgets, source)
    write_toml(args.toml, budgets, source)
    if args.record:
        args.record.parent.mkdir(parents=True, exist_ok=True)
        args.record.write_text(json.dumps({"size_um": size, "wire": wire, "measured": measured,
                                           "budgets": budgets}, indent=2) + "\n")
    if measured:
        print(f"placed inbound wire: {json.dumps(measured)}")
    print(rst_table(budgets))


if __name__ == "__main__":
    main()
