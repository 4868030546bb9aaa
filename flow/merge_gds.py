# ============================================================================
# merge_gds.py : routed DEF merged with the cells' layouts into GDS
# ============================================================================

# Run as: klayout -zz -r flow/merge_gds.py -rd def=DEF -rd out=GDS -rd map=MAP
#         -rd lefs="LEF..." -rd gds="GDS..." -rd prefix=NAME
#
# The DEF is read with its LEFs, so that cells stand as their abstracts, and
# every cell that a GDS file supplies is then replaced by its layout. A cell
# that the DEF reader makes for itself (vias, the design) is renamed with the
# prefix, so that the partition's layout can be merged into the top's
# without a clash of names.

import os

import pya

# The reader takes relative paths from the DEF's folder.
def_path = os.path.abspath(globals()["def"])
map_path = os.path.abspath(map)
lef_paths = [os.path.abspath(path) for path in lefs.split()]
gds_paths = [os.path.abspath(path) for path in gds.split()]

# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_path
config.lef_files = lef_paths
config.read_lef_with_def = False
config.read_all_layers = False
config.produce_placement_blockages = False
config.produce_regions = False

with open(def_path) as stream:
    design_name = next(line.split()[1] for line in stream if line.startswith("DESIGN "))

layout = pya.Layout()
layout.read(def_path, options)
design = layout.cell(design_name)
if design is None:
    raise RuntimeError(f"merge_gds: no cell {design_name} in {def_path}")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

supplied = set()
for path in gds_paths:
    library = pya.Layout()
    library.read(path)
    supplied.update(cell.name for cell in library.each_cell())

# Abstract cells are emptied, and a GDS read in overwrites each cell that it
# holds, so that cells which come twice (the partition's own copies of the
# kit cells) are not doubled.
placed = set()
for cell in layout.each_cell():
    if cell.cell_index() == design.cell_index():
        continue
    if cell.name in supplied:
        cell.clear()
        placed.add(cell.name)
    elif not cell.name.startswith(prefix + "_"):
        cell.name = f"{prefix}_{cell.name}"

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in gds_paths:
    layout.read(path, merge)

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------

# Some of the SRAM's own leaf cells are empty in its GDS, so only the cells
# that the design places are held to having a layout.
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.is_empty() and cell.name in placed)
if empty:
    raise RuntimeError(f"merge_gds: no layout for {', '.join(empty[:10])}")

output = pya.Layout()
output.dbu = layout.dbu
top = output.create_cell(design.name)
top.copy_tree(design)
output.write(out)
print(f"merge_gds: {design.name} written to {out}, {output.cells()} cells")
