#!/usr/bin/env python3
# ============================================================================
# cell_counts.py : top cells by unit, placed cells by origin
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Units by RTL instance path, first match binds. Registers keep their RTL
# names in the flat netlist, so they are assigned by these prefixes.
UNITS = [
    ("staging", "a2a_rcv_stage", ["u_rcv_window.g_stage["]),
    ("pair queue", "a2a_chunker, pq_*", ["u_chunker.pq_"]),
    ("matmul reader", "a2a_mm_reader", ["u_mm_reader."]),
    ("header tables", "a2a_hdr_table", ["u_sem_table.u_snd_hdr.", "u_sem_table.u_rcv_hdr."]),
    ("semaphore table", "a2a_sem_table", ["u_sem_table."]),
    ("release hold", "a2a_rel_hold", ["u_rel_hold."]),
    ("crossbars", "bank and port word selects", []),
    ("chunker", "a2a_chunker", ["u_chunker."]),
    ("port streams", "a2a_snd_stream", ["u_snd_window.g_stream["]),
    ("window read side", "a2a_snd_window, a2a_rcv_window", ["u_snd_window.", "u_rcv_window."]),
    ("command decoder", "a2a_cmd_decoder", ["u_cmd_decoder."]),
    ("integration", "osuna_a2a", ["u_core_rst_sync.", "u_core_clk_mux"]),
]
UNIT_ORDER = [name for name, _, _ in UNITS]

# The send banks' read registers feed only the four port word selects
SEND_READ = "u_snd_window.read_data["

REGISTER = re.compile(r"(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"ICG")
SKIPPED_PLACED = re.compile(r"(TAPCELL|FILLER|DECAP)")

IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
BIT = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[(\d+)\])?\s*$")
CONSTANT = re.compile(r"\s*\d*'[bhd][0-9a-fA-FxXzZ]+\s*$")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(" + IDENTIFIER + r")\s*;\s*$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(" + IDENTIFIER + r")\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;\s*$")


def fail(message):
    sys.exit(f"cell_counts: {message}")


def clean(name):
    return name.strip().lstrip("\\")


# ----------------------------------------------------------------------------
# Pin directions
# ----------------------------------------------------------------------------

def read_lef_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "PIN" and macro:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = []


def expand(expression, module, where):
    """Bits of a connection, MSB first, or None for a constant bit."""
    expression = expression.strip()
    if not expression:
        return []
    parts = expression[1:-1].split(",") if expression.startswith("{") else [expression]
    bits = []
    for part in parts:
        if CONSTANT.match(part):
            bits.append(None)
            continue
        match = BIT.match(part)
        if not match:
            fail(f"{where}: cannot read '{part.strip()}'")
        name, index = clean(match.group(1)), match.group(2)
        if index is not None:
            bits.append(f"{name}[{index}]")
        elif name in module.widths:
            high, low = module.widths[name]
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        else:
            bits.append(name)
    return bits


def read_netlist(path):
    modules = {}
    module = instance = None
    in_header = in_comment = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            where = f"{path}:{number}"
            text = line.strip()

            if in_comment:
                in_comment = "*/" not in text
                continue
            if text.startswith("/*"):
                in_comment = "*/" not in text
                continue
            if not text or text.startswith("//"):
                continue

            if in_header:
                in_header = not text.endswith(");")
                continue
            if text.startswith("module "):
                module = Module(re.split(r"[\s(]", text[7:].strip())[0])
                modules[module.name] = module
                in_header = not text.endswith(");")
                continue
            if module is None:
                fail(f"{where}: outside a module: {text[:80]}")
            if text == "endmodule":
                module = None
                continue

            if instance is not None:
                if text == ");":
                    module.instances.append(instance)
                    instance = None
                    continue
                match = CONNECTION.match(line)
                if not match:
                    fail(f"{where}: unparsed connection: {text[:80]}")
                instance[2][match.group(1)] = expand(match.group(2), module, where)
                continue

            match = DECLARATION.match(line)
            if match:
                kind, high, low, name = match.groups()
                name = clean(name)
                if high is not None:
                    module.widths[name] = (int(high), int(low))
                if kind != "wire":
                    module.ports[name] = kind.upper()
                continue
            match = ASSIGN.match(line)
            if match:
                left, right = expand(match.group(1), module, where), expand(match.group(2), module, where)
                if len(left) != len(right):
                    fail(f"{where}: assignment of unequal widths")
                module.aliases.extend(zip(left, right))
                continue
            match = INSTANCE.match(line)
            if match:
                instance = (match.group(1), clean(match.group(2)), {})
                continue
            fail(f"{where}: unparsed line: {text[:80]}")

    if module is not None or instance is not None:
        fail(f"{path}: ends inside a module")
    return modules


# ----------------------------------------------------------------------------
# Units of the top
# ----------------------------------------------------------------------------

def path_unit(name):
    for unit, _, prefixes in UNITS:
        if any(name.startswith(prefix) for prefix in prefixes):
            return unit
    if "." not in name and "/" not in name:
        return "integration"
    return None


