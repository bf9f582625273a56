#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

LIMITS = {
    "part": "signoff/xbar_part.limits.toml",
    "plane": "signoff/xbar_plane.limits.toml",
}

# clock and mode of each period in the limits' [[timing.clock]] entries
CLOCKS = {
    "clk": ("clk", "func"),
    "reg_clk": ("reg_clk", "func"),
    "shift": ("*", "shift"),
}

# file, what it states, pattern, unit, and the level and clock of its limit
# A JSON pattern is a key path, in which key[field=value] picks one entry of a list.
# Any other pattern is a regular expression that must match exactly once.
PLACES = [
    ("designs/xbar_part.json", "clk period_ns", "clocks[port=clk].period_ns", "ns", "part", "clk"),
    ("designs/xbar_part.json", "clk target_ns", "clocks[port=clk].target_ns", "ns", "part", "clk"),
    ("designs/xbar_plane.json", "clk period_ns", "clocks[port=clk].period_ns", "ns", "plane", "clk"),
    ("designs/xbar_plane.json", "clk target_ns", "clocks[port=clk].target_ns", "ns", "plane", "clk"),
    ("designs/xbar_plane.json", "reg_clk period_ns", "clocks[port=reg_clk].period_ns", "ns", "plane", "reg_clk"),
    ("designs/xbar_plane.json", "reg_clk target_ns", "clocks[port=reg_clk].target_ns", "ns", "plane", "reg_clk"),

    ("constraints/xbar_part.sdc", "set period", r"^set period (\S+)$", "ps", "part", "clk"),
    ("constraints/xbar_plane.sdc", "set core_period", r"^set core_period (\S+)$", "ps", "plane", "clk"),
    ("constraints/xbar_plane.sdc", "set reg_period", r"^set reg_period (\S+)$", "ps", "plane", "reg_clk"),
    ("constraints/xbar_part_shift.sdc", "set period", r"^set period (\S+)$", "ps", "part", "shift"),
    ("constraints/xbar_plane_shift.sdc", "set core_period", r"^set core_period (\S+)$", "ps", "plane", "shift"),
    ("constraints/xbar_plane_shift.sdc", "set reg_period", r"^set reg_period (\S+)$", "ps", "plane", "shift"),

    ("scripts/budgets.py", "PERIOD", r"^PERIOD = (\S+)$", "ps", "plane", "clk"),
    ("tools/sim.mk", "BENCH_PERIOD_NS", r"^BENCH_PERIOD_NS :?= (\S+)$", "ns", "plane", "clk"),
    ("scripts/scan_shift.py", "scan clock half period", r"always #(\S+) clock = ~clock;", "ns/2", "plane", "shift"),

    ("doc/spec.rst", "opening frequency", r"outputs\s+at\s+(\S+)\s+GHz\s+\(", "GHz", "plane", "clk"),
    ("doc/spec.rst", "opening period", r"outputs\s+at\s+\S+\s+GHz\s+\((\S+)\s+ns\)", "ns", "plane", "clk"),
    ("doc/spec.rst", "names, clk", r"``clk``\s+\((\S+)\s+ns\)", "ns", "plane", "clk"),
    ("doc/spec.rst", "names, reg_clk", r"``reg_clk``\s+\((\S+)\s+ns,", "ns", "plane", "reg_clk"),
    ("doc/spec.rst", "names, shift", r"scan\s+shift\s+at\s+(\S+)\s+ns\s+on\s+both", "ns", "plane", "shift"),
    ("doc/spec.rst", "clocking, clk func", r"^\s*\* - ``clk``\n\s*- (\S+) ns\n", "ns", "plane", "clk"),
    ("doc/spec.rst", "clocking, clk shift", r"^\s*\* - ``clk``\n\s*- \S+ ns\n\s*- (\S+) ns\n", "ns", "plane", "shift"),
    ("doc/spec.rst", "clocking, reg_clk func", r"^\s*\* - ``reg_clk``\n\s*- (\S+) ns\n", "ns", "plane", "reg_clk"),
    ("doc/spec.rst", "clocking, reg_clk shift", r"^\s*\* - ``reg_clk``\n\s*- \S+ ns\n\s*- (\S+) ns\n", "ns",
     "plane", "shift"),
    ("doc/spec.rst", "scan chains", r"The\s+chains\s+shift\s+at\s+(\S+)\s+ns\.", "ns", "plane", "shift"),
]


