#!/usr/bin/env python3

import argparse
import collections
import re
import sys

import layout_reader

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")
SEGMENT_START = re.compile(r"\+\s+(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s+|\bNEW\s+")


def statements(path, section):
    """Yield the statements of one DEF section, each as one line."""
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                inside = words[0] == section
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                return
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(statement)
                statement = []
    raise ValueError(f"{path}: no {section} section")


def segments(statement):
    """Wire and via segments of a net: layer, width, shape and points with '*' resolved."""
    starts = [match.end() for match in SEGMENT_START.finditer(statement)]
    ends = [match.start() for match in SEGMENT_START.finditer(statement)][1:] + [len(statement)]
    for start, end in zip(starts, ends):
        text = statement[start:end]
        text = re.split(r"\s\+\s(?!SHAPE|MASK)", " " + text)[0].strip()
        words = text.split()
        if not words:
            continue
        layer = words[0]
        points = []
        previous = (None, None)
        for match in POINT.finditer(text):
            x = previous[0] if match.group(1) == "*" else match.group(1)
            y = previous[1] if match.group(2) == "*" else match.group(2)
            previous = (x, y)
            points.append((x, y, match.group(3)))
        rest = POINT.sub(" ", text).split()[1:]
        yield layer, tuple(rest), tuple(points)


def supply_shapes(path):
    shapes = {}
    for statement in statements(path, "SPECIALNETS"):
        match = re.match(r"-\s+(\S+)", statement)
        if not match or not re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
            continue
        counter = shapes.setdefault(match.group(1), collections.Counter())
        for layer, rest, points in segments(statement):
            counter[(layer, rest, points)] += 1
    return shapes


def signal_layers(path):
    layers = set()
    for statement in statements(path, "NETS"):
        for match in re.finditer(r"(?:\+\s+ROUTED|\bNEW)\s+(\w+)", statement):
            layers.add(match.group(1))
    return layers


def macros(path):
    layout = layout_reader.Layout(path)
    return {name: component for name, component in layout.components.items()
            if component["master"] in layout_reader.SRAM_MASTERS or component["master"].startswith("nrx_")}


def describe(key):
    layer, rest, points = key
    text = " ".join(f"( {' '.join(value for value in point if value)} )" for point in points)
    return f"{layer} {' '.join(rest)} {text}"


def main():
    parser = argparse.ArgumentParser(
        description="Supply shapes on the layers shared with signal wires, and macro places, "
                    "are the same in the ECO DEF as in the base DEF.")
    parser.add_argument("--base", required=True, help="DEF of the routed base")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    args = parser.parse_args()

    failed = False
    shared = signal_layers(args.base) | signal_layers(args.eco)
    base_shapes = supply_shapes(args.base)
    eco_shapes = supply_shapes(args.eco)
    if not base_shapes or not shared:
        print(f"FAIL no supply net or no signal wire in {args.base}")
        return 1

    compared = 0
    for net in sorted(set(base_shapes) | set(eco_shapes)):
        before = base_shapes.get(net, collections.Counter())
        after = eco_shapes.get(net, collections.Counter())
        for layer in sorted(shared):
            old = collections.Counter({key: count for key, count in before.items() if key[0] == layer})
            new = collections.Counter({key: count for key, count in after.items() if key[0] == layer})
            if not old and not new:
                continue
            compared += sum(old.values())
            missing = old - new
            added = new - old
            if missing or added:
                failed = True
                print(f"FAIL {net} {layer}: {sum(missing.values())} shapes missing, {sum(added.values())} new")
                for key in list(missing)[:3]:
                    print(f"  missing {describe(key)}")
                for key in list(added)[:3]:
                    print(f"  new     {describe(key)}")
            else:
                print(f"{net} {layer}: {sum(old.values())} shapes unchanged")

    base_macros = macros(args.base)
    eco_macros = macros(args.eco)
    for name in sorted(set(base_macros) | set(eco_macros)):
        old = base_macros.get(name)
        new = eco_macros.get(name)
        if old != new:
            failed = True
            print(f"FAIL macro {name}: {old} in the base, {new} after the ECO")
    print(f"macros: {len(base_macros)} compared")
    print(f"layers shared with signal wires: {' '.join(sorted(shared))}; {compared} supply shapes compared")
    print("GRID FROZEN " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
