# GDS from the routed DEF

import os
import sys

import klayout.db as db

build = os.environ["BUILD"]
design = os.environ["DESIGN"]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
tech_dir = os.path.join(kit, "libs.tech", "klayout", "tech")
def_file = os.path.join(build, "final.def")
gds_file = os.path.join(build, "final.gds")

# read the DEF with the kit's layer map
technology = db.Technology()
technology.load(os.path.join(tech_dir, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(tech_dir, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [os.environ["TECH_LEF"], os.environ["CELL_LEF"]] + os.environ["MACRO_LEFS"].split()
# Cells and macros come in empty from the DEF and are filled from their
# own GDS below, rather than drawn from their LEF abstracts.
config.macro_resolution_mode = 1

layout = db.Layout()
print(f"reading {def_file}")
layout.read(def_file, options)

# fill in the cells from the kit's GDS
cell_gds = [os.path.join(kit, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
for macro_lef in os.environ["MACRO_LEFS"].split():
    name = os.path.splitext(os.path.basename(macro_lef))[0]
    cell_gds.append(os.path.join(kit, "libs.ref", "sg13g2_sram", "gds", name + ".gds"))
for path in cell_gds:
    print(f"reading {path}")
    layout.read(path)

# every cell that the design uses must have a layout
top = layout.cell(design)
if top is None:
    sys.exit(f"no top cell {design} in {def_file}")
empty = []
for index in top.each_child_cell():
    child = layout.cell(index)
    if child.is_empty() and child.child_cells() == 0:
        empty.append(child.name)
if empty:
    sys.exit("cells without layout: " + " ".join(sorted(empty)))

# keep only the design's own tree
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)
output.write(gds_file)
print(f"wrote {gds_file}")
