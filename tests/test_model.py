import sys
from collections import Counter
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import gen_cases
import nrx_model as nrx
from nrx_model import Contribution, Descriptor, Partial, Resolved

CASES = Path(__file__).resolve().parent / "cases"


def root_chip(group, expected, net_type, mask, last=0):
    chip = nrx.Chip()
    chip.load(group, Descriptor(expected, 1, mask, net_type, last).word())
    return chip


def send(chip, port, group, drive0=0, drive1=0, step=0):
    chip.receive(port, Contribution(group, drive0, drive1, step).word())


# word layouts

def test_contribution_word():
    word = Contribution(0x123, 0x000001, 0x800000, 3).word()
    assert word == 0x3800000000001123
    assert Contribution.from_word(word) == Contribution(0x123, 0x000001, 0x800000, 3)


def test_resolved_word():
    assert Resolved(0xFFF, 0xFFFFFF, 0, 1).word() == 0x5000000FFFFFFFFF
    assert Resolved.from_word(0x5000000FFFFFFFFF) == Resolved(0xFFF, 0xFFFFFF, 0, 1)


def test_descriptor_word():
    word = Descriptor(3, 1, 0x101, nrx.WIRED_AND, 0xABCDEF).word()
    assert word == 0xABCDEFA033
    assert Descriptor.from_word(word) == Descriptor(3, 1, 0x101, nrx.WIRED_AND, 0xABCDEF)


def test_partial_word():
    word = Partial(1, 2, 3, 4, 2, 1).word()
    assert word == 0x0643000002000001
    assert Partial.from_word(word) == Partial(1, 2, 3, 4, 2, 1)


def test_lanes():
    assert nrx.lane_of(0x0A5) == 5
    assert nrx.entry_of(0x0A5) == 0x14


# resolution truth tables

TRUTH = [
    (nrx.KEEPER, 0, 0, 0, 0, 0),
    (nrx.KEEPER, 0, 0, 1, 1, 0),
    (nrx.KEEPER, 1, 0, 1, 0, 0),
    (nrx.KEEPER, 0, 1, 0, 1, 0),
    (nrx.KEEPER, 1, 1, 0, 1, 1),
    (nrx.PULL_UP, 0, 0, 0, 1, 0),
    (nrx.PULL_UP, 1, 0, 1, 0, 0),
    (nrx.PULL_UP, 0, 1, 0, 1, 0),
    (nrx.PULL_UP, 1, 1, 0, 1, 1),
    (nrx.WIRED_AND, 0, 0, 0, 1, 0),
    (nrx.WIRED_AND, 1, 0, 1, 0, 0),
    (nrx.WIRED_AND, 0, 1, 0, 1, 0),
    (nrx.WIRED_AND, 1, 1, 1, 0, 0),
    (nrx.WIRED_OR, 0, 0, 1, 0, 0),
    (nrx.WIRED_OR, 1, 0, 1, 0, 0),
    (nrx.WIRED_OR, 0, 1, 0, 1, 0),
    (nrx.WIRED_OR, 1, 1, 0, 1, 0),
]


@pytest.mark.parametrize("net_type, seen0, seen1, last, value, conflict", TRUTH)
def test_truth_table(net_type, seen0, seen1, last, value, conflict):
    net = 1 << 17
    values, conflicts = nrx.resolve(net_type, seen0 * net, seen1 * net, last * net)
    assert (values & net) >> 17 == value
    assert (conflicts & net) >> 17 == conflict
    assert conflicts & ~net == 0


def test_undriven_nets():
    assert nrx.resolve(nrx.KEEPER, 0, 0, 0x00F00F) == (0x00F00F, 0)
    assert nrx.resolve(nrx.PULL_UP, 0, 0, 0x00F00F) == (0xFFFFFF, 0)
    assert nrx.resolve(nrx.WIRED_AND, 0, 0) == (0xFFFFFF, 0)
    assert nrx.resolve(nrx.WIRED_OR, 0, 0) == (0, 0)


# root chip

def test_conflict_flags_to_every_reader():
    chip = root_chip(0x040, 2, nrx.PULL_UP, 0x103)
    send(chip, 0, 0x040, drive1=0x000001, step=2)
    send(chip, 5, 0x040, drive0=0x000001, drive1=0x000002, step=2)
    word = 0x6000001FFFFFF040
    assert Resolved.from_word(word) == Resolved(0x040, 0xFFFFFF, 0x000001, 2)
    assert sorted(chip.outputs) == [(0, word), (1, word), (8, word)]


