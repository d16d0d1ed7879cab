#!/usr/bin/env python3
# ============================================================================
# power_classes.py : workload power of a layout by cell class
# ============================================================================

import argparse
import csv
import os
import re
import sys
from collections import defaultdict

CLASSES = [
    ("clock tree",    lambda name, cell: re.match(r"(clkbuf|clkload|sram_clock_buffer)", name)
                                         or cell.startswith("ICG")),
    ("hold buffers",  lambda name, cell: name.startswith("hold")),
    ("repair cells",  lambda name, cell: re.match(r"(rebuffer|load_slew|split|wire|max_)", name)),
    ("port buffers",  lambda name, cell: re.match(r"(port_buffer|lane_buffer|scan_out_buffer|input\d|output\d)", name)),
    ("macros",        lambda name, cell: cell.startswith("fakeram") or cell == "a2a_port"),
    ("registers",     lambda name, cell: re.match(r"(SDF|DFF|DHL|DLL)", cell)),
    ("fill and taps", lambda name, cell: re.match(r"(FILLER|TAPCELL|DECAP)", cell)),
    ("logic",         lambda name, cell: True),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", nargs="+", help="LABEL=instances.tsv of a sign-off power run")
    arguments = parser.parse_args()

    columns = []
    for entry in arguments.instances:
        label, _, path = entry.partition("=")
        if not path or not os.path.isfile(path):
            sys.exit(f"power_classes: {entry} names no file")
        totals = defaultdict(lambda: [0, 0.0])
        with open(path) as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            for row in reader:
                name, cell = row["instance"].lstrip("\\"), row["cell"]
                try:
                    power = float(row["total_w"])
                except (KeyError, ValueError):
                    sys.exit(f"power_classes: {path}: unreadable row {row}")
                for group, test in CLASSES:
                    if test(name, cell):
                        totals[group][0] += 1
                        totals[group][1] += power
                        break
        columns.append((label, totals))

    header = f"{'class':14s}" + "".join(f" {label + ' cells':>14s} {label + ' mW':>12s}" for label, _ in columns)
    print(header)
    grand = [0.0] * len(columns)
    for group, _ in CLASSES:
        line = f"{group:14s}"
        for index, (_, totals) in enumerate(columns):
            count, power = totals[group]
            grand[index] += power
            line += f" {count:14d} {1000 * power:12.2f}"
        print(line)
    print(f"{'total':14s}" + "".join(f" {'':14s} {1000 * value:12.2f}" for value in grand))


if __name__ == "__main__":
    main()
