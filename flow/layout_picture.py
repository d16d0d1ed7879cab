# ============================================================================
# layout_picture.py : placement picture with cells coloured by unit
# ============================================================================

# python3 layout_picture.py --def FILE --png FILE [--width PIXELS] LEF...

import argparse
import re
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

# The first pattern that matches the start of an instance name wins. Classes
# are drawn in this order, each over the ones before, so the buffers lie under
# the units.
CLASSES = [
    # pattern                                                       label                   colour
    (r"hold",                                                       "hold buffers",         "#dadada"),
    (r"rebuffer|load_slew|remap|wire|split",                        "repair buffers",       "#aaaaaa"),
    (r"clkbuf|clockgate|sram_clock_|u_core_clk_mux",          "clock tree and gates", "#f59ac8"),
    (r"lane_buffer|port_buffer|scan_out_buffer|input\d|output\d",   "port buffers",         "#000000"),
    (r"eco_hold_fix",                                               "ECO hold buffers",     "#ffff00"),
    (r"[^.]*$|u_core_rst_sync\.",                                   "top-level logic",      "#d8cf8c"),
    (r"u_cmd_decoder\.",                                            "command decoder",      "#8c510a"),
    (r"u_snd_window\.",                                             "send window",          "#e31a1c"),
    (r"u_rcv_window\.g_stage\[",                                    "receive staging",      "#1f5fb4"),
    (r"u_rcv_window\.",                                             "receive window",       "#8fc3e6"),
    (r"u_sem_table\.u_(snd|rcv)_hdr\.",                             "header tables",        "#6a3d9a"),
    (r"u_sem_table\.",                                              "semaphore table",      "#c2a5d8"),
    (r"u_mm_reader\.",                                              "matmul reader",        "#229a3a"),
    (r"u_chunker\.pq_",                                             "router pair queue",    "#f06a10"),
    (r"u_chunker\.",                                                "chunker",              "#fdc48a"),
    (r"u_rel_hold\.",                                               "release hold",         "#ff00ff"),
    (r"u_rel_hold_repair\.",                                        "release hold repair",  "#00ced1"),
]

# Units of other levels take colours from here in order of size
PALETTE = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b",
           "#17becf", "#7f3b08", "#e6ab02", "#393b79", "#637939", "#843c39"]

SKIPPED = ("FILLER", "TAP", "PHY_EDGE")

# Names of the bands between the rows of macros, south to north
BANDS = {
    "osuna_a2a": ["port strip", "partitions", "crossbar band", "SRAM row", "north band"],
}

# Macros gathered under one label above the die: label, name pattern, groups
GROUPS = {
    "osuna_a2a": ("SRAM group {}", r"bank(\d+)$", 4),
}

# ----------------------------------------------------------------------------
# Drawing sizes, in pixels of the picture
# ----------------------------------------------------------------------------

TEXT          = 10      # legend, band and group labels
MACRO_TEXT    = 11
MARGIN        = 10
DOT           = 1.4     # smallest cell drawn
SWATCH        = 12
BAND_COLUMN   = 135     # east of the die, for the band labels
LEGEND_ROW    = 17
LEGEND_COLUMN = 300
LEGEND_WIDTH  = 4       # entries a row
OUTLINE       = "#202020"

# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------


def read_lefs(paths):
    sizes, blocks, site_height = {}, set(), None
    for path in paths:
        macro, site = None, False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, site = words[1], False
                elif words[0] == "SITE" and len(words) == 2 and not macro:
                    site = True
                elif words[0] == "SIZE" and len(words) >= 4:
                    if macro:
                        sizes[macro] = (float(words[1]), float(words[3]))
                    elif site and site_height is None:
                        site_height = float(words[3])
                elif macro and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(macro)
                elif words[0] == "END" and words[1:] == [macro]:
                    macro = None
    return sizes, blocks, site_height