class CannotRun(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise CannotRun(f"cannot read {path}: {error}")


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise CannotRun(f"{text} is not a number")


def limit_periods(path):
    try:
        limits = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise CannotRun(f"{path} is not TOML: {error}")
    timing = limits.get("timing")
    entries = timing.get("clock", []) if isinstance(timing, dict) else []
    entries = [entry for entry in entries if isinstance(entry, dict)]
    periods = {}
    for clock, (name, mode) in CLOCKS.items():
        found = [entry for entry in entries if entry.get("name") == name and mode in entry.get("modes", [])]
        if len(found) > 1:
            raise CannotRun(f"{path} has {len(found)} [[timing.clock]] entries for {name} in {mode}")
        if found:
            period = found[0].get("period_ns")
            if isinstance(period, bool) or not isinstance(period, (int, float)):
                raise CannotRun(f"{path}: [[timing.clock]] {name} has no numeric period_ns")
            periods[clock] = float(period)
    return periods


def json_value(path, selector):
    try:
        value = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise CannotRun(f"not JSON: {error}")
    for step in selector.split("."):
        key, _, pick = step.partition("[")
        value = value.get(key) if isinstance(value, dict) else None
        if value is None:
            raise CannotRun(f"no {selector} ({key} is missing)")
        if pick:
            field, _, wanted = pick.rstrip("]").partition("=")
            found = [entry for entry in value if isinstance(entry, dict) and entry.get(field) == wanted] \
                if isinstance(value, list) else []
            if len(found) != 1:
                raise CannotRun(f"{len(found)} entries with {field} {wanted} in {key}, expected exactly 1")
            value = found[0]
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise CannotRun(f"{selector} is not a number")
    return str(value), float(value)


def text_value(path, pattern):
    found = re.findall(pattern, read_text(path), re.M)
    if len(found) != 1:
        raise CannotRun(f"{len(found)} matches of {pattern}, expected exactly 1")
    return found[0], number(found[0])


def expected(unit, period_ns):
    return {"ns": period_ns, "ps": 1000 * period_ns, "ns/2": period_ns / 2, "GHz": 1 / period_ns}[unit]


# A frequency is written rounded, so it is judged to the digits written, and to at
# least two decimals so that the grade's name (1.15 GHz) cannot round to 1.2.
def digits(written):
    return max(2, len(written.partition(".")[2]))


def shown(value, unit, written):
    if unit == "GHz":
        return f"{value:.{digits(written)}f} GHz"
    if unit == "ns/2":
        return f"{value:g} ns half period"
    return f"{value:g} {unit}"


def agrees(value, wanted, unit, written):
    if unit == "GHz":
        return abs(value - wanted) <= 0.5 * 10 ** -digits(written) + 1e-12
    return abs(value - wanted) <= 1e-9 * max(1.0, abs(wanted))


def main():
    parser = argparse.ArgumentParser(description="Every stated clock period against the limits.")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=SUBSTITUTE",
                        help="read SUBSTITUTE in place of a listed repository file (a limits file included)")
    args = parser.parse_args()

    listed = set(LIMITS.values()) | {place[0] for place in PLACES}
    sources = {name: ROOT / name for name in listed}
    for entry in args.replace:
        name, _, substitute = entry.partition("=")
        if name not in listed or not substitute:
            print(f"FAIL cannot run: --replace takes FILE=SUBSTITUTE with FILE one of {', '.join(sorted(listed))}, "
                  f"not {entry}")
            print("period check: FAIL")
            return 2
        sources[name] = Path(substitute)

    def named(name):
        return name if sources[name] == ROOT / name else f"{name} (read from {sources[name]})"

    limits, unread = {}, 0
    for level, name in LIMITS.items():
        try:
            limits[level] = limit_periods(sources[name])
        except CannotRun as error:
            print(f"FAIL cannot run: {error}")
            unread += 1
    if unread:
        print("note: no place was read, since a limits file could not be")
        print("period check: FAIL")
        return 2

    # both levels' limits
    missed = 0
    for clock in CLOCKS:
        if clock in limits["part"] and clock in limits["plane"]:
            part, plane = limits["part"][clock], limits["plane"][clock]
            ok = part == plane
            missed += not ok
            print(f"{'PASS' if ok else 'FAIL'} limits {clock}: {part:g} ns in {named(LIMITS['part'])}, "
                  f"{plane:g} ns in {named(LIMITS['plane'])}")

    for name, what, pattern, unit, level, clock in PLACES:
        try:
            if clock not in limits[level]:
                raise CannotRun(f"no [[timing.clock]] for {clock} in {named(LIMITS[level])}")
            reader = json_value if name.endswith(".json") else text_value
            written, value = reader(sources[name], pattern)
        except CannotRun as error:
            print(f"FAIL cannot run: {named(name)} {what}: {error}")
            unread += 1
            continue
        wanted = expected(unit, limits[level][clock])
        ok = agrees(value, wanted, unit, written)
        missed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {named(name)} {what}: {shown(value, unit, written)}, "
              f"expected {shown(wanted, unit, written)} ({clock} in {named(LIMITS[level])})")

    print(f"period check: {'PASS' if missed == 0 and unread == 0 else 'FAIL'}")
    return 2 if unread else 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
