#!/usr/bin/env python3

import argparse
import os
import re
import sys

PLATFORM_LEF = "/opt/orfs/flow/platforms/asap7/lef"
SRAM_MASTERS = ("fakeregfile_128x64", "fakeram_256x64")
ROUTED_GROWTH = 1.16

# utilization of the routed-area sizing: (1.16 x placed cells + macros) / core
UTILIZATION = {"bank": 0.56, "router": 0.54}
UTILIZATION_TOLERANCE = 0.01

# SRAM keep-outs in the bank: the pin-escape gap beside every column, and
# rows kept off the macros above and below
ESCAPE_GAP_UM = 2.0
HALO_Y_UM = 1.0

# pin sides, first match wins; None allows any side
PIN_SIDES = {
    "bank": [(r".*", {"E"})],
    "router": [
        (r"(fwd|ret)[0145]_", {"W"}),
        (r"(fwd|ret)[2367]_", {"E"}),
        (r"link_", {"E"}),
        (r"cluster[0-3]_", {"N", "W-north", "E-north"}),
        (r"cluster[4-7]_", {"S", "W-south", "E-south"}),
        (r".*", None),
    ],
    "top": [
        (r"cluster[0-3]_", {"N"}),
        (r"cluster[4-7]_", {"S"}),
        (r"link_", {"E"}),
        (r"(apb_|pclk|presetn|step_|status_|scan_|clk|rst_n)", {"W"}),
        (r".*", None),
    ],
}
PIN_LAYERS = {"E": {"M4", "M6"}, "W": {"M4", "M6"}, "N": {"M5"}, "S": {"M5"}}

# orientations (DEF names): SRAMs upright, partitions as placed in the top
SRAM_ORIENTS = {"N", "FN"}
PARTITION_ORIENTS = {"u_bank0": "N", "u_bank1": "FN", "u_bank2": "FS", "u_bank3": "S", "u_router": "N"}
DEF_TO_ROTATION = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
TOP_CHANNEL_MAX_UM = 10.0
TOP_ASPECT = (1.35, 1.65)

# routing layers: highest signal layer, and the layers of the supply nets
SIGNAL_TOP_LAYER = {"bank": "M6", "router": "M6", "top": "M7"}
SUPPLY_LAYERS = {"bank": {"M1", "M2", "M4", "M5", "M6"}, "router": {"M1", "M2", "M5", "M6"}}
TOP_SUPPLY_LAYERS = {"M8", "M9"}

# plain flops that the scan swap leaves: synchronizer stages only
PLAIN_FLOP = re.compile(r"^DFFHQN?x\d_ASAP7_75t_(R|L|SL)$")
SYNC_STAGE = re.compile(r"sync[^./]*[./]stage[12](\\?\[\d+\\?\])?(\\?\$[^./]*)?$")
TAP = re.compile(r"^TAPCELL")


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 0