def read_def(path):
    design, units, die, rows, components = None, 1000.0, None, [], []
    place = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(path) as handle:
        statement, inside = "", False
        for line in handle:
            words = line.split()
            if not inside:
                if words[:1] == ["DESIGN"]:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    die = [float(words[i]) / units for i in (2, 3, 6, 7)]
                elif words[:1] == ["ROW"]:
                    rows.append(float(words[4]) / units)
                elif words[:1] == ["COMPONENTS"]:
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            if not statement.endswith(";"):
                continue
            match = place.match(statement.strip())
            statement = ""
            if match:
                name, master, x, y, orient = match.groups()
                components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
    return design, die, rows, components


# ----------------------------------------------------------------------------
# Classes and macros
# ----------------------------------------------------------------------------


def classify(components, sizes, blocks):
    patterns = [(re.compile(pattern), label) for pattern, label, _ in CLASSES]
    colours = {label: colour for _, label, colour in CLASSES}
    cells, macros, others = defaultdict(list), [], Counter()
    for name, master, x, y, orient in components:
        if name.startswith(SKIPPED) or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if master in blocks:
            macros.append((name, master, box))
            continue
        label = next((label for pattern, label in patterns if pattern.match(name)), None)
        if label is None:
            label = re.sub(r"(_\d+|\[\d+\])$", "", name.split(".")[0])
            others[label] += 1
        cells[label].append(box)
    for index, (label, _) in enumerate(others.most_common()):
        colours[label] = PALETTE[index % len(PALETTE)]
    order = [label for _, label, _ in CLASSES if label in cells]
    order += [label for label, _ in others.most_common()]
    return cells, [(label, colours[label]) for label in order], macros


def macro_labels(macros):
    # Each macro is named by the last part of its instance name that sets it
    # apart from the other macros of its master.
    by_master = defaultdict(list)
    for name, master, _ in macros:
        by_master[master].append(name.split("."))
    labels = {}
    for master, names in by_master.items():
        for parts in names:
            differing = [part for level, part in enumerate(parts)
                         if len({other[level] if level < len(other) else "" for other in names}) > 1]
            labels[".".join(parts)] = (differing or parts)[-1]
    return labels


def macro_rows(macros):
    rows = sorted({(round(box.bottom, 3), round(box.top, 3)) for _, _, box in macros})
    merged = []
    for bottom, top in rows:
        if merged and bottom < merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], top))
        else:
            merged.append((bottom, top))
    return merged


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.text_generator = db.TextGenerator.default_generator()

    def layer(self, colour, filled=True, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, int(colour[1:], 16), filled, width))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def text(self, layer, string, x, y, height, rotate=False, centre=True):
        glyphs = self.text_generator.text(string, self.layout.dbu, height / self.text_generator.dheight())
        frame = glyphs.bbox()
        shift = db.ICplxTrans(1.0, 90 if rotate else 0, False, 0, 0)
        glyphs.transform(shift * db.ICplxTrans(-frame.center().x if centre else -frame.left, -frame.center().y))
        glyphs.move(int(round(x / self.layout.dbu)), int(round(y / self.layout.dbu)))
        self.top.shapes(layer).insert(glyphs)

    def save(self, path, width, frame):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("cell-box-visible", "false")
        index = view.create_layout(True)
        view.cellview(index).layout().assign(self.layout)
        view.cellview(index).cell = view.cellview(index).layout().top_cell()
        view.clear_layers()
        for layer, colour, filled, line_width in self.styles:
            node = lay.LayerPropertiesNode()
            info = self.layout.get_info(layer)
            node.source = f"{info.layer}/{info.datatype}@1"
            node.frame_color = colour
            node.fill_color = colour
            node.dither_pattern = 0 if filled else 1
            node.width = line_width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height = int(round(width * frame.height() / frame.width()))
        view.save_image_with_options(path, width, height, 0, 3, 0, frame, False)
        return height


