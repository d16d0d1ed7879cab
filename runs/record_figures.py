#!/usr/bin/env python3
# ============================================================================
# record_figures.py : main sign-off figures into runs/signoff.csv
# ============================================================================

import argparse
import csv
import json
import sys

FIGURES = (
    "bench_ready_latency_cycles", "bench_rx_gbps", "bench_tx_gbps", "bench_window_end_ns",
    "bench_window_start_ns", "cell_area_um2", "core_area_um2", "die_area_um2",
    "excepted_endpoints", "exceptions", "hold_slack_ns", "max_delays_ns", "period_ns",
    "power_mw", "setup_slack_ns", "synth_cells", "timed_endpoints", "wire_length_um",
)


def main():
    parser = argparse.ArgumentParser(description="Writes the figures of sign-off reports as runs/signoff.csv.")
    parser.add_argument("reports", nargs="+", help="LEVEL=report.json of a full sign-off run")
    parser.add_argument("--output", default="runs/signoff.csv")
    parser.add_argument("--partial", action="store_true",
                        help="take a run of some checks, which must still give every figure")
    args = parser.parse_args()

    rows = []
    for entry in args.reports:
        level, _, path = entry.partition("=")
        report = json.load(open(path))
        if report.get("name") != level:
            sys.exit(f"{path} is the report of {report.get('name')}, not {level}")
        if report.get("not_run") and not args.partial:
            sys.exit(f"{path} is from a run that left checks out: {report['not_run']}")
        figures = report["figures"]
        missing = [name for name in FIGURES if name not in figures]
        if missing:
            sys.exit(f"{path} has no figure {', '.join(missing)}")
        rows += [(level, name, f"{figures[name]:.6g}") for name in FIGURES]

    with open(args.output, "w", newline="") as output:
        writer = csv.writer(output, lineterminator="\n")
        writer.writerow(("name", "figure", "value"))
        writer.writerows(sorted(rows))


if __name__ == "__main__":
    main()
