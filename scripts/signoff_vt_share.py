#!/usr/bin/env python3

import argparse
import sys

import layout_reader

SLVT_SUFFIX = "_ASAP7_75t_SL"
SLVT_LIMIT = 0.25

DEFAULT_DEFS = {
    "bank": "build/bank/layout/final.def",
    "router": "build/router/layout/final.def",
    "top": "build/top/layout/final.def",
}


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT standard cells in each level's final DEF.")
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="LEVEL=PATH",
                        help="a level's DEF; default the final.def of bank, router and top")
    args = parser.parse_args()

    defs = dict(DEFAULT_DEFS)
    if args.defs:
        defs = dict(item.split("=", 1) for item in args.defs)

    failed = False
    print(f"{'level':8} {'cells':>8} {'slvt':>8} {'share':>7}  verdict")
    for level, path in defs.items():
        try:
            layout = layout_reader.Layout(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {level}: {error}")
            failed = True
            continue
        masters = [c["master"] for c in layout.components.values() if layout_reader.is_standard_cell(c["master"])]
        if not masters:
            print(f"FAIL {level}: no standard cells in {path}")
            failed = True
            continue
        slvt = sum(1 for master in masters if master.endswith(SLVT_SUFFIX))
        share = slvt / len(masters)
        over = share > SLVT_LIMIT
        failed = failed or over
        verdict = f"FAIL over {100 * SLVT_LIMIT:.0f}%" if over else "PASS"
        print(f"{level:8} {len(masters):8d} {slvt:8d} {100 * share:6.1f}%  {verdict}")
    print("SLVT SHARE " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
