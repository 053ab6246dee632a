#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top turned into wires.

The layout stitches the scan chains onto outputs that the RTL ties low, so
the equivalence check compares the placed netlist with those outputs left
out of both sides.
"""
import argparse
import re


def strip(text, top, ports):
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        raise SystemExit(f"module {top} not found")
    header_end = text.index(");", start.end())
    header = text[start.end():header_end]
    names = [name.strip() for name in header.split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) == len(names):
        raise SystemExit(f"none of {sorted(ports)} is a port of {top}")
    text = text[:start.end()] + ", ".join(kept) + text[header_end:]
    body_end = text.index("endmodule", start.end())
    body = text[start.end():body_end]
    for port in ports:
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2", body, flags=re.M)
        if count != 1:
            raise SystemExit(f"output {port} declared {count} times")
    return text[:start.end()] + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(strip(text, args.top, set(args.port)))


if __name__ == "__main__":
    main()
