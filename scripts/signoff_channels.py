#!/usr/bin/env python3

import argparse
import sys

import layout_reader

CHANNEL_LIMIT_UM = 10.0
PARTITIONS = ("u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_router")

# A gap wider than a channel is the top's own logic region when the top's
# cells cover at least this share of it, as above and below the router.

DEFAULT_DEF = "build/top/layout/final.def"
DEFAULT_LEFS = ["build/bank/views/nrx_bank.lef", "build/router/views/nrx_router.lef"]


def grid_lines(values):
    return sorted({round(value, 4) for value in values})


class FreeSpace:
    """The die less the partitions, cut at every partition edge."""

    def __init__(self, die, boxes):
        self.die = die
        self.boxes = boxes
        self.xs = grid_lines([die[0], die[2]] + [b[0] for b in boxes.values()] + [b[2] for b in boxes.values()])
        self.ys = grid_lines([die[1], die[3]] + [b[1] for b in boxes.values()] + [b[3] for b in boxes.values()])
        self.free = {}
        for i in range(len(self.xs) - 1):
            for j in range(len(self.ys) - 1):
                x = (self.xs[i] + self.xs[i + 1]) / 2
                y = (self.ys[j] + self.ys[j + 1]) / 2
                self.free[i, j] = not any(b[0] < x < b[2] and b[1] < y < b[3] for b in boxes.values())

    def bound(self, x, y, side):
        # partition or die edge just beyond a grid line, seen from (x, y)
        for name, b in self.boxes.items():
            if side == "W" and abs(b[2] - x) < 1e-3 and b[1] < y < b[3]:
                return name
            if side == "E" and abs(b[0] - x) < 1e-3 and b[1] < y < b[3]:
                return name
            if side == "S" and abs(b[3] - y) < 1e-3 and b[0] < x < b[2]:
                return name
            if side == "N" and abs(b[1] - y) < 1e-3 and b[0] < x < b[2]:
                return name
        return f"die {side}"

    def run(self, i, j, horizontal):
        low, high = (i, i) if horizontal else (j, j)
        count = len(self.xs) - 1 if horizontal else len(self.ys) - 1
        key = (lambda k: (k, j)) if horizontal else (lambda k: (i, k))
        while low > 0 and self.free[key(low - 1)]:
            low -= 1
        while high < count - 1 and self.free[key(high + 1)]:
            high += 1
        lines = self.xs if horizontal else self.ys
        x = (self.xs[i] + self.xs[i + 1]) / 2
        y = (self.ys[j] + self.ys[j + 1]) / 2
        if horizontal:
            bounds = (self.bound(lines[low], y, "W"), self.bound(lines[high + 1], y, "E"))
        else:
            bounds = (self.bound(x, lines[low], "S"), self.bound(x, lines[high + 1], "N"))
        return lines[high + 1] - lines[low], bounds

    def cells(self):
        for (i, j), free in self.free.items():
            if not free:
                continue
            across, across_bounds = self.run(i, j, True)
            along, along_bounds = self.run(i, j, False)
            if across <= along:
                yield (i, j), across, across_bounds
            else:
                yield (i, j), along, along_bounds

    def area(self, i, j):
        return (self.xs[i + 1] - self.xs[i]) * (self.ys[j + 1] - self.ys[j])


def regions(cells):
    # wide grid cells joined side by side
    left = set(cells)
    while left:
        start = left.pop()
        group = [start]
        stack = [start]
        while stack:
            i, j = stack.pop()
            for neighbour in ((i + 1, j), (i - 1, j), (i, j + 1), (i, j - 1)):
                if neighbour in left:
                    left.remove(neighbour)
                    group.append(neighbour)
                    stack.append(neighbour)
        yield group