def draw(design, die, rows, site_height, cells, classes, macros, width):
    picture = Picture()
    names = BANDS.get(design, [])
    pixel = (die[2] - die[0]) / (width - MARGIN - (BAND_COLUMN if names else MARGIN))

    # Cells, then the ink over them
    counts = {label: len(boxes) for label, boxes in cells.items()}
    dot = DOT * pixel
    for label, colour in classes:
        layer = picture.layer(colour)
        for box in cells[label]:
            picture.box(layer, box.enlarged(max(0, dot - box.width()) / 2, max(0, dot - box.height()) / 2))
    ink = picture.layer("#000000")
    outline = picture.layer(OUTLINE, filled=False, width=2)
    picture.box(outline, db.DBox(*die))

    # Macros and their labels
    labels = macro_labels(macros)
    text = MACRO_TEXT * pixel
    for name, master, box in macros:
        picture.box(outline, box)
        centre = box.center()
        if box.width() > box.height():
            picture.text(ink, labels[name], centre.x, centre.y + 0.8 * text, 1.4 * text)
            picture.text(ink, master, centre.x, centre.y - text, text)
        else:
            picture.text(ink, labels[name], centre.x, centre.y, text, rotate=True)

    # Bands between the macro rows, east of the die
    text = TEXT * pixel
    edges = [min(rows) if rows else die[1]]
    for bottom, top in macro_rows(macros):
        edges += [bottom, top]
    edges.append(max(rows) + (site_height or 0) if rows else die[3])
    if len(names) == len(edges) - 1:
        x = die[2] + MARGIN * pixel
        gap, tick, stroke = pixel, 4 * pixel, 1.5 * pixel
        for name, bottom, top in zip(names, edges, edges[1:]):
            picture.box(ink, db.DBox(x, bottom + gap, x + stroke, top - gap))
            picture.box(ink, db.DBox(x, bottom + gap, x + tick, bottom + gap + stroke))
            picture.box(ink, db.DBox(x, top - gap - stroke, x + tick, top - gap))
            picture.text(ink, name, x + 2 * tick, (bottom + top) / 2, text, centre=False)

    # Macro groups, above the die
    top_edge = die[3]
    if design in GROUPS:
        title, pattern, count = GROUPS[design]
        spans = defaultdict(list)
        for name, _, box in macros:
            match = re.search(pattern, labels[name])
            if match:
                spans[int(match.group(1)) % count].append(box)
        for group, boxes in sorted(spans.items()):
            left = min(box.left for box in boxes)
            right = max(box.right for box in boxes)
            picture.box(ink, db.DBox(left, die[3] + 3 * pixel, right, die[3] + 4.5 * pixel))
            picture.text(ink, title.format(group), (left + right) / 2, die[3] + 6 * pixel + text / 2, text)
        top_edge = die[3] + 6 * pixel + text

    # Legend under the die, the units drawn uppermost first
    swatch = SWATCH * pixel
    for index, (label, colour) in enumerate(classes[::-1]):
        column, row = index % LEGEND_WIDTH, index // LEGEND_WIDTH
        x = die[0] + column * LEGEND_COLUMN * pixel
        y = die[1] - (MARGIN + (row + 1) * LEGEND_ROW) * pixel
        picture.box(picture.layer(colour), db.DBox(x, y, x + swatch, y + swatch))
        picture.box(outline, db.DBox(x, y, x + swatch, y + swatch))
        picture.text(ink, f"{label} ({counts[label]:,})", x + swatch + 5 * pixel, y + swatch / 2, text, centre=False)
    legend_rows = (len(classes) + LEGEND_WIDTH - 1) // LEGEND_WIDTH
    bottom_edge = die[1] - (1.5 * MARGIN + legend_rows * LEGEND_ROW) * pixel

    right_edge = die[2] + (BAND_COLUMN if names else MARGIN) * pixel
    frame = db.DBox(die[0] - MARGIN * pixel, bottom_edge, right_edge, top_edge + MARGIN / 2 * pixel)
    return picture, frame


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("lefs", nargs="+")
    args = parser.parse_args()

    sizes, blocks, site_height = read_lefs(args.lefs)
    design, die, rows, components = read_def(args.def_path)
    cells, classes, macros = classify(components, sizes, blocks)
    picture, frame = draw(design, die, rows, site_height, cells, classes, macros, args.width)
    height = picture.save(args.png, args.width, frame)

    print(f"picture: {args.png} ({args.width} x {height})")
    for label, colour in classes:
        print(f"{colour}  {len(cells[label]):7,}  {label}")


main()
