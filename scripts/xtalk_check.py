#!/usr/bin/env python3
"""Crosstalk delay bound of a level or of the merged plane in its windowed form and in release 2.1's,
with the proof of its parasitics."""

import argparse
import concurrent.futures
import hashlib
import json
import math
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "scripts" / "xtalk_bound.tcl"
CHECK = "xtalk"

# coupling factors (late, early) of the bound and of the nominal reading
BOUND = (2.0, 0.0)
NOMINAL = (1.0, 1.0)

# The timer and the SPEF agree to float precision. A net tells a wrong factor apart only when
# its coupling is well above that tolerance.
TOLERANCE_FF = 0.002
TOLERANCE_SHARE = 0.001
TELLING = 10.0

# The factors 2 and 0 bound the coupling only while no aggressor switches much faster than its
# victim, so a net whose largest aggressor is more than this much faster switches at any time.
FAST_AGGRESSOR = 2.0

# The constraints cannot declare clock groups, so the asynchronous pairs are taken from the
# specification, section 'Clocking'.
ASYNC_CLOCKS = [{"clk", "reg_clk"}]
RESET_PORTS = ["rst_n", "reg_rst_n"]

# faults put into the windows and factors by the self-test
FAULTS = ["overlap-nominal", "quiet-late", "quiet-early", "async-synchronous", "reset-quiet", "missing-quiet",
          "other-corner", "no-period", "clock-span", "clock-rise-only", "fold-nominal", "driver-only", "edge-kept",
          "late-slews"]

COPIES = ["u_part0", "u_part1", "u_part2", "u_part3"]
CORNERS = {"SS": ("slow", ["setup", "hold"]), "FF": ("fast", ["hold"])}
LEVEL_SDCS = {
    "part": {"func": "constraints/xbar_part.sdc", "shift": "constraints/xbar_part_shift.sdc"},
    "plane": {"func": "constraints/xbar_plane.sdc", "shift": "constraints/xbar_plane_shift.sdc"},
}
FLAT_SDCS = LEVEL_SDCS["plane"]


class CannotRun(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.exists():
        raise CannotRun(f"missing: {path}")
    return path


def bare(name):
    return name.replace("\\", "")


def tcl_word(text):
    text = str(text)
    if text and not re.search(r"[{}\\\s]", text):
        return "{" + text + "}"
    return "".join("\\" + char if char in "{}\\[]$\"; \t\n" else char for char in text) or "{}"


def tcl_list(items):
    return " ".join(tcl_word(item) for item in items)


def signoff_libs(run, corner, views):
    """The Liberty files that a sign-off run timed a corner with. A file that the run kept in its own
    folder is taken from the run wherever it was first written, and a view that has moved since is
    taken by its name from the views folders."""
    script = need(Path(run) / "timing" / "func" / corner / "sta.tcl")
    text = script.read_text()
    found = re.search(r"set ::so::libs \[list ([^\]]*)\]", text)
    here = re.search(r'^set ::so::here "([^"]*)"$', text, re.M)
    if not found or not here:
        raise CannotRun(f"no library list in {script}")
    recorded = str(Path(here.group(1)).parents[2])
    paths = []
    for path in re.findall(r'"([^"]*)"', found.group(1)):
        if path.startswith(recorded + "/"):
            path = str(Path(run) / path[len(recorded) + 1:])
        if not Path(path).exists():
            path = next((str(Path(folder) / Path(path).name) for folder in views
                         if (Path(folder) / Path(path).name).exists()), path)
        paths.append(path)
    return paths


# sessions

class Session:
    def __init__(self, level, mode, corner, **settings):
        self.level = level
        self.mode = mode
        self.corner = corner
        self.name = f"{mode}.{corner}"
        self.role, self.sides = CORNERS[corner]
        self.libs = settings["libs"]
        self.netlists = settings["netlists"]
        self.top = settings["top"]
        self.spefs = settings["spefs"]
        self.sdcs = settings["sdcs"]
        self.sram_derates = settings.get("sram_derates", False)
        self.copies = settings.get("copies", [])
        self.reads = settings.get("reads") or bound_reads(self.spefs)
        self.root = settings["root"]
        self.windowed_reads = []

    def groups(self):
        return self.copies + ["top"] if self.copies else ["all"]


def with_path(path):
    return ["-path", path] if path else []


def bound_reads(spefs):
    late, early = BOUND
    reads = []
    for name, factor in (("late", late), ("early", early)):
        for file, path in spefs:
            reads.append(["-name", name, "-keep_capacitive_coupling", "-coupling_reduction_factor", f"{factor:g}",
                          *with_path(path), str(file)])
    return reads


def read_scopes(reads):
    """(path, file) of each read, in order and once each."""
    scopes = []
    for entry in reads:
        path = entry[entry.index("-path") + 1] if "-path" in entry else ""
        scope = (path, entry[-1])
        if scope not in scopes:
            scopes.append(scope)
    return scopes


def nominal_reads(reads):
    return [[*with_path(path), file] for path, file in read_scopes(reads)]


def level_sessions(args):
    sessions = []
    part_run, plane_run = (Path(run or ".").absolute() for run in (args.part_run, args.plane_run))
    for mode in ("func", "shift"):
        for corner in args.corners:
            if args.level in ("part", "plane"):
                run = part_run if args.level == "part" else plane_run
                settings = dict(libs=signoff_libs(run, corner, args.views), netlists=[run / "layout" / "final.v"],
                                top=f"xbar_{args.level}", spefs=[(run / "parasitics" / f"{corner}.spef", "")],
                                sdcs=[LEVEL_SDCS[args.level][mode]])
            elif args.level == "flat":
                # the cells of both levels, the partition's view left out
                libs = {}
                for run in (plane_run, part_run):
                    for lib in signoff_libs(run, corner, args.views):
                        if "xbar_part" not in Path(lib).name:
                            libs.setdefault(Path(lib).name, lib)
                merged = Path(args.merged).absolute()
                netlists = [merged / "xbar_plane.v"]
                spefs = [(merged / "xbar_plane.spef", "")]
                settings = dict(libs=list(libs.values()), netlists=netlists, top="xbar_plane", spefs=spefs,
                                sdcs=[FLAT_SDCS[mode]], sram_derates=True, copies=COPIES)
            else:
                if mode != "func":
                    continue
                libs = args.fast_libs if corner == "FF" and args.fast_libs else args.libs
                settings = dict(libs=[Path(lib).absolute() for lib in libs],
                                netlists=[Path(args.netlist).absolute()], top=args.top,
                                spefs=[(Path(args.spef).absolute(), "")], sdcs=[args.sdc])
            if args.reads:
                settings["reads"] = case_reads(args.reads)
            settings["root"] = Path(args.constraints).absolute()
            sessions.append(Session(args.level, mode, corner, **settings))
    return sessions


def case_reads(path):
    reads = []
    for line in need(path).read_text().splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            entry = shlex.split(line)
            entry[-1] = str(ROOT / entry[-1]) if not Path(entry[-1]).is_absolute() else entry[-1]
            reads.append(entry)
    if not reads:
        raise CannotRun(f"no read in {path}")
    return reads


def write_settings(session, kind, matches, path, dump=None):
    reads = {"bound": session.reads, "nominal": nominal_reads(session.reads)}.get(kind) or session.windowed_reads
    lines = [
        f"set libs [list {tcl_list(session.libs)}]",
        f"set netlists [list {tcl_list(session.netlists)}]",
        f"set top {tcl_word(session.top)}",
        "set reads [list " + " ".join("[list " + tcl_list(entry) + "]" for entry in reads) + "]",
        f"set variables [list SIGNOFF_MODE {session.mode} SIGNOFF_CORNER {session.corner} "
        f"SIGNOFF_ROLE {session.role}]",
        f"set root {tcl_word(session.root)}",
        f"set sdcs [list {tcl_list(session.sdcs)}]",
        f"set sram_derates {int(session.sram_derates)}",
        f"set copies [list {tcl_list(session.copies)}]",
        f"set sides [list {tcl_list(session.sides)}]",
        f"set matches [list {tcl_list(matches)}]",
        f"set below {int(kind != 'nominal')}",
        f"set dump {tcl_word(dump or '')}",
        f"set reset_ports [list {tcl_list(RESET_PORTS)}]",
    ]
    path.write_text("\n".join(lines) + "\n")
    return reads


def run_sta(session, kind, matches, out, timeout, dump=None):
    settings = out / f"{session.name}.{kind}.tcl"
    log = out / f"{session.name}.{kind}.log"
    reads = write_settings(session, kind, matches, settings, dump)
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["sta", "-no_splash", "-exit", str(SESSION)], cwd=ROOT, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout,
                                    env={**os.environ, "XTALK_SETTINGS": str(settings)}).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
        except OSError as error:
            status = f"not started ({error})"
    return Run(session, kind, reads, log, status, time.time() - start)


