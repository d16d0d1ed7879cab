#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : inputs and verdict of the scan shift test
# ============================================================================

import argparse
import glob
import os
import re
import shutil
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
RESULT = re.compile(r"^(PASS|FAIL) chain (\d+):", re.M)

# Partition p's chain k is the top's chain 4 + 4p + k
TOP_OWN_CHAINS = 4
PARTITIONS = 4
PARTITION_CHAINS = 4


def read_chains(path):
    chains = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            fields = line.split()
            if fields:
                chains[int(fields[0])] = {"domain": fields[1], "length": int(fields[2])}
    return chains


def read_order(path, chain):
    flops = []
    with open(path) as handle:
        next(handle)
        for line in handle:
            fields = line.split()
            if fields and int(fields[0]) == chain:
                flops.append(fields[2])
    return flops


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def cut_scan_input(source, target, flop):
    """Writes a copy of the netlist with the scan input of one flop tied low."""
    text = open(source).read()
    pattern = re.compile(r"(\s" + re.escape(verilog_name(flop)) + r"\s*\([^;]*?\.SI\()([^()]*)(\))", re.S)
    cut, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
    if count != 1:
        sys.exit(f"scan_shift: no scan input of {flop} in {source}")
    open(target, "w").write(cut)


def cell_models(platform, netlists, work):
    """Kit models, with a renamed copy for each threshold flavour in use."""
    models = sorted(glob.glob(os.path.join(platform, "verilog", "stdcell", "asap7sc7p5t_*.v")))
    flavours = set()
    for netlist in netlists:
        flavours.update(re.findall(r"_ASAP7_75t_(\w+?)\b", open(netlist).read()))
    flavours.discard("R")
    copies = []
    os.makedirs(os.path.join(work, "cells"), exist_ok=True)
    for flavour in sorted(flavours):
        for model in models:
            target = os.path.join(work, "cells", os.path.basename(model).replace("RVT", flavour + "VT"))
            with open(model) as handle:
                text = handle.read().replace("_ASAP7_75t_R", "_ASAP7_75t_" + flavour)
            with open(target, "w") as handle:
                handle.write(text)
            copies.append(target)
    return models + copies


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------


def prepare(args):
    work = os.path.abspath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    chains = read_chains(args.report)
    if args.partition_report:
        own = {chain: chains[chain] for chain in range(TOP_OWN_CHAINS)}
        partition = read_chains(args.partition_report)
        for port in range(PARTITIONS):
            for chain in range(PARTITION_CHAINS):
                own[TOP_OWN_CHAINS + PARTITION_CHAINS * port + chain] = partition[chain]
        chains = own
    with open(os.path.join(work, "chains.txt"), "w") as handle:
        for chain in sorted(chains):
            handle.write(f"{chain} {chains[chain]['length']}\n")

    netlists = [os.path.abspath(path) for path in args.netlist]
    if args.cut is not None:
        order = os.path.join(os.path.dirname(args.report), "scan_order.txt")
        flops = read_order(order, args.cut)
        if not flops:
            sys.exit(f"scan_shift: chain {args.cut} is not in {order}")
        flop = flops[len(flops) // 2]
        cut_netlist = os.path.join(work, "cut_" + os.path.basename(netlists[0]))
        cut_scan_input(netlists[0], cut_netlist, flop)
        netlists[0] = cut_netlist
        with open(os.path.join(work, "cut.txt"), "w") as handle:
            handle.write(f"{args.cut} {flop}\n")

    sources = cell_models(args.platform, netlists, work)
    sources += [os.path.abspath(path) for path in args.source]
    sources += netlists
    sources.append(os.path.join(HERE, "scan_shift_tb.sv"))
    with open(os.path.join(work, "run.f"), "w") as handle:
        if args.partition_report:
            handle.write("+define+SCAN_TOP\n")
        handle.write(f"+chains={os.path.join(work, 'chains.txt')}\n")
        for source in sources:
            handle.write(source + "\n")

    print(f"scan_shift: {len(chains)} chains, {sum(entry['length'] for entry in chains.values())} flops, in {work}")
    return 0


def judge(args):
    work = os.path.abspath(args.work)
    log = open(os.path.join(work, "sim.log")).read()
    status = int(open(os.path.join(work, "sim.status")).read().split()[0])
    expected = {int(line.split()[0]): int(line.split()[1]) for line in open(os.path.join(work, "chains.txt"))}
    results = {int(chain): verdict for verdict, chain in RESULT.findall(log)}

    for line in RESULT.finditer(log):
        print(log[line.start():log.index("\n", line.start())])
    missing = sorted(set(expected) - set(results))
    failed = sorted(chain for chain, verdict in results.items() if verdict == "FAIL")

    cut_file = os.path.join(work, "cut.txt")
    if os.path.exists(cut_file):
        chain, flop = open(cut_file).read().split()
        chain = int(chain)
        if status != 0 and failed == [chain] and not missing:
            print(f"The shift test rejects chain {chain} with the scan input of {flop} cut")
            return 0
        print(f"The shift test missed the cut in chain {chain} at {flop} "
              f"(exit {status}, failed {failed}, missing {missing})")
        return 1

    if status == 0 and not failed and not missing:
        print(f"{len(results)} passed, 0 failed")
        return 0
    if missing:
        print(f"No result for chains {missing}, simulation exit {status}")
    print(f"{len(results) - len(failed)} passed, {len(failed) + len(missing)} failed")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Prepares and judges the scan shift test of one level.")
    commands = parser.add_subparsers(dest="command", required=True)

    setup = commands.add_parser("prepare", help="write the chain table, cell copies and file list")
    setup.add_argument("--work", required=True)
    setup.add_argument("--platform", required=True, help="the kit's platform folder")
    setup.add_argument("--report", required=True, help="scan_chains.txt of the level")
    setup.add_argument("--partition-report", help="scan_chains.txt of the partition, for the top")
    setup.add_argument("--netlist", action="append", required=True, help="level netlist first")
    setup.add_argument("--source", action="append", default=[], help="macro models")
    setup.add_argument("--cut", type=int, help="cut the scan input in the middle of this chain")

    verdict = commands.add_parser("judge", help="read the simulation log")
    verdict.add_argument("--work", required=True)

    args = parser.parse_args()
    return prepare(args) if args.command == "prepare" else judge(args)


if __name__ == "__main__":
    sys.exit(main())
