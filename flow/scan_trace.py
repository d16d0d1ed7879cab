#!/usr/bin/env python3
# ============================================================================
# scan_trace.py : scan chains traced from the final netlist
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

FLOP_PINS      = {"CLK", "D", "SI", "SE", "QN"}
LINK_PINS      = {"A", "Y"}
ORDER_HEADER   = ["chain", "position", "flop"]
SUMMARY_HEADER = ["chain", "domain", "length", "head", "tail"]
PLAIN_NAME     = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*\Z")
TOKEN          = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{},;.:=])
  | (?P<other>.)
""", re.S | re.X)


class TraceError(Exception):
    pass


def is_flop(cell):
    return cell.startswith("SDFH")


# Hold repair may use the kit's hold buffers HBnxp67, and timing repair can
# leave a pair of inverters on a link, so inverters are followed too and a
# link must invert an even number of times.
def link_cell(cell):
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    if cell.startswith(("INV", "CKINV")):
        return "inverter"
    return None


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.inputs = set()
        self.outputs = set()
        self.scan_outputs = set()
        self.cells = {}
        self.loads = defaultdict(list)
        self.aliases = {}
        try:
            with open(path) as handle:
                self.text = handle.read()
        except OSError as error:
            raise TraceError(f"cannot read the netlist {path}: {error.strerror}")
        self.tokens = self.scan()
        self.advance()
        self.parse()
        self.resolve_aliases()
        del self.text

    def scan(self):
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind != "space" and kind != "comment":
                yield kind, match.group(), match.start()
        yield "end", "", len(self.text)

    def advance(self):
        self.kind, self.value, self.position = next(self.tokens)

    def line_number(self, position):
        return self.text.count("\n", 0, position) + 1

    def error(self, expected, position=None):
        position = self.position if position is None else position
        start = self.text.rfind("\n", 0, position) + 1
        end = self.text.find("\n", position)
        line = self.text[start:end if end >= 0 else len(self.text)].strip()
        raise TraceError(f"{self.path} line {self.line_number(position)}: cannot parse '{line[:120]}', "
                         f"expected {expected}")

    def take(self, symbol):
        if self.kind != "symbol" or self.value != symbol:
            self.error(f"'{symbol}'")
        self.advance()

    def at(self, symbol):
        return self.kind == "symbol" and self.value == symbol

    def name(self, expected="a name"):
        if self.kind == "word":
            name = self.value
        elif self.kind == "escaped":
            name = self.value[1:]
            if not PLAIN_NAME.match(name):
                name = "\\" + name
        else:
            self.error(expected)
        self.advance()
        return name

    def number(self):
        if self.kind != "number":
            self.error("a number")
        value = int(self.value)
        self.advance()
        return value

    def bits(self, name, width):
        if width is None:
            return [name]
        first, last = width
        step = 1 if last >= first else -1
        return [f"{name}[{index}]" for index in range(first, last + step, step)]

    # Nets are kept bit by bit. Escaped names keep their backslash unless
    # they are plain names, so that \a[0] stays apart from bit 0 of a.
    def expression(self):
        if self.at("{"):
            self.advance()
            nets = self.expression()
            while self.at(","):
                self.advance()
                nets += self.expression()
            self.take("}")
            return nets
        if self.kind == "constant":
            value = self.value
            self.advance()
            return [value]
        name = self.name("a net")
        if self.at("["):
            self.advance()
            index = self.number()
            self.take("]")
            name = f"{name}[{index}]"
        return [name]

    def parse(self):
        if self.kind != "word" or self.value != "module":
            self.error("'module'")
        self.advance()
        self.module = self.name("the module name")
        self.take("(")
        if not self.at(")"):
            self.name("a port")
            while self.at(","):
                self.advance()
                self.name("a port")
        self.take(")")
        self.take(";")
        while True:
            if self.kind == "word" and self.value == "endmodule":
                self.advance()
                break
            if self.kind == "word" and self.value in ("input", "output", "inout", "wire"):
                self.declaration()
            elif self.kind == "word" and self.value == "assign":
                self.assignment()
            elif self.kind in ("word", "escaped"):
                self.instance()
            else:
                self.error("a declaration, an instance or 'endmodule'")
        if self.kind != "end":
            self.error("the end of the file after the one module")

    def declaration(self):
        direction = self.value
        self.advance()
        width = None
        if self.at("["):
            self.advance()
            first = self.number()
            self.take(":")
            last = self.number()
            self.take("]")
            width = (first, last)
        names = [self.name()]
        while self.at(","):
            self.advance()
            names.append(self.name())
        self.take(";")
        for name in names:
            if direction in ("input", "inout"):
                self.inputs.update(self.bits(name, width))
            if direction in ("output", "inout"):
                self.outputs.update(self.bits(name, width))
                if name == "scan_out":
                    self.scan_outputs.update(self.bits(name, width))

    def assignment(self):
        start = self.position
        self.advance()
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            self.error("as many bits on both sides", start)
        for target, source in zip(left, right):
            self.aliases.setdefault(target, []).append(source)

    def instance(self):
        start = self.position
        cell = self.name("a cell")
        name = self.name("an instance name")
        if name.startswith("\\"):
            name = name[1:]
        pins = {}
        listed = []
        self.take("(")
        while not self.at(")"):
            self.take(".")
            pin = self.name("a pin")
            self.take("(")
            nets = [] if self.at(")") else self.expression()
            self.take(")")
            listed.append(pin)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            if not self.at(")"):
                self.take(",")
        self.advance()
        self.take(";")

        if name in self.cells:
            self.error(f"a new instance name, {name} is defined twice", start)
        if len(set(listed)) != len(listed):
            self.error(f"each pin of {name} once", start)
        expected = FLOP_PINS if is_flop(cell) else LINK_PINS if link_cell(cell) else None
        if expected and set(listed) != expected:
            self.error(f"{cell} pins {' '.join(sorted(expected))}", start)
        self.cells[name] = (cell, pins)
        for pin, net in pins.items():
            self.loads[net].append((name, pin))

    # Assigned nets merged
    def resolve_aliases(self):
        if not self.aliases:
            return
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for target, sources in self.aliases.items():
            for source in sources:
                first, second = root(target), root(source)
                if first != second:
                    parent[second] = first
        loads = defaultdict(list)
        for net, pins in self.loads.items():
            loads[root(net)] += pins
        self.loads = loads
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                pins[pin] = root(net)
        self.inputs = {root(net) for net in self.inputs}
        self.outputs = {root(net) for net in self.outputs}
        self.scan_outputs = {root(net) for net in self.scan_outputs}
        self.root = root

    def net(self, name):
        return self.root(name) if self.aliases else name

    def flop_count(self):
        return sum(1 for cell, _ in self.cells.values() if is_flop(cell))


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------


# Scan pins behind a net
def reach(netlist, net):
    drivers = {net: None}
    inverted = {net: False}
    queue = [net]
    inputs, ports = [], []
    while queue:
        net = queue.pop()
        if net in netlist.scan_outputs:
            ports.append(net)
        for instance, pin in netlist.loads[net]:
            cell, pins = netlist.cells[instance]
            if pin == "SI" and is_flop(cell):
                inputs.append(instance)
            elif pin == "A" and link_cell(cell) and "Y" in pins:
                output = pins["Y"]
                if output in drivers:
                    raise TraceError(f"net {output} is reached twice, again through {instance}")
                drivers[output] = (instance, net)
                inverted[output] = inverted[net] != (link_cell(cell) == "inverter")
                queue.append(output)
    return inputs, ports, drivers, inverted


def link_path(drivers, net):
    path = []
    while drivers[net] is not None:
        instance, net = drivers[net]
        path.append(instance)
    return path[::-1]


def trace_chain(netlist, chain, owners):
    # Ports
    start, end = netlist.net(f"scan_in[{chain}]"), netlist.net(f"scan_out[{chain}]")
    if start not in netlist.inputs:
        raise TraceError(f"chain {chain}: the netlist has no input port scan_in[{chain}]")
    if end not in netlist.outputs:
        raise TraceError(f"chain {chain}: the netlist has no output port scan_out[{chain}]")

    # Flops link by link
    flops, link_cells = [], []
    previous, net = f"scan_in[{chain}]", start
    while True:
        inputs, ports, drivers, inverted = reach(netlist, net)
        if len(inputs) > 1:
            raise TraceError(f"chain {chain}: net {net} after {previous} reaches {len(inputs)} scan inputs, "
                             f"{', '.join(sorted(inputs)[:3])}")
        if inputs and ports:
            raise TraceError(f"chain {chain}: net {net} after {previous} reaches both the scan input of "
                             f"{inputs[0]} and the port {ports[0]}")
        if not inputs:
            break
        flop = inputs[0]
        if flop in owners:
            other, position = owners[flop]
            where = f"position {position}" if other == chain else f"chain {other} position {position}"
            raise TraceError(f"chain {chain}: loop, {previous} leads back to {flop}, already at {where}")
        owners[flop] = (chain, len(flops))
        scan_input = netlist.cells[flop][1]["SI"]
        if inverted[scan_input]:
            raise TraceError(f"chain {chain}: the link from {previous} to {flop} inverts, through "
                             f"{', '.join(link_path(drivers, scan_input))}")
        link_cells += link_path(drivers, scan_input)
        flops.append(flop)
        previous = flop
        net = netlist.cells[flop][1].get("QN")
        if net is None:
            raise TraceError(f"chain {chain}: the QN pin of {flop} is open")

    # Tail to scan_out
    if not ports:
        raise TraceError(f"chain {chain}: net {net} after {previous} reaches no scan input and no scan output, "
                         f"the chain does not end on scan_out[{chain}]")
    if ports != [end]:
        raise TraceError(f"chain {chain}: ends on {', '.join(sorted(ports))}, not on scan_out[{chain}]")
    if not flops:
        raise TraceError(f"chain {chain}: scan_in[{chain}] reaches scan_out[{chain}] through no flop")

    # Repair may have replaced the stitch's scan_out_buffer_k by others, so
    # any buffers and inverters may lead from the tail to the port.
    path = link_path(drivers, end)
    if inverted[end]:
        raise TraceError(f"chain {chain}: the link from the tail {previous} to scan_out[{chain}] inverts, through "
                         f"{', '.join(path)}")
    link_cells += path
    inverters = sum(1 for instance in link_cells if link_cell(netlist.cells[instance][0]) == "inverter")
    return flops, len(link_cells) - inverters, inverters


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------


def read_table(path, header):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise TraceError(f"cannot read {path}: {error.strerror}")
    rows = [(number, line.split()) for number, line in enumerate(lines, 1) if line.strip()]
    if not rows or rows[0][1] != header:
        raise TraceError(f"{path}: the first line is not the header '{' '.join(header)}'")
    counts = [index for index, column in enumerate(header) if column in ("chain", "position", "length")]
    for number, fields in rows[1:]:
        if len(fields) != len(header) or not all(fields[index].isdigit() for index in counts):
            raise TraceError(f"{path} line {number}: cannot read '{lines[number - 1].strip()}'")
    return rows[1:]


def read_order(path):
    order = {}
    for number, (chain, position, flop) in read_table(path, ORDER_HEADER):
        chain, position = int(chain), int(position)
        flops = order.setdefault(chain, [])
        if position != len(flops):
            raise TraceError(f"{path} line {number}: chain {chain} position {position} follows position "
                             f"{len(flops) - 1}")
        flops.append(flop)
    return order


def read_summary(path):
    summary = {}
    for number, (chain, domain, length, head, tail) in read_table(path, SUMMARY_HEADER):
        if int(chain) in summary:
            raise TraceError(f"{path} line {number}: chain {chain} is listed twice")
        summary[int(chain)] = {"domain": domain, "length": int(length), "head": head, "tail": tail}
    return summary


def write_order(path, chains):
    temporary = path + ".partial"
    with open(temporary, "w") as handle:
        handle.write(f"{'chain':<6s} {'position':>8s}  flop\n")
        for chain, flops in enumerate(chains):
            for position, flop in enumerate(flops):
                handle.write(f"{chain:<6d} {position:8d}  {flop}\n")
    os.replace(temporary, path)


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------


def compare(chain, traced, expected, row, order_name, summary_name):
    for position, (got, wanted) in enumerate(zip(traced, expected)):
        if got != wanted:
            raise TraceError(f"chain {chain} position {position}: {got} in the netlist, {wanted} in {order_name}")
    if len(traced) != len(expected):
        raise TraceError(f"chain {chain} position {min(len(traced), len(expected))}: {len(traced)} flops in the "
                         f"netlist, {len(expected)} in {order_name}")
    for key, value in (("length", len(traced)), ("head", traced[0]), ("tail", traced[-1])):
        if row[key] != value:
            raise TraceError(f"chain {chain}: {key} {value} in the netlist, {row[key]} in {summary_name}")


def run(arguments):
    # Reports
    summary = read_summary(arguments.summary)
    order = read_order(arguments.order)
    count = len(summary) if arguments.chains is None else arguments.chains
    if count < 1:
        raise TraceError(f"{count} chains asked for")
    wanted = set(range(count))
    for name, chains in ((arguments.summary, summary), (arguments.order, order)):
        if set(chains) != wanted:
            raise TraceError(f"{name} lists chains {', '.join(map(str, sorted(chains))) or 'none'}, "
                             f"expected 0 to {count - 1}")

    # Trace
    netlist = Netlist(arguments.netlist)
    owners = {}
    traced = []
    for chain in range(count):
        traced.append(trace_chain(netlist, chain, owners))
    if arguments.write:
        write_order(arguments.write, [flops for flops, _, _ in traced])

    # Self-test
    if arguments.swap is not None:
        flops = order[0]
        if not 0 <= arguments.swap < len(flops) - 1:
            raise TraceError(f"--swap {arguments.swap}: chain 0 has positions 0 to {len(flops) - 1}, so N is "
                             f"0 to {len(flops) - 2}")
        flops[arguments.swap], flops[arguments.swap + 1] = flops[arguments.swap + 1], flops[arguments.swap]
        print(f"self-test: positions {arguments.swap} and {arguments.swap + 1} of chain 0 swapped in the "
              f"expected order")

    # Comparison
    order_name, summary_name = os.path.basename(arguments.order), os.path.basename(arguments.summary)
    for chain, (flops, buffers, inverters) in enumerate(traced):
        compare(chain, flops, order[chain], summary[chain], order_name, summary_name)
        print(f"chain {chain:<3d} {summary[chain]['domain']:<10s} {len(flops):6d} flops {buffers:5d} buffers "
              f"{inverters:3d} inverters on links  head {flops[0]}  tail {flops[-1]}")

    total = sum(len(flops) for flops, _, _ in traced)
    outside = netlist.flop_count() - total
    note = f", {outside} scan flops of the netlist on none of them" if outside else ""
    print(f"{netlist.module}: {count} chains, {total} flops, order, lengths, heads and tails as in "
          f"{order_name} and {summary_name}{note}")


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a level from its gate netlist and "
                                                 "compares them with the chain reports of the layout.")
    parser.add_argument("netlist", help="final gate netlist of the level")
    parser.add_argument("--order", required=True, help="scan_order.txt of the level")
    parser.add_argument("--summary", required=True, help="scan_chains.txt of the level")
    parser.add_argument("--chains", type=int, help="the level's own chains, by default those of --summary")
    parser.add_argument("--write", metavar="FILE", help="write the traced order here, as scan_order.txt")
    parser.add_argument("--swap", type=int, metavar="N",
                        help="self-test: swap positions N and N+1 of chain 0 in the expected order")
    arguments = parser.parse_args()
    try:
        run(arguments)
    except TraceError as error:
        sys.exit(f"scan_trace: {error}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
