#!/usr/bin/env python3
# ============================================================================
# eco_summary.py : figures of the ECO against release 1.1
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter

CLASSES = [
    "release pins to release registers",
    "release pins to unit",
    "matmul pins to unit",
    "matmul pins, all ends",
    "release registers to table state",
    "unit to table state",
    "all ends in unit",
    "whole design",
]


# The name that repair gives a cell, and the repair that it comes from
REPAIR_REASONS = [
    ("rebuffer", "setup (rebuffer)"),
    ("split", "setup (split)"),
    ("load_slew", "slew and load (load_slew)"),
    ("max_cap", "capacitance (max_cap)"),
    ("wire", "long wire (wire)"),
    ("hold", "hold (hold)"),
]


# Lines of Tcl lists, whose braced words keep the database's escapes
TCL_WORD = re.compile(r"\{([^}]*)\}|(\S+)")


def records(path):
    with open(path) as handle:
        for line in handle:
            fields = [braced if braced else plain for braced, plain in TCL_WORD.findall(line)]
            if fields:
                yield fields


def function(master):
    if master.startswith("SDFH") or master.startswith("DFF"):
        return "flops"
    if master.startswith(("BUF", "HB")):
        return "buffers"
    if master.startswith("INV"):
        return "inverters"
    return "logic"


