#!/usr/bin/env python3
"""Crosstalk delay bound of a level or of the merged plane, with the proof of its parasitics."""

import argparse
import concurrent.futures
import hashlib
import json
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
# victim, so a listed net whose largest aggressor is more than this much faster is flagged.
FAST_AGGRESSOR = 2.0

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


def signoff_libs(run, corner):
    script = need(Path(run) / "timing" / "func" / corner / "sta.tcl")
    found = re.search(r"set ::so::libs \[list ([^\]]*)\]", script.read_text())
    if not found:
        raise CannotRun(f"no library list in {script}")
    return re.findall(r'"([^"]*)"', found.group(1))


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
        self.defs = settings.get("defs", [])
        self.root = settings["root"]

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
                settings = dict(libs=signoff_libs(run, corner), netlists=[run / "layout" / "final.v"],
                                top=f"xbar_{args.level}", spefs=[(run / "parasitics" / f"{corner}.spef", "")],
                                sdcs=[LEVEL_SDCS[args.level][mode]], defs=[(run / "layout" / "final.def", "")])
            elif args.level in ("flat", "flat-levels"):
                # the cells of both levels, the partition's view left out
                libs = {}
                for run in (plane_run, part_run):
                    for lib in signoff_libs(run, corner):
                        if "xbar_part" not in Path(lib).name:
                            libs.setdefault(Path(lib).name, lib)
                defs = [(plane_run / "layout" / "final.def", "")]
                defs += [(part_run / "layout" / "final.def", copy) for copy in COPIES]
                if args.level == "flat":
                    merged = Path(args.merged).absolute()
                    netlists = [merged / "xbar_plane.v"]
                    spefs = [(merged / "xbar_plane.spef", "")]
                else:
                    netlists = [part_run / "layout" / "final.v", plane_run / "layout" / "final.v"]
                    spefs = [(plane_run / "parasitics" / f"{corner}.spef", "")]
                    spefs += [(part_run / "parasitics" / f"{corner}.spef", copy) for copy in COPIES]
                settings = dict(libs=list(libs.values()), netlists=netlists, top="xbar_plane", spefs=spefs,
                                sdcs=[FLAT_SDCS[mode]], sram_derates=True, copies=COPIES, defs=defs)
            else:
                if mode != "func":
                    continue
                settings = dict(libs=[Path(lib).absolute() for lib in args.libs],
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


def write_settings(session, kind, matches, transitions, path):
    reads = session.reads if kind == "bound" else nominal_reads(session.reads)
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
        f"set transitions [list {tcl_list(transitions)}]",
    ]
    path.write_text("\n".join(lines) + "\n")
    return reads


def run_sta(session, kind, matches, transitions, out, timeout):
    settings = out / f"{session.name}.{kind}.tcl"
    log = out / f"{session.name}.{kind}.log"
    reads = write_settings(session, kind, matches, transitions, settings)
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
        self.slews = {}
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
                elif kind == "xtalk-slew":
                    name, pin, *figures = fields[1:]
                    drivers = self.slews.setdefault(name, [])
                    if pin != "-":
                        rise, fall = figures
                        drivers.append((pin, float(rise), float(fall)))
                    elif figures not in (["missing"], ["undriven"]):
                        raise ValueError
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


# transitions

def listed_nets(run, rows):
    """The nets that paths.txt shows for each of the first three paths of a group, most coupling first."""
    listed = {}
    for (group, side), ends in run.ends.items():
        for end in ends:
            if end["rank"] > 3:
                continue
            nets = [(rows[name]["coupling"], kind, name) for kind, name in
                    run.path_nets.get((group, side, end["rank"]), []) if name in rows]
            listed[(group, side, end["rank"])] = sorted(nets, reverse=True)[:6]
    return listed


def listed_names(run, rows):
    return sorted({name for nets in listed_nets(run, rows).values() for _, _, name in nets})


def largest_aggressor(row):
    if not row["neighbours"]:
        return None
    return max(row["neighbours"].items(), key=lambda item: item[1])


def slew_text(value):
    return f"{value:.1f} ps" if value is not None else "not read"


def transition_text(row):
    text = f"transition {slew_text(row['victim'])}"
    if row["aggressor"] is None:
        return text + ", no aggressor"
    text += f" against {row['aggressor']} {slew_text(row['aggressor_slew'])}"
    if row["ratio"] is not None:
        text += f", ratio {row['ratio']:.2f}"
        if row["ratio"] > FAST_AGGRESSOR:
            text += " FASTER"
    return text