def read_lef_sizes(paths):
    sizes = {}
    pin_x = {}
    for path in paths:
        macro = None
        pin = None
        use = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pin_x[macro] = []
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    use = "SIGNAL"
                elif words[0] == "USE" and pin:
                    use = words[1]
                elif words[0] == "RECT" and pin and use == "SIGNAL":
                    pin_x[macro].append((float(words[1]) + float(words[3])) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, pin_x


class Design:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.supply_layers = {}
        self.supply_pin_layers = set()
        with open(path) as handle:
            text = handle.read()
        match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        if match:
            self.units = float(match.group(1))
        match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not match:
            raise ValueError(f"{path}: no DIEAREA")
        self.die = tuple(int(value) / self.units for value in match.groups())
        self._components(self._section(text, "COMPONENTS"))
        self._pins(self._section(text, "PINS"))
        self._special_nets(self._section(text, "SPECIALNETS"))
        self.nets = {}
        self.net_of = {}
        for statement in self._section(text, "NETS").split(";"):
            match = re.search(r"-\s+(\S+)", statement)
            if not match:
                continue
            terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            self.nets[match.group(1)] = terms
            for term in terms:
                self.net_of[term] = match.group(1)

    @staticmethod
    def _section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    def _components(self, text):
        for statement in text.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)", statement)
            if not match:
                continue
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            location = None
            orient = None
            if place:
                location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units)
                orient = place.group(4)
            self.components[match.group(1)] = {"master": match.group(2), "at": location, "orient": orient}

    def _pins(self, text):
        for statement in text.split(";"):
            match = re.search(r"-\s+(\S+)", statement)
            if not match:
                continue
            use = re.search(r"\+\s+USE\s+(\S+)", statement)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            pin = {
                "use": use.group(1) if use else "SIGNAL",
                "layer": layer.group(1) if layer else None,
                "at": (int(place.group(2)) / self.units, int(place.group(3)) / self.units) if place else None,
            }
            if pin["use"] in ("POWER", "GROUND"):
                for supply_layer in re.findall(r"\+\s+LAYER\s+(\S+)", statement):
                    self.supply_pin_layers.add(supply_layer)
            self.pins[match.group(1)] = pin

    def _special_nets(self, text):
        for statement in text.split(";"):
            match = re.search(r"-\s+(\S+)", statement)
            if not match:
                continue
            layers = set()
            for layer, width, shape in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(?:\s+\+\s+SHAPE\s+(\S+))?", statement):
                if int(width) > 0 and shape != "DRCFILL":
                    layers.add(layer)
            self.supply_layers[match.group(1)] = layers

    def side(self, point):
        x, y = point
        x0, y0, x1, y1 = self.die
        distances = {"W": x - x0, "E": x1 - x, "S": y - y0, "N": y1 - y}
        edge = min(distances, key=distances.get)
        if edge in ("W", "E"):
            return edge, ("north" if y > (y0 + y1) / 2 else "south")
        return edge, None


class Report:
    def __init__(self):
        self.failures = []
        self.lines = []

    def check(self, name, ok, message):
        self.lines.append(f"{'PASS' if ok else 'FAIL'} {name}: {message}")
        if not ok:
            self.failures.append(name)


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if DEF_TO_ROTATION.get(component["orient"], "R0") in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def std_cell_area(design, sizes):
    area = 0.0
    for component in design.components.values():
        master = component["master"]
        if master in sizes and master not in SRAM_MASTERS and not master.startswith("nrx_") and not TAP.match(master):
            width, height = sizes[master]
            area += width * height
    return area


def check_utilization(level, floorplan, placed, sizes, flow_dir, report):
    if level not in UTILIZATION:
        return
    target = UTILIZATION[level]
    x0, y0, x1, y1 = floorplan.die
    core = (x1 - x0) * (y1 - y0)
    macros = sum(sizes[c["master"]][0] * sizes[c["master"]][1]
                 for c in floorplan.components.values() if c["master"] in SRAM_MASTERS)
    sizing = (ROUTED_GROWTH * std_cell_area(floorplan, sizes) + macros) / core
    report.check("utilization:sizing", abs(sizing - target) <= UTILIZATION_TOLERANCE,
                 f"{100 * sizing:.1f}% of the core at routed size, target {100 * target:.0f}% "
                 f"+- {100 * UTILIZATION_TOLERANCE:.0f}")
    if placed is not floorplan:
        taps = sum(sizes[c["master"]][0] * sizes[c["master"]][1]
                   for c in placed.components.values() if TAP.match(c["master"]))
        now = (std_cell_area(placed, sizes) + taps + macros) / core
        report.check("utilization:placed", now <= target + UTILIZATION_TOLERANCE,
                     f"{100 * now:.1f}% placed (cells, taps, macros), at most {100 * target:.0f}% "
                     f"+ {100 * UTILIZATION_TOLERANCE:.0f} before the tree and repair")
    settings = read_text(os.path.join(flow_dir, f"{level}_floorplan.tcl"))
    setting = re.search(r"^set utilization\s+(\S+)", settings, re.M)
    growth = re.search(r"^set routed_growth\s+(\S+)", settings, re.M)
    report.check("utilization:settings",
                 bool(setting and growth and float(setting.group(1)) == target
                      and float(growth.group(1)) == ROUTED_GROWTH),
                 f"flow sizes at {setting.group(1) if setting else '?'} with growth "
                 f"{growth.group(1) if growth else '?'}")


