#!/usr/bin/env python3
# ============================================================================
# congestion.py : routing load per gcell from the global route guides
# ============================================================================

import argparse
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

# Preferred direction and pitch (um) of the signal layers, from the kit's
# technology LEF. M2's pitch is the router's own track pitch.
LAYERS = {
    "M2": ("H", 0.039), "M3": ("V", 0.036), "M4": ("H", 0.048),
    "M5": ("V", 0.048), "M6": ("H", 0.064), "M7": ("V", 0.064),
}

# Share of each layer's tracks that the global router may fill, which it
# states in its routing resources analysis (derated over original).
USABLE = 0.72

# Colour ramp from empty to full, then red beyond
RAMP = [(0.0, (24, 24, 64)), (0.4, (40, 120, 200)), (0.7, (60, 200, 90)),
        (0.9, (240, 220, 60)), (1.0, (240, 120, 30)), (1.2, (220, 20, 20))]


def read_die(path):
    with open(path) as handle:
        text = handle.read(200000)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    return units, die


def read_guides(path):
    boxes = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5 and words[4] in LAYERS:
                boxes.append((int(words[0]), int(words[1]), int(words[2]), int(words[3]), words[4]))
    return boxes


def colour(value):
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if value <= high:
            share = max(0.0, (value - low) / (high - low))
            return tuple(int(a + share * (b - a)) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(channel for pixel in pixels[y * width:(y + 1) * width] for channel in pixel)
                    for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draws the routing load of each gcell from route guides.")
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="any DEF of the level, for the die")
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=int, default=0, help="pixels a gcell; 0 fits about 1,000 pixels")
    args = parser.parse_args()

    units, die = read_die(args.def_file)
    boxes = read_guides(args.guides)
    if not boxes:
        sys.exit(f"congestion: no guides in {args.guides}")

    # The gcell is the most common guide side
    sides = Counter(box[2] - box[0] for box in boxes)
    gcell = sides.most_common(1)[0][0]
    columns = (die[2] - die[0] + gcell - 1) // gcell
    rows = (die[3] - die[1] + gcell - 1) // gcell

    # A guide along its layer's direction is a wire over the gcells that it
    # spans, shared out over the tracks of its width. A guide of one gcell
    # only holds a via or a pin access and is left out.
    load = defaultdict(lambda: [0.0] * (columns * rows))
    for x0, y0, x1, y1, layer in boxes:
        first_row, last_row = (y0 - die[1]) // gcell, min(rows, (y1 - die[1] + gcell - 1) // gcell)
        first_column, last_column = (x0 - die[0]) // gcell, min(columns, (x1 - die[0] + gcell - 1) // gcell)
        across = last_row - first_row if LAYERS[layer][0] == "H" else last_column - first_column
        along = last_column - first_column if LAYERS[layer][0] == "H" else last_row - first_row
        if along < 2 or across < 1:
            continue
        cells = load[layer]
        for row in range(first_row, last_row):
            for column in range(first_column, last_column):
                cells[row * columns + column] += 1.0 / across

    tracks = {layer: USABLE * gcell / units / pitch for layer, (_, pitch) in LAYERS.items()}
    worst = [0.0] * (columns * rows)
    summary = []
    for layer in sorted(load):
        ratios = [count / tracks[layer] for count in load[layer]]
        worst = [max(a, b) for a, b in zip(worst, ratios)]
        summary.append((layer, sum(ratios) / len(ratios), max(ratios),
                        100.0 * sum(1 for ratio in ratios if ratio > 1.0) / len(ratios)))

    scale = args.scale or max(1, 1000 // max(columns, rows))
    width, height = columns * scale, rows * scale
    pixels = []
    for y in range(height):
        row = rows - 1 - y // scale
        pixels.extend(colour(worst[row * columns + x // scale]) for x in range(width))
    write_png(args.png, width, height, pixels)

    print(f"Routing load per gcell of {gcell / units:.3f} um: wires of the guides over usable tracks")
    print(f"{'layer':6s} {'mean':>7s} {'max':>7s} {'over 100%':>10s}")
    for layer, mean, peak, over in summary:
        print(f"{layer:6s} {100 * mean:6.1f}% {100 * peak:6.0f}% {over:9.2f}%")
    print(f"Picture: {args.png} ({width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
