#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path


SRAM_COLLISION = "written and read on one edge"


class CannotRun(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise CannotRun(f"cannot read {path}: {error}")


def some(names, count=3):
    names = list(names)
    shown = ", ".join(names[:count])
    return shown if len(names) <= count else f"{shown} and {len(names) - count} more"


# chain reports of the layout flow
def read_report(path):
    chains = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip():
            continue
        head = re.fullmatch(r'chain (\d+) (\S+) -> (\S+?):? (\d+) flops', line.strip())
        if head:
            chains.append({"index": int(head[1]), "scan_in": head[2], "scan_out": head[3],
                           "length": int(head[4]), "own": int(head[4]), "members": []})
        elif line.startswith(" ") and chains:
            chains[-1]["members"].append(re.sub(r'\\(.)', r'\1', line.strip()))
        else:
            raise CannotRun(f"{path}:{number}: not a line of a chain report: {line.strip()}")
    if not chains:
        raise CannotRun(f"{path} lists no chain")
    for chain in chains:
        if len(chain["members"]) != chain["length"]:
            raise CannotRun(f"{path}: chain {chain['index']} counts {chain['length']} flops "
                            f"but lists {len(chain['members'])}")
    return chains


# a block's chains that the top's chains pass through, in the order of its instances
def add_segments(chains, report, instances):
    for segment in read_report(report):
        chain = next((chain for chain in chains if chain["index"] == segment["index"]), None)
        if chain is None:
            raise CannotRun(f"{report}: chain {segment['index']} has no chain of the top to join")
        if chain["scan_out"] != f"{instances[0]}/{segment['scan_in']}":
            raise CannotRun(f"chain {chain['index']} of the top ends at {chain['scan_out']}, "
                            f"not at {instances[0]}/{segment['scan_in']}")
        for instance in instances:
            chain["length"] += segment["length"]
            chain["members"] += [f"{instance}.{name}" for name in segment["members"]]
        chain["scan_out"] = segment["scan_out"]
    for chain in chains:
        if "/" in chain["scan_out"]:
            raise CannotRun(f"chain {chain['index']} of the top ends at {chain['scan_out']}, "
                            "and no block report continues it")


def strip_comments(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    return re.sub(r'//[^\n]*', '', text)


def modules_in(text):
    return re.findall(r'^\s*module\s+\\?(\S+?)\s*[(;#]', text, flags=re.M)


def module_body(text, name):
    found = re.search(r'^\s*module\s+\\?' + re.escape(name) + r'\s*[(;#]', text, flags=re.M)
    if not found:
        return None
    end = text.find("endmodule", found.end())
    return text[found.start():end if end >= 0 else len(text)]


def declarations(body):
    ports = []
    for direction, bits, names in re.findall(
            r'^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[\s*-?\d+\s*:\s*-?\d+\s*\])?\s*([^;]+);',
            body, flags=re.M):
        for name in names.split(","):
            ports.append((direction, bits.replace(" ", ""), name.strip()))
    return ports


def instantiated(text):
    return set(re.findall(r'^[ \t]*([A-Za-z_]\w*)[ \t]+(?:\\\S+|[A-Za-z_]\w*)\s*\(\s*\.', text, flags=re.M))


# the kit's models come in RVT only, so the other threshold's cells are thin wrappers of their twins
def wrappers(cell_texts, netlist_texts):
    defined = {}
    for text in cell_texts:
        clean = strip_comments(text)
        for name in modules_in(clean):
            defined[name] = clean
    for text in netlist_texts:
        for name in modules_in(strip_comments(text)):
            defined[name] = None
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
    used = set()
    for text in netlist_texts:
        used |= instantiated(strip_comments(text)) - keywords
    lines = ["`timescale 1ns/1ps"]
    missing = []
    for name in sorted(used - set(defined)):
        twin = re.sub(r'_ASAP7_75t_[LS]$', '_ASAP7_75t_R', name)
        if twin == name or twin not in defined or defined[twin] is None:
            missing.append(name)
            continue
        ports = declarations(module_body(defined[twin], twin))
        names = [port[2] for port in ports]
        lines.append(f"module {name} ({', '.join(names)});")
        for direction, bits, port in ports:
            lines.append(f"  {direction} {bits + ' ' if bits else ''}{port};")
        lines.append(f"  {twin} twin ({', '.join(f'.{port}({port})' for port in names)});")
        lines.append("endmodule")
    if missing:
        raise CannotRun(f"no model for {some(missing)}")
    return "\n".join(lines) + "\n"


def bus_bit(port):
    found = re.fullmatch(r'(\w+)\[(\d+)\]', port)
    return (found[1], int(found[2])) if found else (port, None)


def signal(port):
    name, bit = bus_bit(port)
    return f"p_{name}" + (f"[{bit}]" if bit is not None else "")


def stimulus(chain_count, longest):
    walk = 2 * longest + 16
    pattern = 2 * longest + 16
    tail = longest + 16
    rows = []
    for cycle in range(walk + pattern + tail):
        bits = []
        for chain in range(chain_count):
            if cycle == 0:
                bits.append(1)
            elif walk <= cycle < walk + pattern:
                bits.append(1 if (cycle - walk + chain) % 4 < 2 else 0)
            else:
                bits.append(0)
        rows.append(bits)
    return walk, rows


def testbench(top, ports, chains, clocks, enable, stimulus_file, cycles):
    names = {port[2] for port in ports}
    for needed in clocks + [enable] + [bus_bit(chain[key])[0] for chain in chains for key in ("scan_in", "scan_out")]:
        if needed not in names:
            raise CannotRun(f"{top} has no port {needed}")
    lines = ["`timescale 1ns/1ps", "module scan_tb;", "  logic clock = 0;"]
    for direction, bits, name in ports:
        if name in clocks:
            continue
        if direction == "input":
            lines.append(f"  logic {bits + ' ' if bits else ''}p_{name} = {'1' if name == enable else '0'};")
        else:
            lines.append(f"  wire {bits + ' ' if bits else ''}p_{name};")
    lines.append(f"  logic [{len(chains) - 1}:0] stimulus [0:{cycles - 1}];")
    lines.append("")
    connections = [f".{name}({'clock' if name in clocks else 'p_' + name})" for _, _, name in ports]
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("")
    lines.append("  always #5 clock = ~clock;")
    lines.append("")

    # drive and sample half a period ahead of each rising edge, where every net has settled
    outputs = ", ".join(signal(chain["scan_out"]) for chain in chains)
    lines.append("  initial begin")
    lines.append(f'    $readmemb("{stimulus_file}", stimulus);')
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append(f'      $display("shift %0d %b", cycle, {{{outputs}}});')
    for position, chain in enumerate(chains):
        lines.append(f"      {signal(chain['scan_in'])} = stimulus[cycle][{len(chains) - 1 - position}];")
    lines.append("      #10;")
    lines.append("    end")
    lines.append('    $display("shift done");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def instance_span(text, name):
    plain = re.escape(name)
    pattern = r'(\\' + plain + r'\s+|\b' + plain + r'\s*)\('
    found = re.search(r'^\s*[A-Za-z_]\w*\s+' + pattern, text, flags=re.M)
    if not found:
        return None
    end = text.find(";", found.end())
    return found.start(), end


def scan_input(text, span):
    found = re.search(r'\.SI\(\s*([^()]*?)\s*\)', text[span[0]:span[1]])
    if not found:
        raise CannotRun("flop has no SI pin")
    return found, span[0]


def set_scan_input(text, span, net):
    found, base = scan_input(text, span)
    return text[:base + found.start(1)] + net + text[base + found.end(1):]


# a bad copy of the netlist: one flop's scan input tied low, or one flop left out of its chain,
# in the middle of the chain's flops of the top netlist
def damage(netlist_texts, chain, mode):
    if chain["own"] < 2:
        raise CannotRun(f"chain {chain['index']} has fewer than two flops of its own")
    middle = (chain["own"] - 1) // 2
    flop = chain["members"][middle]
    for position, text in enumerate(netlist_texts):
        span = instance_span(text, flop)
        if span is None:
            continue
        if mode == "cut":
            return position, set_scan_input(text, span, "1'b0"), f"{flop} has its SI tied low"
        following = chain["members"][middle + 1]
        after = instance_span(text, following)
        if after is None:
            raise CannotRun(f"{following} is not in the same netlist file as {flop}")
        found, base = scan_input(text, span)
        return position, set_scan_input(text, after, found[1]), f"{flop} is left out of the chain"
    raise CannotRun(f"flop {flop} of chain {chain['index']} is in none of the netlists")


def prepare(options):
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("plan.json", "files.f", "scan_tb.sv", "stimulus.mem", "sim.log", "sim.status"):
        (out / stale).unlink(missing_ok=True)

    chains = read_report(options.chains)
    if options.segment:
        report, _, instances = options.segment.partition("=")
        add_segments(chains, report, [name for name in instances.split(",") if name])
    chains.sort(key=lambda chain: chain["index"])

    netlists = [read_text(path) for path in options.netlist]
    top_text = next((text for text in netlists if module_body(strip_comments(text), options.top)), None)
    if top_text is None:
        raise CannotRun(f"no netlist defines {options.top}")
    ports = declarations(module_body(strip_comments(top_text), options.top))
    if not ports:
        raise CannotRun(f"{options.top} declares no ports")

    files = [str(Path(path).resolve()) for path in options.netlist]
    damaged = None
    if options.cut is not None or options.bypass is not None:
        mode, index = ("cut", options.cut) if options.cut is not None else ("bypass", options.bypass)
        chain = next((chain for chain in chains if chain["index"] == index), None)
        if chain is None:
            raise CannotRun(f"there is no chain {index}")
        position, text, damaged = damage(netlists, chain, mode)
        copy = out / f"damaged_{Path(options.netlist[position]).name}"
        copy.write_text(text)
        files[position] = str(copy.resolve())
        print(f"chain {index}: {damaged}")

    cells = wrappers([read_text(path) for path in options.cells], netlists)
    (out / "lvt_cells.v").write_text(cells)

    walk, rows = stimulus(len(chains), max(chain["length"] for chain in chains))
    (out / "stimulus.mem").write_text("".join("".join(str(bit) for bit in row) + "\n" for row in rows))
    bench = testbench(options.top, ports, chains, options.clock, options.enable,
                      str((out / "stimulus.mem").resolve()), len(rows))
    (out / "scan_tb.sv").write_text(bench)

    files += [str(Path(path).resolve()) for path in options.cells]
    files += [str((out / "lvt_cells.v").resolve()), str((out / "scan_tb.sv").resolve())]
    (out / "files.f").write_text("\n".join(files) + "\n")

    plan = {"top": options.top, "walk": walk, "cycles": len(rows), "damaged": damaged,
            "chains": [{key: chain[key] for key in ("index", "scan_in", "scan_out", "length")}
                       for chain in chains]}
    (out / "plan.json").write_text(json.dumps(plan, indent=1) + "\n")
    print(f"{options.top}: {len(chains)} chains, {len(rows)} shift cycles, testbench in {out}")
    return 0


def expected_bit(rows, cycle, position):
    return rows[cycle][position] if cycle < len(rows) else 0


def judge(chain, position, samples, rows, walk):
    values = [sample[position] for sample in samples]
    edges = [cycle for cycle in range(min(walk, len(values)) - 1) if values[cycle] != values[cycle + 1]]
    length = edges[-1] if edges else None
    if length is not None and any(value not in "01" for value in values[length:length + 2]):
        length = None
    flipped = None
    mismatches = unknown = 0
    first = None
    if length is not None:
        flipped = values[length + 1] == "1"
        for cycle in range(length, len(values)):
            if values[cycle] not in "01":
                unknown += 1
            elif int(values[cycle]) != expected_bit(rows, cycle - length, position) ^ flipped:
                mismatches += 1
            else:
                continue
            first = cycle if first is None else first
    inverted = chain["length"] % 2 == 1
    problems = []
    if length is None:
        problems.append("no walking 1 at scan_out")
        changes = [cycle for cycle in range(1, len(values)) if values[cycle] != values[cycle - 1]]
        if values[-1] in "xz":
            problems.append("X at the end")
        elif changes:
            problems.append(f"steady at {values[-1]} from cycle {changes[-1]}")
        else:
            problems.append(f"steady at {values[-1]} throughout")
    else:
        if length != chain["length"]:
            problems.append(f"length differs from the report by {length - chain['length']:+d}")
        if flipped != inverted:
            problems.append("inversion differs from the report")
        if mismatches:
            problems.append(f"{mismatches} bits wrong")
        if unknown:
            problems.append(f"{unknown} bits X after the flush")
        if first is not None:
            problems.append(f"first at cycle {first}")
    shown_length = "none" if length is None else str(length)
    shown_flip = "unknown" if flipped is None else ("yes" if flipped else "no")
    compared = 0 if length is None else len(values) - length
    verdict = "FAIL" if problems else "PASS"
    line = (f"chain {chain['index']} {chain['scan_in']} -> {chain['scan_out']}: length {shown_length} "
            f"(report {chain['length']}), inverted {shown_flip} (report {'yes' if inverted else 'no'}), "
            f"{compared} bits compared, {verdict}")
    if problems:
        line += ": " + ", ".join(problems)
    return verdict == "PASS", line


def check(options):
    out = Path(options.out)
    plan = json.loads(read_text(out / "plan.json"))
    status_file = out / "sim.status"
    log = read_text(out / "sim.log")
    status = read_text(status_file).strip() if status_file.exists() else "missing"
    samples = {}
    done = False
    for line in log.splitlines():
        found = re.fullmatch(r'shift (\d+) ([01xzXZ]+)', line.strip())
        if found:
            samples[int(found[1])] = found[2].lower()
        elif line.strip() == "shift done":
            done = True
    width = len(plan["chains"])
    ordered = [samples.get(cycle) for cycle in range(plan["cycles"])]
    complete = done and all(sample is not None and len(sample) == width for sample in ordered)

    # the SRAM model reports a read and write of one word on one edge, which the shifted
    # state causes at random. Shift ignores what the SRAMs give, so these only count.
    errors = [line.strip() for line in log.splitlines() if re.search(r'\b(error|fatal)\b', line, flags=re.I)]
    collisions = [line for line in errors if SRAM_COLLISION in line]
    errors = [line for line in errors if SRAM_COLLISION not in line]
    if status != "0" or not complete or errors:
        for line in errors[:5]:
            print(f"  {line}")
        for chain in plan["chains"]:
            print(f"chain {chain['index']} {chain['scan_in']} -> {chain['scan_out']}: not judged, FAIL")
        finished = len([sample for sample in ordered if sample is not None])
        print(f"scan shift {plan['top']}: FAIL, the simulation did not finish cleanly "
              f"(exit {status}, {finished} of {plan['cycles']} cycles, {len(errors)} errors)")
        return 1

    rows = [[int(bit) for bit in line] for line in read_text(out / "stimulus.mem").split()]
    passed = 0
    for position, chain in enumerate(plan["chains"]):
        good, line = judge(chain, position, ordered, rows, plan["walk"])
        print(line)
        passed += good
    verdict = "PASS" if passed == width else "FAIL"
    note = f", {plan['damaged']}" if plan.get("damaged") else ""
    if collisions:
        note += f", {len(collisions)} SRAM read and write collisions ignored"
    print(f"scan shift {plan['top']}: {verdict}, {passed} of {width} chains pass{note}")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of a stitched netlist")
    steps = parser.add_subparsers(dest="step", required=True)

    setup = steps.add_parser("prepare", help="write the testbench, stimulus and file list")
    setup.add_argument("--out", required=True, help="build folder of the run")
    setup.add_argument("--top", required=True)
    setup.add_argument("--netlist", nargs="+", required=True, help="netlists and macro models")
    setup.add_argument("--cells", nargs="+", required=True, help="cell models")
    setup.add_argument("--chains", required=True, help="chain report of the layout")
    setup.add_argument("--segment", metavar="REPORT=INSTANCE,...",
                       help="chain report of a block whose chains continue the top's, and its instances in chain order")
    setup.add_argument("--clock", action="append", required=True, help="a clock port, all driven alike")
    setup.add_argument("--enable", default="scan_en")
    setup.add_argument("--cut", type=int, metavar="CHAIN", help="tie the SI of the middle flop of CHAIN low")
    setup.add_argument("--bypass", type=int, metavar="CHAIN", help="leave the middle flop of CHAIN out")

    verdict = steps.add_parser("check", help="judge the simulator's output")
    verdict.add_argument("--out", required=True)

    options = parser.parse_args()
    try:
        return prepare(options) if options.step == "prepare" else check(options)
    except CannotRun as error:
        print(f"scan shift: FAIL, cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