def read_figures(build, side, corner):
    slack, limits, leaves, start = {}, None, {}, None
    for fields in records(os.path.join(build, "reports", f"eco_figures_{side}_{corner}.txt")):
        if fields[0] == "slack":
            mode, label, setup, hold = fields[1], fields[3], fields[4], fields[5]
            slack[(mode, label)] = (setup, hold)
        elif fields[0] == "limits":
            limits = tuple(int(value) for value in fields[3:6])
        elif fields[0] == "leaf":
            leaves[fields[2]] = fields[3:]
        elif fields[0] == "start_cells":
            start = (int(fields[1]), int(fields[2]))
    return slack, limits, leaves, start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--corners", required=True)
    args = parser.parse_args()
    objects = os.path.join(args.build, "objects")
    corners = args.corners.split()
    lines = []

    # ------------------------------------------------------------------------
    # Cells
    # ------------------------------------------------------------------------

    placed = {fields[0]: fields[1] for fields in records(os.path.join(objects, "eco_new_cells.txt"))}
    routed = list(records(os.path.join(objects, "eco_route_cells.txt")))
    synthesized = Counter(function(placed[name]) for name in placed)
    # Each routed cell: name, master before repair, master after, x, y and
    # the name that repair gave it
    repaired, fixes, reasons = Counter(), Counter(), Counter()
    for fields in routed:
        name, before, after = fields[0], fields[1], fields[2]
        origin = fields[5] if len(fields) > 5 else name
        if name in placed:
            continue
        if name.startswith("eco_hold_fix") or "hold_fix" in origin:
            fixes[function(after)] += 1
            continue
        repaired[function(after)] += 1
        base = origin.split(".")[-1]
        reason = next((label for prefix, label in REPAIR_REASONS if base.startswith(prefix)), "other")
        reasons[reason] += 1
    resized = sum(1 for name, before, after, *rest in routed if name in placed and before != after)
    removed = [fields[0] for fields in records(os.path.join(objects, "eco_removed_cells.txt"))]

    lines.append("Cells added, by function")
    lines.append("")
    lines.append(f"{'function':<12} {'unit':>8} {'repair':>8} {'hold fix':>9} {'total':>8}")
    for kind in ("flops", "logic", "inverters", "buffers"):
        lines.append(f"{kind:<12} {synthesized[kind]:>8} {repaired[kind]:>8} {fixes[kind]:>9} "
                     f"{synthesized[kind] + repaired[kind] + fixes[kind]:>8}")
    lines.append(f"{'all':<12} {sum(synthesized.values()):>8} {sum(repaired.values()):>8} "
                 f"{sum(fixes.values()):>9} "
                 f"{sum(synthesized.values()) + sum(repaired.values()) + sum(fixes.values()):>8}")
    lines.append("")
    lines.append("unit: u_rel_hold.*, synthesized; repair: u_rel_hold_repair.*, on the unit's nets;")
    lines.append("hold fix: eco_hold_fix*, on release 1.1's paths")
    lines.append("")
    lines.append("Repair cells by the repair that added them")
    lines.append("")
    for _, label in REPAIR_REASONS + [("", "other")]:
        lines.append(f"{label:<32} {reasons[label]:>8}")
    lines.append("")
    lines.append(f"unit cells resized by repair     {resized:>8}")

    start_fill = Counter(tuple(fields) for fields in records(os.path.join(objects, "eco_start_fillers.txt")))
    final_fill = Counter(tuple(fields) for fields in records(os.path.join(objects, "eco_fillers.txt")))
    kept = sum((start_fill & final_fill).values())
    lines.append(f"fillers in release 1.1           {sum(start_fill.values()):>8}")
    lines.append(f"fillers in the ECO               {sum(final_fill.values()):>8}")
    lines.append(f"fillers gone                     {sum(start_fill.values()) - kept:>8}")
    lines.append(f"fillers new                      {sum(final_fill.values()) - kept:>8}")
    lines.append("")

    # ------------------------------------------------------------------------
    # Start cells and nets
    # ------------------------------------------------------------------------

    eco = {corner: read_figures(args.build, "eco", corner) for corner in corners}
    start = {corner: read_figures(args.build, "start", corner) for corner in corners}
    moved, gone = eco[corners[0]][3]
    rerouted = Counter(fields[1] for fields in records(os.path.join(objects, "eco_rerouted_nets.txt")))
    lines.append("Start cells and nets")
    lines.append("")
    lines.append(f"start cells moved or changed     {moved:>8}")
    lines.append(f"start cells removed              {gone:>8}")
    for name in removed:
        lines.append(f"  {name.replace(chr(92), '')}")
    lines.append(f"start nets rerouted              {rerouted['old']:>8}")
    lines.append(f"new nets routed                  {rerouted['new']:>8}")
    lines.append("")

    # ------------------------------------------------------------------------
    # Slack
    # ------------------------------------------------------------------------

    lines.append("Worst slack (ps), release 1.1 / ECO")
    for mode in ("func", "shift"):
        lines.append("")
        header = f"{mode + ' paths':<36}"
        for corner in corners:
            header += f" {corner + ' setup':>17} {corner + ' hold':>17}"
        lines.append(header)
        for label in CLASSES:
            row = f"{label:<36}"
            for corner in corners:
                before = start[corner][0].get((mode, label), ("-", "-"))
                after = eco[corner][0].get((mode, label), ("-", "-"))
                row += f" {before[0] + ' / ' + after[0]:>17} {before[1] + ' / ' + after[1]:>17}"
            lines.append(row)
    lines.append("")

    lines.append("Slew, capacitance and fan-out violations, release 1.1 / ECO")
    lines.append("")
    lines.append(f"{'corner':<8} {'slew':>10} {'capacitance':>12} {'fan-out':>10}")
    for corner in corners:
        before, after = start[corner][1], eco[corner][1]
        lines.append(f"{corner:<8} {f'{before[0]} / {after[0]}':>10} {f'{before[1]} / {after[1]}':>12} "
                     f"{f'{before[2]} / {after[2]}':>10}")
    lines.append("")

    lines.append("Clock leaves that took new flops, at their own sinks, release 1.1 / ECO")
    added = {fields[0]: fields[2] for fields in records(os.path.join(objects, "eco_clock_leaves.txt"))}
    for corner in corners:
        lines.append("")
        lines.append(f"{'leaf (' + corner + ')':<30} {'sinks':>6} {'added':>6} {'latency (ps)':>16} "
                     f"{'skew (ps)':>14} {'slew (ps)':>14}")
        for leaf, before in start[corner][2].items():
            after = eco[corner][2].get(leaf, ["-"] * 4)
            lines.append(f"{leaf:<30} {before[0]:>6} {added.get(leaf, '-'):>6} "
                         f"{before[1] + ' / ' + after[1]:>16} {before[2] + ' / ' + after[2]:>14} "
                         f"{before[3] + ' / ' + after[3]:>14}")

    print("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
