# ============================================================================
# layout_picture.py : placement picture with cells coloured by unit
# ============================================================================

import re
import sys

import klayout.db as db
import klayout.lay as lay

PALETTE = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b",
           "#e377c2", "#7f7f7f", "#bcbd22", "#17becf", "#393b79", "#637939"]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def unit_of(name, depth):
    parts = name.replace("\\", "").split(".")
    if len(parts) == 1:
        return "boundary and glue"
    if "rst" in parts[0] or "clk_mux" in parts[0]:
        return "clock and reset roots"
    return ".".join(parts[:depth])


def main():
    def_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    depth = int(sys.argv[4])
    sizes = lef_sizes(sys.argv[5:])

    text = open(def_path).read()
    units_per_um = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units_per_um for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    block = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    outline = layout.layer(0, 0)
    top.shapes(outline).insert(db.DBox(die[0], die[1], die[2], die[3]))

    layers = {}
    for name, master, x, y, orient in pattern.findall(block):
        if master not in sizes or master.startswith(("TAP", "FILL", "DECAP")):
            continue
        unit = "macros" if sizes[master][1] > 2 else unit_of(name, depth)
        if unit not in layers:
            layers[unit] = layout.layer(len(layers) + 1, 0)
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x0 = float(x) / units_per_um
        y0 = float(y) / units_per_um
        top.shapes(layers[unit]).insert(db.DBox(x0, y0, x0 + w, y0 + h))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    view.add_missing_layers()

    legend = {}
    it = view.begin_layers()
    while not it.at_end():
        props = it.current()
        layer_number = props.source_layer
        props.fill_color = 0
        props.frame_color = 0x000000
        props.dither_pattern = 1
        if layer_number > 0:
            unit = [u for u, l in layers.items() if layout.get_info(l).layer == layer_number][0]
            colour = int(PALETTE[(layer_number - 1) % len(PALETTE)][1:], 16)
            props.fill_color = colour
            props.frame_color = colour
            props.dither_pattern = 0
            legend[unit] = PALETTE[(layer_number - 1) % len(PALETTE)]
        view.set_layer_properties(it, props)
        it.next()

    view.max_hier()
    view.zoom_fit()
    height = int(width * (die[3] - die[1]) / (die[2] - die[0])) + 10
    view.save_image(png_path, width, height)
    for unit, colour in sorted(legend.items()):
        print(f"{colour}  {unit}")


main()
