#!/usr/bin/env python3
# ============================================================================
# repair_cells.py : ECO repair cells by the signal that they carry
# ============================================================================
"""Counts the cells that repair added in the ECO by repair and by signal.

Each repair cell is followed back through other repair cells to the cell or
pin that drives the signal it carries. A driver inside the unit is named by
the function of the release hold that it serves (unit_functions.py), a
driver outside by the register or port of the top.

    repair_cells.py --netlist final.v --cells objects/eco_route_cells.txt \
                    --unit unit/synth.v
"""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_functions  # noqa: E402

REASONS = [("eco_hold_fix", "hold fix"), ("hold_fix", "hold fix"), ("rebuffer", "setup"), ("split", "setup"), ("load_slew", "slew and load"),
           ("max_cap", "capacitance"), ("wire", "long wire"), ("hold", "hold")]
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path, wanted_prefixes):
    """Drivers of every net, and the input nets of the cells asked for."""
    text = open(path).read()
    drivers, inputs, masters = {}, {}, {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), plain(match.group(2))
        if master in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        end = text.index(");", match.end())
        for pin, net in PIN.findall(text[match.end():end]):
            net = plain(net)
            if pin in unit_functions.OUTPUT_PINS:
                drivers[net] = name
            elif pin == "A" and name.startswith(wanted_prefixes):
                inputs[name] = net
        masters[name] = master
    return drivers, inputs, masters


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--unit", required=True)
    args = parser.parse_args()

    unit_cells = {}
    for name, (label, kind) in unit_functions.cell_functions(args.unit).items():
        unit_cells[name if name.startswith("u_rel_hold.") else "u_rel_hold." + name] = label
    added = {}
    for fields in unit_functions_records(args.cells):
        name, before = plain(fields[0]), fields[1]
        origin = plain(fields[5]) if len(fields) > 5 else name
        if before == "-":
            added[name] = origin.split(".")[-1]

    prefixes = tuple(added)
    drivers, inputs, masters = read_netlist(args.netlist, prefixes)

    counts = defaultdict(Counter)
    for name, origin in added.items():
        reason = next((label for prefix, label in REASONS if origin.startswith(prefix)), "other")
        net = inputs.get(name)
        driver = drivers.get(net)
        while driver in added:
            driver = drivers.get(inputs.get(driver))
        if driver is None:
            source = f"port {net}" if net else "unconnected"
        elif driver.startswith("u_rel_hold."):
            source = "unit: " + unit_cells.get(driver, "unknown")
        else:
            source = re.sub(r"\[\d+\]", "[*]", re.sub(r"\$.*$", "", driver))
            source = re.sub(r"^port_buffer\d+$", "input buffers of the top", source)
            source = re.sub(r"^(rebuffer|load_slew|split|hold)\d+$", "repair buffers of release 1.1", source)
            source = "top: " + source
        counts[source][reason] += 1

    labels = [label for _, label in REASONS if label != "setup"] + ["setup", "other"]
    labels = list(dict.fromkeys(["setup", "slew and load", "hold", "hold fix"] + labels))
    print(f"{'signal driven by':<72}" + "".join(f"{label:>15}" for label in labels) + f"{'all':>7}")
    for source in sorted(counts, key=lambda s: -sum(counts[s].values())):
        row = counts[source]
        print(f"{source:<72}" + "".join(f"{row[label]:>15}" for label in labels) + f"{sum(row.values()):>7}")
    total = Counter()
    for row in counts.values():
        total.update(row)
    print(f"{'all':<72}" + "".join(f"{total[label]:>15}" for label in labels) + f"{sum(total.values()):>7}")


def unit_functions_records(path):
    word = re.compile(r"\{([^}]*)\}|(\S+)")
    with open(path) as handle:
        for line in handle:
            fields = [braced if braced else bare for braced, bare in word.findall(line)]
            if fields:
                yield fields


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
