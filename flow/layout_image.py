# ==========================================================================
# layout_image.py
# Small PNG of a DEF, rendered by KLayout
# ==========================================================================

# Usage: klayout -zz -r layout_image.py -rd def_file=FILE -rd lef_files="A B" -rd png_file=FILE
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# Cells, macros and pins; the supply straps hide everything above M4
shown = {"M1", "M2", "M3", "M4", "OUTLINE", "PR_BOUNDARY", "DIEAREA"}
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current()
    name = layer.source.split("@")[0].split("/")[0].split(".")[0]
    layer.visible = any(name.upper().startswith(item) for item in shown) or "PIN" in layer.source.upper()
    view.set_layer_properties(iterator, layer)
    iterator.next()

view.set_config("background-color", "#ffffff")
view.zoom_fit()
box = view.box()
width = 1600
height = int(width * box.height() / box.width()) + 1
view.save_image(png_file, width, height)
