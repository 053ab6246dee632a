#!/usr/bin/env python3

import argparse
import sys

import layout_reader

# the specification's targets, the band around them, and the routability ceiling
TARGETS = {"bank": 0.56, "router": 0.54}
BAND = 0.005
CEILING = 0.70

DEFAULT_DEFS = {"bank": "build/bank/layout/final.def", "router": "build/router/layout/final.def"}


def utilization(path, sizes):
    layout = layout_reader.Layout(path)
    cells = 0.0
    srams = 0.0
    unknown = set()
    for component in layout.components.values():
        master = component["master"]
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if master in layout_reader.SRAM_MASTERS:
            srams += width * height
        elif layout_reader.is_standard_cell(master):
            cells += width * height
    return cells, srams, layout.die_area(), unknown


def main():
    parser = argparse.ArgumentParser(description="Utilization of each partition in its final DEF.")
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="LEVEL=PATH",
                        help="a partition's DEF; default both partitions' final.def")
    parser.add_argument("--platform", default=None, help="platform folder with lef/ (default PLATFORM_DIR)")
    args = parser.parse_args()

    defs = dict(DEFAULT_DEFS)
    if args.defs:
        defs = dict(item.split("=", 1) for item in args.defs)
    sizes = layout_reader.read_lef_sizes(layout_reader.platform_lefs(args.platform))

    failed = False
    print(f"{'level':8} {'cells_um2':>10} {'sram_um2':>10} {'core_um2':>10} {'util':>7} {'target':>7}  verdict")
    for level, path in defs.items():
        if level not in TARGETS:
            print(f"FAIL {level}: no utilization target in the specification")
            failed = True
            continue
        try:
            cells, srams, core, unknown = utilization(path, sizes)
        except (OSError, ValueError) as error:
            print(f"FAIL {level}: {error}")
            failed = True
            continue
        if unknown:
            print(f"FAIL {level}: masters without a LEF size: {', '.join(sorted(unknown))}")
            failed = True
            continue
        figure = (cells + srams) / core
        target = TARGETS[level]
        off = abs(figure - target) > BAND + 1e-9
        high = figure > CEILING
        verdict = "PASS"
        if off:
            verdict = f"FAIL more than {100 * BAND:.1f} points from target"
        elif high:
            verdict = f"FAIL over {100 * CEILING:.0f}%"
        failed = failed or off or high
        print(f"{level:8} {cells:10.1f} {srams:10.1f} {core:10.1f} {100 * figure:6.1f}% {100 * target:6.0f}%  {verdict}")
    print("UTILIZATION " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