def count_units(modules, top, directions):
    module = modules[top]
    for name, sub in modules.items():
        if name != top:
            directions[name] = {port: kind for port, kind in sub.ports.items()}

    # Nets, with assigned names joined
    alias = {}

    def net(bit):
        while bit in alias:
            bit = alias[bit]
        return bit

    for left, right in module.aliases:
        if left is not None and right is not None and net(left) != net(right):
            alias[net(left)] = net(right)

    cells = module.instances
    kinds = []
    driver = {}
    loads = defaultdict(list)
    outputs = []
    inputs = []
    for index, (master, name, pins) in enumerate(cells):
        if master not in directions:
            fail(f"no pin directions for {master} ({name})")
        if REGISTER.match(master):
            kinds.append("register")
        elif CLOCK_GATE.match(master):
            kinds.append("clock gate")
        elif master in modules:
            kinds.append("module")
        elif master.startswith("fakeram"):
            kinds.append("bank")
        elif master == "a2a_port":
            kinds.append("partition")
        else:
            kinds.append("logic")
        cell_outputs, cell_inputs = [], []
        for pin, bits in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                fail(f"{master} has no pin {pin} ({name})")
            for bit in bits:
                if bit is None:
                    continue
                bit = net(bit)
                if direction == "OUTPUT":
                    driver[bit] = index
                    cell_outputs.append(bit)
                else:
                    loads[bit].append(index)
                    cell_inputs.append(bit)
        outputs.append(cell_outputs)
        inputs.append(cell_inputs)

    # Registers by name
    units = [None] * len(cells)
    for index, (master, name, _) in enumerate(cells):
        if kinds[index] in ("register", "module"):
            units[index] = path_unit(name)
            if units[index] is None:
                fail(f"register {name} lies in no known unit")

    # Clock gates go with the registers that they clock
    for index, kind in enumerate(kinds):
        if kind != "clock gate":
            continue
        clocked = Counter()
        stack, seen = list(outputs[index]), set()
        while stack:
            for load in loads.get(stack.pop(), []):
                if kinds[load] == "register":
                    clocked[units[load]] += 1
                elif kinds[load] in ("logic", "clock gate") and load not in seen:
                    seen.add(load)
                    stack.extend(outputs[load])
        if not clocked:
            fail(f"clock gate {cells[index][1]} clocks no register")
        units[index] = max(UNIT_ORDER, key=lambda unit: (clocked[unit], -UNIT_ORDER.index(unit)))

    # Endpoints reached by each logic cell, as bit sets over registers and
    # clock gates, and whether a bank pin is among them
    endpoint = {}
    for index, kind in enumerate(kinds):
        if kind in ("register", "clock gate"):
            endpoint[index] = 1 << len(endpoint)
    unit_mask = Counter()
    for index, bit in endpoint.items():
        unit_mask[units[index]] |= bit

    reach = {}
    for start in range(len(cells)):
        if kinds[start] != "logic" or start in reach:
            continue
        stack = [(start, False)]
        while stack:
            index, done = stack.pop()
            if index in reach:
                continue
            pending = [load for bit in outputs[index] for load in loads.get(bit, [])
                       if kinds[load] == "logic" and load not in reach]
            if not done and pending:
                stack.append((index, True))
                stack.extend((load, False) for load in pending)
                continue
            bits, bank = 0, False
            for bit in outputs[index]:
                for load in loads.get(bit, []):
                    if load in endpoint:
                        bits |= endpoint[load]
                    elif kinds[load] == "bank":
                        bank = True
                    elif kinds[load] == "logic":
                        load_bits, load_bank = reach.get(load, (0, False))
                        bits |= load_bits
                        bank |= load_bank
            reach[index] = (bits, bank)

    # Units of the registers that feed each logic cell
    sources = {}
    for start in range(len(cells)):
        if kinds[start] != "logic" or start in sources:
            continue
        stack = [(start, False)]
        while stack:
            index, done = stack.pop()
            if index in sources:
                continue
            drivers = [driver[bit] for bit in inputs[index] if bit in driver]
            pending = [cell for cell in drivers if kinds[cell] == "logic" and cell not in sources]
            if not done and pending:
                stack.append((index, True))
                stack.extend((cell, False) for cell in pending)
                continue
            feeding, send_read = set(), False
            for cell in drivers:
                if kinds[cell] == "register":
                    feeding.add(units[cell])
                    send_read |= cells[cell][1].startswith(SEND_READ)
                elif kinds[cell] == "logic":
                    cell_feeding, cell_send_read = sources.get(cell, (frozenset(), False))
                    feeding |= cell_feeding
                    send_read |= cell_send_read
            sources[index] = (frozenset(feeding), send_read)

    for index, kind in enumerate(kinds):
        if kind != "logic":
            continue
        bits, bank = reach[index]
        feeding, send_read = sources[index]
        if send_read or (bank and len(feeding) > 1):
            units[index] = "crossbars"
        elif bits:
            reached = Counter({unit: (bits & mask).bit_count() for unit, mask in unit_mask.items()})
            units[index] = max(UNIT_ORDER, key=lambda unit: (reached[unit], unit in feeding,
                                                             -UNIT_ORDER.index(unit)))
        elif len(feeding) == 1:
            units[index] = next(iter(feeding))
        elif not feeding:
            units[index] = "integration"
        else:
            fail(f"cell {cells[index][1]} reaches no register and is fed by {', '.join(sorted(feeding))}")

    table = {unit: Counter() for unit in UNIT_ORDER}
    macros = Counter()
    for index, (master, name, _) in enumerate(cells):
        kind = kinds[index]
        if kind in ("bank", "partition"):
            macros[master] += 1
        elif kind == "module":
            table[units[index]]["logic"] += len(modules[master].instances)
        else:
            table[units[index]][kind] += 1
    return table, macros


