#!/usr/bin/env python3
"""Feed points of the top's supplies for the sign-off drop analysis.

The exchange is fed from the chip's bump array above it: a bump for each
supply every 43.2 um in both directions, landing on every other M9 strap of
that supply. The points are printed as the [power] sources of signoff/top.toml.
"""
import argparse
import re
import sys

PITCH_UM = 43.2


def straps(def_text, net):
    section = def_text[def_text.index("SPECIALNETS"):def_text.index("END SPECIALNETS")]
    start = section.index(f"- {net} ")
    body = section[start:section.index(";", start)]
    found = re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", body)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    result = []
    for x, y0, _, y1 in found:
        result.append((int(x) / units, int(y0) / units, int(y1) / units))
    return sorted(result)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", default="build/top/eco/final.def")
    args = parser.parse_args()
    text = open(args.def_path).read()
    for net in ("VDD", "VSS"):
        points = []
        for index, (x, y0, y1) in enumerate(straps(text, net)):
            if index % 2:
                continue
            y = PITCH_UM / 2
            while y < y1:
                if y > y0:
                    points.append(f'["M9", {x:.3f}, {y:.1f}]')
                y += PITCH_UM
        if not points:
            print(f"no M9 strap of {net} in {args.def_path}", file=sys.stderr)
            return 1
        print(f"sources.{net} = [{', '.join(points)}]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
