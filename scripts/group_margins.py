#!/usr/bin/env python3
"""Setup and hold margins of every partition port group at every copy, for both levels."""

import argparse
import csv
import sys
from pathlib import Path

from budgets import GROUPS, read_budgets

CHECK = "margins"
COPIES = ["u_part0", "u_part1", "u_part2", "u_part3"]
SETUP_FLOOR = 15.0
HOLD_FLOOR = 10.0
FLAT_SETUP_FLOOR = 0.0


def number(text, where):
    try:
        return float(text)
    except (TypeError, ValueError):
        sys.exit(f"{where}: not a number: {text!r}")


def read_rows(path, key_columns, columns):
    if not path.exists():
        sys.exit(f"missing: {path}")
    with path.open() as channel:
        reader = csv.DictReader(channel)
        absent = [column for column in key_columns + columns if column not in (reader.fieldnames or [])]
        if absent:
            sys.exit(f"{path}: no column {', '.join(absent)}")
        rows = {}
        for row in reader:
            if None in row.values() or None in row:
                sys.exit(f"{path}: unparsed line {reader.line_num}")
            rows[tuple(row[column] for column in key_columns)] = row
    return rows


def read_known(path):
    """Accepted misses of this check: item to (least figure, cause)."""
    if not path.exists():
        sys.exit(f"missing: {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["check", "item", "figure", "cause"]:
        sys.exit(f"{path}: the first line must be the header check, item, figure, cause")
    known = {}
    for index, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"{path}:{index}: unparsed line: {line}")
        check, item, figure, cause = fields
        if check == CHECK:
            known[item] = (number(figure, f"{path}:{index}"), cause)
    return known


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", type=Path, required=True, help="flat timing per group and copy (flat_groups.csv)")
    parser.add_argument("--part-slack", type=Path, required=True,
                        help="the partition's own setup and hold slack per group (part_groups.tcl)")
    parser.add_argument("--budgets", type=Path, required=True, help="the partition budgets in force (SDC)")
    parser.add_argument("--known", type=Path, required=True, help="accepted known misses (TSV)")
    parser.add_argument("--out", type=Path, help="the report, as printed")
    args = parser.parse_args()

    flat = read_rows(args.flat, ["group", "instance"],
                     ["top_setup_ps", "top_hold_ps", "flat_setup_slack_ps", "flat_hold_slack_ps"])
    part = read_rows(args.part_slack, ["group"], ["partition_setup_slack_ps", "partition_hold_slack_ps"])
    budgets = {budget["group"]: budget for budget in read_budgets(args.budgets)}
    known = read_known(args.known)

    lines = [f"known miss: {item}: {figure:.1f} ps, {cause}" for item, (figure, cause) in sorted(known.items())]
    columns = ["group", "instance", "budget_max", "top_max", "top_setup", "part_setup", "flat_setup",
               "budget_min", "top_min", "top_hold", "part_hold", "flat_hold"]
    table = [columns]
    figures = []
    for group in GROUPS:
        name = group["name"]
        if (name,) not in part:
            sys.exit(f"{args.part_slack} has no row for group {name}")
        part_setup = number(part[(name,)]["partition_setup_slack_ps"], args.part_slack)
        part_hold = number(part[(name,)]["partition_hold_slack_ps"], args.part_slack)
        figures.append((f"{name}/xbar_part/partition setup", part_setup, SETUP_FLOOR))
        figures.append((f"{name}/xbar_part/partition hold", part_hold, HOLD_FLOOR))
        budget = budgets[name]
        for copy in COPIES:
            row = flat.get((name, copy))
            if row is None:
                sys.exit(f"{args.flat} has no row for group {name} at {copy}")
            top_max = number(row["top_setup_ps"], args.flat)
            top_min = number(row["top_hold_ps"], args.flat)
            flat_setup = number(row["flat_setup_slack_ps"], args.flat)
            flat_hold = number(row["flat_hold_slack_ps"], args.flat)
            top_setup = budget["setup_ps"] - top_max
            top_hold = top_min - budget["hold_ps"]
            figures.append((f"{name}/{copy}/top setup", top_setup, SETUP_FLOOR))
            figures.append((f"{name}/{copy}/top hold", top_hold, HOLD_FLOOR))
            figures.append((f"{name}/{copy}/flat setup", flat_setup, FLAT_SETUP_FLOOR))
            figures.append((f"{name}/{copy}/flat hold", flat_hold, HOLD_FLOOR))
            table.append([name, copy, f"{budget['setup_ps']}", f"{top_max:.1f}", f"{top_setup:.1f}",
                          f"{part_setup:.1f}", f"{flat_setup:.1f}", f"{budget['hold_ps']}", f"{top_min:.1f}",
                          f"{top_hold:.1f}", f"{part_hold:.1f}", f"{flat_hold:.1f}"])

    widths = [max(len(row[index]) for row in table) for index in range(len(columns))]
    lines += [""] + ["  ".join(cell.rjust(width) if index > 1 else cell.ljust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))).rstrip()
                     for row in table] + [""]

    misses = 0
    seen = set()
    for item, figure, floor in figures:
        if figure >= floor:
            continue
        if item in known:
            seen.add(item)
        if item in known and figure >= known[item][0]:
            lines.append(f"KNOWN {item}: {figure:.1f} ps, under {floor:g} ps, within the entry's {known[item][0]:.1f} ps")
            continue
        misses += 1
        entry = f", worse than the entry's {known[item][0]:.1f} ps" if item in known else ""
        lines.append(f"FAIL {item}: {figure:.1f} ps, under {floor:g} ps{entry}")
    for item in sorted(set(known) - seen):
        lines.append(f"note: known miss {item} was not needed")
    lines.append(f"group margins: FAIL, {misses} misses" if misses else "group margins: PASS")

    text = "\n".join(lines) + "\n"
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
    print(text, end="")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
