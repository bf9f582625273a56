import re
import sys

# The partition abstract draws its obstructions 0.023 um past the outline.
# On the pin layers every wire that meets a pin on the south edge then
# shorts with them at the router. The top routes against a copy whose pin
# layers are cut back to the outline. The other layers keep the margin,
# because the partition's rails reach 0.036 um past its edge.
source, target, *layers = sys.argv[1:]
text = open(source).read()
width, height = map(float, re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M).groups())
start = text.index("\n  OBS")


def clip(match):
    x0, y0, x1, y1 = map(float, match.group(2, 3, 4, 5))
    box = (max(x0, 0.0), max(y0, 0.0), min(x1, width), min(y1, height))
    return match.group(1) + "RECT " + " ".join(f"{value:.3f}" for value in box) + " ;"


lines = []
layer = None
for line in text[start:].split("\n"):
    found = re.match(r"\s*LAYER\s+(\S+)", line)
    if found:
        layer = found.group(1)
    elif layer in layers:
        line = re.sub(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", clip, line)
    lines.append(line)
open(target, "w").write(text[:start] + "\n".join(lines))
