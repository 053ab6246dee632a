#!/usr/bin/env python3
"""Check the SRAM clock edge counts of a workload run and write their table.

Each SRAM port must receive a clock edge in exactly the cycles in which its
enable is high. The run must have finished with the bench's pass line.
"""
import argparse
import re
import sys
from collections import defaultdict

PORT_LINE = re.compile(
    r"^SRAM_PORT (?P<path>\S+)\.(?P<monitor>u_\w+_monitor) kind (?P<kind>\w+) port (?P<port>\w+)"
    r" edges (?P<edges>\d+) accesses (?P<accesses>\d+) cycles (?P<cycles>\d+)"
    r" idle_edges (?P<idle>\d+) missed_edges (?P<missed>\d+) unknown_enables (?P<unknown>\d+)"
    r" steady_edges (?P<steady_edges>-?\d+) steady_accesses (?P<steady_accesses>-?\d+)"
    r" steady_cycles (?P<steady_cycles>\d+)\s*$"
)
COUNTS = ("edges", "accesses", "cycles", "idle", "missed", "unknown", "steady_edges", "steady_accesses", "steady_cycles")
KIND_PORTS = {"regfile_128x64": ("read", "write"), "ram_256x64": ("clk",)}
PASS_LINE = "BENCH PASS"
SHOWN = 10


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--exit-code", type=int, required=True, help="the simulator's exit code")
    parser.add_argument("--srams", type=int, required=True, help="SRAM instances expected")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    problems = []

    # run verdict
    if args.exit_code == 124:
        problems.append("the simulation did not finish in its time limit")
    elif args.exit_code != 0:
        problems.append(f"the simulator exited with code {args.exit_code}")
    try:
        with open(args.log, errors="replace") as log:
            lines = log.read().splitlines()
    except OSError as error:
        print(f"CLOCK EDGES FAIL: {error}")
        return 1
    if PASS_LINE not in lines:
        problems.append(f"no '{PASS_LINE}' line in {args.log}")

    # port lines
    ports = {}
    for number, line in enumerate(lines, 1):
        if not line.startswith("SRAM_PORT"):
            continue
        match = PORT_LINE.match(line)
        if not match:
            problems.append(f"{args.log}:{number}: unread line: {line[:160]}")
            continue
        key = (match["path"], match["port"])
        if key in ports:
            problems.append(f"{args.log}:{number}: {match['path']} port {match['port']} reported twice")
        counts = {name: int(match[name]) for name in COUNTS}
        counts["kind"] = match["kind"]
        ports[key] = counts

    # instances and their ports
    instances = defaultdict(dict)
    for (path, port), counts in ports.items():
        instances[path][port] = counts
    if not instances:
        problems.append("no SRAM was found")
    elif len(instances) != args.srams:
        problems.append(f"{len(instances)} SRAMs found, {args.srams} expected")
    for path, found in sorted(instances.items()):
        kinds = {counts["kind"] for counts in found.values()}
        kind = kinds.pop()
        expected = KIND_PORTS.get(kind)
        if kinds or expected is None:
            problems.append(f"{path}: unknown SRAM kind")
        elif sorted(found) != sorted(expected):
            problems.append(f"{path}: ports {', '.join(sorted(found))}, expected {', '.join(expected)}")

    # edges against accesses, port by port
    faults = []
    for (path, port), counts in sorted(ports.items()):
        if counts["cycles"] == 0 or counts["steady_cycles"] == 0:
            problems.append(f"{path} port {port}: no cycles counted, or no steady window")
        if counts["idle"] or counts["missed"] or counts["unknown"] or counts["edges"] != counts["accesses"]:
            faults.append(
                f"{path} port {port}: {counts['edges']} edges, {counts['accesses']} accesses, "
                f"{counts['idle']} idle edges, {counts['missed']} missed, {counts['unknown']} unknown enables"
            )

    # table by kind and port
    totals = defaultdict(lambda: defaultdict(int))
    for (path, port), counts in ports.items():
        row = totals[(counts["kind"], port)]
        row["srams"] += 1
        for name in COUNTS:
            row[name] += counts[name]
    header = ("SRAM kind", "port", "SRAMs", "edges", "accesses", "idle edges", "missed", "cycles", "access share",
              "steady cycles", "steady share")
    rows = []
    for (kind, port), row in sorted(totals.items()):
        cycles = row["cycles"] // row["srams"]
        steady_cycles = row["steady_cycles"] // row["srams"]
        rows.append((kind, port, row["srams"], row["edges"], row["accesses"], row["idle"], row["missed"], cycles,
                     share(row["accesses"], row["cycles"]), steady_cycles,
                     share(row["steady_accesses"], row["steady_cycles"])))
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    table = ["  ".join(str(item).rjust(width) if index > 1 else str(item).ljust(width)
                       for index, (item, width) in enumerate(zip(line, widths))).rstrip()
             for line in [header] + rows]

    verdict = "FAIL" if problems or faults else "PASS"
    with open(args.report, "w") as report:
        report.write(f"SRAM clock edges against accesses, {len(instances)} SRAMs, {args.log}\n\n")
        report.write("\n".join(table) + "\n\n")
        report.write("Cycles are counted per SRAM from the release of the core reset; the steady window is the\n")
        report.write("workload's throughput window. Shares are accesses per cycle of one port.\n\n")
        for line in problems + faults[:SHOWN]:
            report.write(line + "\n")
        if len(faults) > SHOWN:
            report.write(f"and {len(faults) - SHOWN} more ports\n")
        report.write(f"CLOCK EDGES {verdict}\n")

    print("\n".join(table))
    for line in problems + faults[:SHOWN]:
        print(line)
    if len(faults) > SHOWN:
        print(f"and {len(faults) - SHOWN} more ports")
    if verdict == "FAIL":
        print(f"CLOCK EDGES FAIL: {len(problems)} run problems, {len(faults)} ports with edges that differ from accesses")
        return 1
    print(f"CLOCK EDGES PASS: {len(instances)} SRAMs, {len(ports)} ports, every edge with an access")
    return 0


if __name__ == "__main__":
    sys.exit(main())
