#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys

from cell_census import PLACEMENTS, CensusError, need, plain
from layout_reader import DEFAULT_PLATFORM_DIR, SRAM_MASTERS

LEVELS = ("bank", "router", "top")
REVISIONS = ("base", "eco", "fast")
CASES = ("workload", "idle")
CLASS_PARTS = (("clock", "clock tree"), ("register", "registers"), ("other", "other cells"))
PARTS = ("SRAM clock pins", "SRAM other pins", "SRAM outputs", "SRAM leakage", "SRAM figures added by sign-off",
         "clock tree", "registers", "other cells")
PARTITION_NETS = "nets driven by the partitions"
BUS_PINS = "SRAM bus pins, view alone"
EXCLUDED = (PARTITION_NETS, BUS_PINS)
SPLIT_TOLERANCE = 1e-3
UNITS = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


class PowerError(CensusError):
    pass


def table_rows(path, columns):
    """Rows of a tab-separated table as dicts; every listed column must parse."""
    rows = []
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for column in columns:
            if column not in header:
                raise PowerError(f"{path}: no column {column}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise PowerError(f"{path}:{number}: line not parsed")
            row = dict(zip(header, fields))
            try:
                for column, kind in columns.items():
                    row[column] = kind(row[column])
            except ValueError:
                raise PowerError(f"{path}:{number}: line not parsed")
            rows.append(row)
    if not rows:
        raise PowerError(f"{path}: no rows")
    return rows


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = []
        self.groups = []

    def get(self, name, default=None):
        for key, value in self.attributes:
            if key == name:
                return value
        return default

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    """The library group of a Liberty file: groups, simple and complex attributes."""
    with open(need(path)) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    tokens = [(match.group(0), match.start()) for match in
              re.finditer(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)]

    def fail(position):
        raise PowerError(f"{path}:{text.count(chr(10), 0, position) + 1}: line not parsed")

    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token, position = tokens[index]
        if token == "}":
            if len(stack) == 1:
                fail(position)
            stack.pop()
            index += 1
            continue
        if token in "{}();:,":
            fail(position)
        following = tokens[index + 1][0] if index + 1 < len(tokens) else None
        if following == ":":
            if index + 2 >= len(tokens):
                fail(position)
            stack[-1].attributes.append((token, tokens[index + 2][0].strip('"')))
            index += 3
            if index < len(tokens) and tokens[index][0] == ";":
                index += 1
        elif following == "(":
            arguments = []
            index += 2
            while index < len(tokens) and tokens[index][0] != ")":
                if tokens[index][0] in "{};:(":
                    fail(tokens[index][1])
                if tokens[index][0] != ",":
                    arguments.append(tokens[index][0].strip('"'))
                index += 1
            index += 1
            if index < len(tokens) and tokens[index][0] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes.append((token, arguments))
                if index < len(tokens) and tokens[index][0] == ";":
                    index += 1
        else:
            fail(position)
    if len(stack) != 1 or len(root.groups) != 1 or root.groups[0].kind != "library":
        raise PowerError(f"{path}: no single library group")
    return root.groups[0]


def unit(text, suffix):
    match = re.fullmatch(r"\s*([\d.]+)\s*([fpnum]?)" + suffix + r"\s*", text, re.I)
    if not match:
        raise PowerError(f"unit {text} not parsed")
    return float(match.group(1)) * UNITS[match.group(2).lower()]


class Table:
    def __init__(self, group, templates, where):
        index = group.get("index_1") or templates.get(group.arguments[0] if group.arguments else "", {}).get("index_1")
        values = group.get("values")
        if not index or not values or group.get("index_2") or len(values) != 1:
            raise PowerError(f"{where}: power table is not one-dimensional")
        self.index = [float(value) for value in index[0].split(",")]
        self.values = [float(value) for value in values[0].split(",")]
        if len(self.index) != len(self.values):
            raise PowerError(f"{where}: power table index and values differ in length")

    def at(self, slew):
        points = list(zip(self.index, self.values))
        if len(points) == 1:
            return points[0][1]
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if slew <= x1 or (x1, y1) == points[-1]:
                return y0 + (y1 - y0) * (slew - x0) / (x1 - x0)
        return points[-1][1]


class View:
    """An SRAM view's leakage and the internal power of its pins."""

    def __init__(self, path):
        self.path = path
        library = read_liberty(path)
        self.library = library
        self.name = library.arguments[0] if library.arguments else ""
        self.time = unit(library.get("time_unit", ""), "s")
        self.leakage_unit = unit(library.get("leakage_power_unit", ""), "W")
        voltage = unit(library.get("voltage_unit", ""), "V")
        capacitance = library.get("capacitive_load_unit")
        if not capacitance or len(capacitance) != 2:
            raise PowerError(f"{path}: no capacitive_load_unit")
        self.energy = float(capacitance[0]) * UNITS[capacitance[1][0].lower()] * voltage ** 2
        templates = {group.arguments[0]: dict(group.attributes) for group in library.children("power_lut_template")}
        widths = {}
        for group in library.children("type"):
            widths[group.arguments[0]] = (int(group.get("bit_from")), int(group.get("bit_to")))
        cells = library.children("cell")
        if len(cells) != 1:
            raise PowerError(f"{path}: expected one cell")
        cell = cells[0]
        self.master = cell.arguments[0]
        self.leakage_w = float(cell.get("cell_leakage_power", "0")) * self.leakage_unit
        self.pins = {}
        for group in cell.children("pin") + cell.children("bus"):
            name = group.arguments[0]
            powers = []
            for power in group.children("internal_power"):
                where = f"{path}: {self.master}/{name}"
                if power.get("related_pin") or power.get("related_pg_pin"):
                    raise PowerError(f"{where}: internal power with a related pin is not handled")
                rises = power.children("rise_power")
                falls = power.children("fall_power")
                if len(rises) != 1 or len(falls) != 1:
                    raise PowerError(f"{where}: internal power needs one rise and one fall table")
                powers.append((power.get("when"), Table(rises[0], templates, where), Table(falls[0], templates, where)))
            entry = {"direction": group.get("direction"), "clock": group.get("clock") == "true",
                     "bus": group.kind == "bus", "capacitance": group.get("capacitance"), "powers": powers}
            if group.kind == "bus":
                bits = widths.get(group.get("bus_type"))
                if bits is None:
                    raise PowerError(f"{path}: bus {name} has no type")
                low, high = sorted(bits)
                for bit in range(low, high + 1):
                    self.pins[f"{name}[{bit}]"] = entry
            else:
                self.pins[name] = entry
        if not self.pins:
            raise PowerError(f"{path}: no pins")

    def pin_power(self, pin, density, slew_rise_s, slew_fall_s, duties):
        entry = self.pins.get(pin)
        if entry is None:
            raise PowerError(f"{self.path}: no pin {pin}")
        watts = 0.0
        for when, rise, fall in entry["powers"]:
            share = 1.0
            if when:
                match = re.fullmatch(r"(!?)([A-Za-z_]\w*)", re.sub(r"[\s()]", "", when))
                if not match or match.group(2) not in duties:
                    raise PowerError(f"{self.path}: condition {when} of {pin} not handled")
                duty = duties[match.group(2)]
                share = 1.0 - duty if match.group(1) else duty
            energy = (rise.at(slew_rise_s / self.time) + fall.at(slew_fall_s / self.time)) / 2
            watts += share * energy * self.energy * density
        return watts

    def flat(self):
        lines = []

        def walk(group, path):
            here = f"{path}/{group.kind}({','.join(group.arguments)})"
            for name, value in group.attributes:
                lines.append((here, name, value if isinstance(value, str) else ",".join(value)))
            for child in group.groups:
                walk(child, here)

        walk(self.library, "")
        return lines


def read_session(folder):
    session = {}
    with open(need(os.path.join(folder, "session.txt"))) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise PowerError(f"{folder}/session.txt:{number}: line not parsed")
            session[fields[0]] = fields[1]
    for key in ("case", "database", "activity", "srams"):
        if key not in session:
            raise PowerError(f"{folder}/session.txt: no {key}")
    instances = table_rows(os.path.join(folder, "instances.tsv"),
                           {"internal_w": float, "switching_w": float, "leakage_w": float, "total_w": float})
    pins = []
    if int(session["srams"]):
        pins = table_rows(os.path.join(folder, "sram_pins.tsv"),
                          {"density_per_s": float, "duty": float, "slew_rise_s": float, "slew_fall_s": float})
    return session, instances, pins


def sram_split(instances, pins, views):
    """Internal power of every SRAM pin from its view, closed against each instance's own internal power.

    The timing tool prices the internal power of scalar pins alone; a table
    given for a whole bus is split out as well but left out of the closure."""
    by_instance = collections.defaultdict(list)
    for row in pins:
        by_instance[plain(row["instance"])].append(row)
    split = []
    for row in instances:
        if row["class"] != "sram":
            continue
        name = plain(row["instance"])
        view = views.get(row["master"])
        if view is None:
            raise PowerError(f"no view for SRAM master {row['master']}")
        rows = by_instance.get(name)
        if not rows:
            raise PowerError(f"{name}: no pin activities")
        duties = {pin["pin"]: pin["duty"] for pin in rows}
        total = 0.0
        for pin in rows:
            if pin["direction"] != "input":
                continue
            watts = view.pin_power(pin["pin"], pin["density_per_s"], pin["slew_rise_s"], pin["slew_fall_s"], duties)
            entry = view.pins[pin["pin"]]
            split.append((name, row["master"], pin["pin"], entry["clock"], entry["bus"], watts))
            if not entry["bus"]:
                total += watts
        reported = row["internal_w"]
        if abs(total - reported) > SPLIT_TOLERANCE * max(reported, 1e-9):
            raise PowerError(f"{name}: pins' internal power {total * 1e3:.6f} mW against the instance's "
                             f"{reported * 1e3:.6f} mW")
    return split


def parts_of(instances, split, adder_mw):
    parts = {part: [0.0, 0.0, 0.0] for part in PARTS + EXCLUDED}
    for name, master, pin, clock, bus, watts in split:
        part = BUS_PINS if bus else "SRAM clock pins" if clock else "SRAM other pins"
        parts[part][0] += watts * 1e3
    for row in instances:
        figures = (row["internal_w"] * 1e3, row["switching_w"] * 1e3, row["leakage_w"] * 1e3)
        kind = row["class"]
        if kind == "sram":
            parts["SRAM outputs"][1] += figures[1]
            parts["SRAM leakage"][2] += figures[2]
        elif kind == "block":
            for index in range(3):
                parts[PARTITION_NETS][index] += figures[index]
        elif kind == "physical":
            if any(figures):
                raise PowerError(f"{row['instance']} has no timing view but draws power")
        else:
            label = dict(CLASS_PARTS).get(kind)
            if label is None:
                raise PowerError(f"{row['instance']}: class {kind} not known")
            for index in range(3):
                parts[label][index] += figures[index]
    parts["SRAM figures added by sign-off"][0] += adder_mw
    return parts


def total_of(parts):
    return sum(sum(parts[part]) for part in PARTS)


def signoff_tables(build, level, revision):
    """What sign-off's report adds to the sum of its own per-instance table."""
    name = level if revision == "base" else f"{level}_{revision}"
    table = table_rows(os.path.join(build, "signoff", name, "power", "instances.tsv"),
                       {"total_w": float, "leakage_w": float})
    path = os.path.join(build, "signoff", name, "report.json")
    with open(need(path)) as handle:
        try:
            report_mw = float(json.load(handle)["figures"]["power_mw"])
        except (KeyError, TypeError, ValueError):
            raise PowerError(f"{path}: no figure power_mw")
    table_mw = sum(row["total_w"] for row in table) * 1e3
    return table, table_mw, report_mw


def parse_map(text, what):
    result = {}
    for item in filter(None, text.split(",")):
        if "=" not in item:
            raise PowerError(f"{what} {item} not parsed")
        key, value = item.split("=", 1)
        try:
            result[key] = float(value)
        except ValueError:
            raise PowerError(f"{what} {item} not parsed")
    return result


def main():
    parser = argparse.ArgumentParser(description="TT power of a build's levels by part, against sign-off's tables")
    parser.add_argument("--build", required=True)
    parser.add_argument("--tables", required=True)
    parser.add_argument("--srams", nargs="+", required=True, help="LEVEL:MASTER=COUNT,... expected per level")
    parser.add_argument("--ir-mw", required=True, help="MASTER=MW,... the specification's SRAM figures for IR")
    parser.add_argument("--tolerance", type=float, default=0.1, help="percent of sign-off's table per level")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", DEFAULT_PLATFORM_DIR))
    arguments = parser.parse_args()
    build = os.path.realpath(arguments.build)
    tables = os.path.realpath(arguments.tables)

    expected = {}
    for item in arguments.srams:
        level, _, counts = item.partition(":")
        if level not in LEVELS:
            raise PowerError(f"--srams {item}: no level {level}")
        expected[level] = {master: int(count) for master, count in parse_map(counts, "--srams").items()}
    if set(expected) != set(LEVELS):
        raise PowerError("--srams must name every level")
    ir_mw = parse_map(arguments.ir_mw, "--ir-mw")

    views = {master: View(os.path.join(arguments.platform, "lib", "NLDM", f"{master}.lib")) for master in SRAM_MASTERS}

    results = {}
    checks = []
    pin_lines = ["level\trevision\tcase\tmaster\tpin\tinstances\tpower_mw"]
    view_lines = ["level\trevision\tview\tattribute\tplatform\tsign_off\tcount"]
    view_power = {}
    adders = {}
    for level in LEVELS:
        for revision in REVISIONS:
            table, table_mw, report_mw = signoff_tables(build, level, revision)
            counts = collections.Counter()
            for case in CASES:
                folder = os.path.join(tables, f"{level}_{revision}_{case}")
                session, instances, pins = read_session(folder)
                if session["case"] != case:
                    raise PowerError(f"{folder}: session of case {session['case']}")
                found = collections.Counter(row["master"] for row in instances if row["class"] == "sram")
                if expected[level] and not found:
                    raise PowerError(f"{level} {revision} {case}: no SRAM found in {session['database']}")
                if found != collections.Counter({master: count for master, count in expected[level].items() if count}):
                    raise PowerError(f"{level} {revision} {case}: SRAMs {dict(found)} against {expected[level]}")
                counts = found
                split = sram_split(instances, pins, views)
                by_pin = collections.defaultdict(lambda: [0, 0.0])
                for name, master, pin, clock, bus, watts in split:
                    key = (master, "bus pins" if bus else pin if clock else "other pins")
                    by_pin[key][0] += 1
                    by_pin[key][1] += watts * 1e3
                for (master, pin), (count, milliwatts) in sorted(by_pin.items()):
                    if pin in ("other pins", "bus pins"):
                        count = found[master]
                    pin_lines.append(f"{level}\t{revision}\t{case}\t{master}\t{pin}\t{count}\t{milliwatts:.4f}")

                # sign-off's SRAM views, priced with the same activities
                if case == "workload" and found:
                    for path in sorted(os.listdir(os.path.join(build, "signoff", level if revision == "base"
                                                               else f"{level}_{revision}", "power"))):
                        if not re.fullmatch(r"macro\d+\.lib", path):
                            continue
                        full = os.path.join(build, "signoff", level if revision == "base" else f"{level}_{revision}",
                                            "power", path)
                        with open(need(full)) as handle:
                            head = handle.read(4096)
                        match = re.search(r"library\s*\(\s*(\w+)\s*\)", head)
                        if not match or match.group(1) not in SRAM_MASTERS:
                            continue
                        theirs = View(full)
                        ours = views[theirs.master]
                        differences = collections.Counter()
                        mine, other = ours.flat(), theirs.flat()
                        if [line[:2] for line in mine] != [line[:2] for line in other]:
                            raise PowerError(f"{full}: structure differs from {ours.path}")
                        for (where, name, value), (_, _, their_value) in zip(mine, other):
                            if value != their_value:
                                differences[(name, value, their_value)] += 1
                        for (name, value, their_value), count in sorted(differences.items()):
                            view_lines.append(f"{level}\t{revision}\t{theirs.master}\t{name}\t{value}\t{their_value}\t{count}")
                        priced = sram_split(instances, pins, {**views, theirs.master: theirs}) \
                            if theirs.leakage_w == ours.leakage_w else None
                        if priced is None:
                            raise PowerError(f"{full}: leakage differs from {ours.path}")
                        change = sum(item[5] for item in priced) - sum(item[5] for item in split)
                        view_power[(level, revision, theirs.master)] = (len(differences), change * 1e3)

                added = report_mw - table_mw if level != "top" else 0.0
                parts = parts_of(instances, split, added)
                results[(level, revision, case)] = parts
                adders[(level, revision)] = (added, sum(counts[master] * ir_mw.get(master, 0.0) for master in counts))

                if case == "workload":
                    ours = {plain(row["instance"]): row for row in instances}
                    theirs = {plain(row["instance"]): row for row in table}
                    if ours.keys() != theirs.keys():
                        raise PowerError(f"{level} {revision}: {len(ours.keys() ^ theirs.keys())} instances differ "
                                         f"between {session['database']} and sign-off's table")
                    largest = max(abs(ours[name]["total_w"] - theirs[name]["total_w"]) for name in ours
                                  if ours[name]["class"] != "block")
                    mine_mw = total_of(parts) - added
                    difference = mine_mw - table_mw
                    share = 100 * difference / table_mw
                    checks.append((level, revision, mine_mw, table_mw, difference, share, largest * 1e6, report_mw))

    # the exchange: four banks, the router and the top's own cells
    for revision in REVISIONS:
        for case in CASES:
            exchange = {part: [0.0, 0.0, 0.0] for part in PARTS + EXCLUDED}
            for level in LEVELS:
                for part, figures in results[(level, revision, case)].items():
                    for index in range(3):
                        exchange[part][index] += PLACEMENTS[level] * figures[index]
            results[("exchange", revision, case)] = exchange

    with open(os.path.join(tables, "parts.tsv"), "w") as handle:
        handle.write("level\trevision\tcase\tpart\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for (level, revision, case), parts in results.items():
            for part in PARTS + EXCLUDED:
                internal, switching, leakage = parts[part]
                handle.write(f"{level}\t{revision}\t{case}\t{part}\t{internal:.4f}\t{switching:.4f}\t{leakage:.6f}\t"
                             f"{internal + switching + leakage:.4f}\n")
            handle.write(f"{level}\t{revision}\t{case}\ttotal\t\t\t\t{total_of(parts):.4f}\n")
    with open(os.path.join(tables, "sram_pins.tsv"), "w") as handle:
        handle.write("\n".join(pin_lines) + "\n")
    with open(os.path.join(tables, "views.tsv"), "w") as handle:
        handle.write("\n".join(view_lines) + "\n")
        for (level, revision, master), (count, change) in sorted(view_power.items()):
            handle.write(f"{level}\t{revision}\t{master}\tpower at the workload (mW)\t\t{change:+.6f}\t{count}\n")

    # leakage of every level, all cells and standard cells alone
    leakage_lines = ["level\trevision\tcase\tleakage_mw\tcells_leakage_uw"]
    leakage = {}
    for level in LEVELS:
        revisions = REVISIONS + (("routed",) if level == "top" else ())
        for revision in revisions:
            for case in CASES if revision != "routed" else ("idle",):
                folder = os.path.join(tables, f"{level}_{revision}_{case}")
                _, instances, _ = read_session(folder)
                total = sum(row["leakage_w"] for row in instances)
                cells = sum(row["leakage_w"] for row in instances if row["class"] not in ("sram", "block"))
                leakage[(level, revision, case)] = (total, cells)
                leakage_lines.append(f"{level}\t{revision}\t{case}\t{total * 1e3:#.4g}\t{cells * 1e6:#.4g}")
    with open(os.path.join(tables, "leakage.tsv"), "w") as handle:
        handle.write("\n".join(leakage_lines) + "\n")

    with open(os.path.join(tables, "checks.tsv"), "w") as handle:
        handle.write("level\trevision\tcensus_mw\tsignoff_table_mw\tdifference_mw\tdifference_pct\t"
                     "largest_instance_uw\tsignoff_report_mw\tadded_mw\tir_figures_mw\n")
        for level, revision, mine_mw, table_mw, difference, share, largest, report_mw in checks:
            added, figures = adders[(level, revision)]
            handle.write(f"{level}\t{revision}\t{mine_mw:.4f}\t{table_mw:.4f}\t{difference:+.4f}\t{share:+.4f}\t"
                         f"{largest:.4f}\t{report_mw:.4f}\t{added:.4f}\t{figures:.4f}\n")

    for revision in REVISIONS:
        for case in CASES:
            print(f"{revision}, {case} (mW)")
            print("  " + "".join(f"{column:>10}" for column in LEVELS + ("exchange",)) + "  part")
            for part in PARTS + EXCLUDED:
                figures = [sum(results[(level, revision, case)][part]) for level in LEVELS + ("exchange",)]
                print("  " + "".join(f"{value:10.3f}" for value in figures) + f"  {part}")
            print("  " + "".join(f"{total_of(results[(level, revision, case)]):10.3f}"
                                 for level in LEVELS + ("exchange",)) + "  total")
    for case in CASES:
        for level in LEVELS:
            (base, base_cells), (eco, eco_cells) = leakage[(level, "base", case)], leakage[(level, "eco", case)]
            print(f"leakage {level} {case}: {base * 1e3:#.4g} mW base, {eco * 1e3:#.4g} mW ECO; standard cells "
                  f"{base_cells * 1e6:#.4g} uW base, {eco_cells * 1e6:#.4g} uW ECO, {(eco_cells - base_cells) * 1e6:+#.4g} uW "
                  f"({100 * (eco_cells - base_cells) / base_cells:+.2f}%)")
            fast, fast_cells = leakage[(level, "fast", case)]
            print(f"leakage {level} {case}: {fast * 1e3:#.4g} mW grade against {eco * 1e3:#.4g} mW ECO; standard cells "
                  f"{fast_cells * 1e6:#.4g} uW grade, {(fast_cells - eco_cells) * 1e6:+#.4g} uW "
                  f"({100 * (fast_cells - eco_cells) / eco_cells:+.2f}%) against the ECO")
    print(f"leakage top idle, routed layout before its hold ECO: {leakage[('top', 'routed', 'idle')][1] * 1e6:#.4g} uW")

    # the top's report holds the partitions' reports and its own table
    for level, revision, mine_mw, table_mw, difference, share, largest, report_mw in checks:
        if level == "top":
            exchange_mw = total_of(results[("exchange", revision, "workload")])
            print(f"exchange {revision}: {exchange_mw:.3f} mW, the top's report {report_mw:.3f} mW")

    failed = False
    for level, revision, mine_mw, table_mw, difference, share, largest, report_mw in checks:
        verdict = "within" if abs(share) <= arguments.tolerance else "OUTSIDE"
        print(f"{level} {revision}: {mine_mw:.4f} mW against sign-off's table {table_mw:.4f} mW, "
              f"{difference:+.4f} mW ({share:+.4f}%), largest instance {largest:.4f} uW, {verdict} "
              f"{arguments.tolerance}%")
        failed = failed or verdict != "within"
    if failed:
        raise PowerError(f"a level differs from sign-off's table by more than {arguments.tolerance}%")
    print(f"power census of {build} written to {tables}")


if __name__ == "__main__":
    try:
        main()
    except CensusError as error:
        print(f"POWER CENSUS FAIL: {error}", file=sys.stderr)
        sys.exit(1)
