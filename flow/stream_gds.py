# Spume-MSD GDS stream

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--top", required=True)
parser.add_argument("output")
args = parser.parse_args()

# Read the routed design with the cells' own layouts
# The LEF files give the vias and the cell names, and the kit's GDS files give every cell's
# layout, so that no abstract view is streamed.
config = db.LEFDEFReaderConfiguration()
config.map_file = args.map
config.lef_files = args.lef
config.macro_layout_files = args.gds
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
print(f"Reading {args.def_file}")
layout.read(args.def_file, options)

# Check that every placed cell has a drawn layout
top = layout.cell(args.top)
if top is None:
    sys.exit(f"no top cell {args.top} in {args.def_file}")
drawn = set()
for path in args.gds:
    library = db.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
missing = set()
for index in top.each_child_cell():
    name = layout.cell(index).name
    if name.startswith(("sg13g2_", "RM_IHPSG13")) and name not in drawn:
        missing.add(name)
if missing:
    sys.exit(f"cells without a drawn layout: {', '.join(sorted(missing))}")

# Write
save = db.SaveLayoutOptions()
save.format = "GDS2"
layout.write(args.output, save)
print(f"Wrote {args.output} with {sum(1 for _ in top.each_inst())} instances in {args.top}")
