#!/usr/bin/env python3
# ============================================================================
# gray_report.py : Gray-bus spread reports as one table
# ============================================================================

import argparse
import os
import re
import sys
import textwrap

CORNERS = {"slow": "SS", "fast": "FF"}
COPIES = {"a2a_port": [""], "osuna_a2a": ["u_port0", "u_port1", "u_port2", "u_port3"]}
CHECK = "Gray-bus spread"
NUMBER = r"-?\d+(?:\.\d+)?"

PREAMBLE_KEYS = re.compile(r"^(corner|database|parasitics|constraints)\s")
PROSE = re.compile(r"^[A-Za-z][A-Za-z0-9 ,.'()-]*$")
HEADER = re.compile(r"^(\S.*?)\s+bit\s+clock\s+data\s+rise\s+fall$")
BIT = re.compile(rf"^\s+(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})$")
CONSTANT = re.compile(r"^\s+(\d+)\s+constant$")
PATH_ROW = re.compile(rf"^\s+path\s+({NUMBER})\s+bit (\d+) (\S+)$")
SPREAD_ROW = re.compile(rf"^\s+spread\s+({NUMBER})$")
PATH_VERDICT = re.compile(rf"^(PASS|FAIL) (.+) path: ({NUMBER}) ps at bit (\d+) \((\S+)\), limit ({NUMBER}) ps$")
SPREAD_VERDICT = re.compile(rf"^(PASS|FAIL) (.+) spread: ({NUMBER}) ps, limit ({NUMBER}) ps$")
OTHER_FAIL = re.compile(r"^FAIL (.+?): (.+)$")
SUMMARY = re.compile(rf"^{CHECK}: (all passed|\d+ failed)$")


class ReportError(Exception):
    pass


# Pointer names from the check's own list, so that a pointer dropped from a
# report is found missing
def expected_pointers(script):
    with open(script) as handle:
        text = handle.read()
    block = re.search(r"^set pointers \{\n(.*?)^\}", text, re.M | re.S)
    if not block:
        raise ReportError(f"no pointer list in {script}")
    pointers = [line.split()[0] for line in block.group(1).splitlines() if line.strip()]
    if not pointers:
        raise ReportError(f"empty pointer list in {script}")
    return pointers


def split_item(item, corner, pointers):
    words = item.split()
    if len(words) >= 2 and words[-1] == corner and words[-2] in pointers:
        copy = " ".join(words[:-2])
        return copy, words[-2]
    return None


def bus_item(item, corner, pointers):
    """Copy and pointer of an item, which may end in 'bit N'."""
    words = item.split()
    if len(words) >= 2 and words[-2] == "bit" and words[-1].isdigit():
        item = " ".join(words[:-2])
    return split_item(item, corner, pointers)


