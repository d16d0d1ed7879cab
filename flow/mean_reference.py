#!/usr/bin/env python3
# ============================================================================
# mean_reference.py : timing view arcs counted from mean register arrival
# ============================================================================

import re
import sys

# Sign of the shift by arc kind, and the tables that carry delays
SHIFTS = {
    "setup_rising": (+1, ("rise_constraint", "fall_constraint")),
    "setup_falling": (+1, ("rise_constraint", "fall_constraint")),
    "recovery_rising": (+1, ("rise_constraint", "fall_constraint")),
    "recovery_falling": (+1, ("rise_constraint", "fall_constraint")),
    "hold_rising": (-1, ("rise_constraint", "fall_constraint")),
    "hold_falling": (-1, ("rise_constraint", "fall_constraint")),
    "removal_rising": (-1, ("rise_constraint", "fall_constraint")),
    "removal_falling": (-1, ("rise_constraint", "fall_constraint")),
    "rising_edge": (-1, ("cell_rise", "cell_fall")),
    "falling_edge": (-1, ("cell_rise", "cell_fall")),
}

# Checks on the clock pin itself stay as they are. The tree's own delay
# also stays, because the top judges lane clock insertion from it.
UNMOVED = ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path")

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def fail(message):
    sys.exit(f"mean_reference: {message}")


def group_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    fail(f"group at line {start + 1} is not closed")


def shift_values(text, amount):
    head, values, tail = text.partition("values")
    if not values:
        fail("a delay table without values")

    def moved(match):
        return f"{float(match.group(0)) + amount:.3f}".rstrip("0").rstrip(".")

    inside = re.sub(r'"[^"]*"', lambda quoted: NUMBER.sub(moved, quoted.group(0)), tail)
    return head + values + inside


def shift_timing(block, pins, counts):
    related = re.search(r'related_pin\s*:\s*"?([^";\s]+)"?', "".join(block))
    kind = re.search(r"timing_type\s*:\s*(\w+)", "".join(block))
    if not related or related.group(1) not in pins:
        return block
    name = related.group(1)
    kind = kind.group(1) if kind else "combinational"
    if kind in UNMOVED:
        return block
    if kind not in SHIFTS:
        fail(f"arc of kind {kind} refers to {name}, with no rule to move it")
    sign, tables = SHIFTS[kind]
    amount = sign * pins[name]

    result = []
    index = 0
    while index < len(block):
        line = block[index]
        table = re.match(r"\s*(\w+)\s*\(", line)
        if table and table.group(1) in tables and "{" in line:
            end = group_end(block, index)
            result.append(shift_values("".join(block[index:end + 1]), amount))
            counts[name] = counts.get(name, 0) + 1
            index = end + 1
            continue
        result.append(line)
        index += 1
    return result


def main():
    if len(sys.argv) < 3:
        fail("usage: mean_reference.py VIEW.lib PIN=PICOSECONDS ...")
    path = sys.argv[1]
    pins = {}
    for argument in sys.argv[2:]:
        name, _, value = argument.partition("=")
        try:
            pins[name] = float(value)
        except ValueError:
            fail(f"'{argument}' is not PIN=PICOSECONDS")

    with open(path) as view:
        lines = view.read().splitlines(keepends=True)
    unit = re.search(r'time_unit\s*:\s*"?1ps"?', "".join(lines[:200]))
    if not unit:
        fail(f"{path} does not state a time unit of 1ps")

    result = []
    counts = {}
    index = 0
    while index < len(lines):
        if re.match(r"\s*timing\s*\(\s*\)\s*\{", lines[index]):
            end = group_end(lines, index)
            result.extend(shift_timing(lines[index:end + 1], pins, counts))
            index = end + 1
            continue
        result.append(lines[index])
        index += 1

    missing = [name for name in pins if not counts.get(name)]
    if missing:
        fail(f"no arc of {path} refers to {', '.join(missing)}")
    with open(path, "w") as view:
        view.writelines(result)
    for name in pins:
        print(f"mean_reference: {counts[name]} tables of {name} moved by {pins[name]:.1f} ps")


if __name__ == "__main__":
    main()
