# =============================================================================
# layout_image.py
# Headless KLayout picture of a placed DEF
# =============================================================================

import os

import pya

kit = os.environ["FLOW_HOME"] + "/platforms/asap7"
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_labels = False
lefdef.produce_lef_labels = False
lefdef.produce_pin_names = False
lefdef.lef_files = [kit + "/lef/asap7_tech_1x_201209.lef"] + [
    kit + "/lef/asap7sc7p5t_28_" + vt + "_1x_220121a.lef" for vt in ("L", "R", "SL")
] + [os.path.abspath(path) for path in os.environ.get("MACRO_LEFS", "").split()]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("grid-visible", "false")
view.load_layout(os.environ["DEF"], options, True)

# Cells with no drawn layer, such as the taps, would show their names.
layout = view.active_cellview().layout()
for index in [cell.cell_index() for cell in layout.each_cell() if cell.is_ghost_cell()]:
    layout.delete_cell(index)
view.max_hier()
view.zoom_fit()

box = view.active_cellview().cell.dbbox()
width = 1600
height = max(200, min(3200, int(width * box.height() / box.width())))
view.save_image(os.environ["PNG"], width, height)
