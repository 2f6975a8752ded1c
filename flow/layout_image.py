# ==========================================================================
# layout_image.py
# Small PNG of a DEF, rendered by KLayout
# ==========================================================================

# Usage: klayout -zz -r layout_image.py -rd def_file=FILE -rd lef_files="A B" -rd png_file=FILE
#        [-rd layers="M4 M5"], M4 by default, [-rd outlines=0] to hide cell outlines
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# Cell outlines and the given layers; the rails and straps hide the rest
shown = globals().get("layers", "M4").upper().split()
outlines = globals().get("outlines", "1") != "0"
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current()
    source = layer.source.upper()
    layer.visible = (outlines and "OUTLINE" in source) or any(source.startswith(name) for name in shown)
    view.set_layer_properties(iterator, layer)
    iterator.next()

view.set_config("background-color", "#ffffff")
box = view.cellview(0).cell.dbbox()
width = 1600
height = int(width * box.height() / box.width()) + 1
view.resize(width, height)
view.zoom_box(box)
view.save_image(png_file, width, height)
