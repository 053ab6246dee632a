#!/usr/bin/env python3
import argparse
import random
import sys
from collections import Counter
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import nrx_model as nrx

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
ORDER_TRIALS = 20


@dataclass
class Case:
    name: str
    summary: str
    loads: list = field(default_factory=list)
    inputs: list = field(default_factory=list)
    outputs: list = field(default_factory=list)
    drops: list = field(default_factory=list)


def merge(rng, sequences):
    sequences = [list(sequence) for sequence in sequences if sequence]
    positions = [0] * len(sequences)
    weights = [len(sequence) for sequence in sequences]
    merged = []
    while any(weights):
        index = rng.choices(range(len(sequences)), weights)[0]
        merged.append(sequences[index][positions[index]])
        positions[index] += 1
        weights[index] -= 1
    return merged


def spread_groups(rng, per_lane):
    groups = []
    for lane in range(8):
        entries = rng.sample(range(512), per_lane)
        groups += [entry << 3 | lane for entry in entries]
    groups[0] = 0
    groups[-1] = nrx.GROUPS - 1
    rng.shuffle(groups)
    return groups


def random_mask(rng, link=None):
    mask = rng.randrange(1, 1 << 8)
    if link is None:
        link = rng.random() < 0.4
    return mask | 1 << 8 if link else mask


def tristate_drives(rng, count, conflict, coverage=0.8):
    drives = [[0, 0] for _ in range(count)]
    for net in range(nrx.NETS):
        if rng.random() > coverage:
            continue
        bit = 1 << net
        drivers = [rng.randrange(count)]
        if conflict and rng.random() < 0.15:
            drivers.append(rng.randrange(count))
        level = rng.randrange(2)
        for position, driver in enumerate(drivers):
            drives[driver][level ^ (position & 1)] |= bit
    if conflict:
        net = rng.randrange(nrx.NETS)
        drives[rng.randrange(count)][0] |= 1 << net
        drives[rng.randrange(count)][1] |= 1 << net
    return drives


def random_drives(rng, count):
    return [[rng.getrandbits(nrx.NETS) & rng.getrandbits(nrx.NETS) for _ in range(2)]
            for _ in range(count)]


def round_words(rng, group, net_type, count, step, conflict=False, coverage=0.8):
    if net_type in (nrx.KEEPER, nrx.PULL_UP):
        drives = tristate_drives(rng, count, conflict, coverage)
    else:
        drives = random_drives(rng, count)
    return [nrx.Contribution(group, drive0, drive1, step).word() for drive0, drive1 in drives]


def run_chip(loads, inputs):
    chip = nrx.Chip()
    for group, word in loads:
        chip.load(group, word)
    for port, word in inputs:
        chip.receive(port, word)
    return chip


def finish(case):
    chip = run_chip(case.loads, case.inputs)
    case.outputs = list(chip.outputs)
    case.drops = list(chip.drops)
    return case


def streams(inputs):
    by_stream = {}
    for port, word in inputs:
        key = (port, port == nrx.LINK and nrx.is_final(word))
        by_stream.setdefault(key, []).append((port, word))
    return list(by_stream.values())


def check_order_free(case, trials=ORDER_TRIALS, seed=1):
    rng = random.Random(seed)
    reference = run_chip(case.loads, case.inputs)
    for trial in range(trials):
        chip = run_chip(case.loads, merge(rng, streams(case.inputs)))
        if Counter(chip.outputs) != Counter(reference.outputs) or chip.drops != reference.drops:
            raise AssertionError(f"{case.name}: outcome depends on port order (trial {trial})")
        if chip.descriptors != reference.descriptors or chip.partials != reference.partials:
            raise AssertionError(f"{case.name}: final state depends on port order (trial {trial})")


