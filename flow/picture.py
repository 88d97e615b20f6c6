# ============================================================================
# picture.py : layout picture of a DEF, rendered by KLayout
# ============================================================================
#
# klayout -zz -r flow/picture.py -rd def=DEF -rd lefs="A.lef B.lef" -rd png=OUT.png

import pya

size = int(globals().get("width", "900"))

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_placement_blockages = True
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file if "def_file" in globals() else globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Hide supply straps and fill, keep cells, macros and signal wiring
for layer in view.each_layer():
    name = layer.source
    if "VDD" in name or "VSS" in name:
        layer.visible = False

box = view.active_cellview().cell.dbbox()
height = max(1, int(size * box.height() / max(box.width(), 1)))
view.zoom_box(box)
view.save_image(png, size, height)
print(f"wrote {png} ({size} x {height})")
