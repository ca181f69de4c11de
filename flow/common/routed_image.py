# Layout picture of a routed level from its DEF: the signal routing layers, and at a top the M4 obstructions of
# the macros (tiles and SRAMs), drawn first. Parameters: layout (DEF), lefs, png, width and height in pixels.
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.set_config("ghost-cells-visible", "false")

# One colour a routing layer, drawn from the lowest up; the macros' obstructions in grey
colours = {
    "M2": 0x4f81bd,
    "M3": 0x9bbb59,
    "M4": 0xf79646,
    "M5": 0x8064a2,
    "M6": 0xc0504d,
    "M7": 0x2c9c9c,
}
cell_layout = view.cellview(0).layout()
for node in view.each_layer():
    name = cell_layout.get_info(node.layer_index()).name if node.layer_index() >= 0 else ""
    if name in colours:
        node.fill_color = colours[name]
        node.frame_color = colours[name]
        node.dither_pattern = 1
        node.visible = True
    elif name == "M4.BLK" and macro_outlines == "1":
        node.fill_color = 0xd9d9d9
        node.frame_color = 0x595959
        node.dither_pattern = 0
        node.width = 1
        node.visible = True
    else:
        node.visible = False

view.max_hier()
view.zoom_fit()
view.save_image(png, int(width), int(height))
