import argparse
import re
import sys

parser = argparse.ArgumentParser(description="checks a written hand-off SDC against its source and the netlist's ports")
parser.add_argument("--sdc", required=True, help="the written SDC")
parser.add_argument("--source", required=True, help="the committed SDC of the same mode")
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
arguments = parser.parse_args()


def cannot_run(reason):
    print(f"FAIL cannot run: {reason}")
    print(f"{arguments.sdc}: FAIL, could not run")
    sys.exit(2)


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except (OSError, UnicodeDecodeError) as error:
        cannot_run(f"cannot read {path}: {error}")


def commands(path):
    text = read_text(path).replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def ports_of(command):
    names = []
    for group in re.findall(r"get_ports\s+(?:\{([^}]*)\}|(\S+?)\])", command):
        names += (group[0] or group[1]).split()
    return names


# ports of the top module, bit by bit
text = read_text(arguments.netlist)
module = re.search(r"^module\s+" + re.escape(arguments.top) + r"\b(.*?)^endmodule", text, re.M | re.S)
if not module:
    cannot_run(f"{arguments.netlist} has no module {arguments.top}")
ports = {"input": [], "output": []}
for direction, low, high, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", module.group(1), re.M):
    for name in (name.strip() for name in names.split(",")):
        if low:
            first, last = sorted((int(low), int(high)))
            ports[direction] += [f"{name}[{bit}]" for bit in range(first, last + 1)]
        else:
            ports[direction].append(name)

written = commands(arguments.sdc)
source = commands(arguments.source)
faults = []

# nothing that needs the sign-off SDC procedures or another file
for command in written:
    if re.match(r"source\b", command):
        faults.append(f"sources a file: {command[:80]}")
    if re.search(r"\b(at_mean_arrival|mean_clock_arrival)\b", command):
        faults.append(f"calls the sign-off procedures: {command[:80]}")

# a driving cell tied to one corner's library is found at no other
for command in written:
    if command.startswith("set_driving_cell") and "-library" in command.split():
        faults.append(f"names a library: {command[:80]}")
        break

# clocks and their uncertainties
clocks = re.findall(r"create_clock\s+-name\s+(\S+)", " ".join(source))
clock_ports = set()
for clock in clocks:
    created = [command for command in written if re.match(r"create_clock\s+-name\s+" + re.escape(clock) + r"\s", command)]
    if not created:
        faults.append(f"no clock {clock}")
    for command in created:
        clock_ports.update(ports_of(command))
    for side in ("setup", "hold"):
        if not any(re.match(r"set_clock_uncertainty\s+-" + side + r"\s+\S+\s+" + re.escape(clock) + r"\b", command) for command in written):
            faults.append(f"no {side} uncertainty on {clock}")

# the mode's case analysis, as the source sets it
held = set()
for command in source:
    found = re.match(r"set_case_analysis\s+(\S+)\s+\[get_ports\s+(\S+)\]", command)
    if found:
        value, port = found.groups()
        held.add(port)
        if not any(re.match(r"set_case_analysis\s+" + value + r"\s+\[get_ports\s+\{?" + re.escape(port) + r"\}?\]", command) for command in written):
            faults.append(f"no case analysis {value} on {port}")

# derates, everywhere and on the typical-only macros
for side in ("early", "late"):
    if not any(re.match(r"set_timing_derate\s+-" + side + r"\s+[\d.]+$", command) for command in written):
        faults.append(f"no {side} derate on the design")
for macro in set(re.findall(r"set_timing_derate.*get_lib_cells\s+\*/(\S+?)\]", " ".join(source))):
    for side in ("early", "late"):
        if not any("set_timing_derate" in command and f"-{side}" in command and macro in command for command in written):
            faults.append(f"no {side} derate on {macro}")

# exceptions of the source are all kept
for kind in ("set_max_delay", "set_false_path", "set_multicycle_path"):
    if any(command.startswith(kind) for command in source) and not any(command.startswith(kind) for command in written):
        faults.append(f"no {kind}")

# a delay for each port, early and late, against a register clock pin; a port that the
# mode holds constant may go without
for direction, command_name in (("input", "set_input_delay"), ("output", "set_output_delay")):
    sides = {}
    unreferenced = 0
    for command in written:
        if not command.startswith(command_name):
            continue
        if "-reference_pin" not in command:
            unreferenced += 1
        kinds = [side for side in ("min", "max") if f"-{side}" in command.split()] or ["min", "max"]
        for port in ports_of(command):
            sides.setdefault(port, set()).update(kinds)
    wanted = [port for port in ports[direction] if port not in clock_ports and port not in held]
    missing = [port for port in wanted if sides.get(port) != {"min", "max"}]
    if missing:
        faults.append(f"{len(missing)} of {len(wanted)} {direction}s without an early and a late delay, such as {missing[0]}")
    if unreferenced:
        faults.append(f"{unreferenced} {command_name} lines without a reference pin")
    print(f"{direction}s: {len(wanted)} with delays, {len(ports[direction]) - len(wanted)} clocks or held")

# drivers and loads, where the source sets them
if any(command.startswith("set_driving_cell") for command in source):
    driven = {port for command in written if command.startswith("set_driving_cell") for port in ports_of(command)}
    if set(ports["input"]) - driven:
        faults.append(f"{len(set(ports['input']) - driven)} inputs without a driving cell")
if any(command.startswith("set_load") for command in source):
    loaded = {port for command in written if command.startswith("set_load") for port in ports_of(command)}
    if set(ports["output"]) - loaded:
        faults.append(f"{len(set(ports['output']) - loaded)} outputs without a load")

print(f"clocks: {' '.join(clocks)}")
for fault in faults:
    print(f"FAIL {fault}")
print(f"{arguments.sdc}: {'FAIL' if faults else 'PASS'}")
sys.exit(1 if faults else 0)