def test_wired_groups_have_no_conflict():
    chip = root_chip(0x007, 2, nrx.WIRED_AND, 0x001)
    send(chip, 3, 0x007, drive0=0x000003)
    send(chip, nrx.LINK, 0x007, drive1=0x000006)
    assert chip.outputs == [(0, Resolved(0x007, 0xFFFFFC, 0, 0).word())]


def test_keeper_last_value_over_two_steps():
    chip = root_chip(0x009, 1, nrx.KEEPER, 0x004, last=0x0000F0)
    send(chip, 2, 0x009, drive0=0x000010, drive1=0x000001, step=0)
    assert chip.outputs[-1] == (2, Resolved(0x009, 0x0000E1, 0, 0).word())
    assert Descriptor.from_word(chip.read_desc(0x009)).last == 0x0000E1

    send(chip, 2, 0x009, drive1=0x000100, step=1)
    assert chip.outputs[-1] == (2, Resolved(0x009, 0x0001E1, 0, 1).word())
    assert chip.read_desc(0x009) == Descriptor(1, 1, 0x004, nrx.KEEPER, 0x0001E1).word()


def test_no_write_back_for_other_types():
    chip = root_chip(0x00A, 1, nrx.WIRED_OR, 0x001, last=0x000005)
    send(chip, 0, 0x00A, drive1=0x000030)
    assert Descriptor.from_word(chip.read_desc(0x00A)).last == 0x000005


def test_load_writes_idle_partial():
    chip = nrx.Chip()
    chip.load(0x3FF, Descriptor(2, 1, 0x001, nrx.KEEPER).word())
    assert chip.read_partial(0x3FF) == 0x0422000000000000


def test_idle_rule():
    chip = root_chip(0x011, 2, nrx.WIRED_OR, 0x001)
    send(chip, 0, 0x011, drive1=0x000001, step=2)
    assert chip.read_partial(0x011) == Partial(0, 0x000001, 1, 2, 2, 1).word()

    send(chip, 1, 0x011, drive1=0x000002, step=2)
    assert chip.outputs == [(0, Resolved(0x011, 0x000003, 0, 2).word())]
    assert chip.read_partial(0x011) == Partial(0, 0, 2, 2, 2, 1).word()

    send(chip, 1, 0x011, drive1=0x000004, step=1)
    assert chip.drops == [0, 0, 0]
    assert chip.read_partial(0x011) == Partial(0, 0x000004, 1, 2, 1, 1).word()


# drops

def test_step_drop_leaves_partial():
    chip = root_chip(0x020, 2, nrx.WIRED_OR, 0x001)
    send(chip, 0, 0x020, drive1=0x000001, step=1)
    before = chip.read_partial(0x020)
    send(chip, 0, 0x020, drive1=0xFFFFFF, step=2)
    assert chip.drops == [1, 0, 0]
    assert chip.read_partial(0x020) == before

    send(chip, 4, 0x020, drive1=0x000002, step=1)
    assert chip.outputs == [(0, Resolved(0x020, 0x000003, 0, 1).word())]


def test_unconfigured_drop():
    chip = nrx.Chip()
    chip.load(0x030, Descriptor(0, 1, 0x0FF, nrx.PULL_UP).word())
    send(chip, 0, 0x030, drive1=0x000001)
    send(chip, nrx.LINK, 0x031, drive0=0x000001)
    assert chip.drops == [0, 2, 0]
    assert chip.outputs == []


def test_unexpected_final_word():
    chip = root_chip(0x050, 1, nrx.KEEPER, 0x001)
    chip.load(0x052, Descriptor(0, 0, 0x001, nrx.KEEPER).word())
    for group in (0x050, 0x051, 0x052):
        chip.receive(nrx.LINK, Resolved(group, 0x000001, 0, 0).word())
    assert chip.drops == [0, 0, 3]
    assert chip.outputs == []


def test_final_flag_ignored_on_clusters():
    chip = root_chip(0x060, 1, nrx.WIRED_OR, 0x001)
    chip.receive(3, Contribution(0x060, 0, 0x000008).word() | nrx.FINAL)
    assert chip.outputs == [(0, Resolved(0x060, 0x000008, 0, 0).word())]