def root_mixed():
    rng = random.Random(7001)
    case = Case("root_mixed", "root chip, all net types, conflicts, keeper groups over several steps")
    per_port = [[] for _ in range(nrx.PORTS)]

    for index, group in enumerate(spread_groups(rng, 16)):
        multi_step = index % 6 == 0
        if multi_step:
            net_type = nrx.KEEPER if index % 12 == 0 else rng.choice([nrx.KEEPER, nrx.PULL_UP])
            expected = rng.randint(1, 3)
        else:
            net_type = index % 4
            expected = 15 if index == 1 else rng.choice([1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 12])
        last = rng.getrandbits(nrx.NETS)
        descriptor = nrx.Descriptor(expected, 1, random_mask(rng), net_type, last)
        case.loads.append((group, descriptor.word()))

        if multi_step:
            port = rng.randrange(nrx.PORTS)
            first = rng.randrange(4)
            words = []
            for round_index in range(rng.randint(2, 4)):
                step = (first + round_index) % 4
                words += round_words(rng, group, net_type, expected, step, rng.random() < 0.3, 0.5)
            per_port[port].append(words)
            continue

        ports = rng.sample(range(nrx.PORTS), min(expected, nrx.PORTS))
        ports += rng.choices(range(nrx.PORTS), k=expected - len(ports))
        words = round_words(rng, group, net_type, expected, rng.randrange(4), rng.random() < 0.3)
        for port, word in zip(ports, words):
            per_port[port].append([word])

    for port, sequences in enumerate(per_port):
        rng.shuffle(sequences)
        per_port[port] = [(port, word) for word in merge(rng, sequences)]
    case.inputs = merge(rng, per_port)
    return finish(case)


def nonroot_mixed():
    rng = random.Random(7002)
    case = Case("nonroot_mixed", "non-root chip with a child, partials up and final words down the link")
    root, dut, sibling, leaf = range(4)
    system = nrx.System([None, root, root, dut])
    phases = [[] for _ in range(4)]

    for index, group in enumerate(spread_groups(rng, 10)):
        net_type = index % 4
        multi_step = index % 5 == 0
        with_leaf = rng.random() < 0.4
        if multi_step:
            dut_local = 0 if with_leaf else rng.randint(1, 3)
        else:
            dut_local = rng.randint(1, 6)
        local = {root: rng.randint(0, 3), dut: dut_local, sibling: rng.randint(1, 3),
                 leaf: rng.randint(1, 2) if with_leaf else 0}
        descriptors = {
            root: nrx.Descriptor(local[root] + 2, 1, random_mask(rng, True), net_type,
                                 rng.getrandbits(nrx.NETS)),
            dut: nrx.Descriptor(local[dut] + with_leaf, 0, random_mask(rng, with_leaf), net_type,
                                rng.getrandbits(nrx.NETS)),
            sibling: nrx.Descriptor(local[sibling], 0, random_mask(rng, False), net_type),
            leaf: nrx.Descriptor(local[leaf], 0, random_mask(rng, False), net_type),
        }
        for chip, descriptor in descriptors.items():
            if descriptor.expected:
                system.chips[chip].load(group, descriptor.word())
        case.loads.append((group, descriptors[dut].word()))

        dut_port = rng.randrange(8)
        first = rng.randrange(4)
        rounds = rng.randint(2, 4) if multi_step else 1
        for round_index in range(rounds):
            step = (first + round_index) % 4
            for chip, count in local.items():
                if count == 0:
                    continue
                words = round_words(rng, group, net_type, count, step, rng.random() < 0.3)
                if multi_step and chip == dut:
                    ports = [dut_port] * count
                else:
                    ports = rng.sample(range(8), count)
                phases[round_index] += [(chip, port, word) for port, word in zip(ports, words)]

    for phase in phases:
        rng.shuffle(phase)
        for chip, port, word in phase:
            system.send(chip, port, word)
        system.run()

    case.inputs = list(system.chips[dut].inputs)
    finish(case)
    if Counter(case.outputs) != Counter(system.chips[dut].outputs):
        raise AssertionError("nonroot_mixed: chip alone differs from the chip in the system")
    return case


