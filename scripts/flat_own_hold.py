#!/usr/bin/env python3
import argparse
import math
import re
import statistics
import sys

LEVELS = ("bank", "router", "top")
INSTANCES = {"bank": ("u_bank0/", "u_bank1/", "u_bank2/", "u_bank3/"), "router": ("u_router/",), "top": ("",)}
DUMP_LIMIT = 40.0
PARTITION = re.compile(r"^(u_bank[0-3]|u_router)/(.+)$")
END_LINE = re.compile(r"^(\S+) \((\S+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$")
FRAME_LINE = re.compile(r"^(min_delay/hold group \S+|Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+|No paths found\.)$")
CENSUS_LINE = re.compile(r"^census (ss|ff) ([0-9.]+) ")
HOLD_LINE = re.compile(r"^hold (\{[^{}]*\}|\S+) (-?[0-9.]+) ([01])$")
SRAM = re.compile(r"^(fakeram|fakeregfile)_")


def fail(message):
    print(f"FAIL flat against own hold: {message}", file=sys.stderr)
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_flat(path):
    ends = {}
    for number, line in enumerate(read_lines(path), 1):
        text = line.strip()
        if not text or FRAME_LINE.match(text):
            continue
        match = END_LINE.match(text)
        if not match:
            fail(f"{path}:{number}: line not parsed: {text}")
        pin, cell, slack = match.group(1).replace("\\", ""), match.group(2), float(match.group(5))
        if pin not in ends or slack < ends[pin][1]:
            ends[pin] = (cell, slack)
    return ends


def read_own(path, corner, period):
    lines = read_lines(path)
    header = CENSUS_LINE.match(lines[0]) if lines else None
    if not header:
        fail(f"{path}: no census line at the top")
    if header.group(1) != corner or float(header.group(2)) != float(period):
        fail(f"{path} is at {header.group(1)} {header.group(2)} ps, not {corner} {period} ps")
    ends = {}
    for number, line in enumerate(lines[1:], 2):
        if line.startswith(("cell ", "walk ")):
            continue
        match = HOLD_LINE.match(line)
        if not match:
            fail(f"{path}:{number}: line not parsed: {line}")
        ends[match.group(1).strip("{}")] = (float(match.group(2)), match.group(3) == "1")
    if not ends:
        fail(f"{path} holds no hold end")
    return ends


def end_class(pin, cell):
    if SRAM.match(cell):
        return "SRAM"
    name = pin.rsplit("/", 1)[-1]
    if name in ("SI", "D"):
        return name
    return "other"


def percentile(values, share):
    position = share * (len(values) - 1)
    low = math.floor(position)
    high = min(low + 1, len(values) - 1)
    return values[low] + (values[high] - values[low]) * (position - low)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, help="hold_ends.txt of one flat timing session")
    parser.add_argument("--tables", required=True, help="folder of the hold census tables")
    parser.add_argument("--corner", default="ff")
    parser.add_argument("--period", required=True, help="clock period of both, in ps")
    args = parser.parse_args()

    flat = read_flat(args.flat)
    if not flat:
        fail(f"{args.flat} lists no hold end")
    own = {level: read_own(f"{args.tables}/{level}_{args.corner}_{args.period}.txt", args.corner, args.period)
           for level in LEVELS}

    rows = {}
    unmatched = {level: [] for level in LEVELS}
    for pin, (cell, slack) in flat.items():
        match = PARTITION.match(pin)
        level, local = ("bank" if match.group(1).startswith("u_bank") else "router", match.group(2)) if match else ("top", pin)
        if local not in own[level]:
            unmatched[level].append(pin)
            continue
        own_slack, reached = own[level][local]
        groups = ("all", end_class(local, cell), "input" if reached else "internal")
        for group in groups:
            rows.setdefault((level, group), []).append((slack - own_slack, slack))
    matched = sum(len(values) for (level, group), values in rows.items() if group == "all")
    if not matched:
        fail(f"no end of {args.flat} is in the tables of {args.tables}")

    print(f"flat {args.flat} against own {args.tables} at {args.corner} {args.period} ps, "
          f"{len(flat)} ends under 40 ps, {matched} matched")
    print(f"{'level':7} {'ends':9} {'count':>6} {'min':>7} {'p5':>7} {'median':>7} {'max':>7} {'flat_worst':>10}")
    for level in LEVELS:
        for group in ("all", "SI", "D", "SRAM", "other", "input", "internal"):
            values = rows.get((level, group))
            if not values:
                continue
            differences = sorted(difference for difference, slack in values)
            worst = min(slack for difference, slack in values)
            print(f"{level:7} {group:9} {len(differences):6d} {differences[0]:7.2f} {percentile(differences, 0.05):7.2f} "
                  f"{statistics.median(differences):7.2f} {differences[-1]:7.2f} {worst:10.2f}")
    # An own end under the dump's limit is left out of the flat dump where its
    # flat slack is at or above the limit, or where this mode does not time
    # it (the census also times function mode with scan_en free). A
    # partition's output port is no end in flat timing, so it is counted apart.
    for level in LEVELS:
        missing = {True: [], False: []}
        ports = 0
        for local, (own_slack, reached) in own[level].items():
            if own_slack >= DUMP_LIMIT or (level == "top" and PARTITION.match(local)):
                continue
            if level != "top" and "/" not in local:
                ports += 1
                continue
            for prefix in INSTANCES[level]:
                if prefix + local not in flat:
                    missing[reached].append(own_slack)
        for reached, slacks in missing.items():
            if slacks:
                print(f"{level:7} {'input' if reached else 'internal':9} {len(slacks):6d} ends under {DUMP_LIMIT:.0f} ps alone, "
                      f"not in the flat dump; worst alone {min(slacks):.2f}")
        if ports:
            print(f"{level:7} {'ports':9} {ports:6d} output ports under {DUMP_LIMIT:.0f} ps alone, no ends flat")
    # an end that only one side knows means the two were not made from one build
    for level in LEVELS:
        if unmatched[level]:
            fail(f"{len(unmatched[level])} flat {level} ends are not in {args.tables}, "
                 f"such as {' '.join(sorted(unmatched[level])[:3])}")


if __name__ == "__main__":
    main()