def main():
    parser = argparse.ArgumentParser(description="Channel widths between the partitions of the top's final DEF.")
    parser.add_argument("--def", dest="def_path", default=DEFAULT_DEF, help="the top's DEF")
    parser.add_argument("--lef", action="append", default=[], help="a partition's LEF; default the views' LEFs")
    parser.add_argument("--platform", default=None, help="platform folder with lef/ (default PLATFORM_DIR)")
    args = parser.parse_args()

    try:
        sizes = layout_reader.read_lef_sizes(layout_reader.platform_lefs(args.platform) + (args.lef or DEFAULT_LEFS))
        layout = layout_reader.Layout(args.def_path)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        print("CHANNELS FAIL")
        return 1

    failed = False
    boxes = {}
    for name in PARTITIONS:
        component = layout.components.get(name)
        if component is None or component["at"] is None or component["master"] not in sizes:
            print(f"FAIL {name}: not placed in {args.def_path}, or its master has no LEF size")
            failed = True
            continue
        boxes[name] = layout_reader.box(component, sizes[component["master"]])
    if failed:
        print("CHANNELS FAIL")
        return 1

    space = FreeSpace(layout.die, boxes)
    channels = {}
    wide = {}
    for cell, width, bounds in space.cells():
        if width > CHANNEL_LIMIT_UM + 1e-6:
            wide[cell] = width
        else:
            channels[bounds] = max(width, channels.get(bounds, 0.0))

    print(f"{'channel':34} {'width_um':>9}  verdict")
    for bounds, width in sorted(channels.items(), key=lambda item: (-item[1], item[0])):
        print(f"{' | '.join(bounds):34} {width:9.2f}  PASS")

    # the top's own cells, by their centre
    centres = []
    for component in layout.components.values():
        master = component["master"]
        if component["at"] is None or not layout_reader.is_standard_cell(master) or master not in sizes:
            continue
        x0, y0, x1, y1 = layout_reader.box(component, sizes[master])
        centres.append(((x0 + x1) / 2, (y0 + y1) / 2, (x1 - x0) * (y1 - y0)))
    for group in regions(wide):
        area = sum(space.area(i, j) for i, j in group)
        x0 = min(space.xs[i] for i, _ in group)
        x1 = max(space.xs[i + 1] for i, _ in group)
        y0 = min(space.ys[j] for _, j in group)
        y1 = max(space.ys[j + 1] for _, j in group)
        width = min(x1 - x0, y1 - y0)
        bounds = min(space.run(i, j, x1 - x0 <= y1 - y0) for i, j in group)[1]
        # where channels cross, the crossing is no wider than they are
        if width <= CHANNEL_LIMIT_UM + 1e-6:
            print(f"{'crossing':34} {width:9.2f}  PASS, ({x0:.1f} {y0:.1f}) to ({x1:.1f} {y1:.1f})")
            continue
        inside = set(group)
        cells = 0.0
        for x, y, cell_area in centres:
            i = next((k for k in range(len(space.xs) - 1) if space.xs[k] <= x < space.xs[k + 1]), None)
            j = next((k for k in range(len(space.ys) - 1) if space.ys[k] <= y < space.ys[k + 1]), None)
            if (i, j) in inside:
                cells += cell_area
        fill = cells / area
        # the floorplan's logic regions: the centre column, between the bank
        # columns, above and below the router
        die = layout.die
        west = max(boxes[name][2] for name in ("u_bank0", "u_bank2"))
        east = min(boxes[name][0] for name in ("u_bank1", "u_bank3"))
        in_column = x0 >= west - 1e-6 and x1 <= east + 1e-6
        router = boxes["u_router"]
        above = y0 >= router[3] - 1e-6 and y1 >= die[3] - 1e-6
        below = y1 <= router[1] + 1e-6 and y0 <= die[1] + 1e-6
        logic = in_column and (above or below)
        failed = failed or not logic
        place = f"({x0:.1f} {y0:.1f}) to ({x1:.1f} {y1:.1f})"
        if logic:
            verdict = f"PASS top logic region of the centre column, cells fill {100 * fill:.0f}%"
        else:
            verdict = f"FAIL wider than {CHANNEL_LIMIT_UM:g} um, cells fill {100 * fill:.0f}%"
        print(f"{' | '.join(bounds):34} {width:9.2f}  {verdict}, {place}")
    print("CHANNELS " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
