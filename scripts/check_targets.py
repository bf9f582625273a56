#!/usr/bin/env python3
import argparse
import gzip
import json
import re
import sys
from collections import Counter
from pathlib import Path


class CannotRun(Exception):
    pass


def read_text(path):
    try:
        if str(path).endswith(".gz"):
            with gzip.open(path, "rt") as stream:
                return stream.read()
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError, EOFError) as error:
        raise CannotRun(f"cannot read {path}: {error}")


# cell counts

KIT_CELL = re.compile(r'\S+_ASAP7_75t_(R|L|SL)')
PHYSICAL = re.compile(r'(TAPCELL|FILLER|DECAP)')
VERILOG_WORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "wand", "wor",
                 "parameter", "localparam", "defparam", "specify", "endspecify"}


def def_masters(path):
    text = read_text(path)
    section = re.search(r'^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS', text, re.S | re.M)
    if section is None:
        raise CannotRun(f"{path} has no COMPONENTS section")
    return Counter(match.group(1) for match in re.finditer(r'-\s+\S+\s+(\S+)', section.group(1)))


def verilog_masters(path, top):
    text = read_text(path)
    text = re.sub(r'//[^\n]*|/\*.*?\*/|\(\*.*?\*\)', '', text, flags=re.S)
    modules = {}
    for match in re.finditer(r'\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b', text, re.S):
        instances = Counter()
        for statement in match.group(2).split(";")[1:]:
            words = statement.split()
            if len(words) >= 2 and words[0] not in VERILOG_WORDS and re.fullmatch(r'[\\\w$]\S*', words[0]):
                instances[words[0]] += 1
        modules[match.group(1)] = instances
    if not modules:
        raise CannotRun(f"{path} holds no Verilog module")
    if top is None:
        used = {name for instances in modules.values() for name in instances}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            raise CannotRun(f"{path} has {len(roots)} top modules ({', '.join(roots[:4])}); name one with --top")
        top = roots[0]
    if top not in modules:
        raise CannotRun(f"{path} has no module {top}")

    totals, cache = Counter(), {}

    def expand(name):
        if name not in cache:
            flat = Counter()
            for master, count in modules[name].items():
                if master in modules:
                    for leaf, inner in expand(master).items():
                        flat[leaf] += count * inner
                else:
                    flat[master] += count
            cache[name] = flat
        return cache[name]

    totals.update(expand(top))
    return totals


def check_slvt(args):
    missed = 0
    for entry in args.level:
        level, _, path = entry.partition("=")
        if not path:
            raise CannotRun(f"--level takes LEVEL=FILE, not {entry}")
        masters = def_masters(path) if re.search(r'\.def(\.gz)?$', path) else verilog_masters(path, args.top)
        shares = Counter()
        for master, count in masters.items():
            match = KIT_CELL.fullmatch(master)
            if match and not PHYSICAL.match(master):
                shares[match.group(1)] += count
        cells = sum(shares.values())
        if cells == 0:
            raise CannotRun(f"{path} holds no standard cell of the kit")
        share = 100 * shares["SL"] / cells
        ok = share <= args.limit
        missed += not ok
        print(f"{'PASS' if ok else 'FAIL'} slvt/{level}: {shares['SL']} of {cells} cells are SLVT, {share:.1f}% "
              f"(at most {args.limit:g}%); LVT {shares['L']}, RVT {shares['R']}, in {path}")
    return missed


# static IR drop over both levels

def ir_figures(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise CannotRun(f"{path} is not JSON: {error}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise CannotRun(f"{path} holds no ir check (verdict {report.get('verdict')}, not run: ir)"
                        if "ir" in report.get("not_run", []) else f"{path} holds no ir check")
    figure = check.get("figures", {}).get("ir_drop_pct", {})
    worst = figure.get("value") if isinstance(figure, dict) else figure
    if not isinstance(worst, (int, float)):
        raise CannotRun(f"{path} has no figure ir_drop_pct (ir check {check.get('status')})")
    rails = {}
    for item in check.get("items", []):
        name, text = item.get("name", ""), item.get("text", "")
        match = re.match(r'drop/(\S+)$', name)
        value = re.match(r'(-?[\d.]+(?:e-?\d+)?)\s*%', text)
        if match and value:
            rails[match.group(1)] = float(value.group(1))
    return float(worst), rails


def check_ir(args):
    part_worst, part_rails = ir_figures(args.part)
    plane_worst, plane_rails = ir_figures(args.plane)
    rails = sorted(part_rails.keys() & plane_rails.keys())
    if rails:
        sums = [(rail, part_rails[rail], plane_rails[rail]) for rail in rails]
        lone = sorted((part_rails.keys() | plane_rails.keys()) - set(rails))
        sums += [(rail, part_rails.get(rail, part_worst), plane_rails.get(rail, plane_worst)) for rail in lone]
    else:
        sums = [("worst rail", part_worst, plane_worst)]
    missed = 0
    for rail, part, plane in sums:
        total = part + plane
        ok = total <= args.limit
        missed += not ok
        print(f"{'PASS' if ok else 'FAIL'} ir/{rail}: {part:.3f}% in the partition and {plane:.3f}% at the top, "
              f"{total:.3f}% together (at most {args.limit:g}%)")
    return missed


def main():
    parser = argparse.ArgumentParser(description="Targets that the sign-off run does not measure.")
    checks = parser.add_subparsers(dest="check", required=True)
    slvt = checks.add_parser("slvt", help="SLVT share of the cells of each level")
    slvt.add_argument("--level", action="append", required=True, help="LEVEL=FILE, a netlist (.v) or a DEF")
    slvt.add_argument("--top", help="top module of a hierarchical netlist")
    slvt.add_argument("--limit", type=float, default=25.0, help="percent")
    ir = checks.add_parser("ir", help="static IR drop of both levels added per rail")
    ir.add_argument("--part", required=True, help="report.json of the partition's sign-off run")
    ir.add_argument("--plane", required=True, help="report.json of the top's sign-off run")
    ir.add_argument("--limit", type=float, default=3.0, help="percent")
    args = parser.parse_args()

    try:
        missed = check_slvt(args) if args.check == "slvt" else check_ir(args)
    except CannotRun as error:
        print(f"FAIL cannot run: {error}")
        print(f"{args.check} check: FAIL, could not run")
        return 2
    print(f"{args.check} check: {'PASS' if missed == 0 else 'FAIL'}")
    return 0 if missed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
