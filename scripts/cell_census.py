#!/usr/bin/env python3
import argparse
import collections
import glob
import json
import os
import re
import sys

from layout_reader import SRAM_MASTERS, platform_lefs

LEVELS = ("bank", "router", "top")
STAGES = ("floorplan", "place", "cts", "route", "final")
PLACEMENTS = {"bank": 4, "router": 1, "top": 1}
BUFFER = re.compile(r"^(BUF|HB)")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
TAP = re.compile(r"^TAPCELL")
FILL = re.compile(r"^(FILLER|DECAP|FILLCELL)")
SETUP_NAMES = re.compile(r"^(rebuffer|split|clone|remap|gate_clone|sizeup|buffer)\d+$")
ELECTRICAL_NAMES = re.compile(r"^(load_slew|wire|max_length|fanout|max_cap|input|output)\d+$")
END_CLASSES = ("SRAM inputs", "output ports", "from input ports", "register D pins", "scan inputs (SI)", "other")


class CensusError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def need(path):
    if not os.path.isfile(path):
        raise CensusError(f"missing {path}")
    return path


def read_lefs(paths):
    sizes = {}
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(need(path)) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    directions[macro] = {}
                elif macro and words[0] == "SIZE" and len(words) >= 4:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION" and len(words) > 1:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return sizes, directions


class Def:
    """Components, ports, rows and (on request) the nets' connections of a DEF."""

    def __init__(self, path, nets=False):
        self.path = need(path)
        self.units = None
        self.die = None
        self.components = {}
        self.ports = {}
        self.rows = []
        self.nets = {}
        section = None
        statement = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = float(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                        self.die = numbers[:4]
                    elif words[0] == "ROW":
                        self._row(words, number)
                    elif words[0] in ("COMPONENTS", "PINS") or (words[0] == "NETS" and nets):
                        section = words[0]
                        statement = []
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if words[0] == "-" and statement:
                    raise CensusError(f"{path}:{number}: statement before it has no ';'")
                if section == "NETS" and statement and words[0] in ("+", "NEW"):
                    # connections come first; the routing after them is skipped
                    statement.append("+")
                    if words[-1] == ";":
                        self._statement(section, statement, number)
                        statement = []
                    continue
                if statement and statement[-1] == "+" and section == "NETS":
                    if words[-1] == ";":
                        self._statement(section, statement, number)
                        statement = []
                    continue
                statement.extend(words)
                if words[-1] == ";":
                    self._statement(section, statement, number)
                    statement = []
        if self.units is None or self.die is None or not self.components:
            raise CensusError(f"{path}: no UNITS, DIEAREA or COMPONENTS")
        if nets and not self.nets:
            raise CensusError(f"{path}: no NETS")
        self.die = [value / self.units for value in self.die]

    def _row(self, words, number):
        try:
            x, y = int(words[3]), int(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            step_x = int(words[11])
        except (IndexError, ValueError):
            raise CensusError(f"{self.path}:{number}: row not parsed")
        self.rows.append((x, y, count_x, count_y, step_x))

    def _statement(self, section, words, number):
        if words[0] != "-" or len(words) < 3:
            raise CensusError(f"{self.path}:{number}: {section} statement not parsed")
        name = plain(words[1])
        if section == "COMPONENTS":
            location = None
            orient = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    location = (int(words[index + 2]) / self.units, int(words[index + 3]) / self.units)
                    orient = words[index + 5]
            self.components[name] = (words[2], location, orient)
        elif section == "PINS":
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
            net = words[words.index("NET") + 1] if "NET" in words else None
            self.ports[name] = (direction, plain(net) if net else None)
        else:
            pins = []
            index = 2
            while index < len(words) and words[index] == "(":
                if index + 3 >= len(words) or words[index + 3] != ")":
                    raise CensusError(f"{self.path}:{number}: connection of net {name} not parsed")
                pins.append((plain(words[index + 1]), words[index + 2]))
                index += 4
            self.nets[name] = pins

    def row_area_in(self, box, sizes):
        site_height = None
        area = 0.0
        x0, y0, x1, y1 = box
        for x, y, count_x, count_y, step_x in self.rows:
            if site_height is None:
                site_height = sizes.get("asap7sc7p5t_site_height", 0.27)
            left, bottom = x / self.units, y / self.units
            right = left + count_x * step_x / self.units
            top = bottom + site_height
            width = min(right, x1) - max(left, x0)
            height = min(top, y1) - max(bottom, y0)
            if width > 0 and height > 0:
                area += width * height
        return area


def synth_instances(path, masters):
    names = set()
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.]*)\s*\(")
    with open(need(path)) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) in masters:
                names.add(plain(match.group(2)))
    if not names:
        raise CensusError(f"{path}: no cell instances found")
    return names


