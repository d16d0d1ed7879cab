#!/usr/bin/env python3
# ============================================================================
# cell_models.py : ASAP7 cell models for every threshold
# ============================================================================

import argparse
import glob
import os
import re
import sys

BLOCK = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description="Write one model file with the RVT cells renamed for LVT and SLVT.")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # The kit ships RVT models only, and each file repeats the same primitives
    files = sorted(glob.glob(os.path.join(args.platform, "verilog", "stdcell", "asap7sc7p5t_*_RVT_*.v")))
    if not files:
        print(f"no RVT cell models under {args.platform}", file=sys.stderr)
        return 1
    primitives = {}
    modules = []
    for path in files:
        with open(path) as handle:
            for match in BLOCK.finditer(handle.read()):
                kind, name = match.group(1), match.group(2)
                if kind == "primitive":
                    primitives.setdefault(name, match.group(0))
                else:
                    modules.append(match.group(0))

    with open(args.output, "w") as out:
        out.write("`timescale 1ns/10ps\n\n")
        for text in primitives.values():
            out.write(text + "\n\n")
        for suffix in ("R", "L", "SL"):
            for text in modules:
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text, count=1) + "\n\n")
    print(f"{args.output}: {len(primitives)} primitives, {len(modules)} cells in three thresholds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
