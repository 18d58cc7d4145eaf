# Picture of a placed or routed block from its DEF, for reports.
# klayout -zz -r layout_image.py -rd def_file=BLOCK.def -rd lefs="TECH.lef CELLS.lef ..." -rd image=BLOCK.png
import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "PLACEMENT_BLK"

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# cells by threshold voltage, macros by their obstruction, soft blockages,
# M5 straps and the pins; everything else hidden
styles = {
    "OUTLINE": (0x909090, False, 1),
    "LVTN.OBS": (0x4070d0, True, 0),
    "RVTN.OBS": (0x40a040, True, 0),
    "SLVTN.OBS": (0xd04040, True, 0),
    "M4.OBS": (0xb0b0b0, True, 0),
    "PLACEMENT_BLK": (0xe0a020, True, 5),
    "M5": (0x8090f0, True, 0),
    "M5.PIN": (0x8090f0, True, 0),
    "M3.PIN": (0xc000c0, True, 0),
}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    layout = view.cellview(properties.cellview()).layout()
    name = layout.get_info(properties.layer_index()).name if properties.layer_index() >= 0 else ""
    if name in styles:
        color, filled, pattern = styles[name]
        properties.visible = True
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = pattern if filled else 1
        properties.transparent = name in ("PLACEMENT_BLK", "M5", "M5.PIN")
    else:
        properties.visible = False
    node.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(image, 1400, 2000)