def parse_report(path, corner, pointers):
    if not os.path.exists(path):
        raise ReportError(f"{path} is missing (corner {corner})")
    with open(path) as handle:
        lines = handle.read().splitlines()

    buses = {}
    failures = []
    corner_seen = False
    summary = None
    current = None
    in_preamble = True

    def bus(copy, pointer):
        return buses.setdefault((copy, pointer), {"bits": 0, "constant": 0, "problems": []})

    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if summary is not None and line.strip():
            raise ReportError(f"{where}: line after the summary: {line!r}")
        if not line.strip():
            continue

        # A failure ahead of the first bus, such as an unlinked copy, is kept
        if in_preamble and line.startswith("FAIL "):
            failures.append(line)
            continue
        if in_preamble and not HEADER.match(line) and not line.startswith("PASS "):
            if PREAMBLE_KEYS.match(line):
                if line.startswith("corner"):
                    words = line.split()
                    if len(words) < 2 or words[1] != corner:
                        raise ReportError(f"{where}: report of corner {words[1:2]}, expected {corner}")
                    corner_seen = True
                continue
            if PROSE.match(line):
                continue
            raise ReportError(f"{where}: cannot parse {line!r}")
        in_preamble = False

        match = HEADER.match(line)
        if match:
            names = split_item(match.group(1), corner, pointers)
            if names is None:
                raise ReportError(f"{where}: unknown bus {match.group(1)!r}")
            current = bus(*names)
            continue

        match = BIT.match(line) or CONSTANT.match(line)
        if match:
            if current is None:
                raise ReportError(f"{where}: bit row outside a bus")
            current["bits" if len(match.groups()) > 1 else "constant"] += 1
            continue

        match = PATH_ROW.match(line)
        if match:
            if current is None:
                raise ReportError(f"{where}: path row outside a bus")
            current["path_row"] = (float(match.group(1)), int(match.group(2)), match.group(3))
            continue

        match = SPREAD_ROW.match(line)
        if match:
            if current is None:
                raise ReportError(f"{where}: spread row outside a bus")
            current["spread_row"] = float(match.group(1))
            continue

        match = PATH_VERDICT.match(line)
        if match:
            names = split_item(match.group(2), corner, pointers)
            if names is None:
                raise ReportError(f"{where}: unknown bus {match.group(2)!r}")
            entry = bus(*names)
            entry["path"] = float(match.group(3))
            entry["bit"] = int(match.group(4))
            entry["register"] = match.group(5)
            entry["path_limit"] = float(match.group(6))
            entry["path_pass"] = match.group(1) == "PASS"
            continue

        match = SPREAD_VERDICT.match(line)
        if match:
            names = split_item(match.group(2), corner, pointers)
            if names is None:
                raise ReportError(f"{where}: unknown bus {match.group(2)!r}")
            entry = bus(*names)
            entry["spread"] = float(match.group(3))
            entry["spread_limit"] = float(match.group(4))
            entry["spread_pass"] = match.group(1) == "PASS"
            continue

        match = SUMMARY.match(line)
        if match:
            summary = match.group(1)
            continue

        # A bus that the check could not time, or a failure of the whole run
        match = OTHER_FAIL.match(line)
        if match:
            names = bus_item(match.group(1), corner, pointers)
            if names is not None:
                bus(*names)["problems"].append(match.group(2))
            else:
                failures.append(line)
            continue

        raise ReportError(f"{where}: cannot parse {line!r}")

    if not corner_seen:
        raise ReportError(f"{path}: no corner line")
    if summary is None:
        raise ReportError(f"{path}: no closing line, the check did not finish")
    return buses, failures


def short_register(name, copy):
    if copy and name.startswith(copy + "/"):
        name = name[len(copy) + 1:]
    return re.sub(r"(\[\d+\]).*$", r"\1", name)


def check_bus(entry, copy, pointer, corner, path):
    """Problems of one bus; a bus without both figures was not timed."""
    problems = list(entry["problems"])
    timed = all(key in entry for key in ("path", "spread", "path_row", "spread_row"))
    if not timed and not problems:
        problems.append("no path or spread figure")
    if timed:
        if entry["path_row"] != (entry["path"], entry["bit"], entry["register"]):
            raise ReportError(f"{path}: {copy} {pointer} path row and verdict disagree")
        if entry["spread_row"] != entry["spread"]:
            raise ReportError(f"{path}: {copy} {pointer} spread row and verdict disagree")
        if entry["bits"] == 0:
            raise ReportError(f"{path}: {copy} {pointer} has figures but no timed bit")
    return timed, problems


