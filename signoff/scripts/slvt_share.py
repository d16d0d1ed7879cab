#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : share of SLVT cells in a final netlist
# ============================================================================

import argparse
import re
import sys
from collections import Counter

SPEC_MAX_PCT = 28.0
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "parameter", "localparam"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.S)


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\\?\S+?)\s*[(;](.*?)\bendmodule\b", text, flags=re.S):
            cells = Counter()
            for statement in body.split(";"):
                match = INSTANCE.match(statement.strip())
                if match and match.group(1) not in KEYWORDS:
                    cells[match.group(1)] += 1
            modules[name] = cells
    return modules


def leaf_counts(modules, top, memo=None):
    memo = {} if memo is None else memo
    if top in memo:
        return memo[top]
    counts = Counter()
    for cell, number in modules[top].items():
        if cell in modules:
            for leaf, inner in leaf_counts(modules, cell, memo).items():
                counts[leaf] += inner * number
        else:
            counts[cell] += number
    memo[top] = counts
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--max-pct", type=float, default=SPEC_MAX_PCT,
                        help="may tighten the specification's limit, never loosen it")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    if args.max_pct > SPEC_MAX_PCT:
        print(f"FAIL slvt share: could not run: --max-pct {args.max_pct} is looser than the specification's {SPEC_MAX_PCT}")
        return 1
    try:
        modules = read_modules(args.netlists)
    except OSError as error:
        print(f"FAIL slvt share: could not run: {error}")
        return 1
    if args.top not in modules:
        print(f"FAIL slvt share: could not run: no module {args.top} in {' '.join(args.netlists)}")
        return 1

    counts = leaf_counts(modules, args.top)
    by_vt = Counter()
    others = Counter()
    for cell, number in counts.items():
        if PHYSICAL.match(cell):
            continue
        match = STANDARD.search(cell)
        if match:
            by_vt[match.group(1)] += number
        else:
            others[cell] += number
    total = sum(by_vt.values())
    if total == 0:
        print(f"FAIL slvt share: could not run: {args.top} holds no standard cell")
        return 1

    print(f"netlists    {' '.join(args.netlists)}")
    print(f"top         {args.top}, {', '.join(sorted(m for m in modules if m != args.top)) or 'no other module'}")
    print()
    print(f"{'threshold':<12} {'cells':>9} {'share':>8}")
    for vt in ("L", "R", "SL", "SRAM"):
        if by_vt[vt]:
            print(f"{vt + 'VT':<12} {by_vt[vt]:>9} {100.0 * by_vt[vt] / total:>7.2f}%")
    print(f"{'total':<12} {total:>9}")
    for cell, number in sorted(others.items()):
        print(f"{'not counted':<12} {number:>9}  {cell}")
    print()

    share = 100.0 * by_vt["SL"] / total
    passed = share <= args.max_pct
    print(f"{'PASS' if passed else 'FAIL'} slvt share: {share:.2f}% of {total} cells, limit {args.max_pct:g}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
