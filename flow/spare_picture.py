# ============================================================================
# spare_picture.py  Image of the final layout with the spare groups
# ============================================================================

import os
import re

import pya

flow_dir = os.environ["FLOW_DIR"]
def_file = os.environ.get("SPARE_DEF", os.path.join(flow_dir, "6_final.def"))
width = int(os.environ["PICTURE_WIDTH"])
cell_dir = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd")

# LEF/DEF import
# Only the cell outlines are read. Wires, pins and obstructions are skipped
# because the final DEF is large and the picture shows none of them.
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
lefdef.produce_routing = False
lefdef.produce_special_routing = False
lefdef.produce_via_geometry = False
lefdef.produce_pins = False
lefdef.produce_lef_pins = False
lefdef.produce_labels = False
lefdef.produce_lef_labels = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.produce_placement_blockages = False
lefdef.produce_fills = False
lefdef.produce_regions = False

view = pya.LayoutView(True)
view.load_layout(def_file, options, True)
layout = view.cellview(0).layout()
top = view.cellview(0).cell
outline = layout.find_layer(1, 0)
die_layer = layout.layer(pya.LayerInfo(2, 0, "DIE"))
macro_layer = layout.layer(pya.LayerInfo(3, 0, "MACRO"))

# Die, macros and left-out cells
# The outlines are moved or cleared in the cell definitions, which is much
# faster than deleting some 330,000 tap, decap and fill instances.
top.shapes(die_layer).insert(top.shapes(outline))
top.shapes(outline).clear()
view.add_missing_layers()
for cell in layout.each_cell():
    name = cell.name
    if name.startswith("sky130_sram_"):
        cell.shapes(macro_layer).insert(cell.shapes(outline))
        cell.shapes(outline).clear()
    elif re.match(r"sky130_fd_sc_hd__(tapvpwrvgnd|decap|fill)_", name):
        cell.shapes(outline).clear()

# Spare groups
spare_name = re.compile(r"spare_(clk_pb|clk_core|clk_axi)_(\d+)_[a-z]+\d+$")
name_key = lefdef.instance_property_name
groups = {}
for instance in top.each_inst():
    match = spare_name.match(str(instance.property(name_key) or ""))
    if match:
        key = (match.group(1), match.group(2))
        groups[key] = groups.get(key, pya.DBox()) + instance.dbbox()

# View settings
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("drop-small-cells", "false")

# Layers: name, colour, dither pattern, frame width
styles = {
    "OUTLINE": (0xD8D8D8, 1, 1),
    "MACRO":   (0x505050, 1, 2),
    "DIE":     (0x000000, 1, 2),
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

# Spare markers
# Every marker is kept in a list because the view drops a marker as soon as
# its Python object is freed.
markers = []


def filled_box(box, colour):
    marker = pya.Marker(view)
    marker.set_box(box)
    marker.color = colour
    marker.frame_color = 0x000000
    marker.dither_pattern = 0
    marker.line_width = 1
    marker.vertex_size = 0
    markers.append(marker)


# A group is about 30 um wide, some 7 pixels at 1200 pixels across the die,
# so its marker is widened to at least 14 pixels around its centre.
domain_colours = {
    "clk_pb":   0x0072B2,
    "clk_core": 0xD55E00,
    "clk_axi":  0x009E73,
}
die = top.dbbox_per_layer(die_layer)
minimum = 14 * die.width() / width
for (domain, number), box in sorted(groups.items()):
    centre = box.center()
    half_width = max(box.width(), minimum) / 2
    half_height = max(box.height(), minimum) / 2
    filled_box(pya.DBox(centre.x - half_width, centre.y - half_height,
                        centre.x + half_width, centre.y + half_height), domain_colours[domain])

# Legend below the die
counts = {domain: sum(1 for key in groups if key[0] == domain) for domain in domain_colours}
band = 40 * die.width() / width
x = die.left + minimum
y = die.bottom - band / 2
for domain, colour in domain_colours.items():
    filled_box(pya.DBox(x, y - minimum / 2, x + minimum, y + minimum / 2), colour)

    # The label starts on the swatch's right edge, which hides the dot that
    # KLayout draws at the origin of a text marker.
    text = pya.DText("  %s spares (%d groups)" % (domain, counts[domain]), x + minimum, y)
    text.valign = pya.VAlign.VAlignCenter
    label = pya.Marker(view)
    label.set_text(text)
    label.color = 0x000000
    label.text_frame_enabled = False
    label.vertex_size = 0
    markers.append(label)
    x += 30 * minimum

print("spare_picture: %d groups, %s" % (len(groups), ", ".join(
    "%s %d" % (domain, count) for domain, count in counts.items())))

# Image
margin = 4 * die.width() / width
area = pya.DBox(die.left - margin, die.bottom - band, die.right + margin, die.top + margin)
view.zoom_box(area)
height = int(width * area.height() / area.width())
view.save_image_with_options(os.environ["PICTURE"], width, height, 0, 0, 0, area, False)