def table(rows, caption):
    headers = ["instance", "pointer", "bits", "worst bit", "path (ps)", "spread (ps)", "verdict"]
    widths = [max(len(headers[i]), *(len(row[i]) for row in rows)) for i in range(len(headers))]
    rule = "   " + "  ".join("=" * width for width in widths)
    text = [f".. table:: {caption}", "", rule]
    text.append("   " + "  ".join(value.ljust(width) for value, width in zip(headers, widths)).rstrip())
    text.append(rule)
    for row in rows:
        text.append("   " + "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    text.append(rule)
    return text


def main():
    parser = argparse.ArgumentParser(description="Tabulate the Gray-bus spread reports of a run.")
    parser.add_argument("--run", required=True, help="name of the layout run")
    parser.add_argument("--commit", required=True, help="commit of the layouts")
    parser.add_argument("--output", required=True, help="reStructuredText file to write")
    parser.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "gray_spread.tcl"))
    parser.add_argument("reports", nargs="+", metavar="LEVEL=STEM",
                        help="STEM_slow.txt and STEM_fast.txt hold the reports of LEVEL")
    args = parser.parse_args()

    errors = []
    failed = 0
    sections = {corner: [] for corner in CORNERS}
    limits = {"path": set(), "spread": set()}
    try:
        pointers = expected_pointers(args.script)
        levels = []
        for entry in args.reports:
            level, _, stem = entry.partition("=")
            if level not in COPIES or not stem:
                raise ReportError(f"'{entry}' is not LEVEL=STEM with LEVEL one of {', '.join(COPIES)}")
            levels.append((level, stem))

        for corner in CORNERS:
            for level, stem in levels:
                path = f"{stem}_{corner}.txt"
                try:
                    buses, failures = parse_report(path, corner, pointers)
                except ReportError as error:
                    errors.append(str(error))
                    continue
                errors.extend(f"{path}: {line}" for line in failures)

                expected = [(copy, pointer) for copy in COPIES[level] for pointer in pointers]
                for key in sorted(set(buses) - set(expected)):
                    errors.append(f"{path}: unexpected bus {' '.join(key).strip()}")
                for copy, pointer in expected:
                    if (copy, pointer) not in buses:
                        errors.append(f"{path}: no report of {(copy + ' ' + pointer).strip()}")
                        continue
                    entry = buses[(copy, pointer)]
                    timed, problems = check_bus(entry, copy, pointer, corner, path)
                    label = copy or level
                    bits = str(entry["bits"]) + (f" + {entry['constant']} tied" if entry["constant"] else "")
                    if not timed:
                        failed += 1
                        print(f"FAIL gray buses: {label} {pointer} {corner} not timed: {'; '.join(problems)}")
                        sections[corner].append([label, pointer, bits, "-", "-", "-", "not timed"])
                        continue
                    passed = entry["path_pass"] and entry["spread_pass"] and not problems
                    if not passed:
                        failed += 1
                        print(f"FAIL gray buses: {label} {pointer} {corner} over its limit or with a failed bit")
                    limits["path"].add(entry["path_limit"])
                    limits["spread"].add(entry["spread_limit"])
                    sections[corner].append([label, pointer, bits, short_register(entry["register"], copy),
                                             f"{entry['path']:.1f}", f"{entry['spread']:.1f}",
                                             "pass" if passed else "fail"])
    except (ReportError, OSError) as error:
        errors.append(str(error))

    if errors:
        for error in errors:
            print(f"FAIL gray buses: {error}")
        if os.path.exists(args.output):
            os.remove(args.output)
        return 1

    path_limit = "/".join(f"{value:g}" for value in sorted(limits["path"]))
    spread_limit = "/".join(f"{value:g}" for value in sorted(limits["spread"]))
    banner = "=" * 76
    note = (f"Generated by signoff/scripts/gray_report.py from the Gray-bus spread reports "
            f"of layout run {args.run}, commit {args.commit}. Regenerate it rather than edit it.")
    intro = (f"The Gray pointer buses of layout run {args.run} (commit {args.commit}) are listed "
             "below, for the partition alone (a2a_port) and for each copy as placed in the top. "
             "The path of a bit runs from the clock pin of its launch register to the D pin of "
             f"its first synchronizer stage and is held to {path_limit} ps. The spread is the latest "
             "rise or fall arrival of any bit less the earliest, launch clock included, and is held "
             f"to {spread_limit} ps. A tied bit never changes and is not timed.")
    text = [f".. {banner}", f".. {os.path.basename(args.output)} : Gray pointer buses at both corners",
            f".. {banner}", ""]
    text += textwrap.wrap(note, 76, initial_indent=".. ", subsequent_indent=".. ")
    text += ["", "=" * 30, "Osuna-A2A Gray-bus spread", "=" * 30, ""]
    text += textwrap.wrap(intro, 76)
    text.append("")
    for number, (corner, process) in enumerate(CORNERS.items(), 1):
        heading = f"{number}. {process} corner"
        text += [heading, "=" * len(heading), "", f"The buses at {process} are listed below.", ""]
        text += table(sections[corner], f"Gray pointer buses at {process}")
        text.append("")

    with open(args.output, "w") as handle:
        handle.write("\n".join(text))
    rows = sum(len(rows) for rows in sections.values())
    print(f"{'FAIL' if failed else 'PASS'} gray buses: {rows} buses at {len(CORNERS)} corners, "
          f"{failed} failed, written to {args.output}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