def test_drop_registers():
    chip = nrx.Chip()
    assert chip.apb_write(0x154, 0x2) is False
    send(chip, 0, 0x100)
    assert chip.status_irq
    assert chip.apb_read(0x144) == (1, False)
    assert chip.apb_read(0x150) == (0x2, False)

    chip.apb_write(0x150, 0x2)
    chip.apb_write(0x144, 0)
    assert chip.apb_read(0x144) == (0, False)
    assert not chip.status_irq

    for _ in range(0x10001):
        send(chip, 0, 0x100)
    assert chip.apb_read(0x144) == (0xFFFF, False)


# registers and loader commands

def test_loader_commands_by_apb():
    chip = nrx.Chip()
    word = Descriptor(3, 0, 0x1F0, nrx.PULL_UP, 0x123456).word()
    chip.apb_write(0x100, 0x7A5)
    chip.apb_write(0x104, word & 0xFFFFFFFF)
    chip.apb_write(0x108, word >> 32)
    chip.apb_write(0x10C, nrx.CMD_LOAD)
    chip.apb_write(0x10C, nrx.CMD_READ_DESC)
    assert chip.apb_read(0x110)[0] | chip.apb_read(0x114)[0] << 32 == word

    chip.apb_write(0x10C, nrx.CMD_READ_PARTIAL)
    assert chip.apb_read(0x110) == (0, False)
    assert chip.apb_read(0x114) == (0x00330000, False)


def test_register_map_errors():
    chip = nrx.Chip()
    assert chip.apb_read(0x000) == (0x4E525801, False)
    assert chip.apb_read(0x200) == (0, True)
    assert chip.apb_write(0x200, 1) is True


# completion counting

def test_root_counts_when_resolved():
    chip = root_chip(0x070, 1, nrx.WIRED_OR, 0x001)
    chip.load(0x071, Descriptor(1, 1, 0x001, nrx.WIRED_OR).word())
    chip.apb_write(0x120, 2)
    send(chip, 0, 0x070, step=3)
    assert chip.step_done == []
    assert chip.apb_read(0x13C) == (1, False)
    send(chip, 0, 0x071, step=3)
    assert chip.step_done == [3]
    assert chip.apb_read(0x13C) == (0, False)


def test_non_root_counts_only_final_words():
    chip = nrx.Chip()
    chip.load(0x080, Descriptor(1, 0, 0x006, nrx.KEEPER).word())
    chip.apb_write(0x120, 1)
    send(chip, 4, 0x080, drive0=0x000001, drive1=0x000002, step=1)
    assert chip.outputs == [(8, 0x1000002000001080)]
    assert chip.step_done == []
    assert chip.step_count == [0, 0, 0, 0]

    final = Resolved(0x080, 0x000ABC, 0x000001, 1).word()
    chip.receive(nrx.LINK, final)
    assert chip.outputs[1:] == [(1, final), (2, final)]
    assert chip.step_done == [1]


# tree reduction

def test_two_chip_tree():
    system = nrx.System([None, 0])
    root, child = system.chips
    root.load(0x02A, Descriptor(2, 1, 0x108, nrx.WIRED_AND).word())
    child.load(0x02A, Descriptor(2, 0, 0x003, nrx.WIRED_AND).word())
    system.send(1, 0, Contribution(0x02A, drive0=0x000001, step=1).word())
    system.send(1, 1, Contribution(0x02A, drive1=0x000002, step=1).word())
    system.send(0, 3, Contribution(0x02A, drive0=0x000004, step=1).word())
    system.run()

    final = 0x5000000FFFFFA02A
    assert Resolved.from_word(final) == Resolved(0x02A, 0xFFFFFA, 0, 1)
    assert sorted(root.outputs) == [(3, final), (8, final)]
    assert sorted(child.outputs) == [(0, final), (1, final), (8, 0x1000002000001000 | 0x02A)]
    assert root.drops == child.drops == [0, 0, 0]


def test_three_chip_conflict():
    system = nrx.System([None, 0, 0])
    system.chips[0].load(0x123, Descriptor(2, 1, 0x100, nrx.PULL_UP).word())
    for index in (1, 2):
        system.chips[index].load(0x123, Descriptor(1, 0, 0x001 << index, nrx.PULL_UP).word())
    system.send(1, 6, Contribution(0x123, drive1=0x800000).word())
    system.send(2, 7, Contribution(0x123, drive0=0x800000).word())
    system.run()
    final = Resolved(0x123, 0xFFFFFF, 0x800000, 0).word()
    assert system.chips[1].outputs[-1] == (1, final)
    assert system.chips[2].outputs[-1] == (2, final)



