# Stream a routed DEF with the layouts of its cells

# Run as klayout -zz -r gds_merge.py -rd def_file=... -rd gds_file=...
#   -rd lefs="A.lef B.lef" -rd cell_gds="A.gds B.gds" [-rd empty_cells=REGEX]
#   [-rd block_gds="NAME=FILE ..."]
# The cells stay instances of their own layouts, as the kit draws them.
import os
import re
import sys

import pya

flow_home = os.environ["FLOW_HOME"]
tech_file = os.path.join(flow_home, "platforms", "asap7", "KLayout", "asap7.lyt")


def argument(name, default=None):
    value = globals().get(name, default)
    if value is None:
        sys.exit(f"gds merge: no -rd {name}")
    return value


def fail(message):
    print(f"gds merge: {message}")
    sys.exit(1)


def_file = argument("def_file")
gds_file = argument("gds_file")
lef_files = argument("lefs").split()
cell_gds = argument("cell_gds").split()
empty_cells = re.compile(argument("empty_cells", "^$"))
block_gds = dict(item.split("=", 1) for item in argument("block_gds", "").split())
for path in [def_file, *lef_files, *cell_gds, *block_gds.values()]:
    if not os.path.isfile(path):
        fail(f"no file {path}")

# Read the DEF by the platform's layer map, with every LEF named here in
# place of the technology file's own relative list, and leave the cells
# empty so that their layouts fill them
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
lefdef.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds merge: {top.name} read from {def_file}, {layout.cells()} cells")

# Note the cells that the DEF placed, and give the vias that the DEF itself
# defines the design's name, so that a level above can hold several designs
# whose via names meet
placed = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty():
        placed.add(cell.name)
    elif not cell.name.startswith(top.name + "_"):
        cell.name = f"{top.name}_{cell.name}"

# Fill the placed cells from the kit's and the blocks' layouts; a block's
# own cells replace any of the same name, which are the kit's too
plain = pya.LoadLayoutOptions()
plain.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in cell_gds:
    layout.read(path, plain)
replace = pya.LoadLayoutOptions()
replace.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for name, path in block_gds.items():
    if name not in placed:
        fail(f"block {name} is not placed in {top.name}")
    layout.read(path, replace)
    print(f"gds merge: {name} from {path}")

# Stop on a placed cell that is still empty, unless it is allowed to be
missing = sorted(name for name in placed if layout.cell(name).is_empty() and not empty_cells.match(name))
allowed = sorted(name for name in placed if layout.cell(name).is_empty() and empty_cells.match(name))
if missing:
    fail(f"no layout for {len(missing)} cells: {', '.join(missing[:10])}")
for name in allowed:
    print(f"gds merge: {name} has no layout and stays an empty cell")

# Write the design's own hierarchy only
save = pya.SaveLayoutOptions()
save.format = "GDS2"

# Leave the write time out of the library and cell headers, so that the same
# layout gives the same file and a rebuild compares by its SHA-256
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(gds_file, save)
print(f"gds merge: wrote {gds_file} with {len(placed)} kinds of placed cell")