def compare_transitions(run, aggressors):
    """The victim's slower edge against its largest aggressor's faster edge, both late, at the drivers."""
    rows = {}
    alone = []
    unread = []
    faster = []
    for name, aggressor in sorted(aggressors.items()):
        drivers = run.slews.get(name) or []
        victim = max((max(rise, fall) for _, rise, fall in drivers), default=None)
        row = dict(victim=victim, aggressor=None, coupling=None, aggressor_slew=None, ratio=None)
        rows[name] = row
        if aggressor is None:
            alone.append(name)
            continue
        row["aggressor"], row["coupling"] = aggressor
        drivers = run.slews.get(aggressor[0]) or []
        row["aggressor_slew"] = min((min(rise, fall) for _, rise, fall in drivers), default=None)
        if victim is None or row["aggressor_slew"] is None:
            unread.append(name)
            continue
        row["ratio"] = victim / row["aggressor_slew"] if row["aggressor_slew"] > 0 else float("inf")
        if row["ratio"] > FAST_AGGRESSOR:
            faster.append(name)
    read = [name for name in rows if rows[name]["ratio"] is not None]
    worst = max(read, key=lambda name: rows[name]["ratio"], default=None)
    notes = []
    faults = []
    for name in unread:
        row = rows[name]
        missing = [label for label, value in ((name, row["victim"]), (row["aggressor"], row["aggressor_slew"]))
                   if value is None]
        notes.append(f"{run.label()}: transition: {name} against {row['aggressor']} not read "
                     f"(no driver transition of {' '.join(missing)})")
    for name in faster:
        row = rows[name]
        notes.append(f"{run.label()}: transition: {name} {row['victim']:.1f} ps, its largest aggressor "
                     f"{row['aggressor']} {row['aggressor_slew']:.1f} ps is {row['ratio']:.1f} times faster")
    if not read:
        faults.append(f"{run.label()}: transition: none of {len(rows)} listed nets has both transitions read")
    summary = dict(nets=len(rows), alone=len(alone), unread=len(unread), faster=len(faster), worst=worst,
                   notes=notes)
    return rows, summary, faults


# layers of the routed nets

def def_layers(path, wanted):
    """Routed length per layer in um of the wanted nets, or None where the DEF can't be read."""
    lengths = {}
    units = 1.0
    in_nets = False
    current = None
    layer = None
    point = None
    try:
        handle = open(path, errors="replace")
    except OSError:
        return None
    with handle:
        for line in handle:
            tokens = line.split()
            if not tokens:
                continue
            if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(tokens[3])
            if tokens[0] == "NETS":
                in_nets = True
                continue
            if tokens[:2] == ["END", "NETS"]:
                break
            if not in_nets:
                continue
            if tokens[0] == "-":
                name = bare(tokens[1])
                current = name if name in wanted else None
                layer = None
                if current is not None:
                    lengths[current] = {}
                continue
            if current is None:
                continue
            at = 0
            while at < len(tokens):
                token = tokens[at]
                if token in ("ROUTED", "NEW", "FIXED", "COVER") and at + 1 < len(tokens):
                    layer = tokens[at + 1]
                    point = None
                    at += 2
                elif token == "(" and layer is not None and ")" in tokens[at:]:
                    close = tokens.index(")", at)
                    values = tokens[at + 1:close]
                    if len(values) >= 2 and (point is not None or "*" not in values[:2]):
                        x = point[0] if values[0] == "*" else float(values[0])
                        y = point[1] if values[1] == "*" else float(values[1])
                        if point is not None:
                            step = abs(x - point[0]) + abs(y - point[1])
                            lengths[current][layer] = lengths[current].get(layer, 0.0) + step / units
                        point = (x, y)
                    at = close + 1
                elif token in ("RECT", "VIRTUAL") and ")" in tokens[at:]:
                    at = tokens.index(")", at) + 1
                elif token == ";":
                    current = None
                    break
                else:
                    at += 1
    return lengths


# known misses