def read_power(path):
    table = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for column in ("instance", "cell", "total_w"):
            if column not in header:
                raise CensusError(f"{path}: no column {column}")
        name_at, cell_at, total_at = header.index("instance"), header.index("cell"), header.index("total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                table[plain(fields[name_at])] = (fields[cell_at], float(fields[total_at]))
            except (IndexError, ValueError):
                raise CensusError(f"{path}:{number}: line not parsed")
    if not table:
        raise CensusError(f"{path}: no rows")
    return table


def read_report_power(path):
    with open(need(path)) as handle:
        try:
            return float(json.load(handle)["figures"]["power_mw"])
        except (KeyError, TypeError, ValueError):
            raise CensusError(f"{path}: no figure power_mw")


def base_class(name, master, stage):
    short = name.rsplit(".", 1)[-1]
    if stage == "floorplan":
        if TAP.match(master):
            return "tap cells"
        if name.endswith("_q_inv"):
            return "scan output inverters"
    elif stage == "place":
        if short.startswith("rebuffer"):
            return "setup repair, placement"
        if ELECTRICAL_NAMES.match(short):
            return "electrical repair, placement"
        if master.startswith("TIE") or re.search(r"_\d+$", name):
            return "tie cells and their buffers"
    elif stage == "cts":
        if short.startswith("sram_clkbuf"):
            return "SRAM clock buffers"
        if short.startswith(("clkbuf", "clkload", "clkinv", "clk_root", "clk_centre")):
            return "clock tree"
        if short.startswith("port_buffer"):
            return "port buffers"
        if short.startswith("scan_en_delay"):
            return "scan_en delay buffers"
        if short.startswith("hold"):
            return "hold repair, CTS stage"
        if SETUP_NAMES.match(short):
            return "setup repair, CTS stage"
    elif stage == "route":
        if short.startswith("hold"):
            return "hold repair, global route"
        if SETUP_NAMES.match(short):
            return "setup repair, global route"
    elif stage in ("final", "eco"):
        if FILL.match(master):
            return "fill and decap"
        if short.startswith("hold_eco"):
            return "hold repair, top's hold ECO"
        if short.startswith("port_buffer"):
            return "port buffers"
        if ELECTRICAL_NAMES.match(short):
            return "electrical repair, top's hold ECO"
    return f"other, {stage}"


REMOVAL_CLASS = {
    "place": "synthesized cells removed, placement",
    "cts": "setup repair, CTS stage",
    "route": "setup repair, global route",
}


class Level:
    def __init__(self, build, level, sizes, directions):
        self.level = level
        self.sizes = sizes
        self.directions = directions
        root = os.path.join(build, level)
        self.synth = synth_instances(os.path.join(root, "synth", "synth.v"), sizes)
        self.origin = {}
        self.added = collections.Counter()
        self.removed = collections.Counter()
        # the top's signed-off base is its hold ECO on the routed database
        stages = [(stage, os.path.join(root, "layout", f"{stage}.def")) for stage in STAGES]
        if level == "top":
            stages.append(("eco", os.path.join(root, "eco", "final.def")))
        previous = None
        for stage, path in stages:
            layout = Def(path, nets=(stage == stages[-1][0]))
            components = layout.components
            known = self.synth if previous is None else set(previous)
            for name in components.keys() - known:
                if name in self.synth:
                    continue
                label = base_class(name, components[name][0], stage)
                self.origin[name] = label
                self.added[label] += 1
            if previous is not None:
                for name in previous.keys() - components.keys():
                    label = self.origin.get(name, "synthesis")
                    if label in ("synthesis",) or label.startswith(("setup", "electrical")):
                        label = REMOVAL_CLASS.get(stage, f"other, {stage}")
                    self.removed[label] += 1
            else:
                missing = self.synth - components.keys()
                if missing:
                    self.removed["scan stitch or floorplan"] += len(missing)
            previous = components
        self.base = layout
        rounds = sorted(glob.glob(os.path.join(root, "eco943", "round_*", "final.def")),
                        key=lambda path: int(re.search(r"round_(\d+)", path).group(1)))
        if not rounds:
            raise CensusError(f"{root}/eco943: no round_N/final.def")
        self.rounds = []
        previous = self.base.components
        for path in rounds:
            round_name = re.search(r"(round_\d+)", path).group(1)
            layout = Def(path)
            added = {name for name in layout.components.keys() - previous.keys()
                     if not FILL.match(layout.components[name][0])}
            removed = {name for name in previous.keys() - layout.components.keys() if not FILL.match(previous[name][0])}
            resized = sum(1 for name in layout.components.keys() & previous.keys()
                          if layout.components[name][0] != previous[name][0] and not FILL.match(previous[name][0]))
            for name in layout.components.keys() - previous.keys():
                if name in added:
                    self.origin[name] = f"ECO {round_name.replace('_', ' ')}"
                else:
                    self.origin[name] = "fill and decap"
            self.rounds.append((round_name, len(added), len(removed), resized))
            previous = layout.components
        self.eco = Def(os.path.join(root, "eco943", "final.def"), nets=True)
        if self.eco.components.keys() != previous.keys():
            raise CensusError(f"{root}/eco943/final.def differs from the last round's database")
        base_cells = os.path.join(root, "eco943", "base_cells.txt")
        with open(need(base_cells)) as handle:
            listed = {plain(line.rsplit(None, 4)[0].strip("{}")) for line in handle if line.strip()}
        self.base_listed_outside = len(listed - self.base.components.keys())

    def census(self, layout, power):
        rows = collections.defaultdict(lambda: [0, 0.0, 0.0])
        missing_power = []
        for name, (master, _, _) in layout.components.items():
            if name in self.synth:
                continue
            if master not in self.sizes:
                raise CensusError(f"{layout.path}: no LEF size for {master}")
            label = self.origin.get(name)
            if label is None:
                raise CensusError(f"{layout.path}: {name} has no stage of origin")
            if name not in power:
                missing_power.append(name)
                watts = 0.0
            else:
                watts = power[name][1]
            row = rows[label]
            row[0] += 1
            row[1] += self.sizes[master]
            row[2] += watts
        if missing_power:
            raise CensusError(f"{layout.path}: {len(missing_power)} instances not in the power table, "
                              f"such as {missing_power[0]}")
        return rows

    def hold_ends(self, layout):
        drivers = {}
        loads = collections.defaultdict(list)
        port_nets = {}
        for port, (direction, net) in layout.ports.items():
            if net:
                port_nets.setdefault(net, []).append((port, direction))
        for net, pins in layout.nets.items():
            for instance, pin in pins:
                if instance == "PIN":
                    direction = layout.ports.get(pin, (None,))[0]
                    if direction == "INPUT":
                        drivers[net] = ("PIN", pin)
                    else:
                        loads[net].append(("PIN", pin))
                    continue
                master = layout.components[instance][0] if instance in layout.components else None
                if master is None:
                    raise CensusError(f"{layout.path}: net {net} reaches unknown instance {instance}")
                direction = self.directions.get(master, {}).get(pin)
                if direction is None:
                    raise CensusError(f"{layout.path}: no direction for {master}/{pin}")
                if direction == "OUTPUT":
                    drivers[net] = (instance, pin)
                else:
                    loads[net].append((instance, pin))
        net_of = {}
        for net, pins in layout.nets.items():
            for instance, pin in pins:
                net_of[(instance, pin)] = net

        def is_buffer(instance):
            return instance != "PIN" and BUFFER.match(layout.components[instance][0]) is not None

        def from_input_port(instance):
            seen = set()
            while instance not in seen:
                seen.add(instance)
                net = net_of.get((instance, "A"))
                driver = drivers.get(net)
                if driver is None:
                    return False
                if driver[0] == "PIN":
                    return True
                if not is_buffer(driver[0]):
                    return False
                instance = driver[0]
            return False

        def ends(instance):
            found = set()
            stack = [instance]
            seen = set()
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                net = net_of.get((current, "Y"))
                for load, pin in loads.get(net, []):
                    if load == "PIN":
                        found.add(("output ports", "output port"))
                    elif is_buffer(load):
                        stack.append(load)
                    else:
                        master = layout.components[load][0]
                        if master in SRAM_MASTERS:
                            found.add(("SRAM inputs", "SRAM"))
                        elif FLOP.match(master) and pin == "D":
                            found.add(("register D pins", "D"))
                        elif FLOP.match(master) and pin == "SI":
                            found.add(("scan inputs (SI)", "SI"))
                        elif master.startswith("nrx_"):
                            found.add(("other", f"{master} pins"))
                        else:
                            found.add(("other", f"{re.sub(r'x[0-9p]+.*|_ASAP7.*', '', master)} {pin}"))
            return found

        classes = {}
        details = collections.Counter()
        for name in layout.components:
            label = self.origin.get(name, "")
            if not label.startswith("hold repair"):
                continue
            if from_input_port(name):
                classes[name] = "from input ports"
                continue
            found = ends(name)
            kinds = {kind for kind, _ in found}
            if len(kinds) == 1:
                classes[name] = kinds.pop()
            else:
                classes[name] = "other"
            if classes[name] == "other":
                details["; ".join(sorted(detail for _, detail in found)) or "no load"] += 1
        return classes, details


def strips(layout, sizes, origin, synth):
    router = [(name, location) for name, (master, location, _) in layout.components.items() if master == "nrx_router"]
    if len(router) != 1 or router[0][1] is None:
        raise CensusError(f"{layout.path}: expected one placed nrx_router")
    name, (x, y) = router[0]
    if "nrx_router" not in sizes:
        raise CensusError("no LEF size for nrx_router")
    width, height = sizes["nrx_router_box"]
    die = layout.die
    boxes = {"above the router": (x, y + height, x + width, die[3]), "below the router": (x, die[1], x + width, y)}
    result = []
    for strip, box in boxes.items():
        cell_area = 0.0
        tap_area = 0.0
        cells = 0
        for instance, (master, location, _) in layout.components.items():
            if location is None or master.startswith("nrx_") or master in SRAM_MASTERS:
                continue
            if not (box[0] <= location[0] < box[2] and box[1] <= location[1] < box[3]):
                continue
            if FILL.match(master):
                continue
            if TAP.match(master):
                tap_area += sizes[master]
            else:
                cells += 1
                cell_area += sizes[master]
        rows = layout.row_area_in(box, sizes)
        free = rows - tap_area
        if free <= 0:
            raise CensusError(f"strip {strip}: no free row area")
        result.append((strip, box, cells, cell_area, rows, tap_area, cell_area / free))
    return name, result


def summary(layout, sizes, power, report_mw):
    cells = 0
    area = 0.0
    holds = 0
    buffers = 0
    for name, (master, _, _) in layout.components.items():
        if TAP.match(master) or FILL.match(master) or master in SRAM_MASTERS or master.startswith("nrx_"):
            continue
        cells += 1
        area += sizes[master]
        if name.rsplit(".", 1)[-1].startswith("hold"):
            holds += 1
        if BUFFER.match(master):
            buffers += 1
    die = layout.die
    table_w = sum(watts for _, watts in power.values())
    sram_w = sum(watts for cell, watts in power.values() if cell in SRAM_MASTERS)
    return {"cells": cells, "holds": holds, "buffers": buffers, "cell_area": area,
            "die_area": (die[2] - die[0]) * (die[3] - die[1]), "table_mw": table_w * 1e3,
            "sram_table_mw": sram_w * 1e3, "cells_mw": (table_w - sram_w) * 1e3, "report_mw": report_mw}


def block_lefs(build):
    lefs = []
    for level, top in (("bank", "nrx_bank"), ("router", "nrx_router")):
        lefs.append(need(os.path.join(build, level, "views", f"{top}.lef")))
    return lefs


def main():
    parser = argparse.ArgumentParser(description="cells that synthesis did not make, by class and stage")
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", default=None)
    arguments = parser.parse_args()
    build = os.path.realpath(arguments.build)
    out = os.path.realpath(arguments.out)
    # a build with a hand-off manifest is a release and stays as it was written
    released = os.path.isfile(os.path.join(build, "handoff", "MANIFEST.txt"))
    if released and (out == build or out.startswith(build + os.sep)):
        raise CensusError(f"{out} lies in a released build; give another output folder")
    os.makedirs(out, exist_ok=True)

    lefs = platform_lefs(arguments.platform) + block_lefs(build)
    layout_sizes, directions = read_lefs(lefs)
    with open(lefs[-1]) as router_lef:
        text = router_lef.read()
    match = re.search(r"MACRO nrx_router.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        raise CensusError("router LEF has no SIZE")
    layout_sizes["nrx_router_box"] = (float(match.group(1)), float(match.group(2)))
    site = re.search(r"SITE asap7sc7p5t.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lefs[0]).read(), re.S)
    layout_sizes["asap7sc7p5t_site_height"] = float(site.group(2)) if site else 0.27

    census_lines = ["level\trevision\tclass\tadded\tremoved\tin_database\tarea_um2\tpower_uw\tshare_of_table_pct\tshare_of_cells_pct"]
    hold_lines = ["level\trevision\tend\tcells\tarea_um2\tpower_uw"]
    other_lines = ["level\trevision\tends\tcells"]
    round_lines = ["level\tround\tadded\tremoved\tresized"]
    summary_rows = {}
    report = []
    for level in LEVELS:
        data = Level(build, level, layout_sizes, directions)
        for round_name, added, removed, resized in data.rounds:
            round_lines.append(f"{level}\t{round_name}\t{added}\t{removed}\t{resized}")
        for revision, layout, signoff_name in (("base", data.base, level), ("eco", data.eco, f"{level}_eco")):
            power = read_power(os.path.join(build, "signoff", signoff_name, "power", "instances.tsv"))
            report_mw = read_report_power(os.path.join(build, "signoff", signoff_name, "report.json"))
            table_w = sum(watts for _, watts in power.values())
            cells_w = sum(watts for cell, watts in power.values() if cell not in SRAM_MASTERS)
            rows = data.census(layout, power)
            labels = sorted(set(rows) | set(data.added) | set(data.removed))
            for label in labels:
                count, area, watts = rows.get(label, (0, 0.0, 0.0))
                added = data.added.get(label, 0)
                removed = data.removed.get(label, 0)
                if label.startswith("ECO"):
                    round_name = label.split()[-1]
                    added = sum(item[1] for item in data.rounds if item[0] == f"round_{round_name}")
                    removed = sum(item[2] for item in data.rounds if item[0] == f"round_{round_name}")
                    if revision == "base":
                        continue
                census_lines.append(
                    f"{level}\t{revision}\t{label}\t{added}\t{removed}\t{count}\t{area:.2f}\t{watts * 1e6:.2f}\t"
                    f"{100 * watts / table_w:.3f}\t{100 * watts / cells_w:.2f}")
            if revision == "eco":
                eco_removed = sum(item[2] for item in data.rounds)
                census_lines.append(f"{level}\teco\tECO, removed over all rounds\t0\t{eco_removed}\t0\t0.00\t0.00\t0.000\t0.00")
            classes, details = data.hold_ends(layout)
            grouped = collections.defaultdict(lambda: [0, 0.0, 0.0])
            for name, end in classes.items():
                master = layout.components[name][0]
                grouped[end][0] += 1
                grouped[end][1] += layout_sizes[master]
                grouped[end][2] += power[name][1]
            for end in END_CLASSES:
                count, area, watts = grouped.get(end, (0, 0.0, 0.0))
                hold_lines.append(f"{level}\t{revision}\t{end}\t{count}\t{area:.2f}\t{watts * 1e6:.2f}")
            for ends, count in details.most_common():
                other_lines.append(f"{level}\t{revision}\t{ends}\t{count}")
            summary_rows[(level, revision)] = summary(layout, layout_sizes, power, report_mw)
            if level == "top":
                router_name, found = strips(layout, layout_sizes, data.origin, data.synth)
                for strip, box, cells, cell_area, rows_area, tap_area, fill in found:
                    report.append(f"{revision}\t{strip}\t{box[0]:.3f},{box[1]:.3f},{box[2]:.3f},{box[3]:.3f}\t"
                                  f"{cells}\t{cell_area:.2f}\t{rows_area:.2f}\t{tap_area:.2f}\t{100 * fill:.1f}")
        if data.base_listed_outside:
            raise CensusError(f"{level}: {data.base_listed_outside} cells of base_cells.txt not in the base database")

    with open(os.path.join(out, "classes.tsv"), "w") as handle:
        handle.write("\n".join(census_lines) + "\n")
    with open(os.path.join(out, "hold_ends.tsv"), "w") as handle:
        handle.write("\n".join(hold_lines) + "\n")
    with open(os.path.join(out, "hold_other_ends.tsv"), "w") as handle:
        handle.write("\n".join(other_lines) + "\n")
    with open(os.path.join(out, "eco_rounds.tsv"), "w") as handle:
        handle.write("\n".join(round_lines) + "\n")
    with open(os.path.join(out, "strips.tsv"), "w") as handle:
        handle.write("revision\tstrip\tbox_um\tcells\tcell_area_um2\trow_area_um2\ttap_area_um2\tfill_pct\n")
        handle.write("\n".join(report) + "\n")

    columns = ("cells", "holds", "buffers", "cell_area", "die_area", "table_mw", "cells_mw", "report_mw")
    with open(os.path.join(out, "summary.tsv"), "w") as handle:
        handle.write("revision\tlevel\tplaced_cells\thold_cells\tbuffers\tcell_area_um2\tdie_area_um2\t"
                     "table_power_mw\tpower_less_sram_mw\treport_power_mw\n")
        for revision in ("base", "eco"):
            total = dict.fromkeys(columns, 0.0)
            for level in LEVELS:
                row = summary_rows[(level, revision)]
                for column in columns:
                    if column == "die_area" and level != "top":
                        continue
                    if column == "report_mw" and level == "top":
                        continue
                    total[column] += PLACEMENTS[level] * row[column]
                handle.write(f"{revision}\t{level}\t{row['cells']}\t{row['holds']}\t{row['buffers']}\t"
                             f"{row['cell_area']:.2f}\t{row['die_area']:.2f}\t{row['table_mw']:.3f}\t"
                             f"{row['cells_mw']:.3f}\t{row['report_mw']:.3f}\n")
            # the top's report already holds the partitions; the exchange adds the top's own cells
            total["report_mw"] += summary_rows[("top", revision)]["cells_mw"]
            handle.write(f"{revision}\texchange\t{int(total['cells'])}\t{int(total['holds'])}\t{int(total['buffers'])}\t"
                         f"{total['cell_area']:.2f}\t{total['die_area']:.2f}\t{total['table_mw']:.3f}\t"
                         f"{total['cells_mw']:.3f}\t{total['report_mw']:.3f}\n")
    print(f"cell census of {build} written to {out}")


if __name__ == "__main__":
    try:
        main()
    except CensusError as error:
        print(f"CENSUS FAIL: {error}", file=sys.stderr)
        sys.exit(1)
