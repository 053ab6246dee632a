#!/usr/bin/env python3
import argparse
import os
import sys

from cell_census import LEVELS, CensusError, Level, block_lefs, read_lefs
from layout_reader import platform_lefs


def main():
    parser = argparse.ArgumentParser(description="hold repair cells of a build's base, with their class and end")
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", default=None)
    arguments = parser.parse_args()
    build = os.path.realpath(arguments.build)
    out = os.path.realpath(arguments.out)
    if os.path.isfile(os.path.join(build, "handoff", "MANIFEST.txt")) and (out == build or out.startswith(build + os.sep)):
        raise CensusError(f"{out} lies in a released build; give another output folder")
    os.makedirs(out, exist_ok=True)

    sizes, directions = read_lefs(platform_lefs(arguments.platform) + block_lefs(build))
    for level in LEVELS:
        data = Level(build, level, sizes, directions)
        classes, _ = data.hold_ends(data.base)
        if not classes:
            raise CensusError(f"{level}: no hold repair cells in the base")
        path = os.path.join(out, f"hold_cells_{level}.tsv")
        with open(path + ".part", "w") as handle:
            handle.write("instance\tmaster\tstage\tend\tarea_um2\n")
            for name in sorted(classes):
                master = data.base.components[name][0]
                handle.write(f"{name}\t{master}\t{data.origin[name]}\t{classes[name]}\t{sizes[master]:.6f}\n")
        os.replace(path + ".part", path)
        print(f"{level}: {len(classes)} hold cells")


if __name__ == "__main__":
    try:
        main()
    except CensusError as error:
        print(f"HOLD CENSUS FAIL: {error}", file=sys.stderr)
        sys.exit(1)
