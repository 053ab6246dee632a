#!/usr/bin/env python3
"""Trace the scan chains of a placed netlist from scan_in to scan_out.

Each chain is followed from SI to QN of every scan flop and through buffers
and inverters. The ASAP7 scan flop has only QN, so a chain inverts once per
flop, and the printed parity says whether scan_out carries the complement of
what went in. A partition kept as a black box in the netlist is traced in its
own netlist (--block) and counted into the chain that runs through it.
"""
import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\[[^\]]*\]|[{},]")
ESCAPED_SELECT = re.compile(r"(\\\S+)\s+(\[[^\]]*\])")
CONNECTION = re.compile(r"\.(\w+)\s*\(")


class Netlist:
    def __init__(self, path):
        with open(path) as source:
            self.text = source.read()
        body = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", self.text, flags=re.S)
        header = re.search(r"\bmodule\s+(\S+)\s*\(", body)
        if not header:
            raise SystemExit(f"{path}: no module")
        self.module = header.group(1)
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.loads = defaultdict(list)
        self.aliases = defaultdict(list)
        start = body.index(";", header.end()) + 1
        end = body.index("endmodule", start)
        for statement in body[start:end].split(";"):
            statement = statement.strip()
            if statement:
                self.statement(statement)

    def statement(self, statement):
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout", "wire", "reg"):
            match = re.match(r"\w+\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
            msb, lsb, names = match.groups()
            for name in names.split(","):
                name = name.strip()
                bits = (int(msb), int(lsb)) if msb is not None else None
                self.widths[name] = bits
                if keyword not in ("wire", "reg"):
                    self.ports[name] = keyword
        elif keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            for target, source in zip(self.bits(left), self.bits(right)):
                self.aliases[source].append(target)
        else:
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise SystemExit(f"{self.module}: cannot read '{statement[:80]}'")
            master, name, connections = match.groups()
            pins = {}
            for pin, expression in self.connections(connections):
                pins[pin] = self.bits(expression)
                for index, net in enumerate(pins[pin]):
                    self.loads[net].append((name, pin, len(pins[pin]) - 1 - index))
            self.instances[name] = (master, pins)

    @staticmethod
    def connections(text):
        position = 0
        while True:
            match = CONNECTION.search(text, position)
            if not match:
                return
            depth = 1
            index = match.end()
            while depth:
                if text[index] == "(":
                    depth += 1
                elif text[index] == ")":
                    depth -= 1
                index += 1
            yield match.group(1), text[match.end():index - 1]
            position = index

    def bits(self, expression):
        expression = ESCAPED_SELECT.sub(r"\1\2", expression)
        result = []
        tokens = TOKEN.findall(expression)
        index = 0
        while index < len(tokens):
            token = tokens[index]
            index += 1
            if token in "{},":
                continue
            if "'" in token:
                result.extend(["const"] * int(token.split("'")[0]))
                continue
            select = None
            if index < len(tokens) and tokens[index].startswith("["):
                select = tokens[index][1:-1]
                index += 1
            if token.startswith("\\") and "[" in token and select is None:
                result.append(token)
            elif select is not None and ":" not in select:
                result.append(f"{token}[{select.strip()}]")
            else:
                if select is not None:
                    msb, lsb = (int(part) for part in select.split(":"))
                else:
                    range_ = self.widths.get(token)
                    if range_ is None:
                        result.append(token)
                        continue
                    msb, lsb = range_
                step = -1 if msb >= lsb else 1
                result.extend(f"{token}[{bit}]" for bit in range(msb, lsb + step, step))
        return result

    def chain_count(self):
        msb, lsb = self.widths["scan_in"]
        return abs(msb - lsb) + 1


def next_stops(netlist, net, parity, seen):
    """Scan inputs and ports that a net reaches through buffers, with parity."""
    if net in seen:
        return []
    seen.add(net)
    stops = []
    for target in netlist.aliases.get(net, []):
        if target.startswith("scan_out["):
            stops.append(("port", target, parity))
        stops.extend(next_stops(netlist, target, parity, seen))
    for name, pin, bit in netlist.loads.get(net, []):
        master, pins = netlist.instances[name]
        if SCAN_FLOP.match(master) and pin == "SI":
            stops.append(("flop", name, parity))
        elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
            output = pins.get("Y", [None])[0]
            if output is not None:
                invert = 1 if INVERTER.match(master) else 0
                stops.extend(next_stops(netlist, output, parity ^ invert, seen))
        elif pin == "scan_in":
            stops.append(("block", (name, bit), parity))
    if net.startswith("scan_out[") and netlist.ports.get("scan_out") == "output":
        stops.append(("port", net, parity))
    return stops


def trace(netlist, blocks):
    """Chains as lists of segments: flops of this level or a block's chain."""
    chains = []
    chained = set()
    for chain in range(netlist.chain_count()):
        net = f"scan_in[{chain}]"
        parity = 0
        segments = []
        flops = 0
        error = None
        while True:
            stops = next_stops(netlist, net, parity, set())
            stops = list(dict.fromkeys(stops))
            if len(stops) != 1:
                names = ", ".join(str(stop[1]) for stop in stops[:4])
                error = f"after {flops} flops: {len(stops)} next stops from {net}" + (f" ({names})" if names else "")
                break
            kind, where, parity = stops[0]
            if kind == "port":
                if where != f"scan_out[{chain}]":
                    error = f"reaches {where}"
                break
            if kind == "flop":
                if where in chained:
                    error = f"{where} twice"
                    break
                chained.add(where)
                flops += 1
                parity ^= 1
                net = netlist.instances[where][1]["QN"][0]
                continue
            name, bit = where
            master = netlist.instances[name][0]
            if master not in blocks:
                error = f"reaches {name} ({master}) without its netlist"
                break
            inner = blocks[master][bit]
            if inner["error"]:
                error = f"{name} chain {bit}: {inner['error']}"
                break
            if flops:
                segments.append(("own", flops))
                flops = 0
            segments.append((f"{name}.{bit}", inner["length"]))
            parity ^= inner["parity"]
            pins = netlist.instances[name][1]["scan_out"]
            net = pins[len(pins) - 1 - bit]
        if flops:
            segments.append(("own", flops))
        length = sum(count for _, count in segments)
        chains.append({"length": length, "parity": parity, "segments": segments, "error": error})
    scan_flops = {name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)}
    return chains, sorted(scan_flops - chained)