def check_macros(level, design, sizes, pin_x, report):
    if level == "bank":
        srams = {name: c for name, c in design.components.items() if c["master"] in SRAM_MASTERS}
        report.check("macros:count", len(srams) == 12, f"{len(srams)} SRAMs, 12 expected")
        x0, y0, x1, y1 = design.die
        logic_side = "E"
        for name, sram in sorted(srams.items()):
            orient = sram["orient"]
            rotation = DEF_TO_ROTATION.get(orient, orient)
            if orient not in SRAM_ORIENTS:
                report.check(f"macros:orient/{name}", False, f"{rotation}, must stand upright (R0 or MY)")
                continue
            width, _ = sizes[sram["master"]]
            pins_left = sum(pin_x[sram["master"]]) / len(pin_x[sram["master"]]) < width / 2
            facing = "W" if pins_left == (orient == "N") else "E"
            report.check(f"macros:orient/{name}", facing == logic_side,
                         f"{rotation}, pins face {facing}, lane logic lies {logic_side}")
        if srams:
            boxes = [box_of(c, sizes) for c in srams.values()]
            left = min(box[0] for box in boxes)
            report.check("macros:outer_edge", abs(left - x0) < 0.01,
                         f"SRAM columns start {left - x0:.2f} um from the west (outer) edge")
            columns = sorted({round(box[0], 3) for box in boxes})
            edges = sorted({(round(box[0], 3), round(box[2], 3)) for box in boxes})
            gaps = [edges[i + 1][0] - edges[i][1] for i in range(len(edges) - 1)]
            report.check("macros:columns", len(columns) == 5 and all(gap >= ESCAPE_GAP_UM for gap in gaps),
                         f"{len(columns)} columns, gaps {', '.join(f'{gap:.2f}' for gap in gaps)} um "
                         f"(at least {ESCAPE_GAP_UM})")
    if level == "top":
        for name, orient in PARTITION_ORIENTS.items():
            component = design.components.get(name)
            actual = component["orient"] if component else "missing"
            report.check(f"macros:orient/{name}", actual == orient,
                         f"{DEF_TO_ROTATION.get(actual, actual)}, plan {DEF_TO_ROTATION[orient]}")


def check_keepouts(level, design, sizes, report):
    if level != "bank":
        return
    srams = [box_of(c, sizes) for c in design.components.values() if c["master"] in SRAM_MASTERS]
    zones = [(b[0] - ESCAPE_GAP_UM, b[1] - HALO_Y_UM, b[2] + ESCAPE_GAP_UM, b[3] + HALO_Y_UM) for b in srams]
    intruders = []
    for name, component in design.components.items():
        master = component["master"]
        if master in SRAM_MASTERS or master not in sizes or component["at"] is None:
            continue
        box = box_of(component, sizes)
        if any(overlaps(box, zone) for zone in zones):
            intruders.append(name)
    report.check("keepouts:sram", not intruders,
                 f"{len(intruders)} cells within {ESCAPE_GAP_UM} um (x) or {HALO_Y_UM} um (y) of an SRAM"
                 + (f", such as {intruders[0]}" if intruders else ""))


def check_pins(level, design, report):
    rules = [(re.compile(pattern), sides) for pattern, sides in PIN_SIDES[level]]
    wrong_side = []
    wrong_layer = []
    signal_pins = 0
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND") or pin["at"] is None:
            continue
        signal_pins += 1
        edge, half = design.side(pin["at"])
        allowed = next(sides for pattern, sides in rules if pattern.match(name))
        if allowed is not None and edge not in allowed and f"{edge}-{half}" not in allowed:
            wrong_side.append(f"{name} on {edge}")
        if pin["layer"] not in PIN_LAYERS[edge]:
            wrong_layer.append(f"{name} on {pin['layer']} at {edge}")
    report.check("pins:placed", signal_pins > 0, f"{signal_pins} signal pins placed")
    report.check("pins:sides", not wrong_side,
                 f"{len(wrong_side)} pins on a wrong edge" + (f", such as {wrong_side[0]}" if wrong_side else ""))
    report.check("pins:layers", not wrong_layer,
                 f"{len(wrong_layer)} pins on a wrong layer" + (f", such as {wrong_layer[0]}" if wrong_layer else ""))
    counts = {}
    for pin in design.pins.values():
        if pin["use"] not in ("POWER", "GROUND") and pin["at"] is not None:
            counts[design.side(pin["at"])[0]] = counts.get(design.side(pin["at"])[0], 0) + 1
    report.lines.append("     pins per edge: " + ", ".join(f"{edge} {counts.get(edge, 0)}" for edge in "NESW"))


