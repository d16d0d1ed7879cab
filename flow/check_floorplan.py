#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed layout against the floorplan and scan targets
# ============================================================================

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
PLATFORM_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
ABSTRACT_LEF = os.path.join(ROOT, "build", "a2a_port", "abstract", "a2a_port.lef")

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

ROUTED_UTILIZATION = 0.62
GROWTH_TO_ROUTED   = (1.00, 1.24)   # placed scan netlist to routed layout
PARTITION_CHANNEL  = 10.0           # um between partitions, at most
PORT_STRIP         = 6.48           # um of rows under the partitions for lane port buffers
LANE_BUFFER_REACH  = 3.0            # um from a lane port's buffer to its pin, at most
CROSSBAR_BAND      = 45.0           # um between partitions and SRAMs, at least
SRAM_CHANNEL       = 5.0            # um in front of an SRAM pin edge, at least
MACRO_HALO         = 2.0            # um around an SRAM without cells
TOP_LAYER          = {"a2a_port": "M6", "osuna_a2a": "M7"}
PARTITION_CHAINS   = 4              # chains of each partition, after the top's own
SCAN_SWAP          = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}
SCAN_PORT          = re.compile(r"^scan_(?:in|out)\[(\d+)\]$")
LANE_PIN           = re.compile(r"^(rx_data|tx_data|rx_clk|rx_rst_n)_(\d+)(\[\d+\])?$|^(tx_clk|tx_rst_n)(_\d+)?$")

# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------


def read_settings(level):
    settings = {}
    with open(os.path.join(ROOT, "flow", level, "config.mk")) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(files):
    sizes, pins = {}, defaultdict(dict)
    for name in files:
        macro, pin, layer = None, None, None
        with open(name) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "LAYER" and pin:
                    layer = words[1]
                elif words[0] == "RECT" and pin and pin not in pins[macro]:
                    x0, y0, x1, y1 = map(float, words[1:5])
                    pins[macro][pin] = (layer, x0, y0, x1, y1)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, pins


