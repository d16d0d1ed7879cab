#!/usr/bin/env python3
# ============================================================================
# buffer_classes.py : hold buffers by path class, scene and skew
# ============================================================================

import argparse
import csv
import os
import statistics
import sys
from collections import Counter, defaultdict

SCENES = ["fast", "slow", "shift_fast", "shift_slow"]
SCENE_LABELS = {"fast": "func FF", "slow": "func SS", "shift_fast": "shift FF", "shift_slow": "shift SS"}
CLASSES = ["scan hop", "scan-in port", "SRAM input", "SRAM output", "into partition", "out of partition",
           "port input", "port output", "reset", "register"]


def fail(message):
    sys.exit(f"buffer_classes: {message}")


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def read_rows(path):
    if not os.path.exists(path):
        fail(f"missing {path}")
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def kind_of(name):
    if "/" not in name:
        return "port"
    cell = name.rsplit("/", 1)[0]
    if cell.endswith("u_ram"):
        return "sram"
    if cell.startswith("u_port") and "." not in cell:
        return "partition"
    return "cell"


def path_class(row):
    endpoint, start, start_kind = row["endpoint"], row["start"], row["start_kind"]
    if endpoint.endswith("/SI"):
        return "scan-in port" if start_kind == "port" else "scan hop"
    if start.startswith("u_core_rst_sync") or start.startswith("core_rst_n"):
        return "reset"
    if start_kind == "port":
        return "port input"
    if start_kind == "partition":
        return "out of partition"
    if start_kind == "sram":
        return "SRAM output"
    end_kind = kind_of(endpoint)
    if end_kind == "port":
        return "port output"
    if end_kind == "sram":
        return "SRAM input"
    if end_kind == "partition":
        return "into partition"
    return "register"


def skew(row):
    values = [number(row[key]) for key in ("launch_arrival", "capture_arrival", "common_early", "common_late")]
    if None in values:
        return None
    launch, capture, common_early, common_late = values
    return (capture - common_late) - (launch - common_early)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder with buffer_classes_CORNER.tsv")
    parser.add_argument("--out", help="write the tables here as well")
    arguments = parser.parse_args()

    loads = defaultdict(dict)
    for corner in ("fast", "slow"):
        for row in read_rows(os.path.join(arguments.reports, f"buffer_classes_{corner}.tsv")):
            key = (row["chain"], row["end"])
            loads[key][row["scene"]] = row
    if not loads:
        fail("no chains read")

    # The scene whose miss, without the chain, is the largest called for it
    chains = {}
    unread = 0
    for (chain, end), scenes in loads.items():
        worst = None
        for scene, row in scenes.items():
            slack, delay = number(row["slack"]), number(row["hold_delay"])
            if slack is None or delay is None:
                continue
            bare = slack - delay
            if worst is None or bare < worst[0]:
                worst = (bare, scene, row)
        if worst is None:
            unread += 1
            continue
        if chain not in chains or worst[0] < chains[chain][0]:
            chains[chain] = worst

    buffers = Counter()
    chain_counts = Counter()
    misses = defaultdict(list)
    skews = defaultdict(list)
    same_leaf = Counter()
    examples = defaultdict(list)
    for chain, (bare, scene, row) in chains.items():
        name = path_class(row)
        count = int(row["buffers"])
        buffers[(name, scene)] += count
        buffers[(name, "all")] += count
        chain_counts[name] += 1
        misses[name].append(bare)
        value = skew(row)
        if value is not None:
            skews[name].append(value)
        if row["launch_leaf"] != "-" and row["launch_leaf"] == row["capture_leaf"]:
            same_leaf[name] += 1
        examples[name].append((bare, count, row["start"], row["endpoint"], scene, value))

    lines = []
    total = sum(buffers[(name, "all")] for name in CLASSES)
    lines.append(f"{total} hold buffers in {len(chains)} chains; {unread} chain ends had no hold path")
    lines.append("")
    header = f"{'class':18s} {'buffers':>8s} {'chains':>7s} " + " ".join(f"{SCENE_LABELS[s]:>9s}" for s in SCENES) + \
        f" {'miss (ps)':>10s} {'skew (ps)':>10s} {'one leaf':>9s}"
    lines.append(header)
    lines.append("-" * len(header))
    for name in CLASSES:
        if chain_counts[name] == 0:
            continue
        miss = statistics.median(misses[name])
        median_skew = statistics.median(skews[name]) if skews[name] else float("nan")
        lines.append(f"{name:18s} {buffers[(name, 'all')]:8d} {chain_counts[name]:7d} " +
                     " ".join(f"{buffers[(name, s)]:9d}" for s in SCENES) +
                     f" {miss:10.1f} {median_skew:10.1f} {same_leaf[name]:9d}")
    lines.append("")
    lines.append("miss: median hold slack of the chain's worst scene with the chain's delay taken out;")
    lines.append("skew: median of capture less launch clock arrival below their common point.")
    lines.append("")
    for name in CLASSES:
        if not examples[name]:
            continue
        lines.append(f"worst {name}:")
        for bare, count, start, endpoint, scene, value in sorted(examples[name])[:3]:
            shown = "-" if value is None else f"{value:.1f}"
            lines.append(f"  {bare:7.1f} ps  {count:2d} buffers  {SCENE_LABELS[scene]:8s}  skew {shown:>6s}  {start} -> {endpoint}")
    # Every scan hop, buffered or not, at the fast corner
    hops_path = os.path.join(arguments.reports, "scan_hops_fast.tsv")
    hops = read_rows(hops_path)
    groups = defaultdict(list)
    for row in hops:
        if row["previous"] == "-" or row["launch_leaf"] == "-":
            continue
        same = row["launch_leaf"] == row["capture_leaf"]
        buffered = int(row["hold_buffers"]) > 0
        groups[(same, buffered)].append(skew(row))
    lines.append("")
    lines.append("scan hops at FF by clock leaf (skew below the common point, ps):")
    lines.append(f"  {'leaf':18s} {'buffered':>9s} {'hops':>7s} {'median skew':>12s} {'worst skew':>11s}")
    for same in (True, False):
        for buffered in (False, True):
            values = [value for value in groups[(same, buffered)] if value is not None]
            if not values:
                continue
            leaf = "one leaf" if same else "two leaves"
            lines.append(f"  {leaf:18s} {'yes' if buffered else 'no':>9s} {len(values):7d} "
                         f"{statistics.median(values):12.1f} {max(values):11.1f}")
    text = "\n".join(lines)
    print(text)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text + "\n")


if __name__ == "__main__":
    main()