def drops():
    rng = random.Random(7003)
    case = Case("drops", "unconfigured groups, step drops from a port's own later word, unexpected final words")
    groups = iter(spread_groups(rng, 8))
    per_port = [[] for _ in range(nrx.PORTS)]
    finals = []

    def configure(root, expected, net_type=None):
        group = next(groups)
        net_type = rng.randrange(4) if net_type is None else net_type
        descriptor = nrx.Descriptor(expected, root, random_mask(rng), net_type, rng.getrandbits(nrx.NETS))
        case.loads.append((group, descriptor.word()))
        return group, descriptor

    def final_word(group, step=None):
        step = rng.randrange(4) if step is None else step
        values = rng.getrandbits(nrx.NETS)
        conflicts = rng.getrandbits(nrx.NETS) & rng.getrandbits(nrx.NETS)
        return nrx.Resolved(group, values, conflicts, step).word()

    roots = []
    for index in range(24):
        root = index % 2
        group, descriptor = configure(root, rng.randint(1, 6))
        step = rng.randrange(4)
        words = round_words(rng, group, descriptor.type, descriptor.expected, step, rng.random() < 0.3)
        if index % 8 == 1:
            words[0] |= nrx.FINAL
        for word in words:
            port = rng.randrange(8) if nrx.is_final(word) else rng.randrange(nrx.PORTS)
            per_port[port].append([word])
        if root:
            roots.append(group)
        else:
            finals.append(final_word(group, step))

    for _ in range(8):
        group = next(groups)
        for _ in range(rng.randint(1, 3)):
            word = nrx.Contribution(group, rng.getrandbits(nrx.NETS), 0, rng.randrange(4)).word()
            per_port[rng.randrange(nrx.PORTS)].append([word])
        finals.append(final_word(group))

    for _ in range(4):
        group = next(groups)
        descriptor = nrx.Descriptor(0, rng.randrange(2), random_mask(rng), rng.randrange(4))
        case.loads.append((group, descriptor.word()))
        for _ in range(rng.randint(1, 3)):
            word = nrx.Contribution(group, 0, rng.getrandbits(nrx.NETS), rng.randrange(4)).word()
            per_port[rng.randrange(nrx.PORTS)].append([word])
        finals.append(final_word(group))

    for index in range(12):
        root = index % 3 != 0
        group, descriptor = configure(root, rng.randint(2, 5))
        step = rng.randrange(4)
        port = nrx.LINK if index % 4 == 1 else rng.randrange(8)
        words = round_words(rng, group, descriptor.type, descriptor.expected, step)
        wrong = [nrx.Contribution(group, nrx.ALL_NETS, nrx.ALL_NETS, (step + rng.randint(1, 3)) % 4).word()
                 for _ in range(rng.randint(1, 2))]
        per_port[port].append([words[0]] + wrong + [words[1]])
        others = [p for p in range(nrx.PORTS) if p != port]
        for word in words[2:]:
            per_port[rng.choice(others)].append([word])
        if root:
            roots.append(group)

    finals += [final_word(group) for group in rng.sample(roots, 8)]
    rng.shuffle(finals)
    per_port[nrx.LINK] += [[word] for word in finals]

    for port, sequences in enumerate(per_port):
        rng.shuffle(sequences)
        per_port[port] = [(port, word) for word in merge(rng, sequences)]
    case.inputs = merge(rng, per_port)
    return finish(case)


CASES = [root_mixed, nonroot_mixed, drops]


def mem_lines(rows, width):
    return "".join(f"{row}\n" for row in rows) + "f" * width + "\n"


