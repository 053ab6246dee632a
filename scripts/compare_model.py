#!/usr/bin/env python3
"""Compare a level's timing model with its layout, port by port.

Each input file holds lines 'PORT CHECK SLACK' (CHECK max or min) from the
same plain constraints. A model may read a port more pessimistically than
the layout, but not more optimistically than the bound allows.
"""
import argparse
import collections
import re
import sys


def load(path):
    slacks = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 3 or words[1] not in ("max", "min"):
            raise SystemExit(f"FAIL {path}:{number}: unread line '{line.strip()}'")
        slacks[(words[0], words[1])] = None if words[2] == "none" else float(words[2])
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--model", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--optimistic-ps", type=float, default=5.0)
    parser.add_argument("--against", default="layout", help="name of the side that the model is held to")
    args = parser.parse_args()
    model = load(args.model)
    layout = load(args.layout)
    failures = []
    if set(model) != set(layout):
        failures.append(f"the two files list other ports ({len(model)} and {len(layout)} checks)")
    groups = collections.defaultdict(list)
    for key in sorted(set(model) & set(layout)):
        if (model[key] is None) != (layout[key] is None):
            failures.append(f"{key[0]} {key[1]}: timed on one side only")
            continue
        if model[key] is None:
            continue
        group = re.sub(r"\d+", "N", re.sub(r"\[\d+\]", "", key[0]))
        difference = model[key] - layout[key]
        groups[(group, key[1])].append(difference)
        if difference > args.optimistic_ps:
            failures.append(f"{key[0]} {key[1]}: the model reads {difference:+.1f} ps more slack than the {args.against}")
    for (group, check), values in sorted(groups.items()):
        print(f"{group:24s} {'setup' if check == 'max' else 'hold':5s} {len(values):4d} ports, "
              f"model less {args.against} {min(values):+7.1f} to {max(values):+7.1f} ps")
    if not groups:
        failures.append("no port was timed on both sides")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if failures:
        print(f"MODEL CHECK FAIL: {len(failures)} faults")
        return 1
    print(f"MODEL CHECK PASS: no port more than {args.optimistic_ps} ps more optimistic in the model than the {args.against}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
