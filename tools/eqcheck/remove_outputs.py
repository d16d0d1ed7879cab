#!/usr/bin/env python3
# ============================================================================
# remove_outputs.py : output ports turned into wires in a netlist copy
# ============================================================================

import argparse
import re
import sys


def remove_output(text, module, port):
    header = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_outputs: no module {module}")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"remove_outputs: {module} has no port {port}")
    kept = ",\n    ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # The declaration stays as a wire, so that the drivers keep their net
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
    text, count = declaration.subn(r"\1wire\2", text, count=1)
    if count != 1:
        sys.exit(f"remove_outputs: no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Turns output ports of a netlist's top into wires.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[])
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    text = open(args.source).read()
    for port in args.port:
        text = remove_output(text, args.top, port)
    open(args.target, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