def render(case):
    name = case.name
    if any(word >> 63 for _, word in case.loads + case.inputs + case.outputs):
        raise AssertionError(f"{name}: bit 63 set, which the sentinel relies on")
    return {
        f"{name}.desc.mem": mem_lines([f"{group:03x}{word:016x}" for group, word in case.loads], 19),
        f"{name}.in.mem": mem_lines([f"{port:x}{word:016x}" for port, word in case.inputs], 17),
        f"{name}.out.mem": mem_lines([f"{port:x}{word:016x}" for port, word in case.outputs], 17),
        f"{name}.count.mem": mem_lines([f"{count:04x}" for count in case.drops], 4),
    }


def readme(cases):
    rows = [(case.name, str(len(case.loads)), str(len(case.inputs)), str(len(case.outputs)),
             " ".join(str(count) for count in case.drops), case.summary) for case in cases]
    header = ("Case", "Loads", "Inputs", "Outputs", "Drops", "Content")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    table = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    table += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    table.append(rule)
    return "\n".join([
        "Test cases",
        "==========",
        "",
        "Every ``.mem`` file and this description are generated from the reference",
        "model (``model/nrx_model.py``) by ``model/gen_cases.py`` and must not be",
        "edited by hand. The other files here are written by hand: deliberately bad",
        "inputs for the project's own checks (constraints, floorplans and layouts",
        "in DEF, a LEF of placeholder partitions, a few cells of structural Verilog",
        "for the flat timing script, an activity table with a line that cannot",
        "be parsed, for the power census, a script that puts the bank's SRAM",
        "clock pins back on ``clk``, for the tree stage, a script that draws two",
        "small layouts in GDS with gaps between metal shapes, for the metal gap",
        "check, and RTL patches, one of",
        "which holds the SRAM read gates open). One patch is not a bad",
        "input: the loader's select clear at zero is a surviving mutant that the",
        "mutant proof shows to change no output. Regenerate the generated",
        "files from the repository root with",
        "``python3 model/gen_cases.py``. The command ``python3 model/gen_cases.py",
        "--check`` fails when a committed file differs from what the generator",
        "writes. The generator uses fixed seeds, and it checks before writing that",
        "the outcome of every case is the same for any interleaving of the ports'",
        "input streams.",
        "",
        "A case consists of ``NAME.desc.mem`` (group and descriptor word, in load",
        "order), ``NAME.in.mem`` (port and input word, in each port's sending",
        "order), ``NAME.out.mem`` (port and expected output word, compared per port",
        "as a multiset) and ``NAME.count.mem`` (``DROP_STEP``, ``DROP_UNCONF`` and",
        "``DROP_FINAL`` after the case). Ports 0 to 7 are the clusters and port 8",
        "the link. Every file ends with a line of ``f`` digits. ``STEP_GROUPS`` is 0",
        "during a case.",
        "",
        *table,
        "",
    ])


def build():
    cases = [make() for make in CASES]
    for case in cases:
        check_order_free(case)
    files = {"README.rst": readme(cases)}
    for case in cases:
        files.update(render(case))
    return cases, files


def stale_files(files, directory):
    stale = [name for name, text in files.items()
             if not (directory / name).is_file() or (directory / name).read_text() != text]
    stale += [path.name for path in sorted(directory.glob("*.mem")) if path.name not in files]
    return stale


def main():
    parser = argparse.ArgumentParser(description="write the test cases from the reference model")
    parser.add_argument("--check", action="store_true", help="fail if the files on disk are not up to date")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    arguments = parser.parse_args()
    cases, files = build()

    if arguments.check:
        stale = stale_files(files, arguments.out)
        for name in stale:
            print(f"stale: {arguments.out / name}")
        print(f"{len(files) - len(stale)} files up to date, {len(stale)} stale")
        return 1 if stale else 0

    arguments.out.mkdir(parents=True, exist_ok=True)
    for name, text in files.items():
        (arguments.out / name).write_text(text)
    for case in cases:
        print(f"{case.name}: {len(case.loads)} loads, {len(case.inputs)} inputs, "
              f"{len(case.outputs)} outputs, drops {case.drops}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
