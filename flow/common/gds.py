import argparse
import fnmatch

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--empty", nargs="*", default=[])
parser.add_argument("--out", required=True)
args = parser.parse_args()

# layers and DEF options of the platform, with the LEF files named in full, since the
# technology file's own LEF paths count from the DEF's folder
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# cells lose their abstracts and take their drawn layout from the cell libraries; vias stay
kept = {top.cell_index()}
for cell in layout.each_cell():
    if cell.cell_index() in kept:
        continue
    if cell.name.upper().startswith("VIA") or cell.name.startswith("via"):
        kept.add(cell.cell_index())
        continue
    cell.clear()
for path in args.gds:
    layout.read(path)

# only what the top cell uses goes into the stream
stream = db.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(top.name)
stream_top.copy_tree(top)

# a cell without a drawn layout is an error unless it is a black box by name
missing = []
for cell in stream.each_cell():
    if cell.cell_index() == stream_top.cell_index() or not cell.is_empty():
        continue
    if any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.empty):
        print(f"black box: {cell.name}")
    else:
        missing.append(cell.name)
if missing:
    raise SystemExit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

# no time stamps, so that the same layout gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
stream.write(args.out, save)
print(f"wrote {args.out}: {sum(1 for _ in stream.each_cell())} cells")