def check_layers(level, design, flow_dir, report):
    settings = read_text(os.path.join(flow_dir, f"{level}_floorplan.tcl"))
    match = re.search(r"set_routing_layers\s+-signal\s+(M\d+)-(M\d+)", settings)
    top_layer = match.group(2) if match else None
    report.check("layers:signal", top_layer == SIGNAL_TOP_LAYER[level],
                 f"signals routed up to {top_layer}, plan {SIGNAL_TOP_LAYER[level]}")
    pin_layers = {pin["layer"] for pin in design.pins.values() if pin["use"] not in ("POWER", "GROUND") and pin["layer"]}
    highest = max(pin_layers, key=layer_number, default="M0")
    report.check("layers:pins", layer_number(highest) <= layer_number(SIGNAL_TOP_LAYER[level]),
                 f"signal pins up to {highest}")
    supply = set()
    for net in ("VDD", "VSS"):
        supply |= {layer for layer in design.supply_layers.get(net, set()) if re.fullmatch(r"M\d+", layer)}
    if level in SUPPLY_LAYERS:
        report.check("layers:supply", bool(supply) and supply <= SUPPLY_LAYERS[level],
                     f"supply wires on {', '.join(sorted(supply, key=layer_number)) or 'nothing'}")
        report.check("layers:supply_pins", design.supply_pin_layers == {"M6"},
                     f"supply pins on {', '.join(sorted(design.supply_pin_layers)) or 'nothing'}, plan M6")
    else:
        report.check("layers:supply", TOP_SUPPLY_LAYERS <= supply,
                     f"supply wires on {', '.join(sorted(supply, key=layer_number)) or 'nothing'}, M8 and M9 needed")


def check_scan(design, report):
    plain = [name for name, c in design.components.items()
             if PLAIN_FLOP.match(c["master"]) and not SYNC_STAGE.search(name)]
    scan = sum(1 for c in design.components.values() if c["master"].startswith("SDFH"))
    report.check("scan:flops", not plain and scan > 0,
                 f"{scan} scan flops, {len(plain)} plain flops outside synchronizers"
                 + (f", such as {plain[0]}" if plain else ""))


def chain_successors(design, net, seen):
    found = []
    for inst, pin in design.nets.get(net, []):
        master = design.components.get(inst, {}).get("master", "PIN" if inst == "PIN" else "")
        if inst == "PIN" and pin.startswith("scan_out"):
            found.append(("PIN", pin))
        elif master.startswith("SDFH") and pin == "SI":
            found.append((inst, "SI"))
        elif master.startswith("nrx_") and pin.startswith("scan_in"):
            found.append((inst, pin))
        elif re.match(r"(BUF|INV|HB)", master) and pin == "A" and (inst, "Y") not in seen:
            seen.add((inst, "Y"))
            found += chain_successors(design, design.net_of.get((inst, "Y")), seen)
    return found


def check_chains(design, report):
    scan_flops = {name for name, c in design.components.items() if c["master"].startswith("SDFH")}
    ports = sorted((pin for pin in design.pins if pin.startswith("scan_in")), key=lambda name: int(re.sub(r"\D", "", name)))
    on_chain = {}
    lengths = []
    broken = []
    for port in ports:
        element = ("PIN", port)
        net = design.net_of.get(element)
        length = 0
        while True:
            successors = chain_successors(design, net, set())
            if len(successors) != 1:
                broken.append(f"{port} after {length} flops ({len(successors)} successors)")
                break
            inst, pin = successors[0]
            if inst == "PIN":
                break
            if pin.startswith("scan_in"):
                net = design.net_of.get((inst, pin.replace("scan_in", "scan_out")))
                continue
            if inst in on_chain:
                broken.append(f"{port} meets {inst} again")
                break
            on_chain[inst] = port
            length += 1
            net = design.net_of.get((inst, "QN"))
        lengths.append(length)
    missing = scan_flops - set(on_chain)
    report.check("scan:chains", bool(ports) and not broken and not missing,
                 f"{len(ports)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
                 f"{len(missing)} scan flops on no chain"
                 + (f", such as {sorted(missing)[0]}" if missing else "")
                 + (f", broken at {broken[0]}" if broken else ""))


