# Top stream with hardened partitions
import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--block", action="append", default=[], metavar="NAME=GDS")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the DEF with the LEFs and the kit's layer map
# LEF paths are made whole, because the reader takes a relative one from the DEF's folder and otherwise
# draws an unknown macro as an empty box of no size, which misplaces every mirrored partition.
print(f"gds merge: reading {args.def_file}")
config = db.LEFDEFReaderConfiguration()
config.map_file = args.map
config.read_lef_with_def = False
config.lef_files = [os.path.abspath(path) for path in args.lef]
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

# Compare two cells by their own merged shapes on the kit's layers and by their instances
# The kit's macro streams repeat some library cells, so a stream may hold the same shape twice, and their
# copies of a cell differ only in the boundary marker, which is left out of the comparison.
kit_layers = set()
with open(args.map) as channel:
    for line in channel:
        words = line.split()
        if len(words) >= 4 and words[0] != "DIEAREA" and words[2].isdigit() and words[3].isdigit():
            kit_layers.add((int(words[2]), int(words[3])))


def same_cell(layout_a, cell_a, layout_b, cell_b):
    for layer, datatype in kit_layers:
        info = db.LayerInfo(layer, datatype)
        index_a = layout_a.find_layer(info)
        index_b = layout_b.find_layer(info)
        region_a = db.Region() if index_a is None else db.Region(cell_a.shapes(index_a))
        region_b = db.Region() if index_b is None else db.Region(cell_b.shapes(index_b))
        if not (region_a ^ region_b).is_empty():
            return False

    def instances(layout, cell):
        return sorted({(layout.cell(item.cell_index).name, str(item.dcplx_trans), item.na, item.nb)
                       for item in cell.each_inst()})
    return instances(layout_a, cell_a) == instances(layout_b, cell_b)


# Fill each partition from its own stream
# The partition's stream holds its own copies of the kit's cells and of vias that the top also uses. Those
# are checked equal to the top's, then the top's are kept, so that no shape is drawn twice. The abstract's
# empty cell is set aside first, so that the stream's partition cell is read in whole.
for block in args.block:
    name, gds = block.split("=", 1)
    print(f"gds merge: reading {gds} for {name}")
    abstract = layout.cell(name)
    if abstract is None:
        sys.exit(f"gds merge: no cell {name} in {args.def_file}")
    abstract.name = f"{name}_abstract"
    stream = db.Layout()
    stream.read(gds)
    if stream.dbu != layout.dbu:
        sys.exit(f"gds merge: {gds} has a database unit of {stream.dbu}, the top {layout.dbu}")
    for cell in stream.each_cell():
        ours = layout.cell(cell.name)
        if ours is None or cell.name == name:
            continue
        if not same_cell(stream, cell, layout, ours):
            sys.exit(f"gds merge: cell {cell.name} of {gds} differs from the top's")
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(gds, merge)
    filled = layout.cell(name)
    if filled is None or filled.is_empty():
        sys.exit(f"gds merge: {gds} has no cell {name}")
    placed = 0
    for instance in list(top.each_inst()):
        if instance.cell_index == abstract.cell_index():
            instance.cell_index = filled.cell_index()
            placed += 1
    abstract.delete()
    print(f"gds merge: {placed} instances of {name}")

# Fail on a partition outside the die or on another
# The reader places an instance by the abstract's size, so a partition that no LEF gave lands off its place.
with open(args.def_file) as channel:
    header = channel.read(100000)
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
corners = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", header).groups()
die = db.DBox(*[int(value) / units for value in corners])
blocks = [name.split("=", 1)[0] for name in args.block]
boxes = [instance.dbbox() for instance in top.each_inst() if layout.cell(instance.cell_index).name in blocks]
for index, box in enumerate(boxes):
    if not die.contains(box.p1) or not die.contains(box.p2):
        sys.exit(f"gds merge: a partition lies at {box}, outside the die {die}")
    for other in boxes[index + 1:]:
        if box.overlaps(other):
            sys.exit(f"gds merge: partitions at {box} and {other} overlap")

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
