# Picture of the routed top from its DEF: the die frame, the ways in grey and the
# top's signal wires on M4 (pale blue, the channel's horizontal layer), M6 (orange)
# and M7 (red); M2, M3, M5, the supply straps and the cells are left out.
# python3 picture_routed.py TOP.def TOP.png TECH.lef CELLS.lef ... WAY.lef
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png, *lefs = sys.argv[1:]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_special_routing = False
config.produce_via_geometry = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(def_file, options, True)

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
    "BLOCK": (0xD0D0D0, 0),
    "DIE": (0x000000, 1),
    "M4": (0xB8CCEC, 0),
    "M6": (0xE07B00, 0),
    "M7": (0xC02020, 0),
}
# drawn in this order, the last on top
order = ["BLOCK", "M4", "M6", "M7", "DIE"]
view.clear_layers()
names = {layout.get_info(index).name: index for index in layout.layer_indexes()}
for name in order:
    if name not in names:
        continue
    index = names[name]
    node = lay.LayerPropertiesNode()
    node.source = f"{name}@1"
    node.source_layer_index = index
    node.fill_color, node.dither_pattern = style[name]
    node.frame_color = node.fill_color
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
view.save_image(png, 1600, 820)