def check_top(design, report):
    x0, y0, x1, y1 = design.die
    aspect = (x1 - x0) / (y1 - y0)
    report.check("top:aspect", TOP_ASPECT[0] <= aspect <= TOP_ASPECT[1], f"die {x1 - x0:.1f} x {y1 - y0:.1f} um, {aspect:.2f}:1")


def check_channels(design, sizes, report):
    boxes = {name: box_of(design.components[name], sizes) for name in PARTITION_ORIENTS if name in design.components}
    if len(boxes) < 5:
        report.check("top:channels", False, "partitions missing")
        return
    pairs = [("u_bank0", "u_bank2", 1), ("u_bank1", "u_bank3", 1), ("u_bank0", "u_router", 0), ("u_router", "u_bank1", 0)]
    widths = []
    for upper, lower, vertical in pairs:
        a, b = boxes[upper], boxes[lower]
        widths.append(a[1] - b[3] if vertical else b[0] - a[2])
    x0, y0, x1, y1 = design.die
    widths += [boxes["u_bank0"][0] - x0, x1 - boxes["u_bank1"][2], y1 - boxes["u_bank0"][3], boxes["u_bank2"][1] - y0]
    report.check("top:channels", max(widths) <= TOP_CHANNEL_MAX_UM,
                 f"channels {', '.join(f'{width:.2f}' for width in widths)} um, at most {TOP_CHANNEL_MAX_UM}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError:
        return ""


def main():
    parser = argparse.ArgumentParser(description="Holds a level's floorplan and placement to the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(PIN_SIDES))
    parser.add_argument("--layout", help="layout folder holding floorplan.def and place.def")
    parser.add_argument("--def", dest="def_file", help="a DEF to check in place of the layout folder's")
    parser.add_argument("--flow", default=os.path.join(os.path.dirname(__file__), "..", "flow"))
    parser.add_argument("--lef", action="append", default=[], help="further LEF files, such as partition abstracts")
    parser.add_argument("--only", action="append", default=[],
                        choices=["utilization", "macros", "keepouts", "pins", "layers", "scan", "top"])
    args = parser.parse_args()

    lefs = [os.path.join(PLATFORM_LEF, name) for name in
            ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef", "fakeram_256x64.lef")]
    sizes, pin_x = read_lef_sizes(lefs + args.lef)

    if args.def_file:
        placed = floorplan = Design(args.def_file)
    else:
        floorplan = Design(os.path.join(args.layout, "floorplan.def"))
        place_def = os.path.join(args.layout, "place.def")
        placed = Design(place_def) if os.path.exists(place_def) else floorplan

    only = set(args.only) or {"utilization", "macros", "keepouts", "pins", "layers", "scan", "top"}
    report = Report()
    if "utilization" in only:
        check_utilization(args.level, floorplan, placed, sizes, args.flow, report)
    if "macros" in only:
        check_macros(args.level, placed, sizes, pin_x, report)
    if "keepouts" in only:
        check_keepouts(args.level, placed, sizes, report)
    if "pins" in only:
        check_pins(args.level, placed, report)
    if "layers" in only:
        check_layers(args.level, placed, args.flow, report)
    if "scan" in only:
        check_scan(placed, report)
        if placed is not floorplan or args.def_file:
            check_chains(placed, report)
    if "top" in only and args.level == "top":
        check_top(placed, report)
        check_channels(placed, sizes, report)

    print("\n".join(report.lines))
    if report.failures:
        print(f"floorplan check of {args.level}: FAIL ({len(report.failures)})")
        return 1
    print(f"floorplan check of {args.level}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
