# ============================================================================
# snapshot.py
# Layout picture of a DEF, drawn by KLayout
# ============================================================================
#
# klayout -zz -r flow/snapshot.py -rd def=X.def -rd png=X.png -rd lefs="A.lef B.lef" -rd lyp=L.lyp

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.produce_cell_outlines = False
config.cell_outline_layer = "OUTLINE (250/0)"
config.produce_labels = False
config.produce_lef_labels = False
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
if "box" in globals():
    x0, y0, x1, y1 = [float(v) for v in box.split()]
    view.zoom_box(pya.DBox(x0, y0, x1, y1))
else:
    view.zoom_fit()
view.save_image(png, 1400, 1400)
print("wrote", png)
