import sys

import klayout.db as db
import klayout.lay as lay

def_file, png, *lefs = sys.argv[1:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(def_file, options, True)

# the die outline as a frame, the ways in grey, standard cells in blue
layout = view.cellview(0).layout()
top = view.cellview(0).cell
outline = layout.find_layer(db.LayerInfo("OUTLINE"))
block = layout.layer(db.LayerInfo("BLOCK"))
die = layout.layer(db.LayerInfo("DIE"))
top.shapes(die).insert(top.shapes(outline))
top.shapes(outline).clear()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.bbox().width() > 20 / layout.dbu:
        cell.shapes(block).insert(cell.shapes(outline))
        cell.shapes(outline).clear()
view.add_missing_layers()
view.max_hier()

style = {
    "OUTLINE": (0x2B5797, 0),
    "BLOCK": (0xB4B4B4, 0),
    "DIE": (0x000000, 1),
    "M9": (0xE07B00, 1),
    "M8": (0x3C9A3C, 1),
}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    name = node.source.split()[0].split("@")[0]
    node.visible = name in style
    if node.visible:
        node.fill_color, node.dither_pattern = style[name]
        node.frame_color = node.fill_color
    view.set_layer_properties(layers, node)
    layers.next()

view.zoom_fit()
view.save_image(png, 1600, 820)
