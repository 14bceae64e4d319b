# ============================================================================
# layout_png.py
# PNG of a top layout, drawn by KLayout from DEF
# ============================================================================
#
# klayout -b -r layout_png.py -rd layout=LAYOUT.def -rd lefs="TECH.lef ..." -rd png=OUT.png [-rd grid=1]

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()

# The rails and the supply mesh cover the cells at this scale, so only cell
# outlines, M3 and M4 (partition pins and obstructions) and the top's pins
# are drawn unless the grid is asked for
show_grid = globals().get("grid", "0") == "1"
hidden = ("M1", "M2", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V4", "V5", "V6", "V7", "V8", "V9", "Pad")
layout_db = view.cellview(0).layout()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    index = layer.current().layer_index()
    name = layout_db.get_info(index).name if index >= 0 else ""
    if not show_grid and any(name.startswith(prefix) for prefix in hidden):
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(png, 2000, 1340)