class Run:
    def __init__(self, session, kind, reads, log, status, seconds):
        self.session = session
        self.kind = kind
        self.reads = reads
        self.log = log
        self.status = status
        self.seconds = seconds
        self.faults = []
        self.worst = {}
        self.ends = {}
        self.path_nets = {}
        self.matches = {}
        self.reports = {}
        self.nets = {}
        self.below = {}
        self.below_counts = {}
        self.dump = None
        self.unannotated = None
        self.parse()

    def label(self):
        return f"{self.session.level} {self.session.mode} {self.session.corner} {self.kind}"

    def parse(self):
        if self.status != 0:
            self.faults.append(f"{self.label()}: the session ended with {self.status}, see {self.log}")
        done = False
        report = None
        for line in self.log.read_text(errors="replace").splitlines():
            if report is not None and line != "xtalk-json-end":
                report.append(line)
                continue
            if not line.startswith("xtalk-"):
                continue
            fields = line.split("\t")
            kind = fields[0]
            try:
                if kind == "xtalk-json":
                    serial, report = fields[1], []
                elif kind == "xtalk-json-end":
                    self.reports[serial] = path_terms(report)
                    report = None
                elif kind == "xtalk-read":
                    continue
                elif kind == "xtalk-unannotated":
                    self.unannotated = int(fields[1])
                elif kind == "xtalk-worst":
                    group, side, slack = fields[1:4]
                    self.worst[(group, side)] = None if slack == "untimed" else float(slack)
                elif kind == "xtalk-end":
                    group, side, rank, slack, serial, start, end = fields[1:8]
                    self.ends.setdefault((group, side), []).append(
                        dict(rank=int(rank), slack=float(slack), serial=serial, start=start, end=end))
                elif kind == "xtalk-path-net":
                    group, side, rank, net_kind, name = fields[1:6]
                    self.path_nets.setdefault((group, side, int(rank)), []).append((net_kind, name))
                elif kind == "xtalk-match":
                    side, *rest = fields[1:]
                    if len(rest) == 3:
                        self.matches[(side, rest[0], rest[1])] = None
                    else:
                        slack, serial, start, end = rest
                        self.matches[(side, start, end)] = dict(slack=float(slack), serial=serial)
                elif kind == "xtalk-net":
                    name, early, late, *segments = fields[1:]
                    self.nets[name] = (float(early), float(late), segments)
                elif kind == "xtalk-below":
                    side, slack, start, end = fields[1:5]
                    self.below.setdefault(side, []).append((float(slack), start, end))
                elif kind == "xtalk-below-count":
                    self.below_counts[fields[1]] = int(fields[2])
                elif kind == "xtalk-dump":
                    self.dump = Path(fields[1])
                elif kind == "xtalk-fault":
                    self.faults.append(f"{self.label()}: {fields[1]}")
                elif kind == "xtalk-error":
                    self.faults.append(f"{self.label()}: {fields[1]}")
                elif kind == "xtalk-done":
                    done = True
                else:
                    raise ValueError
            except (ValueError, IndexError, KeyError, TypeError):
                self.faults.append(f"{self.label()}: unparsed line: {line}")
                report = None
        if self.status == 0 and not done:
            self.faults.append(f"{self.label()}: the session did not finish, see {self.log}")
        if done:
            for group in self.session.groups():
                for side in self.session.sides:
                    if (group, side) not in self.worst:
                        self.faults.append(f"{self.label()}: no {side} figure for {group}")
                    elif self.worst[(group, side)] is None:
                        self.faults.append(f"{self.label()}: no {side} path in {group}")
            if self.unannotated is None:
                self.faults.append(f"{self.label()}: no count of unannotated drivers")
            if not self.nets:
                self.faults.append(f"{self.label()}: no net to prove")
            if self.kind != "nominal":
                for side in self.session.sides:
                    if self.below_counts.get(side) != len(self.below.get(side, [])):
                        self.faults.append(f"{self.label()}: no full list of {side} endpoints below 0")


# parasitics

def spef_nets(path, wanted):
    """Ground and coupling capacitance in fF, and the coupling to each neighbour, of the wanted nets."""
    names = {}
    nets = {}
    scale = None
    delimiter = ":"
    section = None
    current = None
    own = set()
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if head == "*C_UNIT":
                units = {"PF": 1000.0, "FF": 1.0}
                if len(fields) != 3 or fields[2].upper() not in units:
                    raise CannotRun(f"{path}:{number}: unknown capacitance unit")
                scale = float(fields[1]) * units[fields[2].upper()]
                continue
            if head == "*DELIMITER":
                delimiter = fields[1]
                continue
            if head == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and len(fields) == 2 and head[0] == "*" and head[1:].isdigit():
                names[head] = bare(fields[1])
                continue
            if head == "*D_NET":
                if scale is None:
                    raise CannotRun(f"{path}: no *C_UNIT ahead of the nets")
                name = names.get(fields[1], bare(fields[1]))
                current = name if name in wanted else None
                section = None
                if current is not None:
                    nets[current] = {"ground": 0.0, "coupling": 0.0, "neighbours": {}}
                    own = {fields[1], name}
                continue
            if current is None:
                continue
            if head == "*CONN":
                section = "conn"
                continue
            if head == "*CAP":
                section = "cap"
                continue
            if head in ("*RES", "*INDUC"):
                section = None
                continue
            if head == "*END":
                current = None
                section = None
                continue
            if section == "conn":
                if head in ("*P", "*I"):
                    own.add(fields[1])
                continue
            if section != "cap":
                continue
            try:
                value = float(fields[-1]) * scale
            except ValueError:
                raise CannotRun(f"{path}:{number}: unparsed capacitance: {line.strip()}")
            net = nets[current]
            if len(fields) == 3:
                net["ground"] += value
            elif len(fields) == 4:
                net["coupling"] += value
                first, second = fields[1:3]
                mine = node_owner(first, delimiter) in own or first in own
                label = neighbour(second if mine else first, names, delimiter)
                net["neighbours"][label] = net["neighbours"].get(label, 0.0) + value
            else:
                raise CannotRun(f"{path}:{number}: unparsed capacitance: {line.strip()}")
    return nets


def node_owner(node, delimiter):
    return node.rsplit(delimiter, 1)[0] if delimiter in node else node


def neighbour(node, names, delimiter):
    """The net of a coupled node, or the pin where the node is a pin of another net."""
    if delimiter not in node:
        return names.get(node, bare(node))
    owner, suffix = node.rsplit(delimiter, 1)
    owner = names.get(owner, bare(owner))
    return owner if suffix.isdigit() else f"{owner}/{suffix}"


