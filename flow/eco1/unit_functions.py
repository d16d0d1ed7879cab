#!/usr/bin/env python3
# ============================================================================
# unit_functions.py : cells of the synthesized release hold by function
# ============================================================================
"""Counts the cells of the release hold's netlist by the registers they feed.

Each logic cell is followed forward to the registers and outputs that it
reaches without passing a register. A cell that reaches the registers of
one function counts to that function; one that reaches several counts as
shared, under the functions it serves. Flops count to their own function.

    unit_functions.py build/osuna_a2a_eco1/unit/synth.v
"""

import re
import sys
from collections import Counter, defaultdict

# Register names of a2a_rel_hold and the function that each serves
FUNCTIONS = [
    ("read list", ("read_valid_q", "read_hold_q", "read_slot_q", "head_q", "tail_q", "done_q")),
    ("release decision", ("pass_q", "held_q")),
    ("due detection", ("due_new_q", "due_new_slot_q")),
    ("due mask", ("due_q",)),
    ("due search and staging", ("stage_valid_q", "stage_slot_q")),
]
CHANNEL = "channel outputs"
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def function_of_register(name):
    base = name.replace("\\", "").split(".")[-1]
    base = re.sub(r"(\[\d+\])?\$.*$", "", base)
    for label, registers in FUNCTIONS:
        if base in registers:
            return label
    return None


def cell_functions(path):
    """Function of every cell of the netlist, by its instance name."""
    text = open(path).read()
    body = text[text.index(");") + 2:]
    drivers, loads, masters = {}, defaultdict(list), {}
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(\[\d+:\d+\]\s*)?(\w+);", body, re.M):
        outputs.add(match.group(2))
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        masters[name] = master
        for pin, net in PIN.findall(pins):
            net = net.strip()
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads[net].append(name)
    outs = defaultdict(list)
    for net, name in drivers.items():
        outs[name].append(net)
    assigns = defaultdict(list)
    for left, right in re.findall(r"assign\s+(\S+)\s*=\s*(\S+);", body):
        assigns[right].append(left)

    def is_flop(name):
        return masters[name].startswith(("DFF", "SDF"))

    reach = {}

    def functions_reached(name):
        if name in reach:
            return reach[name]
        reach[name] = set()
        found = set()
        nets = list(outs[name])
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            nets.extend(assigns.get(net, []))
            if net.split("[")[0] in outputs:
                found.add(CHANNEL)
            for load in loads.get(net, []):
                if is_flop(load):
                    found.add(function_of_register(load) or "other registers")
                else:
                    found |= functions_reached(load)
        reach[name] = found
        return found

    functions = {}
    for name in masters:
        key = name.replace("\\", "").strip()
        if is_flop(name):
            functions[key] = (function_of_register(name) or "other registers", "flops")
            continue
        served = sorted(functions_reached(name))
        if len(served) == 1:
            label = served[0]
        elif served:
            label = "shared: " + " + ".join(served)
        else:
            label = "no load"
        functions[key] = (label, "logic")
    return functions


def main():
    counts = Counter(cell_functions(sys.argv[1]).values())
    labels = sorted({label for label, _ in counts}, key=lambda l: (l.startswith("shared"), l))
    print(f"{'function':<70} {'flops':>6} {'logic':>6}")
    for label in labels:
        print(f"{label:<70} {counts[(label, 'flops')]:>6} {counts[(label, 'logic')]:>6}")
    print(f"{'all':<70} {sum(v for (l, k), v in counts.items() if k == 'flops'):>6} "
          f"{sum(v for (l, k), v in counts.items() if k == 'logic'):>6}")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
