# ============================================================================
# placed_picture.py  Image of the placed layout
# ============================================================================

import os

import pya

flow_dir = os.environ["FLOW_DIR"]
width = int(os.environ["PICTURE_WIDTH"])
cell_dir = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd")

# LEF/DEF import
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lef_files = [
    os.path.join(cell_dir, "techlef/sky130_fd_sc_hd__nom.tlef"),
    os.path.join(cell_dir, "lef/sky130_fd_sc_hd.lef"),
] + os.environ["MACRO_LEFS"].split()
lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (1/0)"
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "BLOCKAGE (2/0)"

view = pya.LayoutView(True)
view.load_layout(os.path.join(flow_dir, "3_place.def"), options, True)
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# Taps are left out because their even spread hides the placement, and the
# die outline because it would cover everything.
tap = layout.cell("sky130_fd_sc_hd__tapvpwrvgnd_1")
if tap is not None:
    for instance in list(top.each_inst()):
        if instance.cell_index == tap.cell_index():
            instance.delete()
top.shapes(layout.find_layer(1, 0)).clear()

# View settings
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("drop-small-cells", "false")

# Layers: name, colour, dither pattern, frame width
styles = {
    "OUTLINE":  (0x3060A0, 0, 1),
    "met4.OBS": (0xB0B0B0, 0, 0),
    "BLOCKAGE": (0xD08020, 5, 0),
    "met5":     (0xC04040, 0, 0),
    "met2.PIN": (0x208020, 0, 0),
    "met3.PIN": (0x208020, 0, 0),
}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = layout.get_info(properties.layer_index()).name if properties.layer_index() >= 0 else ""
    if name in styles:
        colour, pattern, frame = styles[name]
        properties.visible = True
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        properties.width = frame
    else:
        properties.visible = False
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
box = top.dbbox()
height = int(width * box.height() / box.width())
view.save_image_with_options(os.environ["PICTURE"], width, height, 0, 0, 0, pya.DBox(), False)
