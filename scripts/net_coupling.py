#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


class CannotRun(Exception):
    pass


def read_lines(path, what):
    try:
        with open(path) as handle:
            yield from handle
    except (OSError, UnicodeDecodeError) as error:
        raise CannotRun(f"cannot read the {what} {path}: {error}")


def def_nets(path):
    """Route and pin text of every net."""
    routes = {}
    current = None
    in_nets = False
    for line in read_lines(path, "DEF"):
        text = line.strip()
        if text.startswith("NETS "):
            in_nets = True
            continue
        if text.startswith("END NETS"):
            in_nets = False
            continue
        if not in_nets:
            continue
        if text.startswith("- "):
            current = text.split()[1].replace("\\", "")
            routes[current] = []
        if current:
            routes[current].append(text)
            if text.endswith(";"):
                current = None
    if not routes:
        raise CannotRun(f"no NETS section in {path}")
    return {name: "\n".join(text) for name, text in routes.items()}


def spef_nets(path, wanted):
    """Total, ground and coupling capacitance in fF of the wanted nets."""
    names = {}
    nets = {}
    section = None
    current = None
    for line in read_lines(path, "SPEF"):
        text = line.strip()
        if text.startswith("*NAME_MAP"):
            section = "map"
            continue
        if section == "map":
            if text.startswith("*") and " " in text:
                key, value = text.split(None, 1)
                names[key] = value.replace("\\", "")
                continue
            if not text:
                continue
            section = None

        if text.startswith("*D_NET"):
            fields = text.split()
            name = names.get(fields[1], fields[1])
            current = name if name in wanted else None
            if current:
                nets[current] = {"total": float(fields[2]) * 1000, "ground": 0.0, "coupling": {}}
            section = None
            continue
        if current is None:
            continue
        if text.startswith("*CAP"):
            section = "cap"
            continue
        if text.startswith("*RES") or text.startswith("*END"):
            section = None
            if text.startswith("*END"):
                current = None
            continue
        if section != "cap" or not text:
            continue

        fields = text.split()
        if len(fields) == 3:
            nets[current]["ground"] += float(fields[2]) * 1000
        elif len(fields) == 4:
            first, second = (names.get(node.split(":")[0], node.split(":")[0]) for node in fields[1:3])
            other = second if first == current else first
            coupling = nets[current]["coupling"]
            coupling[other] = coupling.get(other, 0.0) + float(fields[3]) * 1000
        else:
            raise CannotRun(f"unparsed capacitance line in {path}: {text}")
    return nets


def main():
    parser = argparse.ArgumentParser(description="compare the route and capacitance of nets between two layouts")
    parser.add_argument("--before-def", required=True)
    parser.add_argument("--after-def", required=True)
    parser.add_argument("--before-spef", required=True)
    parser.add_argument("--after-spef", required=True)
    parser.add_argument("--threshold", type=float, default=0.02, help="least coupling change listed, fF")
    parser.add_argument("nets", nargs="+")
    args = parser.parse_args()

    wanted = set(args.nets)
    before_routes = def_nets(args.before_def)
    after_routes = def_nets(args.after_def)
    before = spef_nets(args.before_spef, wanted)
    after = spef_nets(args.after_spef, wanted)

    missing = [net for net in args.nets
               if net not in before_routes or net not in after_routes or net not in before or net not in after]
    if missing:
        raise CannotRun("nets not found in every input: " + " ".join(missing))

    for net in args.nets:
        route = "route unchanged" if before_routes[net] == after_routes[net] else "route changed"
        old, new = before[net], after[net]
        old_coupling = sum(old["coupling"].values())
        new_coupling = sum(new["coupling"].values())
        print(f"{net}: {route}, total {old['total']:.3f} -> {new['total']:.3f} fF, "
              f"ground {old['ground']:.3f} -> {new['ground']:.3f}, coupling {old_coupling:.3f} -> {new_coupling:.3f}")
        for other in sorted(set(old["coupling"]) | set(new["coupling"])):
            first = old["coupling"].get(other, 0.0)
            second = new["coupling"].get(other, 0.0)
            if abs(second - first) < args.threshold:
                continue
            if other not in before_routes:
                kind = "added"
            elif other not in after_routes:
                kind = "removed"
            elif before_routes[other] != after_routes[other]:
                kind = "rerouted"
            else:
                kind = "route unchanged"
            print(f"    {other} ({kind}): {first:.3f} -> {second:.3f}")


if __name__ == "__main__":
    try:
        main()
    except CannotRun as error:
        print(f"net_coupling: {error}", file=sys.stderr)
        sys.exit(2)
