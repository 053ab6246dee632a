#!/usr/bin/env python3
"""Write a netlist that holds one instance of a level's timing model.

The ports are taken from the level's own netlist, so that the model can be
timed with the same constraints as the layout it was written from.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = open(args.netlist).read()
    start = text.find(f"module {args.top} ")
    if start < 0:
        print(f"no module {args.top} in {args.netlist}", file=sys.stderr)
        return 1
    body = text[start:text.index("endmodule", start)]
    ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", body, re.M)
    if not ports:
        print(f"no port declarations in {args.top}", file=sys.stderr)
        return 1
    lines = [f"module {args.top}_model ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {(width or '').strip()} {name};".replace("  ;", ";") for direction, width, name in ports]
    lines.append(f"  {args.top} u_model ({', '.join(f'.{name}({name})' for _, _, name in ports)});")
    lines.append("endmodule")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{len(ports)} ports of {args.top} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