# up order between chips

def two_chip_groups(system, shared_roots, local=None):
    for group, root in shared_roots.items():
        system.chips[root].load(group, Descriptor(2, 1, 0x101, nrx.WIRED_OR).word())
        system.chips[1 - root].load(group, Descriptor(1, 0, 0x001, nrx.WIRED_OR).word())
    if local is not None:
        group, root = local
        system.chips[root].load(group, Descriptor(1, 1, 0x001, nrx.WIRED_OR).word())


def test_cyclic_up_order_is_refused():
    system = nrx.System([1, 0])
    two_chip_groups(system, {0x100: 0, 0x101: 0, 0x200: 1, 0x201: 1})
    with pytest.raises(nrx.IntegrationError, match=r"cycle through chips \[0, 1\]"):
        system.run()


def test_mixed_roots_in_one_order():
    system = nrx.System([1, None])
    two_chip_groups(system, {0x100: 1, 0x101: 1}, local=(0x102, 0))
    for index in (0, 1):
        for group in (0x100, 0x101):
            system.contribute(index, 0, group, drive1=1 << index)
    system.contribute(0, 0, 0x102, drive1=0x000004)
    system.run()

    lower, upper = system.chips
    words = [Resolved(group, 0x000003).word() for group in (0x100, 0x101)]
    assert sorted(upper.outputs) == sorted([(0, word) for word in words] + [(8, word) for word in words])
    local = Resolved(0x102, 0x000004).word()
    assert sorted(word for port, word in lower.outputs if port == 0) == sorted(words + [local])
    assert lower.drops == upper.drops == [0, 0, 0]


def test_root_below_a_driver_is_refused():
    system = nrx.System([1, None])
    system.chips[0].load(0x300, Descriptor(2, 1, 0x001, nrx.WIRED_OR).word())
    system.chips[1].load(0x300, Descriptor(1, 0, 0x001, nrx.WIRED_OR).word())
    with pytest.raises(nrx.IntegrationError, match="chip 1 has no chip above it"):
        system.check_up_order()

    system.chips[1].load(0x300, Descriptor(1, 1, 0x001, nrx.WIRED_OR).word())
    with pytest.raises(nrx.IntegrationError, match="group 0x300 has 2 roots"):
        system.check_up_order()


@pytest.mark.parametrize("parents, error", [
    ([{0x010: 1, 0x020: 2}, {0x020: 2}, None], None),
    ([{0x010: 1, 0x020: 2}, {0x020: 2}, {0x030: 0}], "cycle through chips \\[0, 1, 2\\]"),
])
def test_up_links_by_group(parents, error):
    system = nrx.System(parents)
    chips = system.chips
    chips[1].load(0x010, Descriptor(2, 1, 0x101, nrx.WIRED_OR).word())
    chips[0].load(0x010, Descriptor(1, 0, 0x001, nrx.WIRED_OR).word())
    chips[2].load(0x020, Descriptor(3, 1, 0x101, nrx.WIRED_OR).word())
    for index in (0, 1):
        chips[index].load(0x020, Descriptor(1, 0, 0x001, nrx.WIRED_OR).word())
    chips[0].load(0x030, Descriptor(2, 1, 0x001, nrx.WIRED_OR).word())
    chips[2].load(0x030, Descriptor(1, 0, 0x001, nrx.WIRED_OR).word())
    if error:
        with pytest.raises(nrx.IntegrationError, match=error):
            system.check_up_order()
        return

    chips[0].load(0x030, Descriptor(1, 1, 0x001, nrx.WIRED_OR).word())
    chips[2].load(0x030, Descriptor().word())
    for index in (0, 1):
        system.contribute(index, 0, 0x010, drive1=1 << index)
    for index in range(3):
        system.contribute(index, 0, 0x020, drive1=1 << index)
    system.run()
    assert (0, Resolved(0x010, 0x000003).word()) in chips[0].outputs
    for chip in chips:
        assert (0, Resolved(0x020, 0x000007).word()) in chip.outputs
        assert chip.drops == [0, 0, 0]


# step barrier: the root counts g, driven by the early child alone, and h, driven by
# the root and the slow child

G = 0x010
H = 0x011


