"""Label and next-hop table entries and the SRAM image."""

from dataclasses import dataclass

from . import registers as reg


UNICAST = 1
MEMBER = 2
# member slots of group g are next-hop entries GROUP_BASE + 8g to GROUP_BASE + 8g + 7
GROUP_BASE = 8192
GROUPS = 1024


class UnknownWord(Exception):
    """A lookup read an SRAM word that no command has written or cleared."""


@dataclass(frozen=True)
class LabelRoute:
    next_hop: int = 0
    out_label: int = 0
    pop: bool = False
    valid: bool = True

    def word(self):
        return ((int(self.valid) << 35) | (int(self.pop) << 34)
                | ((self.out_label & 0xFFFFF) << 14) | (self.next_hop & 0x3FFF))

    @classmethod
    def to_group(cls, group, count, out_label=0, pop=False, valid=True):
        return cls(group_index(group, count), out_label, pop, valid)

    @classmethod
    def decode(cls, word):
        return cls(next_hop=word & 0x3FFF, out_label=(word >> 14) & 0xFFFFF,
                   pop=bool((word >> 34) & 1), valid=bool((word >> 35) & 1))


@dataclass(frozen=True)
class NextHop:
    port: int
    mac: int
    ip: int
    kind: int = 1

    def words(self):
        return [((self.kind & 0xF) << 32) | (self.port & 7),
                (self.mac >> 16) & 0xFFFFFFFF,
                self.mac & 0xFFFF,
                self.ip & 0xFFFFFFFF]

    @classmethod
    def decode(cls, words):
        return cls(port=words[0] & 7,
                   mac=((words[1] & 0xFFFFFFFF) << 16) | (words[2] & 0xFFFF),
                   ip=words[3] & 0xFFFFFFFF,
                   kind=(words[0] >> 32) & 0xF)


def group_index(group, count):
    """Next-hop index of a label entry that names a group, with groups enabled."""
    if not (0 <= group < GROUPS and 1 <= count <= 8):
        raise ValueError("group %d with %d members" % (group, count))
    return 0x2000 | group << 3 | (count - 1)


def group_slot(group, member):
    return GROUP_BASE + 8 * group + member


def next_hop_address(index):
    return reg.NEXT_HOP_BASE + 4 * index


class Sram:
    """Words the model knows. Everything else powers up random."""

    def __init__(self, words=None):
        self.words = dict(words or {})

    def copy(self):
        return Sram(self.words)

    def read(self, address):
        if address not in self.words:
            raise UnknownWord(hex(address))
        return self.words[address]

    def write(self, address, values):
        for i, value in enumerate(values):
            self.words[address + i] = value & 0xFFFFFFFFF

    def clear(self, address, count):
        for i in range(count):
            self.words[address + i] = 0

    def label_word(self, label):
        return self.read(label)

    def next_hop_words(self, index):
        base = next_hop_address(index)
        return [self.read(base + i) for i in range(4)]