def file_key(path):
    digest = hashlib.sha256()
    with open(need(path), "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def segment_source(segment, scopes):
    """The file and local name that a net segment's parasitics come from, innermost scope first."""
    for path, file in sorted(scopes, key=lambda scope: -len(scope[0])):
        if path and not segment.startswith(path + "/"):
            continue
        yield file, segment[len(path) + 1:] if path else segment, path


def tolerance(value):
    return TOLERANCE_FF + TOLERANCE_SHARE * abs(value)


def prove(run, parsed, keys, least_telling):
    """Compare what the timer holds for each checked net with ground plus the factor times coupling."""
    late_factor, early_factor = BOUND if run.kind == "bound" else NOMINAL
    scopes = read_scopes(run.reads)
    rows = {}
    disagreements = []
    bare_nets = []
    telling = 0
    for name, (early, late, segments) in sorted(run.nets.items()):
        ground = coupling = 0.0
        found = 0
        neighbours = {}
        for segment in segments:
            for file, local, path in segment_source(segment, scopes):
                net = parsed[keys[file]][0].get(local)
                if net is None:
                    continue
                found += 1
                ground += net["ground"]
                coupling += net["coupling"]
                for other, value in net["neighbours"].items():
                    label = f"{path}/{other}" if path else other
                    neighbours[label] = neighbours.get(label, 0.0) + value
                break
        expected_early = ground + early_factor * coupling
        expected_late = ground + late_factor * coupling
        rows[name] = dict(ground=ground, coupling=coupling, neighbours=neighbours, early=early, late=late,
                          expected_early=expected_early, expected_late=expected_late)
        if not found:
            bare_nets.append(name)
            continue
        if coupling > TELLING * tolerance(expected_late):
            telling += 1
        for side, held, expected in (("late", late, expected_late), ("early", early, expected_early)):
            if abs(held - expected) > tolerance(expected):
                disagreements.append((abs(held - expected), name, side, held, expected))
    faults = []
    for _, name, side, held, expected in sorted(disagreements, reverse=True)[:10]:
        faults.append(f"{run.label()}: proof: {name} holds {held:.4f} fF for {side} timing, "
                      f"the SPEF gives {expected:.4f} fF")
    if len(disagreements) > 10:
        faults.append(f"{run.label()}: proof: {len(disagreements) - 10} more disagreements")
    if bare_nets:
        faults.append(f"{run.label()}: proof: {len(bare_nets)} nets on the worst paths have no parasitics "
                      f"in any SPEF read, among them {' '.join(bare_nets[:5])}")
    if telling < least_telling:
        faults.append(f"{run.label()}: proof: only {telling} of {len(rows)} nets carry enough coupling "
                      f"to tell the factor, {least_telling} wanted")
    summary = dict(nets=len(rows), telling=telling, disagreements=len(disagreements), bare=len(bare_nets),
                   worst=max((item[0] for item in disagreements), default=0.0))
    return rows, summary, faults


def load_parasitics(runs, keys, parsed):
    """Parse each SPEF once for the segments of the runs' nets that no earlier pass asked for."""
    wanted = {}
    for run in runs:
        scopes = read_scopes(run.reads)
        for name, (_, _, segments) in run.nets.items():
            for segment in segments:
                for file, local, _ in segment_source(segment, scopes):
                    wanted.setdefault(file, set()).add(local)
    for file in wanted:
        if file not in keys:
            keys[file] = file_key(file)
    for key in {keys[file] for file in wanted}:
        files = [file for file in wanted if keys[file] == key]
        names = set().union(*(wanted[file] for file in files))
        asked = parsed.setdefault(key, ({}, set()))
        missing = names - asked[1]
        if missing:
            asked[0].update(spef_nets(files[0], missing))
            asked[1].update(missing)


# coupling of every net, for the windows and the factors

class Coupling:
    """Ground capacitance, coupling to each neighbouring net in fF, and the driver and load pins of every
    net of one SPEF file. A coupled node that is neither a net's node nor a pin or port of a net keeps
    the label '?NODE', which has no window."""

    def __init__(self, path):
        self.path = Path(path)
        self.ground = {}
        self.neighbours = {}
        self.drivers = {}
        self.loads = {}
        self.read()

    def read(self):
        names = {}
        pins = {}
        raw = {}
        scale = None
        delimiter = ":"
        section = None
        current = None
        own = set()
        try:
            handle = open(self.path, errors="replace")
        except OSError as error:
            raise CannotRun(f"cannot read {self.path}: {error}")

        def pin_name(node):
            if delimiter in node:
                owner, suffix = node.rsplit(delimiter, 1)
                return f"{names.get(owner, bare(owner))}/{suffix}"
            return names.get(node, bare(node))

        self.names = names
        self.pins = pins

        with handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    continue
                head = fields[0]
                if section == "cap" and head[0] != "*":
                    try:
                        value = float(fields[-1]) * scale
                    except ValueError:
                        raise CannotRun(f"{self.path}:{number}: unparsed capacitance: {line.strip()}")
                    if len(fields) == 3:
                        self.ground[current] += value
                    elif len(fields) == 4:
                        first, second = fields[1:3]
                        other = second if node_owner(first, delimiter) in own or first in own else first
                        found = raw[current]
                        found[other] = found.get(other, 0.0) + value
                    else:
                        raise CannotRun(f"{self.path}:{number}: unparsed capacitance: {line.strip()}")
                    continue
                if section == "conn" and head in ("*P", "*I"):
                    pin = pin_name(fields[1])
                    pins[fields[1]] = current
                    own.add(fields[1])
                    direction = fields[2]
                    driving = direction == "B" or (direction == "I") == (head == "*P")
                    loading = direction == "B" or not driving
                    if driving:
                        self.drivers.setdefault(current, []).append(pin)
                    if loading:
                        self.loads.setdefault(current, []).append(pin)
                    continue
                if section == "map" and len(fields) == 2 and head[0] == "*" and head[1:].isdigit():
                    names[head] = bare(fields[1])
                    continue
                if head == "*C_UNIT":
                    units = {"PF": 1000.0, "FF": 1.0}
                    if len(fields) != 3 or fields[2].upper() not in units:
                        raise CannotRun(f"{self.path}:{number}: unknown capacitance unit")
                    scale = float(fields[1]) * units[fields[2].upper()]
                elif head == "*DELIMITER":
                    delimiter = fields[1]
                    self.delimiter = delimiter
                elif head == "*NAME_MAP":
                    section = "map"
                elif head == "*D_NET":
                    if scale is None:
                        raise CannotRun(f"{self.path}: no *C_UNIT ahead of the nets")
                    current = names.get(fields[1], bare(fields[1]))
                    self.ground[current] = 0.0
                    raw[current] = {}
                    own = {fields[1], current}
                    pins[fields[1]] = current
                    section = None
                elif head == "*CONN":
                    section = "conn"
                elif head == "*CAP":
                    section = "cap"
                elif head in ("*RES", "*INDUC", "*END", "*PORTS"):
                    section = None
        if not self.ground:
            raise CannotRun(f"{self.path}: no nets")
        self.delimiter = delimiter
        for net, found in raw.items():
            neighbours = {}
            for node, value in found.items():
                other = self.net_of(node)
                neighbours[other] = neighbours.get(other, 0.0) + value
            self.neighbours[net] = neighbours

    def net_of(self, node):
        delimiter = self.delimiter
        if delimiter in node:
            owner, suffix = node.rsplit(delimiter, 1)
            if suffix.isdigit() and owner in self.pins:
                return self.pins[owner]
        if node in self.pins:
            return self.pins[node]
        if delimiter in node:
            owner, suffix = node.rsplit(delimiter, 1)
            return f"?{self.names.get(owner, bare(owner))}/{suffix}"
        return f"?{self.names.get(node, bare(node))}"


# timer's arrivals and required times

ARRIVAL = re.compile(r"^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$")
UNCLOCKED = re.compile(r"^ ?r (\S+):(\S+) f (\S+):(\S+)$")


def figure(text):
    return None if text.startswith("-") and set(text) <= {"-"} else float(text)


class Dump:
    def __init__(self, path):
        self.path = Path(path)
        self.clocks = {}
        self.resets = set()
        self.drivers = {}
        self.loads = {}
        entry = load = None
        finished = False
        try:
            handle = open(self.path, errors="replace")
        except OSError as error:
            raise CannotRun(f"cannot read {self.path}: {error}")
        with handle:
            for number, line in enumerate(handle, 1):
                line = line.rstrip("\n")
                fields = line.split("\t")
                try:
                    if fields[0] == "driver":
                        pin, clock, rise, fall, early_rise, early_fall = fields[1:7]
                        entry = dict(clock=clock == "1", slews=(float(rise), float(fall)),
                                     early_slews=(float(early_rise), float(early_fall)), arrivals={})
                        self.drivers[pin] = entry
                    elif fields[0] == "load":
                        load = dict(arrivals={}, reached={})
                        self.loads[fields[1]] = load
                        entry = load
                    elif fields[0] == "reached" and entry is load:
                        entry = dict(arrivals=load["reached"])
                    elif fields[0] == "clock":
                        self.clocks[fields[1]] = float(fields[2])
                    elif fields[0] == "reset":
                        self.resets.add(fields[1])
                    elif fields[0] == "end":
                        finished = True
                    elif ARRIVAL.match(line) and entry is not None:
                        clock, edge, *values = ARRIVAL.match(line).groups()
                        entry["arrivals"][(clock, edge)] = tuple(figure(value) for value in values)
                    elif UNCLOCKED.match(line) and entry is not None:
                        entry["arrivals"][(None, None)] = tuple(figure(value) for value in
                                                                UNCLOCKED.match(line).groups())
                    else:
                        raise ValueError
                except (ValueError, IndexError):
                    raise CannotRun(f"{self.path}:{number}: unparsed line: {line}")
        if not finished:
            raise CannotRun(f"{self.path}: cut short")


# switching windows

class Window:
    __slots__ = ("clock", "period", "edge", "early", "late", "setup", "hold", "reason")

    def __init__(self, clock, period, edge, early, late, setup, hold, reason):
        self.clock, self.period, self.edge = clock, period, edge
        self.early, self.late, self.setup, self.hold, self.reason = early, late, setup, hold, reason

    def anytime(self):
        return self.clock == "*"

    def key(self):
        return (self.clock, self.period, self.edge, self.early, self.late, self.reason)


def text(value):
    return "-" if value is None else f"{value:.3f}"


WINDOW_COLUMNS = ["net", "clock", "period", "edge", "early", "late", "setup_required", "hold_required", "reason"]


def session_windows(coupling, dump, fault=None):
    """Windows of every net of the SPEF, keyed by net, with the nets whose driver is a clock pin."""
    windows = {}
    clocks = set()
    for net in coupling.ground:
        drivers = coupling.drivers.get(net, [])
        requireds = [dump.loads[pin]["arrivals"] for pin in coupling.loads.get(net, []) if pin in dump.loads]
        reached = [dump.loads[pin]["reached"] for pin in coupling.loads.get(net, []) if pin in dump.loads]
        if fault == "driver-only":
            reached = []

        def required(clock):
            setup, hold = [], []
            for found in requireds:
                for (name, _), values in found.items():
                    if name is not None and clock in (None, name):
                        setup += [value for value in values[1::2] if value is not None]
                        hold += [value for value in values[0::2] if value is not None]
            return min(setup, default=None), max(hold, default=None)

        def anytime(reason):
            windows[net] = [Window("*", None, "any", None, None, *required(None), reason)]

        if any(pin in dump.resets for pin in drivers):
            anytime("reset")
            continue
        if len(drivers) != 1 or drivers[0] not in dump.drivers:
            anytime("no-arrival")
            continue
        driver = dump.drivers[drivers[0]]
        arrivals = {key: values for key, values in driver["arrivals"].items() if key[0] is not None}
        if not arrivals:
            anytime("untimed")
            continue

        def spans(found, clock):
            edges = {}
            for (name, edge), (rise_early, rise_late, fall_early, fall_late) in found.items():
                if name != clock:
                    continue
                pairs = [(rise_early, rise_late), (fall_early, fall_late)]
                if driver["clock"]:
                    edges.setdefault("rise" if edge == "^" else "fall", []).extend(pairs)
                else:
                    edges.setdefault("rise", []).append(pairs[0])
                    edges.setdefault("fall", []).append(pairs[1])
            return edges

        # A window runs from the earliest arrival at the driver to the latest at any of its pins,
        # because a long wire can still be switching at a load after the driver has settled.
        rows = []
        for clock in sorted({name for name, _ in arrivals}):
            if clock not in dump.clocks:
                rows = None
                break
            period = dump.clocks[clock]
            setup, hold = required(clock)
            own = spans(arrivals, clock)
            further = [spans(found, clock) for found in reached]
            for edge in ("rise", "fall"):
                early = [value for value, _ in own.get(edge, []) if value is not None]
                late = [value for _, value in own.get(edge, []) if value is not None]
                if early and late:
                    late += [value for found in further for _, value in found.get(edge, []) if value is not None]
                    rows.append(Window(clock, period, edge, min(early), max(late), setup, hold, "timed"))
                elif fault != "edge-kept":
                    rows = None
                    break
            if rows is None:
                break
        if not rows:
            anytime("no-arrival")
            continue
        windows[net] = rows
        if driver["clock"]:
            clocks.add(net)

    # A net whose largest aggressor is more than twice as fast switches at any time. The late and
    # the early analysis are each compared, since an early factor of 0 does not bound an aggressor
    # that is fast only there.
    sides = ["slews"] if fault == "late-slews" else ["slews", "early_slews"]
    for net, rows in windows.items():
        if rows[0].anytime() or not coupling.neighbours.get(net):
            continue
        aggressor = max(coupling.neighbours[net].items(), key=lambda item: item[1])[0]
        own = coupling.drivers.get(net, [])
        theirs = coupling.drivers.get(aggressor, [])
        if len(own) != 1 or len(theirs) != 1 or theirs[0] not in dump.drivers:
            continue
        ratios = []
        for side in sides:
            slow = max(dump.drivers[own[0]][side])
            fast = min(dump.drivers[theirs[0]][side])
            ratios.append(math.inf if fast <= 0 else slow / fast)
        if max(ratios) > FAST_AGGRESSOR:
            setup = min((row.setup for row in rows if row.setup is not None), default=None)
            hold = max((row.hold for row in rows if row.hold is not None), default=None)
            windows[net] = [Window("*", None, "any", None, None, setup, hold, "fast-aggressor")]
    return windows, clocks


def write_windows(windows, path):
    lines = ["\t".join(WINDOW_COLUMNS)]
    for net in sorted(windows):
        for row in windows[net]:
            period = "-" if row.period is None else f"{row.period:g}"
            lines.append("\t".join([net, row.clock, period, row.edge, text(row.early), text(row.late),
                                    text(row.setup), text(row.hold), row.reason]))
    path.write_text("\n".join(lines) + "\n")


def asynchronous(first, second):
    return any({first, second} == pair for pair in ASYNC_CLOCKS)


def spans_meet(victim, aggressor, period):
    """Whether two closed spans meet once both are taken modulo the period."""
    if victim.late - victim.early >= period or aggressor.late - aggressor.early >= period:
        return True
    shift = math.floor((victim.early - aggressor.late) / period)
    for step in range(shift, shift + 3):
        if aggressor.early + step * period <= victim.late and victim.early <= aggressor.late + step * period:
            return True
    return False


def overlap(victim, aggressor, victim_clock, aggressor_clock, fault=None):
    """Whether an aggressor's windows can meet the victim's: a clock victim is judged at its rising edge
    only, an aggressor clock at both edges, and a net without a window meets every other."""
    if not victim or not aggressor:
        return fault != "missing-quiet"
    for rows in (victim, aggressor):
        if rows[0].anytime():
            if fault == "reset-quiet" and rows[0].reason == "reset":
                return False
            if fault == "missing-quiet" and rows[0].reason in ("untimed", "no-arrival"):
                return False
            return True
    if victim_clock:
        if fault == "clock-span":
            victim = [Window(row.clock, row.period, "rise", min(other.early for other in victim),
                             max(other.late for other in victim), None, None, "timed") for row in victim[:1]]
        else:
            victim = [row for row in victim if row.edge == "rise"]
            if not victim:
                return True
    if aggressor_clock and fault == "clock-rise-only":
        aggressor = [row for row in aggressor if row.edge == "rise"]
    for mine in victim:
        for theirs in aggressor:
            if asynchronous(mine.clock, theirs.clock) and fault != "async-synchronous":
                return True
            if mine.period != theirs.period:
                return True
            if fault == "no-period":
                if theirs.early <= mine.late and mine.early <= theirs.late:
                    return True
            elif spans_meet(mine, theirs, mine.period):
                return True
    return False


def side_factors(meets, fault=None):
    if meets:
        return NOMINAL if fault == "overlap-nominal" else BOUND
    if fault == "quiet-late":
        return (BOUND[0], NOMINAL[1])
    if fault == "quiet-early":
        return (NOMINAL[0], BOUND[1])
    return NOMINAL


def session_factors(coupling, windows, clocks, fault=None):
    factors = {}
    for net, neighbours in coupling.neighbours.items():
        mine = windows.get(net)
        found = {}
        for other in neighbours:
            meets = overlap(mine, windows.get(other), net in clocks, other in clocks, fault)
            found[other] = side_factors(meets, fault)
        factors[net] = found
    return factors


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def write_factors(session, coupling, windows, factors, windows_path, path):
    """The factor of each side of every coupling, with the windows that gave it, ahead of the read."""
    lines = [f"session\t{session.level}\t{session.mode}\t{session.corner}",
             f"windows\t{windows_path}\t{digest(windows_path)}",
             f"parasitics\t{coupling.path}"]
    for net in sorted(factors):
        for row in windows.get(net, []):
            period = "-" if row.period is None else f"{row.period:g}"
            lines.append("\t".join(["window", net, row.clock, period, row.edge, text(row.early), text(row.late),
                                    row.reason]))
        for other, (late, early) in sorted(factors[net].items()):
            lines.append(f"factor\t{net}\t{other}\t{coupling.neighbours[net][other]:.6f}\t{late:g}\t{early:g}")
    path.write_text("\n".join(lines) + "\n")


def read_factors(path):
    header = {}
    windows = {}
    factors = {}
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "factor":
                net, other, coupling, late, early = fields[1:6]
                factors.setdefault(net, {})[other] = (float(coupling), float(late), float(early))
            elif fields[0] == "window":
                net, clock, period, edge, early, late, reason = fields[1:8]
                windows.setdefault(net, set()).add((clock, None if period == "-" else float(period), edge,
                                                    None if early == "-" else float(early),
                                                    None if late == "-" else float(late), reason))
            elif fields[0] in ("session", "windows", "parasitics"):
                header[fields[0]] = fields[1:]
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CannotRun(f"{path}:{number}: unparsed line: {line}")
    return header, windows, factors


def read_windows(path):
    """The shared windows file, as a reader other than the bound takes it."""
    lines = need(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != WINDOW_COLUMNS:
        raise CannotRun(f"{path}: the header is not {' '.join(WINDOW_COLUMNS)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(WINDOW_COLUMNS):
            raise CannotRun(f"{path}:{number}: unparsed line: {line}")
        net, clock, period, edge, early, late, _, _, reason = fields
        try:
            rows.setdefault(net, set()).add((clock, None if period == "-" else float(period), edge,
                                             None if early == "-" else float(early),
                                             None if late == "-" else float(late), reason))
        except ValueError:
            raise CannotRun(f"{path}:{number}: unparsed line: {line}")
    return rows


def due(victim, aggressor, victim_clock, aggressor_clock):
    """The factors that a side is owed, from the windows file alone."""
    if not victim or not aggressor:
        return BOUND
    if any(row[0] == "*" for row in victim) or any(row[0] == "*" for row in aggressor):
        return BOUND
    edges = [row for row in victim if row[2] == "rise" or not victim_clock]
    if not edges:
        return BOUND
    for clock, period, _, early, late, _ in edges:
        for other, other_period, _, other_early, other_late, _ in aggressor:
            if asynchronous(clock, other) or period != other_period:
                return BOUND
            if late - early >= period or other_late - other_early >= period:
                return BOUND
            # the aggressor's start lies within the victim's span, or the victim's within the aggressor's
            if (other_early - early) % period <= late - early or (early - other_early) % period <= \
                    other_late - other_early:
                return BOUND
    return NOMINAL


def audit_factors(session, report_path, windows_path, clocks):
    """The factor report against the session's own windows file."""
    header, used, factors = read_factors(report_path)
    faults = []
    expected = [session.level, session.mode, session.corner]
    if header.get("session") != expected:
        faults.append(f"factors of {' '.join(header.get('session', ['none']))} where {' '.join(expected)} is due")
    if header.get("windows", [None])[0] != str(windows_path) or header["windows"][1] != digest(windows_path):
        faults.append(f"factors taken from {header.get('windows', ['none'])[0]}, not from {windows_path}")
    rows = read_windows(windows_path)
    moved = [net for net, found in used.items() if rows.get(net) != found]
    if moved:
        faults.append(f"{len(moved)} nets' windows in the factor report are not the session's, "
                      f"among them {' '.join(sorted(moved)[:3])}")
    wrong = []
    for net, found in factors.items():
        for other, (_, late, early) in found.items():
            owed = due(rows.get(net), rows.get(other), net in clocks, other in clocks)
            if (late, early) != owed:
                wrong.append((net, other, late, early, owed))
    for net, other, late, early, owed in wrong[:10]:
        faults.append(f"{net} takes {late:g} late and {early:g} early beside {other}, "
                      f"the windows give {owed[0]:g} and {owed[1]:g}")
    if len(wrong) > 10:
        faults.append(f"{len(wrong) - 10} more sides with factors that the windows do not give")
    return [f"{session.level} {session.mode} {session.corner} factors: {fault}" for fault in faults], factors


def fold(coupling, outputs):
    """Write the SPEF again once per output with every coupling capacitor grounded at its own node, scaled
    by the factor of its side. outputs: (path, factors, side index) each, side 0 late and 1 early."""
    handles = [open(path, "w") for path, _, _ in outputs]
    names = coupling.names
    delimiter = coupling.delimiter
    scale = None
    section = None
    current = None
    own = set()
    held = []

    def flush():
        if not held:
            return
        header, body = held[0], held[1:]
        for number, (_, found, side) in enumerate(outputs):
            total = 0.0
            lines = []
            for kind, content in body:
                if kind == "ground":
                    value, original = content
                    total += value
                    lines.append(original)
                elif kind == "coupling":
                    index, node, other, value = content
                    factor = found.get(current, {}).get(other)
                    if factor is None:
                        raise CannotRun(f"no factor for {current} beside {other}")
                    factor = factor[side]
                    total += value * factor
                    lines.append(f"{index} {node} {value * factor / scale:.6g}\n")
                else:
                    lines.append(content)
            handles[number].write(f"*D_NET {header} {total / scale:.6g}\n")
            handles[number].writelines(lines)
        held.clear()

    section = None
    with open(coupling.path, errors="replace") as handle:
        for line in handle:
            fields = line.split()
            if held:
                if fields and fields[0] == "*END":
                    held.append(("line", line))
                    flush()
                    continue
                if fields and fields[0] == "*CAP":
                    section = "cap"
                elif fields and fields[0] in ("*RES", "*INDUC"):
                    section = None
                elif fields and fields[0] == "*CONN":
                    section = "conn"
                elif section == "conn" and fields and fields[0] in ("*P", "*I"):
                    own.add(fields[1])
                elif section == "cap" and fields and fields[0][0] != "*":
                    value = float(fields[-1]) * scale
                    if len(fields) == 3:
                        held.append(("ground", (value, line)))
                    else:
                        first, second = fields[1:3]
                        mine = node_owner(first, delimiter) in own or first in own
                        node, other = (first, second) if mine else (second, first)
                        held.append(("coupling", (fields[0], node, coupling.net_of(other), value)))
                    continue
                held.append(("line", line))
                continue
            if fields and fields[0] == "*C_UNIT":
                units = {"PF": 1000.0, "FF": 1.0}
                scale = float(fields[1]) * units[fields[2].upper()]
            if fields and fields[0] == "*D_NET":
                current = names.get(fields[1], bare(fields[1]))
                own = {fields[1], current}
                section = None
                held.append(fields[1])
                continue
            for out in handles:
                out.write(line)
    for out in handles:
        out.close()


def prove_windowed(run, coupling, factors, least_telling):
    """The timer's load late and early against ground plus each coupling times its side's factor."""
    rows = {}
    disagreements = []
    bare_nets = []
    telling = 0
    for name, (early, late, segments) in sorted(run.nets.items()):
        ground = 0.0
        expected = [0.0, 0.0]
        coupled = 0.0
        found = 0
        for segment in segments:
            if segment not in coupling.ground:
                continue
            found += 1
            ground += coupling.ground[segment]
            for other, value in coupling.neighbours.get(segment, {}).items():
                entry = factors.get(segment, {}).get(other)
                if entry is None:
                    disagreements.append((float("inf"), name, f"factor beside {other}", None, None))
                    continue
                coupled += value
                expected[0] += value * entry[1]
                expected[1] += value * entry[2]
        expected_late, expected_early = ground + expected[0], ground + expected[1]
        rows[name] = dict(ground=ground, coupling=coupled, early=early, late=late,
                          expected_early=expected_early, expected_late=expected_late)
        if not found:
            bare_nets.append(name)
            continue
        if coupled > TELLING * tolerance(ground + coupled):
            telling += 1
        for side, held, want in (("late", late, expected_late), ("early", early, expected_early)):
            if abs(held - want) > tolerance(want):
                disagreements.append((abs(held - want), name, side, held, want))
    faults = []
    for gap, name, side, held, want in sorted(disagreements, key=lambda item: -item[0])[:10]:
        if held is None:
            faults.append(f"{run.label()}: proof: {name} has no {side} in the factor report")
        else:
            faults.append(f"{run.label()}: proof: {name} holds {held:.4f} fF for {side} timing, the SPEF "
                          f"with the report's factors gives {want:.4f} fF")
    if len(disagreements) > 10:
        faults.append(f"{run.label()}: proof: {len(disagreements) - 10} more disagreements")
    if bare_nets:
        faults.append(f"{run.label()}: proof: {len(bare_nets)} nets on the worst paths have no parasitics, "
                      f"among them {' '.join(bare_nets[:5])}")
    if telling < least_telling:
        faults.append(f"{run.label()}: proof: only {telling} of {len(rows)} nets carry enough coupling "
                      f"to tell the factor, {least_telling} wanted")
    summary = dict(nets=len(rows), telling=telling, disagreements=len(disagreements), bare=len(bare_nets),
                   worst=max((item[0] for item in disagreements if item[3] is not None), default=0.0))
    return rows, summary, faults


# known misses

def known_misses(path):
    """Entries of this check, each one endpoint with its figure: LEVEL/MODE/CORNER/SIDE[/COPY]:ENDPOINT."""
    lines = need(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["check", "item", "figure", "cause"]:
        raise CannotRun(f"{path}: the header is not check, item, figure, cause")
    entries = {}
    faults = []
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            raise CannotRun(f"{path}:{number}: unparsed line")
        check, item, figure, cause = fields
        try:
            figure = float(figure)
        except ValueError:
            raise CannotRun(f"{path}:{number}: the figure {figure} is not a number")
        if check != CHECK:
            continue
        scope, _, endpoint = item.partition(":")
        if not endpoint or "*" in item or len(scope.split("/")) not in (4, 5):
            faults.append(f"{path}:{number}: {item} names no single endpoint; an entry is "
                          "LEVEL/MODE/CORNER/SIDE[/COPY]:ENDPOINT")
            continue
        entries[item] = (figure, cause)
    return entries, faults


def end_group(session, start, end):
    for copy in session.copies:
        if end.startswith(copy + "/"):
            return copy
    for copy in session.copies:
        if start.startswith(copy + "/"):
            return copy
    return "top" if session.copies else "all"


def below_by_group(run):
    groups = {}
    for side, ends in run.below.items():
        for slack, start, end in ends:
            if slack < 0:
                groups.setdefault((end_group(run.session, start, end), side), []).append((slack, start, end))
    return groups


def miss_item(session, group, side, end):
    scope = [session.level, session.mode, session.corner, side] + ([group] if group != "all" else [])
    return "/".join(scope) + ":" + end


# report

def path_terms(lines):
    """What the clocks, the data path and the check's margin give to one path's slack, in ps, from
    the timer's report of the path. A port's arrival counts as the launch, since its delay is taken
    from a register's clock. The clock term holds the capture clock, its pessimism removal and the
    uncertainty, so the three terms add up to the slack."""
    check = json.loads("\n".join(lines))["checks"][0]
    launch_path = check.get("source_clock_path") or []
    launch = launch_path[-1]["arrival"] if launch_path else check["source_path"][0]["arrival"]
    arrival = check["data_arrival_time"]
    required = check["required_time"]
    margin = check["margin"]
    if check["path_type"] == "min":
        clock, data = launch - required + margin, arrival - launch
    else:
        clock, data = required + margin - launch, launch - arrival
    return dict(clock=clock * 1e12, data=data * 1e12, margin=-margin * 1e12)


def parts_of_loss(bound, nominal, bound_terms, nominal_terms):
    loss = nominal["slack"] - bound["slack"]
    parts = [nominal_terms[term] - bound_terms[term] for term in ("clock", "data", "margin")]
    return [loss, *parts]


def window_text(rows):
    if not rows:
        return "no window"
    if rows[0].anytime():
        return f"any ({rows[0].reason})"
    return " ".join(f"{row.clock}/{row.edge} {row.early:.1f}..{row.late:.1f}" for row in rows)


def windowed_paths(run, windows, factors, coupling):
    """Every net of the first three paths of each group with its windows, its largest aggressors'
    windows and the factor of each side."""
    lines = [f"{run.session.level} {run.session.mode} {run.session.corner}, windowed"]
    for (group, side), ends in sorted(run.ends.items()):
        lines.append(f"{group} {side}")
        for end in ends:
            lines.append(f"  {end['rank']:2d} {end['slack']:9.1f}  {end['start']} -> {end['end']}")
            if end["rank"] > 3:
                continue
            for kind, name in run.path_nets.get((group, side, end["rank"]), []):
                if name not in coupling.ground:
                    lines.append(f"       {kind:5s} {name}: no parasitics of its own (a segment of a longer net)")
                    continue
                lines.append(f"       {kind:5s} {name}: {window_text(windows.get(name))}")
                neighbours = sorted(coupling.neighbours.get(name, {}).items(), key=lambda item: -item[1])
                for other, value in neighbours[:4]:
                    mine = factors.get(name, {}).get(other)
                    theirs = factors.get(other, {}).get(name)
                    mine = f"{mine[1]:g}/{mine[2]:g}" if mine else "-"
                    theirs = f"{theirs[1]:g}/{theirs[2]:g}" if theirs else "-"
                    lines.append(f"             {value:6.2f} fF {other}: {window_text(windows.get(other))}; "
                                 f"factor late/early {mine} here, {theirs} on its side")
                if len(neighbours) > 4:
                    rest = neighbours[4:]
                    quiet = sum(value for other, value in rest if factors.get(name, {}).get(other, (2,))[1] == 1)
                    lines.append(f"             and {len(rest)} more aggressors, "
                                 f"{sum(value for _, value in rest):.2f} fF, {quiet:.2f} fF of it at 1/1 here")
    return lines


def parallel(threads, work, items):
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, threads)) as pool:
        return list(pool.map(work, items))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["part", "plane", "flat", "case"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--part-run")
    parser.add_argument("--plane-run")
    parser.add_argument("--merged", help="folder with xbar_plane.v and xbar_plane.spef of the merged layout")
    parser.add_argument("--netlist")
    parser.add_argument("--top")
    parser.add_argument("--spef")
    parser.add_argument("--sdc")
    parser.add_argument("--libs", nargs="*", default=[])
    parser.add_argument("--views", nargs="*", default=[], help="folders of the macros' and the partition's views")
    parser.add_argument("--fast-libs", nargs="*", default=[], help="a case's libraries at FF, where not --libs")
    parser.add_argument("--constraints", default=str(ROOT),
                        help="folder that the constraints and the files they source are read from")
    parser.add_argument("--reads", help="a file of read_spef arguments, one read a line, in place of the bound's")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=list(CORNERS))
    parser.add_argument("--known-misses", default=str(ROOT / "flow" / "known_misses.tsv"))
    parser.add_argument("--least-telling", type=int, default=20)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=7200.0)
    parser.add_argument("--fault", choices=FAULTS, help="a fault put into the factors, for the self-test")
    args = parser.parse_args()

    began = time.time()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if args.level in ("part", "plane", "flat") and not (args.part_run and args.plane_run):
        raise CannotRun("--part-run and --plane-run are needed")
    if args.level == "flat" and not args.merged:
        raise CannotRun("--merged is needed")
    if args.level == "case" and not all((args.netlist, args.top, args.spef, args.sdc, args.libs)):
        raise CannotRun("a case needs --netlist, --top, --spef, --sdc and --libs")

    misses, faults = known_misses(args.known_misses)
    print(f"{CHECK}: {len(misses)} known misses in {args.known_misses}")

    sessions = level_sessions(args)
    for session in sessions:
        for path in [*session.libs, *session.netlists, *(entry[-1] for entry in session.reads)]:
            need(path if Path(path).is_absolute() else ROOT / path)
        for path in session.sdcs:
            need(session.root / path)

    # release 2.1's form, with every arrival and required time for the windows
    couplings = {}

    def bound(session):
        return run_sta(session, "bound", [], out, args.timeout, dump=out / f"{session.name}.arrivals.txt")

    with concurrent.futures.ThreadPoolExecutor(max_workers=1) as reader:
        pending = {str(file): reader.submit(Coupling, file) for file in {session.spefs[0][0] for session in sessions}}
        bounds = parallel(args.threads, bound, sessions)
        for file, future in pending.items():
            couplings[file] = future.result()
    broken = [fault for run in bounds for fault in run.faults]
    if broken:
        for fault in broken:
            print(f"FAIL {fault}")
        raise CannotRun("the sessions of release 2.1's form did not give the windows")
    print(f"{CHECK}: release 2.1's form and the parasitics read, {time.time() - began:.0f} s")

    # windows, then the factor of each side, written before any parasitics are read with them
    windows = {}
    for run in bounds:
        session = run.session
        coupling = couplings[str(session.spefs[0][0])]
        if run.dump is None:
            raise CannotRun(f"{run.label()}: no arrivals written")
        found, clocks = session_windows(coupling, Dump(run.dump), args.fault)
        path = out / f"windows_{session.mode}_{session.corner}.tsv"
        write_windows(found, path)
        windows[session.name] = (found, clocks, path)
    reports = {}
    for session in sessions:
        coupling = couplings[str(session.spefs[0][0])]
        used = session.name
        if args.fault == "other-corner":
            others = [other.name for other in sessions if other.name != session.name]
            if not others:
                raise CannotRun("the fault other-corner needs a second session")
            used = others[0]
        found, clocks, path = windows[used]
        factors = session_factors(coupling, found, clocks, args.fault)
        report = out / f"factors_{session.mode}_{session.corner}.tsv"
        write_factors(session, coupling, found, factors, path, report)
        reports[session.name] = (report, factors)
    by_file = {}
    for session in sessions:
        by_file.setdefault(str(session.spefs[0][0]), []).append(session)
    for file, group in by_file.items():
        outputs = []
        for session in group:
            factors = reports[session.name][1]
            if args.fault == "fold-nominal":
                factors = {net: {other: NOMINAL for other in found} for net, found in factors.items()}
            late, early = out / f"{session.name}.late.spef", out / f"{session.name}.early.spef"
            outputs += [(late, factors, 0), (early, factors, 1)]
            session.windowed_reads = [["-name", "late", str(late)], ["-name", "early", str(early)]]
        fold(couplings[file], outputs)
    print(f"{CHECK}: windows, factors and parasitics written, {time.time() - began:.0f} s")

    # the audit of the factors against the windows file alone
    for session in sessions:
        found, clocks, path = windows[session.name]
        audit, _ = audit_factors(session, reports[session.name][0], path, clocks)
        faults += audit

    # the windowed form, and the nominal reading through release 2.1's worst paths
    def nominal(bound):
        matches = []
        for (group, side), ends in sorted(bound.ends.items()):
            for end in ends:
                matches += [side, end["start"], end["end"]]
        return run_sta(bound.session, "nominal", matches, out, args.timeout)

    def second(item):
        kind, run = item
        return nominal(run) if kind == "nominal" else run_sta(run.session, "windowed", [], out, args.timeout)

    work = [("windowed", run) for run in bounds] + [("nominal", run) for run in bounds]
    done = parallel(args.threads, second, work)
    windowed, nominals = done[:len(bounds)], done[len(bounds):]
    faults += [fault for run in windowed + nominals for fault in run.faults]
    print(f"{CHECK}: windowed and nominal sessions, {time.time() - began:.0f} s")

    # input proofs: release 2.1's form at 2 and 0, the windowed form at the report's factors
    keys = {}
    parsed = {}
    load_parasitics(bounds + nominals, keys, parsed)
    proofs = {}
    notes = []
    for run in bounds:
        rows, summary, proof_faults = prove(run, parsed, keys, args.least_telling)
        proofs[(run.session.name, run.kind)] = (rows, summary)
        faults += proof_faults
    for run in nominals:
        rows, summary, proof_faults = prove(run, parsed, keys, args.least_telling)
        proofs[(run.session.name, run.kind)] = (rows, summary)
        notes += [fault.replace(": proof: ", ": nominal reading: ", 1) for fault in proof_faults]
    for run in windowed:
        coupling = couplings[str(run.session.spefs[0][0])]
        _, _, factors = read_factors(reports[run.session.name][0])
        rows, summary, proof_faults = prove_windowed(run, coupling, factors, args.least_telling)
        proofs[(run.session.name, run.kind)] = (rows, summary)
        faults += proof_faults

    # every windowed endpoint below 0 against the known misses
    table = []
    used = {}
    counts = {}
    for plain_run, bound_run, window_run in zip(nominals, bounds, windowed):
        session = window_run.session
        counts[session.name] = {side: len([end for end in window_run.below.get(side, []) if end[0] < 0])
                                for side in session.sides}
        bound_below = below_by_group(bound_run)
        window_below = below_by_group(window_run)
        for group in session.groups():
            for side in session.sides:
                ends = window_below.get((group, side), [])
                unlisted = []
                for slack, start, end in ends:
                    item = miss_item(session, group, side, end)
                    if item in misses and slack >= misses[item][0]:
                        used[item] = slack
                    else:
                        unlisted.append((slack, item))
                for slack, item in sorted(unlisted)[:20]:
                    faults.append(f"{item}: {side} slack {slack:.1f} ps under the windowed bound"
                                  + (f" against its entry of {misses[item][0]:g} ps" if item in misses else ""))
                if len(unlisted) > 20:
                    faults.append(f"{miss_item(session, group, side, '')[:-1]}: {len(unlisted) - 20} more "
                                  "endpoints below 0 that no entry covers")
                status = "ok" if not ends else ("MISS" if unlisted else "known misses")
                table.append((session, group, side, bound_run.worst.get((group, side)),
                              len(bound_below.get((group, side), [])), window_run.worst.get((group, side)),
                              len(ends), plain_run.worst.get((group, side)), status))
    # figures rounded down, so that an entry taken from this list covers its endpoint
    below = ["item\tfigure\tstart"]
    for run in windowed:
        for (group, side), ends in sorted(below_by_group(run).items()):
            for slack, start, end in sorted(ends):
                figure = math.floor(slack * 10) / 10
                below.append(f"{miss_item(run.session, group, side, end)}\t{figure:.1f}\t{start}")
    (out / "below.tsv").write_text("\n".join(below) + "\n")
    print(f"{CHECK}: {len(used)} known misses used")
    for item in sorted(used):
        print(f"  {item}\t{misses[item][0]:g} ps\t{used[item]:.1f} ps now\t{misses[item][1]}")
    for item in sorted(set(misses) - set(used)):
        if item.split("/")[0] == args.level:
            print(f"note: known miss {item} is not needed by this run")

    # paths: release 2.1's form with the loss split, then the windowed form with windows and factors
    paths = [f"rank {'bound':>9} {'nominal':>9} {'loss':>7} {'clock':>7} {'data':>7} {'margin':>7}  "
             "start -> end, in ps, release 2.1's form; the loss split into clocks, data path and check margin", ""]
    for bound_run, plain_run in zip(bounds, nominals):
        session = bound_run.session
        for (group, side), ends in sorted(bound_run.ends.items()):
            paths.append(f"{session.level} {session.mode} {session.corner} {group} {side}")
            for end in ends:
                match = plain_run.matches.get((side, end["start"], end["end"]))
                if match and end["serial"] in bound_run.reports and match["serial"] in plain_run.reports:
                    loss, clock, data, margin = parts_of_loss(end, match, bound_run.reports[end["serial"]],
                                                              plain_run.reports[match["serial"]])
                    figures = (f"{end['slack']:9.1f} {match['slack']:9.1f} {loss:7.1f} {clock:7.1f} "
                               f"{data:7.1f} {margin:7.1f}")
                else:
                    figures = f"{end['slack']:9.1f} {'-':>9} {'-':>7} {'-':>7} {'-':>7} {'-':>7}"
                paths.append(f"  {end['rank']:2d} {figures}  {end['start']} -> {end['end']}")
    paths.append("")
    paths.append("windowed form: windows in ps as clock/edge early..late, factors late/early of each side")
    for run in windowed:
        coupling = couplings[str(run.session.spefs[0][0])]
        found = windows[run.session.name][0]
        _, _, factors = read_factors(reports[run.session.name][0])
        paths += [""] + windowed_paths(run, found, factors, coupling)

    # the record
    lines = [f"{'level':5s} {'mode':5s} {'pvt':3s} {'group':7s} {'side':5s} {'2.1_ps':>8s} {'below':>5s} "
             f"{'windowed_ps':>11s} {'below':>5s} {'nominal_ps':>10s}  status"]

    def slack_text(value):
        return f"{value:.1f}" if value is not None else "-"

    for session, group, side, old, old_count, new, new_count, plain, status in table:
        lines.append(f"{session.level:5s} {session.mode:5s} {session.corner:3s} {group:7s} {side:5s} "
                     f"{slack_text(old):>8s} {old_count:5d} {slack_text(new):>11s} {new_count:5d} "
                     f"{slack_text(plain):>10s}  {status}")
    lines.append("")
    lines.append("windowed endpoints below 0 per session: " + ", ".join(
        f"{name} " + " ".join(f"{side} {count}" for side, count in found.items()) for name, found in counts.items()))
    lines.append("")
    lines.append(f"{'windows':14s} {'nets':>7s} {'timed':>7s} {'clock':>6s} {'reset':>6s} {'untimed':>7s} "
                 f"{'no-arrival':>10s} {'fast':>6s} {'quiet_sides':>11s} {'sides':>8s}")
    for session in sessions:
        found, clocks, _ = windows[session.name]
        reasons = {}
        for rows in found.values():
            reasons[rows[0].reason] = reasons.get(rows[0].reason, 0) + 1
        factors = reports[session.name][1]
        sides = sum(len(entry) for entry in factors.values())
        quiet = sum(1 for entry in factors.values() for pair in entry.values() if pair == NOMINAL)
        lines.append(f"{session.name:14s} {len(found):7d} {reasons.get('timed', 0):7d} {len(clocks):6d} "
                     f"{reasons.get('reset', 0):6d} {reasons.get('untimed', 0):7d} "
                     f"{reasons.get('no-arrival', 0):10d} "
                     f"{reasons.get('fast-aggressor', 0):6d} {quiet:11d} {sides:8d}")
    lines.append("")
    lines.append(f"{'proof':22s} {'nets':>5s} {'telling':>7s} {'bare':>5s} {'wrong':>5s} {'worst_fF':>9s} "
                 f"{'seconds':>8s}")
    for run in bounds + windowed + nominals:
        summary = proofs[(run.session.name, run.kind)][1]
        lines.append(f"{run.session.name + ' ' + run.kind:22s} {summary['nets']:5d} {summary['telling']:7d} "
                     f"{summary['bare']:5d} {summary['disagreements']:5d} {summary['worst']:9.4f} "
                     f"{run.seconds:8.0f}")
    lines.append("")
    for note in notes:
        lines.append(f"note {note}")
    for fault in faults:
        lines.append(f"FAIL {fault}")
    verdict = "FAIL" if faults else "PASS"
    count = f", {len(faults)} fault{'s' if len(faults) > 1 else ''}" if faults else ""
    lines.append(f"{CHECK} {args.level}: {verdict}{count}, {time.time() - began:.0f} s")
    (out / "xtalk.txt").write_text("\n".join(lines) + "\n")
    (out / "paths.txt").write_text("\n".join(paths) + "\n")
    print("\n".join(lines))
    print(f"table in {out / 'xtalk.txt'}, paths in {out / 'paths.txt'}")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"FAIL cannot run: {error}")
        print(f"{CHECK}: FAIL")
        sys.exit(2)
