#!/usr/bin/env python3
"""Known-miss entries of the crosstalk bound and the glitch check from a run's own lists."""

import argparse
import csv
import fnmatch
import sys
from pathlib import Path

HEADER = ["check", "item", "figure", "cause"]


def rows(path):
    if not path.exists():
        sys.exit(f"missing: {path}")
    with path.open() as channel:
        reader = csv.DictReader(channel, delimiter="\t")
        found = list(reader)
    for row in found:
        if None in row or None in row.values():
            sys.exit(f"{path}: unparsed line")
    return found


def causes(path):
    table = []
    for row in rows(path):
        table.append((row["check"], row["pattern"], row["cause"]))
    return table


def cause_of(table, check, item):
    for entry_check, pattern, cause in table:
        if entry_check == check and fnmatch.fnmatchcase(item, pattern):
            return cause
    sys.exit(f"no cause for {check} {item}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--keep", required=True, help="known misses whose other checks stay as they are")
    parser.add_argument("--xtalk", nargs="*", default=[], help="below.tsv of each level")
    parser.add_argument("--glitch", nargs="*", default=[], help="entries.tsv of each level")
    parser.add_argument("--causes", required=True)
    parser.add_argument("--hold", help="entries of an earlier run, each kept as it stands where this run's figure "
                                       "is no worse")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    table = causes(Path(args.causes))
    entries = [row for row in rows(Path(args.keep)) if row["check"] not in ("xtalk", "glitch")]
    for path in args.xtalk:
        for row in rows(Path(path)):
            entries.append({"check": "xtalk", "item": row["item"], "figure": row["figure"],
                            "cause": cause_of(table, "xtalk", row["item"])})
    for path in args.glitch:
        for row in rows(Path(path)):
            if row["check"] != "glitch":
                sys.exit(f"{path}: not a glitch entry: {row['item']}")
            entries.append({"check": "glitch", "item": row["item"], "figure": row["figure"],
                            "cause": f"{row['cause']}; " + cause_of(table, "glitch", row["item"])})

    # An earlier entry that still covers its item keeps its figure and cause: a slack no worse, or a
    # glitch peak no higher, than the earlier entry's.
    if args.hold:
        earlier = {(row["check"], row["item"]): row for row in rows(Path(args.hold))}
        held = 0
        for at, entry in enumerate(entries):
            old = earlier.get((entry["check"], entry["item"]))
            if old is None or entry["check"] not in ("xtalk", "glitch"):
                continue
            new_figure, old_figure = float(entry["figure"]), float(old["figure"])
            covers = old_figure <= new_figure if entry["check"] == "xtalk" else old_figure >= new_figure
            if covers:
                entries[at] = old
                held += 1
        print(f"{held} of {len(entries)} entries held from {args.hold}")

    with open(args.out, "w", newline="") as channel:
        writer = csv.DictWriter(channel, fieldnames=HEADER, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(entries)
    print(f"{len(entries)} entries written to {args.out}")


if __name__ == "__main__":
    main()