def break_chain(netlist, chain, output):
    """Tie the scan input of the middle flop of one chain low."""
    net = f"scan_in[{chain}]"
    parity = 0
    order = []
    while True:
        kind, where, parity = next_stops(netlist, net, parity, set())[0]
        if kind != "flop":
            break
        order.append(where)
        net = netlist.instances[where][1]["QN"][0]
    victim = order[len(order) // 2]
    escaped = re.escape(victim) + (r"\s" if victim.startswith("\\") else r"\b")
    pattern = re.compile(r"(\bSDFH\w*\s+" + escaped + r"\s*\([^;]*?\.SI\()([^)]*)(\))", re.S)
    text, count = pattern.subn(r"\g<1>1'b0\g<3>", netlist.text, count=1)
    if count != 1:
        raise SystemExit(f"cannot find the scan input of {victim}")
    with open(output, "w") as sink:
        sink.write(text)
    print(f"chain {chain}: scan input of flop {len(order) // 2 + 1} of {len(order)} ({victim}) tied low in {output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="netlist of a partition that the level holds as a black box")
    parser.add_argument("--chains", help="write 'chain length parity' lines for the shift simulation")
    parser.add_argument("--break-chain", type=int, metavar="CHAIN", help="tie one flop's scan input low")
    parser.add_argument("--output", help="netlist written by --break-chain")
    args = parser.parse_args()

    blocks = {}
    failed = False
    for item in args.block:
        module, path = item.split("=", 1)
        block = Netlist(path)
        chains, unchained = trace(block, {})
        for index, chain in enumerate(chains):
            print(f"{module} chain {index}: {chain['length']} flops, " + ("inverting" if chain["parity"] else "not inverting")
                  + (f", BROKEN {chain['error']}" if chain["error"] else ""))
        if unchained:
            print(f"{module}: {len(unchained)} scan flops on no chain, first {unchained[0]}")
            failed = True
        failed |= any(chain["error"] for chain in chains)
        blocks[module] = chains

    netlist = Netlist(args.netlist)
    chains, unchained = trace(netlist, blocks)
    for index, chain in enumerate(chains):
        path = " + ".join(f"{count} {name}" for name, count in chain["segments"])
        line = f"{netlist.module} chain {index}: {chain['length']} flops, " + ("inverting" if chain["parity"] else "not inverting")
        if len(chain["segments"]) > 1:
            line += f" ({path})"
        if chain["error"]:
            line += f", BROKEN {chain['error']}"
            failed = True
        print(line)
    if unchained:
        print(f"{netlist.module}: {len(unchained)} scan flops on no chain, first {unchained[0]}")
        failed = True
    own = sum(count for chain in chains for name, count in chain["segments"] if name == "own")
    print(f"{netlist.module}: {netlist.chain_count()} chains, {own} own scan flops, longest chain {max(chain['length'] for chain in chains)}")

    if args.break_chain is not None:
        if not args.output:
            parser.error("--break-chain needs --output")
        break_chain(netlist, args.break_chain, args.output)
    if args.chains:
        with open(args.chains, "w") as sink:
            for index, chain in enumerate(chains):
                sink.write(f"{index} {chain['length']} {chain['parity']}\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
