# =============================================================================
# stream_gds.py
# GDS stream of a routed DEF with kit cells
# =============================================================================

import os
import sys

import pya

kit = os.environ["FLOW_HOME"] + "/platforms/asap7"
design = os.environ["DESIGN"]

# The platform's technology gives the layer map. LEF paths count from the
# DEF's folder, so the LEFs are named here with their full paths, or the
# DEF's vias and macros would be lost with no more than a warning.
technology = pya.Technology()
technology.load(kit + "/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [kit + "/lef/asap7_tech_1x_201209.lef"] + [
    kit + "/lef/asap7sc7p5t_28_" + vt + "_1x_220121a.lef" for vt in ("L", "R", "SL")
] + [os.path.abspath(path) for path in os.environ.get("MACRO_LEFS", "").split()]

layout = pya.Layout()
layout.read(os.environ["DEF"], options)
top = layout.cell(design)

# Cells keep only their names from the LEF and take their layout from the
# kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("L", "R", "SL"):
    layout.read(kit + "/gds/asap7sc7p5t_28_" + vt + "_220121a.gds")
# A macro's GDS carries its own copies of the kit cells, which replace the
# ones read above rather than add to them.
macro_options = pya.LoadLayoutOptions()
macro_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in os.environ.get("MACRO_GDS", "").split():
    layout.read(path, macro_options)

# Black boxes have no layout of their own, and stay empty cells.
black_boxes = set(os.environ.get("BLACK_BOXES", "").split())

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design).copy_tree(top)

errors = 0
for cell in streamed.each_cell():
    if cell.is_empty() and cell.name not in black_boxes:
        print("stream_gds: cell %s has no layout" % cell.name)
        errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print("stream_gds: orphan cell %s" % cell.name)
        errors += 1
streamed.write(os.environ["GDS"])
print("stream_gds: %s written, %d cells, %d errors" % (os.environ["GDS"], streamed.cells(), errors))
sys.exit(1 if errors else 0)