def read_def(path):
    text = open(path).read()
    layout = {"units": 1000.0, "rows": [], "components": {}, "pins": {}, "nets": {}}
    layout["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = layout["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    layout["die"] = tuple(int(value) / scale for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (int(value) for value in row.groups())
        layout["rows"].append((x / scale, y / scale, (x + count * step) / scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            layout["components"][name] = (master, int(x) / scale, int(y) / scale, orient)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in re.split(r"\n\s*- ", "\n" + section):
        words = entry.split()
        if not words:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        if layer and place:
            layout["pins"][words[0]] = (layer.group(1), int(place.group(1)) / scale,
                                        int(place.group(2)) / scale, use.group(1) if use else "SIGNAL")

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if match:
            layout["nets"][match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
    return layout


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------


class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def check(self, name, ok, detail=""):
        self.lines.append(f"{'pass' if ok else 'FAIL':4s}  {name:34s} {detail}")
        self.failed += 0 if ok else 1

    def skip(self, name, reason):
        self.lines.append(f"{'skip':4s}  {name:34s} not checked: {reason}")


def pin_side(layout, name):
    _, x, y, _ = layout["pins"][name]
    x0, y0, x1, y1 = layout["die"]
    distances = {"south": y - y0, "north": y1 - y, "west": x - x0, "east": x1 - x}
    return min(distances, key=distances.get), x, y


def check_common(layout, settings, level, sizes, report):
    top_layer = TOP_LAYER[level]
    report.check("routing layer setting", settings.get("MAX_ROUTING_LAYER") == top_layer,
                 f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}, target {top_layer}")
    die = " ".join(f"{value:g}" for value in layout["die"])
    expected = " ".join(f"{float(value):g}" for value in settings.get("DIE_AREA", "").split())
    report.check("die matches the settings", die == expected, f"{die} um")

    limit = int(top_layer[1:])
    high = [name for name, (layer, _, _, use) in layout["pins"].items()
            if use == "SIGNAL" and int(layer[1:]) > limit]
    report.check(f"signal pins at or below {top_layer}", not high, ", ".join(high[:4]))

    outside = [name for name, (master, x, y, _) in layout["components"].items()
               if master in sizes and not (layout["die"][0] <= x and layout["die"][1] <= y and
                                           x + sizes[master][0] <= layout["die"][2] + 1e-6 and
                                           y + sizes[master][1] <= layout["die"][3] + 1e-6)]
    report.check("every instance inside the die", not outside, ", ".join(outside[:4]))


def check_utilization(layout, sizes, report):
    rows = layout["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area, scan_area, missing = 0.0, 0.0, set()
    for master, _, _, _ in layout["components"].values():
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        area += width * height
        stem = master.split("_ASAP7")[0]
        swapped = master.replace(stem, SCAN_SWAP[stem]) if stem in SCAN_SWAP else master
        scan_area += sizes[swapped][0] * sizes[swapped][1] if swapped in sizes else width * height
    low = ROUTED_UTILIZATION / GROWTH_TO_ROUTED[1]
    high = ROUTED_UTILIZATION / GROWTH_TO_ROUTED[0]
    utilization = scan_area / core_area
    report.check("cells with known sizes", not missing, ", ".join(sorted(missing)[:4]))
    report.check("placed utilization, scan flops in", low <= utilization <= high,
                 f"{100 * utilization:.1f}% of {core_area:.0f} um2, routed target "
                 f"{100 * ROUTED_UTILIZATION:.0f}% after {GROWTH_TO_ROUTED[0]:.2f} to "
                 f"{GROWTH_TO_ROUTED[1]:.2f} growth ({100 * area / core_area:.1f}% as placed)")


def check_partition_pins(layout, report):
    lanes, core, misplaced = defaultdict(list), [], []
    for name, (_, _, _, use) in layout["pins"].items():
        if use != "SIGNAL":
            continue
        side, x, _ = pin_side(layout, name)
        match = LANE_PIN.match(name)
        if match:
            lanes[match.group(2) if match.group(2) is not None else "shared"].append(x)
            if side != "south":
                misplaced.append(f"{name} on the {side}")
        else:
            core.append(name)
            if side != "north":
                misplaced.append(f"{name} on the {side}")
    report.check("lane pins south, core pins north", not misplaced, ", ".join(misplaced[:4]))
    order = bool(lanes["0"]) and bool(lanes["1"]) and max(lanes["0"]) < min(lanes["shared"]) \
        and max(lanes["shared"]) < min(lanes["1"])
    report.check("lane order west to east", order,
                 "lane 0, shared transmit clock and reset, lane 1")


def check_partition_supply(layout, report):
    supply = {layer for layer, _, _, use in layout["pins"].values() if use in ("POWER", "GROUND")}
    report.check("supply pins on M6 straps", supply == {"M6"}, ", ".join(sorted(supply)))


def check_top(layout, sizes, lef_pins, stage, report):
    components = layout["components"]
    ports = sorted((name for name, entry in components.items() if entry[0] == "a2a_port"),
                   key=lambda name: components[name][1])
    srams = [name for name, entry in components.items() if entry[0] == "fakeram_256x128"]
    report.check("four partitions, sixteen SRAMs", len(ports) == 4 and len(srams) == 16,
                 f"{len(ports)} and {len(srams)}")
    if len(ports) != 4 or len(srams) != 16:
        return

    # Partitions in a row on the south edge, u_port0 to the west
    names = [re.search(r"u_port(\d)", name).group(1) for name in ports]
    width, height = sizes["a2a_port"]
    ys = {components[name][2] for name in ports}
    gaps = [components[b][1] - components[a][1] - width for a, b in zip(ports, ports[1:])]
    report.check("partitions in one row, in order", len(ys) == 1 and names == ["0", "1", "2", "3"],
                 " ".join(f"u_port{n}" for n in names))
    core_bottom = min(row[1] for row in layout["rows"])
    partition_y = min(ys)
    report.check("partitions on the port strip", abs(partition_y - core_bottom - PORT_STRIP) < 0.001
                 and core_bottom - layout["die"][1] <= 2.2,
                 f"y = {partition_y:.3f} um, strip of {partition_y - core_bottom:.2f} um above the core edge")
    report.check("partition channels", all(0.0 <= gap <= PARTITION_CHANNEL for gap in gaps),
                 " ".join(f"{gap:.2f}" for gap in gaps) + " um")
    report.check("partitions unrotated", all(components[name][3] == "N" for name in ports))
    partition_top = partition_y + height

    # Plain channels: no cell in the partition row, only port buffers and
    # taps in the strip under it
    in_row = [name for name, (master, x, y, _) in components.items()
              if master not in ("a2a_port", "fakeram_256x128") and partition_y <= y < partition_top]
    report.check("partition row free of cells", not in_row, ", ".join(in_row[:4]))
    in_strip = [name for name, (master, x, y, _) in components.items()
                if y < partition_y and not master.startswith("TAPCELL")
                and not name.startswith(("lane_buffer", "port_buffer"))]
    report.check("strip holds port buffers only", not in_strip, ", ".join(in_strip[:4]))

    # SRAMs: one row, four groups of slice j, pin edges on channels
    sram_width, sram_height = sizes["fakeram_256x128"]
    ordered = sorted(srams, key=lambda name: components[name][1])
    ys = {components[name][2] for name in srams}
    report.check("SRAMs in one row", len(ys) == 1, f"y = {min(ys):.3f} um")
    report.check("crossbar band", min(ys) - partition_top >= CROSSBAR_BAND,
                 f"{min(ys) - partition_top:.1f} um, at least {CROSSBAR_BAND:g}")
    groups = []
    for index in range(4):
        banks = set()
        for name in ordered[4 * index:4 * index + 4]:
            match = re.search(r"(snd|rcv)_bank(\d)", name)
            banks.add((match.group(1), int(match.group(2))))
        groups.append(banks)
    expected = [{("snd", j), ("snd", j + 4), ("rcv", j), ("rcv", j + 4)} for j in range(4)]
    report.check("SRAM groups of row slices", groups == expected, "west to east, group j = banks j and j+4")

    facing = []
    for position, name in enumerate(ordered):
        _, x, _, orient = components[name]
        if orient in ("N", "FS"):
            neighbour = components[ordered[position - 1]][1] + sram_width if position else layout["die"][0]
            room = x - neighbour
        elif orient in ("FN", "S"):
            neighbour = components[ordered[position + 1]][1] if position < 15 else layout["die"][2]
            room = neighbour - (x + sram_width)
        else:
            room = -1.0
        if room < SRAM_CHANNEL:
            facing.append(f"{name} {orient} {room:.1f} um")
    report.check("SRAM pin edges face channels", not facing, ", ".join(facing[:4]))

    near = []
    for name, (master, x, y, _) in components.items():
        if master not in sizes or master in ("a2a_port", "fakeram_256x128") or "TAPCELL" in master:
            continue
        for sram in srams:
            _, sx, sy, _ = components[sram]
            if (sx - MACRO_HALO < x + sizes[master][0] and x < sx + sram_width + MACRO_HALO and
                    sy - MACRO_HALO < y + sizes[master][1] and y < sy + sram_height + MACRO_HALO):
                near.append(name)
                break
    report.check(f"SRAM halo of {MACRO_HALO:g} um", not near, ", ".join(near[:4]))

    # Pins: rt_ and mm_ north with slice j over group j, command and test west,
    # lanes and the partitions' scan chains south
    misplaced, off_slice, off_lane = [], [], []
    spans = []
    for index in range(4):
        xs = [components[name][1] for name in ordered[4 * index:4 * index + 4]]
        spans.append((min(xs) - 30.0, max(xs) + sram_width + 30.0))
    partition_pins = lef_pins.get("a2a_port", {})
    for name, (_, _, _, use) in layout["pins"].items():
        if use != "SIGNAL":
            continue
        side, x, _ = pin_side(layout, name)
        if name.startswith(("rt_", "mm_")):
            want = "north"
            bus = re.match(r"(rt_data|mm_data)\[(\d+)\]", name)
            if bus:
                low, high = spans[int(bus.group(2)) // 128]
                if not low <= x <= high:
                    off_slice.append(name)
        elif LANE_PIN.match(name):
            want = "south"
            fault = lane_path(layout, name, x, partition_pins, partition_y, stage)
            if fault:
                off_lane.append(f"{name} {fault}")
        elif SCAN_PORT.match(name) and int(SCAN_PORT.match(name).group(1)) >= 4:
            want = "south"
        else:
            want = "west"
        if side != want:
            misplaced.append(f"{name} on the {side}")
    report.check("pin edges by interface", not misplaced, ", ".join(misplaced[:4]))
    report.check("row slices above their SRAM group", not off_slice, ", ".join(off_slice[:4]))
    detail = "buffered in the strip" if stage == "placed" else "buffers not placed before placement"
    report.check("lane ports under partition pins", bool(partition_pins) and not off_lane,
                 ", ".join(off_lane[:4]) if off_lane else detail if partition_pins else "no partition LEF")


def lane_path(layout, port, x, partition_pins, partition_y, stage):
    """Why a lane port does not reach its partition pin as planned, or ''."""
    components = layout["components"]
    nets = [net for net, pins in layout["nets"].items() if ("PIN", port) in pins]
    if len(nets) != 1:
        return "has no net"
    buffer = None
    for instance, pin in layout["nets"][nets[0]]:
        entry = components.get(instance)
        if entry and entry[0] == "a2a_port":
            if stage == "placed":
                return "has no buffer"
            _, px0, _, px1, _ = partition_pins.get(pin, (None, 0, 0, 0, 0))
            return "" if abs(entry[1] + (px0 + px1) / 2 - x) <= 0.5 else "not under its pin"
        if entry and entry[0].startswith("BUF"):
            buffer = instance
    if buffer is None:
        return "meets neither a buffer nor a partition"
    master, bx, by, _ = components[buffer]
    if by >= partition_y:
        return f"buffer {buffer} outside the strip"
    for net, pins in layout["nets"].items():
        if (buffer, "A") in pins or (buffer, "Y") in pins:
            for instance, pin in pins:
                entry = components.get(instance)
                if entry and entry[0] == "a2a_port" and pin in partition_pins:
                    _, px0, _, px1, _ = partition_pins[pin]
                    pin_x = entry[1] + (px0 + px1) / 2
                    if abs(pin_x - x) > 0.5:
                        return "not under its pin"
                    if abs(bx - pin_x) > LANE_BUFFER_REACH:
                        return f"buffer {bx - pin_x:+.1f} um from the pin"
                    return ""
    return f"buffer {buffer} meets no partition pin"


def read_chain_report(path):
    chains = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            fields = line.split()
            if fields:
                chains[int(fields[0])] = (fields[1], int(fields[2]))
    return chains


def trace_chain(layout, scan_cells, output_net, chain):
    """Flops from scan_in[chain] to scan_out[chain], or None if it stops."""
    net = f"scan_in[{chain}]"
    flops, seen = 0, set()
    while net in layout["nets"] and net not in seen:
        seen.add(net)
        connections = layout["nets"][net]
        if ("PIN", f"scan_out[{chain}]") in connections and flops:
            return flops
        step = None
        for instance, pin in connections:
            master = layout["components"].get(instance, ("",))[0]
            if pin == "SI" and instance in scan_cells:
                flops += 1
                step = instance
                break
            if pin == "A" and master.startswith(("BUF", "INV", "HB")):
                step = instance
        if step is None:
            return None
        net = output_net.get(step)
    return None


def check_scan(layout, level, chain_report, report):
    # The stitch report names the level's own chains and their lengths. Each
    # must run from scan_in[k] through SI and QN of exactly that many flops,
    # and through buffers and inverters, to scan_out[k].
    if not os.path.exists(chain_report):
        report.check("scan chains", False, f"no chain report {chain_report}")
        return
    chains = read_chain_report(chain_report)
    scan_cells = {name for name, entry in layout["components"].items() if entry[0].startswith("SDF")}
    output_net = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            if pin in ("QN", "Y"):
                output_net[instance] = net
    faults, chained = [], 0
    for chain, (domain, length) in sorted(chains.items()):
        flops = trace_chain(layout, scan_cells, output_net, chain)
        if flops != length:
            faults.append(f"chain {chain} ({domain}) {flops if flops is not None else 'open'} of {length}")
        chained += flops or 0
    report.check("scan chains", not faults and chained == len(scan_cells),
                 ", ".join(faults[:4]) if faults else
                 f"{len(chains)} complete, {chained} of {len(scan_cells)} scan flops on them")

    # At the top, the chains after its own run through the partitions:
    # chain len(chains) + 4p + k is chain k of u_port<p>
    if level != "osuna_a2a":
        return
    net_of = {pin: net for net, pins in layout["nets"].items() for pin in pins}

    # Pins that a net reaches with its own polarity, through the buffers
    # and inverter pairs that repair put on it
    def reach(net):
        pins, nets, seen = set(), [(net, 0)], set()
        while nets:
            net, inverted = nets.pop()
            if (net, inverted) in seen:
                continue
            seen.add((net, inverted))
            connections = layout["nets"].get(net, [])
            if not inverted:
                pins.update(connections)
            for instance, pin in connections:
                master = layout["components"].get(instance, ("",))[0]
                if pin == "A" and master.startswith(("BUF", "HB")) and instance in output_net:
                    nets.append((output_net[instance], inverted))
                if pin == "A" and master.startswith("INV") and instance in output_net:
                    nets.append((output_net[instance], 1 - inverted))
        return pins

    ports = sorted(name for name, entry in layout["components"].items() if entry[0] == "a2a_port")
    misses = []
    for name in ports:
        port = int(re.search(r"u_port(\d+)", name).group(1))
        for local in range(PARTITION_CHAINS):
            chain = len(chains) + PARTITION_CHAINS * port + local
            if (name, f"scan_in[{local}]") not in reach(net_of.get(("PIN", f"scan_in[{chain}]"), "")):
                misses.append(f"scan_in[{chain}]")
            if ("PIN", f"scan_out[{chain}]") not in reach(net_of.get((name, f"scan_out[{local}]"), "")):
                misses.append(f"scan_out[{chain}]")
    report.check("partition chains on scan ports", bool(ports) and not misses, ", ".join(misses[:4]))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def move_pin(path, name, output):
    text = open(path).read()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()
    pattern = re.compile(r"(- " + re.escape(name) + r" .*?\+ (?:PLACED|FIXED) \( -?\d+ )(-?\d+)( \) )(\S+)", re.S)
    moved, count = pattern.subn(lambda m: f"{m.group(1)}{int(die[3]) - int(m.group(2))}{m.group(3)}S", text, count=1)
    if count != 1:
        sys.exit(f"pin {name} not found in {path}")
    open(output, "w").write(moved)


def main():
    parser = argparse.ArgumentParser(description="Checks a floorplan or placed DEF against the floorplan targets.")
    parser.add_argument("--level", required=True, choices=sorted(TOP_LAYER))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--stage", choices=("floorplan", "placed"), default="placed")
    parser.add_argument("--partition-lef", default=ABSTRACT_LEF, help="the partition's abstract")
    parser.add_argument("--move-pin", help="write a copy with this pin on the opposite edge")
    parser.add_argument("--write", help="file for the copy of --move-pin")
    args = parser.parse_args()

    if args.move_pin:
        move_pin(args.def_file, args.move_pin, args.write)
        return 0

    settings = read_settings(args.level)
    lefs = glob.glob(os.path.join(PLATFORM_DIR, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs.append(os.path.join(PLATFORM_DIR, "lef", "fakeram_256x128.lef"))
    if os.path.exists(args.partition_lef):
        lefs.append(args.partition_lef)
    sizes, lef_pins = read_lef_sizes(lefs)
    layout = read_def(args.def_file)

    report = Report()
    check_common(layout, settings, args.level, sizes, report)
    if args.level == "a2a_port":
        check_utilization(layout, sizes, report)
        check_partition_pins(layout, report)
        check_partition_supply(layout, report)
    else:
        check_top(layout, sizes, lef_pins, args.stage, report)
    chain_report = os.path.join(os.path.dirname(os.path.abspath(args.def_file)), "reports", "scan_chains.txt")
    if args.stage == "placed":
        check_scan(layout, args.level, chain_report, report)
    else:
        report.skip("scan chains", "stitched after global placement")

    print(f"Floorplan check of {args.level}: {args.def_file}")
    print("\n".join(report.lines))
    passed = len([line for line in report.lines if line.startswith("pass")])
    skipped = len([line for line in report.lines if line.startswith("skip")])
    print(f"Items that pass: {passed}, that fail: {report.failed}, not checked at this stage: {skipped}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
