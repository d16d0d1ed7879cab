# ============================================================================
# picture.py : PNG of a level's routing, drawn by KLayout in batch
# ============================================================================

# klayout -zz -r picture.py -rd gds=FILE -rd png=FILE [-rd width=PIXELS]

import pya

width = int(globals().get("width", "1600"))

# Signal layers in the kit's GDS numbers, lowest drawn first. M1 and the
# layers below it are left out: they are the cells' own.
METALS = [
    ("M2", 20, 0x3060d0), ("M3", 30, 0x20a0a0), ("M4", 40, 0x40b040),
    ("M5", 50, 0xd0b020), ("M6", 60, 0xe06020), ("M7", 70, 0xc02060),
    ("M8", 80, 0x909090), ("M9", 90, 0xc0c0c0),
]

view = pya.LayoutView()
view.load_layout(gds, False)
view.set_config("background-color", "#101018")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

view.clear_layers()
for name, number, colour in METALS:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.name = name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)

# Wires of the level and of the partitions below it; a level deeper would
# only add the cells' own shapes
view.max_hier_levels = 2

box = view.cellview(0).layout().top_cell().dbbox()
height = max(1, int(width * box.height() / box.width()))
view.resize(width, height)
view.zoom_box(box)
view.save_image(png, width, height)
print(f"picture: {png} ({width} x {height})")
