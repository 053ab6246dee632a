from collections import deque
from dataclasses import dataclass, replace

GROUPS = 4096
LINK = 8
PORTS = 9
NETS = 24
ALL_NETS = (1 << NETS) - 1
FINAL = 1 << 62
WORD = (1 << 63) - 1

KEEPER = 0
PULL_UP = 1
WIRED_AND = 2
WIRED_OR = 3

DROP_STEP = 0
DROP_UNCONF = 1
DROP_FINAL = 2
COUNTER_MAX = 0xFFFF
STEP_COUNT_MASK = 0x1FFF

ID_VALUE = 0x4E525801
CMD_LOAD = 1
CMD_READ_DESC = 2
CMD_READ_PARTIAL = 3


def bits(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def is_final(word):
    return bool(word & FINAL)


def lane_of(group):
    return group & 7


def entry_of(group):
    return group >> 3


@dataclass(frozen=True)
class Contribution:
    group: int
    drive0: int = 0
    drive1: int = 0
    step: int = 0

    def word(self):
        return self.group | self.drive0 << 12 | self.drive1 << 36 | self.step << 60

    @classmethod
    def from_word(cls, word):
        return cls(bits(word, 0, 12), bits(word, 12, 24), bits(word, 36, 24), bits(word, 60, 2))


@dataclass(frozen=True)
class Resolved:
    group: int
    values: int = 0
    conflicts: int = 0
    step: int = 0

    def word(self):
        return self.group | self.values << 12 | self.conflicts << 36 | self.step << 60 | FINAL

    @classmethod
    def from_word(cls, word):
        return cls(bits(word, 0, 12), bits(word, 12, 24), bits(word, 36, 24), bits(word, 60, 2))


@dataclass(frozen=True)
class Descriptor:
    expected: int = 0
    root: int = 0
    mask: int = 0
    type: int = KEEPER
    last: int = 0

    def word(self):
        return self.expected | self.root << 4 | self.mask << 5 | self.type << 14 | self.last << 16

    @classmethod
    def from_word(cls, word):
        return cls(bits(word, 0, 4), bits(word, 4, 1), bits(word, 5, 9), bits(word, 14, 2), bits(word, 16, 24))


@dataclass(frozen=True)
class Partial:
    seen0: int = 0
    seen1: int = 0
    remaining: int = 0
    expected: int = 0
    step: int = 0
    root: int = 0

    def word(self):
        return (self.seen0 | self.seen1 << 24 | self.remaining << 48 | self.expected << 52
                | self.step << 56 | self.root << 58)

    @classmethod
    def from_word(cls, word):
        return cls(bits(word, 0, 24), bits(word, 24, 24), bits(word, 48, 4), bits(word, 52, 4),
                   bits(word, 56, 2), bits(word, 58, 1))

    @property
    def idle(self):
        return self.remaining == self.expected


def resolve(net_type, seen0, seen1, last=0):
    driven = seen0 | seen1
    if net_type == KEEPER:
        return seen1 | (last & ~driven & ALL_NETS), seen0 & seen1
    if net_type == PULL_UP:
        return seen1 | (~driven & ALL_NETS), seen0 & seen1
    if net_type == WIRED_AND:
        return ~seen0 & ALL_NETS, 0
    return seen1, 0


def readers(mask):
    return [port for port in range(PORTS) if mask >> port & 1]


class Chip:
    def __init__(self):
        self.reset()

    def reset(self):
        self.descriptors = [Descriptor()] * GROUPS
        self.partials = [Partial()] * GROUPS
        self.drops = [0, 0, 0]
        self.irq_status = 0
        self.irq_enable = 0
        self.step_groups = 0
        self.step_count = [0] * 4
        self.step_done = []
        self.inputs = []
        self.outputs = []
        self.group = 0
        self.data = 0
        self.rdata = 0

    # loader commands

    def load(self, group, word):
        descriptor = Descriptor.from_word(word)
        self.descriptors[group] = descriptor
        self.partials[group] = Partial(remaining=descriptor.expected, expected=descriptor.expected,
                                       root=descriptor.root)

    def read_desc(self, group):
        return self.descriptors[group].word()

    def read_partial(self, group):
        return self.partials[group].word()

    # port words

    def receive(self, port, word):
        word &= WORD
        self.inputs.append((port, word))
        if port == LINK and is_final(word):
            self.final_word(word)
        else:
            self.contribute(Contribution.from_word(word))

    def contribute(self, contribution):
        group = contribution.group
        partial = self.partials[group]
        if partial.expected == 0:
            self.drop(DROP_UNCONF)
            return
        if partial.idle:
            partial = replace(partial, step=contribution.step)
        elif contribution.step != partial.step:
            self.drop(DROP_STEP)
            return

        partial = replace(partial, seen0=partial.seen0 | contribution.drive0,
                          seen1=partial.seen1 | contribution.drive1, remaining=partial.remaining - 1)
        if partial.remaining:
            self.partials[group] = partial
            return
        self.partials[group] = replace(partial, seen0=0, seen1=0, remaining=partial.expected)
        self.complete(group, partial)

    def complete(self, group, partial):
        if not partial.root:
            up = Contribution(group, partial.seen0, partial.seen1, partial.step)
            self.outputs.append((LINK, up.word()))
            return

        descriptor = self.descriptors[group]
        values, conflicts = resolve(descriptor.type, partial.seen0, partial.seen1, descriptor.last)
        if descriptor.type == KEEPER and values != descriptor.last:
            self.descriptors[group] = replace(descriptor, last=values)
        word = Resolved(group, values, conflicts, partial.step).word()
        self.multicast(descriptor.mask, word)
        self.count(partial.step)

    def final_word(self, word):
        resolved = Resolved.from_word(word)
        descriptor = self.descriptors[resolved.group]
        if descriptor.expected == 0 or descriptor.root:
            self.drop(DROP_FINAL)
            return
        self.multicast(descriptor.mask, word)
        self.count(resolved.step)

    def multicast(self, mask, word):
        for port in readers(mask):
            self.outputs.append((port, word))

    def drop(self, kind):
        self.drops[kind] = min(self.drops[kind] + 1, COUNTER_MAX)
        self.irq_status |= 1 << kind

    def count(self, step):
        self.step_count[step] = (self.step_count[step] + 1) & STEP_COUNT_MASK
        if self.step_groups and self.step_count[step] == self.step_groups:
            self.step_done.append(step)
            self.step_count[step] = 0

    @property
    def status_irq(self):
        return bool(self.irq_status & self.irq_enable)

    # registers

    def apb_write(self, address, data):
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if address in (0x000, 0x004, 0x110, 0x114, 0x130, 0x134, 0x138, 0x13C, 0x158):
            return False
        if address == 0x100:
            self.group = data & 0xFFF
        elif address == 0x104:
            self.data = self.data & ~0xFFFFFFFF | data
        elif address == 0x108:
            self.data = self.data & 0xFFFFFFFF | data << 32
        elif address == 0x10C:
            self.command(data & 3)
        elif address == 0x120:
            self.step_groups = data & STEP_COUNT_MASK
        elif address in (0x140, 0x144, 0x148):
            self.drops[(address - 0x140) // 4] = 0
        elif address == 0x150:
            self.irq_status &= ~data & 7
        elif address == 0x154:
            self.irq_enable = data & 7
        else:
            return True
        return False

    def apb_read(self, address):
        address &= 0xFFC
        registers = {
            0x000: ID_VALUE,
            0x004: 0,
            0x100: self.group,
            0x104: self.data & 0xFFFFFFFF,
            0x108: self.data >> 32,
            0x10C: 0,
            0x110: self.rdata & 0xFFFFFFFF,
            0x114: self.rdata >> 32,
            0x120: self.step_groups,
            0x140: self.drops[DROP_STEP],
            0x144: self.drops[DROP_UNCONF],
            0x148: self.drops[DROP_FINAL],
            0x150: self.irq_status,
            0x154: self.irq_enable,
            0x158: 1,
        }
        for tag in range(4):
            registers[0x130 + 4 * tag] = self.step_count[tag]
        if address not in registers:
            return 0, True
        return registers[address], False

    def command(self, code):
        if code == CMD_LOAD:
            self.load(self.group, self.data)
        elif code == CMD_READ_DESC:
            self.rdata = self.read_desc(self.group)
        elif code == CMD_READ_PARTIAL:
            self.rdata = self.read_partial(self.group)


class IntegrationError(Exception):
    pass


# parents[i] is chip i's parent for every group, or a dict of parents by group
class System:
    def __init__(self, parents, system_barrier=True):
        self.parents = list(parents)
        self.chips = [Chip() for _ in self.parents]
        self.pending = deque()
        self.system_barrier = system_barrier
        self.steps = [0] * len(self.parents)

    def parent(self, index, group):
        parent = self.parents[index]
        if isinstance(parent, dict):
            return parent.get(group)
        return parent

    def drivers(self, group):
        return [index for index, chip in enumerate(self.chips) if chip.descriptors[group].expected]

    def children(self, index, group):
        return [child for child in self.drivers(group) if self.parent(child, group) == index]

    # a partial only goes up, to a chip that drives the group, and the up links of all
    # groups together form no cycle, or two chips can fill each other's up class
    def check_up_order(self):
        above = [set() for _ in self.chips]
        for group in range(GROUPS):
            drivers = self.drivers(group)
            roots = [index for index in drivers if self.chips[index].descriptors[group].root]
            if drivers and len(roots) != 1:
                raise IntegrationError(f"group {group:#05x} has {len(roots)} roots")
            for index in drivers:
                if index == roots[0]:
                    continue
                parent = self.parent(index, group)
                if parent not in drivers:
                    raise IntegrationError(f"chip {index} has no chip above it that drives group {group:#05x}")
                above[index].add(parent)

        placed = set()
        while len(placed) < len(self.chips):
            ready = [index for index in range(len(self.chips))
                     if index not in placed and above[index] <= placed]
            if not ready:
                cycle = sorted(set(range(len(self.chips))) - placed)
                raise IntegrationError(f"up links form a cycle through chips {cycle}")
            placed.update(ready)

    # step s+1 starts on a chip only once every chip with a step count has pulsed step s
    def start_step(self, index):
        step = self.steps[index] + 1
        watched = range(len(self.chips)) if self.system_barrier else [index]
        behind = [other for other in watched
                  if self.chips[other].step_groups and len(self.chips[other].step_done) < step]
        if behind:
            raise IntegrationError(
                f"chip {index} starts step {step} before step_done for step {step - 1} on chips {behind}")
        self.steps[index] = step

    def contribute(self, index, port, group, drive0=0, drive1=0):
        step = self.steps[index] & 3
        self.send(index, port, Contribution(group, drive0, drive1, step).word())

    def send(self, index, port, word):
        self.pending.append((index, port, word))

    def run(self):
        self.check_up_order()
        while self.pending:
            index, port, word = self.pending.popleft()
            chip = self.chips[index]
            start = len(chip.outputs)
            chip.receive(port, word)
            for out_port, out_word in chip.outputs[start:]:
                if out_port != LINK:
                    continue
                group = bits(out_word, 0, 12)
                if is_final(out_word):
                    for child in self.children(index, group):
                        self.send(child, LINK, out_word)
                elif self.parent(index, group) is not None:
                    self.send(self.parent(index, group), LINK, out_word)
