import hashlib
import subprocess
import sys
from pathlib import Path

folder = Path(sys.argv[1])
levels = ("xbar_part", "xbar_plane")
corners = {"slow": "SS", "typical": "TT", "fast": "FF"}


def describe(path):
    """view, corner and mode of one hand-off file"""
    name = path.name
    if path.parent.name == "constraints":
        if name.endswith("_budgets.sdc"):
            return "port budgets, as committed", "", "func shift"
        return "SDC as committed, needs the sign-off SDC procedures", "", "shift" if name.endswith("_shift.sdc") else "func"
    if name.endswith(".sdc"):
        return "SDC", "", name.rsplit("_", 1)[1][:-4]
    if name.endswith(".lib"):
        return "Liberty", corners[name.rsplit("_", 1)[1][:-4]], ""
    views = {
        ".gds": "GDS",
        ".def": "DEF",
        ".v": "netlist",
        ".spef": "SPEF",
        ".odb": "layout database with the partition copies",
        ".lef": "abstract LEF",
        ".rst": "budget record",
        ".toml": "budget figures",
        ".txt": "timing of the hand-off set",
    }
    return views.get(path.suffix, "other"), "", ""


commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
dirty = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout.strip()

rows = []
for path in sorted(folder.rglob("*")):
    relative = path.relative_to(folder)
    if not path.is_file() or relative.parts[0] == "logs" or relative.name == "MANIFEST":
        continue
    level = relative.parts[0] if relative.parts[0] in levels else "both"
    view, corner, mode = describe(path)
    digest = hashlib.sha256(path.read_bytes()).hexdigest()
    rows.append((str(relative), level, view, corner or "-", mode or "-", digest))

print("Ritzville-XBAR hand-off views")
print(f"commit {commit}" + (" (modified)" if dirty else ""))
print("logs/ holds the logs of the sessions that wrote the views and is not part of the hand-off.")
print()
widths = [max(len(row[column]) for row in rows + [("file", "level", "view", "corner", "mode", "sha256")]) for column in range(5)]
for row in [("file", "level", "view", "corner", "mode", "sha256")] + rows:
    print("  ".join(value.ljust(width) for value, width in zip(row, widths)) + "  " + row[5])