def early_child_system(system_barrier):
    system = nrx.System([None, 0, 0], system_barrier)
    root, early, slow = system.chips
    root.load(G, Descriptor(1, 1, 0x100, nrx.WIRED_OR).word())
    root.load(H, Descriptor(2, 1, 0x101, nrx.WIRED_OR).word())
    early.load(G, Descriptor(1, 0, 0x001, nrx.WIRED_OR).word())
    slow.load(H, Descriptor(1, 0, 0x001, nrx.WIRED_OR).word())
    for chip, groups in ((root, 2), (early, 1), (slow, 1)):
        chip.apb_write(0x120, groups)
    return system


def test_early_child_gives_false_step_done_without_the_barrier():
    system = early_child_system(system_barrier=False)
    root, early, slow = system.chips
    system.contribute(0, 0, H, drive1=0x000001)
    for step in range(5):
        system.contribute(1, 0, G, drive1=0x000002)
        system.run()
        system.start_step(1)

    assert early.step_done == [0, 1, 2, 3, 0]
    assert root.step_done == [0]
    assert Partial.from_word(root.read_partial(H)).remaining == 1

    system.start_step(0)
    system.contribute(0, 0, H, drive1=0x000001)
    system.run()
    assert root.drops == [1, 0, 0]


def test_system_barrier_holds_early_child():
    system = early_child_system(system_barrier=True)
    root, early, slow = system.chips
    system.contribute(1, 0, G, drive1=0x000002)
    system.contribute(0, 0, H, drive1=0x000001)
    system.run()
    assert early.step_done == [0]
    with pytest.raises(nrx.IntegrationError, match=r"chip 1 starts step 1 before step_done for step 0 on chips \[0, 2\]"):
        system.start_step(1)

    for step in range(5):
        if step:
            system.contribute(1, 0, G, drive1=0x000002)
            system.contribute(0, 0, H, drive1=0x000001)
        system.contribute(2, 0, H, drive0=0x000001)
        system.run()
        for index in range(3):
            system.start_step(index)

    for chip in system.chips:
        assert chip.step_done == [0, 1, 2, 3, 0]
        assert chip.drops == [0, 0, 0]
    assert slow.outputs[-1] == (0, Resolved(H, 0x000001, 0, 0).word())

# generated cases

def read_mem(path, width):
    lines = path.read_text().split()
    assert lines[-1] == "f" * width
    assert all(len(line) == width for line in lines)
    return [int(line, 16) for line in lines[:-1]]


@pytest.mark.parametrize("name", ["root_mixed", "nonroot_mixed", "drops"])
def test_case_files_replay(name):
    loads = [(value >> 64, value & (1 << 64) - 1) for value in read_mem(CASES / f"{name}.desc.mem", 19)]
    inputs = [(value >> 64, value & (1 << 64) - 1) for value in read_mem(CASES / f"{name}.in.mem", 17)]
    outputs = [(value >> 64, value & (1 << 64) - 1) for value in read_mem(CASES / f"{name}.out.mem", 17)]
    counts = read_mem(CASES / f"{name}.count.mem", 4)
    chip = gen_cases.run_chip(loads, inputs)
    assert Counter(chip.outputs) == Counter(outputs)
    assert chip.drops == counts
    assert 100 <= len(inputs) <= 2000


def test_case_files_up_to_date():
    _, files = gen_cases.build()
    assert gen_cases.stale_files(files, CASES) == []


def test_check_fails_on_wrong_expected_value(tmp_path):
    _, files = gen_cases.build()
    for name, text in files.items():
        (tmp_path / name).write_text(text)
    assert gen_cases.stale_files(files, tmp_path) == []

    path = tmp_path / "root_mixed.out.mem"
    lines = path.read_text().splitlines()
    lines[0] = lines[0][:-1] + ("0" if lines[0][-1] != "0" else "1")
    path.write_text("\n".join(lines) + "\n")
    assert gen_cases.stale_files(files, tmp_path) == ["root_mixed.out.mem"]


def test_order_check_fails_on_order_dependent_case():
    case = gen_cases.Case("bad", "two ports over two steps of one group")
    case.loads = [(0x001, Descriptor(2, 1, 0x001, nrx.WIRED_OR).word())]
    for port in (0, 1):
        for step in (0, 1):
            case.inputs.append((port, Contribution(0x001, 0, 1 << port, step).word()))
    case.inputs.sort(key=lambda item: Contribution.from_word(item[1]).step)
    with pytest.raises(AssertionError, match="depends on port order"):
        gen_cases.check_order_free(case)
