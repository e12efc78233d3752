# Layout stream from DEF and the kit's GDS
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the DEF with the LEFs and the kit's layer map
# LEF paths are given whole, so the vias don't depend on where the DEF lies.
print(f"gds merge: reading {args.def_file}")
config = db.LEFDEFReaderConfiguration()
config.map_file = args.map
config.read_lef_with_def = False
config.lef_files = args.lef
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False
options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds merge: no cell {args.top} in {args.def_file}")

# Empty the cells that the LEFs drew, keeping the DEF's own vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Fill them from the kit's GDS
for gds in args.gds:
    print(f"gds merge: reading {gds}")
    layout.read(gds)

# Fail on a placed cell that no GDS drew
# Only the top's own children are judged, since the SRAMs hold empty marker cells of their own.
empty = [cell.name for cell in layout.each_cell()
         if top.cell_index() in list(cell.each_parent_cell())
         and not cell.name.startswith("VIA_") and cell.is_empty() and cell.child_cells() == 0]
if empty:
    sys.exit(f"gds merge: no layout for {len(empty)} cells, first {sorted(empty)[0]}")

# Drop the GDS files' other top cells and write the stream
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(args.out)
print(f"gds merge: wrote {args.out} with {top.child_cells()} child cells")
