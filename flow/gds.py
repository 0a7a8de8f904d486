# ==========================================================================
# gds.py
# GDS from the final DEF and the kit's cell layouts
# ==========================================================================

import os
import re
import sys

import pya

kit_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
build = os.environ["BUILD_DIR"]
design = os.environ["DESIGN_TOP"]
stage = os.environ["GDS_STAGE"]
lef_files = os.environ["GDS_LEFS"].split()
gds_files = os.environ["GDS_FILES"].split()

# --------------------------------------------------------------------------
# DEF with the kit's layer map
# --------------------------------------------------------------------------
# The LEF files are given with whole paths, because the technology file
# names them relative to the DEF, and a miss there only drops the vias with
# a warning.
technology = pya.Technology()
technology.load(os.path.join(kit_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.join(build, stage + ".def"), options)
top_index = layout.cell(design).cell_index()

# Cell views from the DEF are emptied and filled again from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

# --------------------------------------------------------------------------
# Top cell and checks
# --------------------------------------------------------------------------
# The fakeram macros have abstracts only and stay empty.
result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not re.match(r"fakeram", cell.name):
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1

result.write(os.path.join(build, stage + ".gds"))
print(f"GDS {stage}.gds: {result.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