def known_misses(path):
    lines = need(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["check", "item", "figure", "cause"]:
        raise CannotRun(f"{path}: the header is not check, item, figure, cause")
    entries = {}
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
        if check == CHECK:
            entries[item] = (figure, cause)
    return entries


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["part", "plane", "flat", "flat-levels", "case"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--part-run")
    parser.add_argument("--plane-run")
    parser.add_argument("--merged", help="folder with xbar_plane.v and xbar_plane.spef of the merged layout")
    parser.add_argument("--netlist")
    parser.add_argument("--top")
    parser.add_argument("--spef")
    parser.add_argument("--sdc")
    parser.add_argument("--libs", nargs="*", default=[])
    parser.add_argument("--constraints", default=str(ROOT),
                        help="folder that the constraints and the files they source are read from")
    parser.add_argument("--reads", help="a file of read_spef arguments, one read a line, in place of the bound's")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=list(CORNERS))
    parser.add_argument("--known-misses", default=str(ROOT / "flow" / "known_misses.tsv"))
    parser.add_argument("--least-telling", type=int, default=20)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=7200.0)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if args.level in ("part", "plane", "flat", "flat-levels") and not (args.part_run and args.plane_run):
        raise CannotRun("--part-run and --plane-run are needed")
    if args.level == "flat" and not args.merged:
        raise CannotRun("--merged is needed")
    if args.level == "case" and not all((args.netlist, args.top, args.spef, args.sdc, args.libs)):
        raise CannotRun("a case needs --netlist, --top, --spef, --sdc and --libs")

    misses = known_misses(args.known_misses)
    print(f"{CHECK}: {len(misses)} known misses in {args.known_misses}")
    for item, (figure, cause) in sorted(misses.items()):
        print(f"  {item}\t{figure:g} ps\t{cause}")

    sessions = level_sessions(args)
    for session in sessions:
        for path in [*session.libs, *session.netlists, *(entry[-1] for entry in session.reads)]:
            need(path if Path(path).is_absolute() else ROOT / path)
        for path in session.sdcs:
            need(session.root / path)

    # bound sessions
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        bounds = list(pool.map(lambda session: run_sta(session, "bound", [], [], out, args.timeout), sessions))

    # the input proof of the bound, and the largest aggressor of every listed net
    keys = {}
    parsed = {}
    load_parasitics(bounds, keys, parsed)
    proofs = {}
    faults = [fault for run in bounds for fault in run.faults]
    aggressors = {}
    for run in bounds:
        rows, summary, proof_faults = prove(run, parsed, keys, args.least_telling)
        proofs[(run.session.name, run.kind)] = (rows, summary)
        faults += proof_faults
        aggressors[run.session.name] = {name: largest_aggressor(rows[name]) for name in listed_names(run, rows)}

    # nominal sessions through the bound's worst paths, with the transitions of the listed nets
    def nominal(bound):
        matches = []
        for (group, side), ends in sorted(bound.ends.items()):
            for end in ends:
                matches += [side, end["start"], end["end"]]
        names = set()
        for name, aggressor in aggressors[bound.session.name].items():
            names.add(name)
            if aggressor:
                names.add(aggressor[0])
        return run_sta(bound.session, "nominal", matches, sorted(names), out, args.timeout)

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        nominals = list(pool.map(nominal, bounds))
    pairs = list(zip(bounds, nominals))
    runs = [run for pair in pairs for run in pair]
    faults += [fault for run in nominals for fault in run.faults]

    # The nominal figures only show what the bound costs, so a nominal reading that differs from
    # its SPEF is noted, and the cost of that session is then approximate.
    load_parasitics(nominals, keys, parsed)
    notes = []
    for run in nominals:
        rows, summary, proof_faults = prove(run, parsed, keys, args.least_telling)
        proofs[(run.session.name, run.kind)] = (rows, summary)
        notes += [fault.replace(": proof: ", ": nominal reading: ", 1) for fault in proof_faults]

    # transitions of the listed nets against their largest aggressors
    transitions = {}
    for bound, plain in pairs:
        rows, summary, transition_faults = compare_transitions(plain, aggressors[bound.session.name])
        transitions[bound.session.name] = (rows, summary)
        notes += summary["notes"]
        faults += transition_faults

    # slack under the bound, against the known misses
    table = []
    used = set()
    for bound, nominal in pairs:
        session = bound.session
        for group in session.groups():
            for side in session.sides:
                slack = bound.worst.get((group, side))
                plain = nominal.worst.get((group, side))
                item = "/".join([session.level, session.mode, session.corner, side]
                                + ([group] if group != "all" else []))
                status = "ok"
                if slack is None:
                    status = "not timed"
                elif slack < 0:
                    if item in misses and slack >= misses[item][0]:
                        status = "known miss"
                        used.add(item)
                    else:
                        status = "MISS"
                        faults.append(f"{item}: setup slack {slack:.1f} ps under the bound" if side == "setup"
                                      else f"{item}: hold slack {slack:.1f} ps under the bound")
                table.append((session, group, side, slack, plain, status))
    for item in sorted(set(misses) - used):
        print(f"note: known miss {item} is not needed by this run")

    # paths and the nets that carry most coupling
    paths = [f"rank {'bound':>9} {'nominal':>9} {'loss':>7} {'clock':>7} {'data':>7} {'margin':>7}  "
             "start -> end, in ps; the loss split into clocks, data path and check margin",
             "each net's transition is its slower edge, against the faster edge of its largest aggressor, "
             "both late at the drivers in the nominal session", ""]
    for bound, nominal in pairs:
        session = bound.session
        rows = proofs[(session.name, "bound")][0]
        listed = listed_nets(bound, rows)
        slews = transitions[session.name][0]
        layers = {}
        scopes = session.defs
        for def_file, path in scopes:
            names = {name[len(path) + 1:] if path else name for name in rows
                     if (not path or name.startswith(path + "/"))}
            if path == "":
                names = {name for name in names if not any(name.startswith(copy + "/") for copy in session.copies)}
            found = def_layers(def_file, names) if names else {}
            if found is None:
                continue
            for name, lengths in found.items():
                layers[f"{path}/{name}" if path else name] = lengths
        for (group, side), ends in sorted(bound.ends.items()):
            paths.append(f"{session.level} {session.mode} {session.corner} {group} {side}")
            losses = []
            for end in ends:
                match = nominal.matches.get((side, end["start"], end["end"]))
                if match and end["serial"] in bound.reports and match["serial"] in nominal.reports:
                    loss, clock, data, margin = parts_of_loss(end, match, bound.reports[end["serial"]],
                                                              nominal.reports[match["serial"]])
                    losses.append((loss, clock))
                    figures = (f"{end['slack']:9.1f} {match['slack']:9.1f} {loss:7.1f} {clock:7.1f} "
                               f"{data:7.1f} {margin:7.1f}")
                else:
                    figures = f"{end['slack']:9.1f} {'-':>9} {'-':>7} {'-':>7} {'-':>7} {'-':>7}"
                paths.append(f"  {end['rank']:2d} {figures}  {end['start']} -> {end['end']}")
                for coupling, kind, name in listed.get((group, side, end["rank"]), []):
                    row = rows[name]
                    neighbours = sorted(row["neighbours"].items(), key=lambda item: -item[1])[:3]
                    near = ", ".join(f"{other} {value:.2f}" for other, value in neighbours) or "no neighbour"
                    route = layers.get(name)
                    route = " ".join(f"{layer} {length:.1f}" for layer, length in sorted(route.items())) + " um" \
                        if route else "no routed layers read"
                    paths.append(f"       {kind:5s} {name}: ground {row['ground']:.2f} fF, coupling "
                                 f"{coupling:.2f} fF ({near}); {route}; {transition_text(slews[name])}")
            if losses:
                total = sum(loss for loss, _ in losses)
                clock = sum(part for _, part in losses)
                share = f"{100 * clock / total:.0f}%" if total > 0 else "-"
                paths.append(f"  loss over {len(losses)} paths {total:.1f} ps, "
                             f"of it the clock {clock:.1f} ps ({share})")

    # the record
    lines = [f"{'level':11s} {'mode':5s} {'pvt':3s} {'group':7s} {'side':5s} {'bound_ps':>9s} {'nominal_ps':>10s} "
             f"{'cost_ps':>8s}  status"]
    for session, group, side, slack, plain, status in table:
        bound_text = f"{slack:.1f}" if slack is not None else "-"
        plain_text = f"{plain:.1f}" if plain is not None else "-"
        cost = f"{plain - slack:.1f}" if slack is not None and plain is not None else "-"
        lines.append(f"{session.level:11s} {session.mode:5s} {session.corner:3s} {group:7s} {side:5s} "
                     f"{bound_text:>9s} {plain_text:>10s} {cost:>8s}  {status}")
    lines.append("")
    lines.append(f"{'proof':22s} {'nets':>5s} {'telling':>7s} {'bare':>5s} {'wrong':>5s} {'worst_fF':>9s} "
                 f"{'seconds':>8s}")
    for run in runs:
        summary = proofs[(run.session.name, run.kind)][1]
        lines.append(f"{run.session.name + ' ' + run.kind:22s} {summary['nets']:5d} {summary['telling']:7d} "
                     f"{summary['bare']:5d} {summary['disagreements']:5d} {summary['worst']:9.4f} "
                     f"{run.seconds:8.0f}")
    lines.append("")
    lines.append(f"{'transitions':22s} {'nets':>5s} {'alone':>5s} {'unread':>6s} {'faster':>6s} {'worst':>6s}  "
                 f"net against its largest aggressor")
    for bound in bounds:
        rows, summary = transitions[bound.session.name]
        worst = summary["worst"]
        if worst is None:
            ratio, names = "-", "-"
        else:
            ratio, names = f"{rows[worst]['ratio']:.2f}", f"{worst} against {rows[worst]['aggressor']}"
        lines.append(f"{bound.session.name + ' nominal':22s} {summary['nets']:5d} {summary['alone']:5d} "
                     f"{summary['unread']:6d} {summary['faster']:6d} {ratio:>6s}  {names}")
    lines.append("")
    for note in notes:
        lines.append(f"note {note}")
    for fault in faults:
        lines.append(f"FAIL {fault}")
    verdict = "FAIL" if faults else "PASS"
    count = f", {len(faults)} fault{'s' if len(faults) > 1 else ''}" if faults else ""
    lines.append(f"{CHECK} {args.level}: {verdict}{count}")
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