# ----------------------------------------------------------------------------
# Placed cells
# ----------------------------------------------------------------------------

# Buffers are told apart by the names that their steps give them. The scan
# output buffers carry no source tag, so names are read before the tag.
def placed_origin(name, inserted):
    if re.match(r"(clkbuf|clkload|sram_clock_)", name):
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffers"
    if re.match(r"(port_buffer|lane_buffer|scan_out_buffer|input\d+$|output\d+$)", name):
        return "port buffers"
    if inserted:
        return "repair and ties"
    return "synthesis"


ORIGINS = ["synthesis", "repair and ties", "hold buffers", "clock tree", "port buffers"]


def count_placed(path):
    origins = Counter()
    macros = Counter()
    statement, inside = "", False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-":
                fail(f"{path}: unparsed component: {' '.join(words)[:80]}")
            name, master = words[1].replace("\\", ""), words[2]
            if SKIPPED_PLACED.match(master):
                continue
            if master.startswith("fakeram") or master == "a2a_port":
                macros[master] += 1
                continue
            inserted = "SOURCE" in words and words[words.index("SOURCE") + 1] == "TIMING"
            origins[placed_origin(name, inserted)] += 1
    if not inside:
        fail(f"{path}: no COMPONENTS section")
    return origins, macros


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Top cells by unit and placed cells by origin.")
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build/osuna_a2a/synth/synth.v"))
    parser.add_argument("--top", default="osuna_a2a")
    parser.add_argument("--lef", action="append",
                        help="LEF with the pin directions of the netlist's cells (repeat)")
    parser.add_argument("--top-def", default=os.path.join(ROOT, "build/osuna_a2a/final.def"))
    parser.add_argument("--partition-def", default=os.path.join(ROOT, "build/a2a_port/final.def"))
    parser.add_argument("--no-placed", action="store_true", help="count the netlist only")
    arguments = parser.parse_args()

    lefs = arguments.lef or [
        *(os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")),
        os.path.join(PLATFORM, "lef", "fakeram_256x128.lef"),
        os.path.join(ROOT, "build/a2a_port/abstract/a2a_port.lef"),
    ]
    for path in [arguments.netlist, *lefs]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    modules = read_netlist(arguments.netlist)
    if arguments.top not in modules:
        fail(f"{arguments.netlist} has no module {arguments.top}")
    table, macros = count_units(modules, arguments.top, read_lef_directions(lefs))

    print(f"netlist   {os.path.realpath(arguments.netlist)}")
    print("macros    " + ", ".join(f"{count} {master}" for master, count in sorted(macros.items())))
    print()
    print(f"{'unit':18s} {'RTL':32s} {'registers':>9s} {'clock gates':>11s} {'logic':>7s} {'cells':>7s}")
    totals = Counter()
    for unit, rtl, _ in UNITS:
        row = table[unit]
        cells = sum(row.values())
        print(f"{unit:18s} {rtl:32s} {row['register']:9,d} {row['clock gate']:11,d} {row['logic']:7,d} {cells:7,d}")
        totals.update(row)
    print(f"{'total':18s} {'':32s} {totals['register']:9,d} {totals['clock gate']:11,d} "
          f"{totals['logic']:7,d} {sum(totals.values()):7,d}")

    if arguments.no_placed:
        return
    for path in (arguments.top_def, arguments.partition_def):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    top_origins, top_macros = count_placed(arguments.top_def)
    partition_origins, _ = count_placed(arguments.partition_def)
    copies = top_macros["a2a_port"]
    if copies == 0:
        fail(f"{arguments.top_def} places no a2a_port")

    print()
    print(f"top DEF        {os.path.realpath(arguments.top_def)}")
    print(f"partition DEF  {os.path.realpath(arguments.partition_def)}, {copies} copies")
    print("taps, fillers and decaps are not counted")
    print()
    print(f"{'origin':18s} {'top':>9s} {'partition':>10s} {'hierarchy':>10s}")
    for origin in ORIGINS:
        whole = top_origins[origin] + copies * partition_origins[origin]
        print(f"{origin:18s} {top_origins[origin]:9,d} {partition_origins[origin]:10,d} {whole:10,d}")
    top_total = sum(top_origins.values())
    partition_total = sum(partition_origins.values())
    print(f"{'total':18s} {top_total:9,d} {partition_total:10,d} {top_total + copies * partition_total:10,d}")


if __name__ == "__main__":
    main()
