import re
import sys
from collections import Counter

import odb


def cannot_run(reason):
    print(f"FAIL cannot run: {reason}")
    print("abstract check: FAIL, could not run")
    sys.exit(2)


if len(sys.argv) not in (4, 5):
    cannot_run("arguments are TECH_LEF ABSTRACT_LEF REPORT [DEF]")
tech_lef, lef, report, *rest = sys.argv[1:]
def_file = rest[0] if rest else None

# The LEF reader aborts the whole program on a file it cannot open, so each input is tried first.
for path in [tech_lef, lef] + rest:
    try:
        with open(path):
            pass
    except OSError as error:
        cannot_run(f"cannot read {path}: {error}")

closed = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7"]
supply_layers = ["M8", "M9"]

db = odb.dbDatabase.create()
odb.read_lef(db, tech_lef)
library = odb.read_lef(db, lef)
masters = list(library.getMasters()) if library else []
faults = []
lines = []
if len(masters) != 1:
    faults.append(f"{len(masters)} macros read, one wanted")
    masters = masters[:1]

for master in masters:
    dbu = db.getTech().getDbUnitsPerMicron()
    width, height = master.getWidth(), master.getHeight()
    lines.append(f"macro {master.getName()}, class {master.getType()}, {width / dbu:.3f} x {height / dbu:.3f} um")

    # pins and their shapes by layer
    signal = 0
    supply = {}
    for term in master.getMTerms():
        shapes = Counter()
        for pin in term.getMPins():
            for box in pin.getGeometry():
                shapes[box.getTechLayer().getName()] += 1
        if not shapes:
            faults.append(f"pin {term.getName()} has no shape")
        if term.getSigType() in ("POWER", "GROUND"):
            supply[term.getName()] = shapes
        else:
            signal += 1
    lines.append(f"pins: {signal} signal, {len(supply)} supply")
    for name in sorted(supply):
        lines.append(f"  {name}: " + ", ".join(f"{layer} {count}" for layer, count in sorted(supply[name].items())))
    for name in ("VDD", "VSS"):
        for layer in supply_layers:
            if not supply.get(name, {}).get(layer):
                faults.append(f"{name} has no port on {layer}")

    # obstructions by layer; the closed layers must each cover the outline
    count = Counter()
    whole = set()
    for box in master.getObstructions():
        layer = box.getTechLayer().getName()
        count[layer] += 1
        if box.xMin() <= 0 and box.yMin() <= 0 and box.xMax() >= width and box.yMax() >= height:
            whole.add(layer)
    lines.append(f"obstructions: {sum(count.values())} rectangles on {len(count)} layers")
    lines.append("  " + ", ".join(f"{layer} {number}" for layer, number in count.items()))
    for layer in closed:
        if layer not in whole:
            faults.append(f"{layer} is not closed over the outline")
    for layer in supply_layers:
        if count[layer]:
            faults.append(f"{count[layer]} obstructions on {layer}")

    # every pin of the layout is in the abstract
    if def_file:
        try:
            with open(def_file) as stream:
                found = re.search(r"^PINS\s+(\d+)\s*;", stream.read(), re.M)
        except (OSError, UnicodeDecodeError) as error:
            cannot_run(f"cannot read {def_file}: {error}")
        if not found:
            faults.append(f"{def_file} has no PINS section")
        elif int(found.group(1)) != signal + len(supply):
            faults.append(f"{found.group(1)} pins in the layout, {signal + len(supply)} in the abstract")

lines += [f"FAIL {fault}" for fault in faults]
lines.append(f"abstract {lef}: " + ("FAIL" if faults else "PASS"))
print("\n".join(lines))
try:
    with open(report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
except OSError as error:
    cannot_run(f"cannot write {report}: {error}")
sys.exit(1 if faults else 0)
