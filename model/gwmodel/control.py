"""SPI register sequences of the control processor."""

import math

from . import registers as reg
from .case import Effect, State
from .tables import next_hop_address

STATUS_BITS = reg.TBL_BUSY | reg.TBL_DONE | reg.TBL_ABORTED


def _config(change):
    def apply(state):
        config = state.config.copy()
        change(config)
        return State(config, state.table)
    return apply


def _table_write(address, words):
    return lambda state: State(state.config, state.table.written(address, words))


def _table_clear(address, count):
    return lambda state: State(state.config, state.table.cleared(address, count))


def staged(words):
    low = [w & 0xFFFFFFFF for w in words] + [0] * (4 - len(words))
    high = 0
    for k, word in enumerate(words):
        high |= ((word >> 32) & 0xF) << (4 * k)
    return low, high


def finish_command(phase, command, reads=2):
    poll = phase.poll(reg.TBL_STATUS, reg.TBL_DONE, STATUS_BITS, reads)
    if command.effect is not None:
        command.effect.closes = poll
    phase.write(reg.TBL_STATUS, reg.TBL_DONE | reg.TBL_ABORTED)
    return poll


def ready(phase, variant):
    up = reg.STATUS_SRAM_UP | reg.STATUS_CORE_UP
    phase.poll(reg.STATUS, up, up, reads=8)
    phase.read(reg.ID, reg.ID_VALUE)
    phase.read(reg.VARIANT, variant)
    phase.read(reg.CONTROL, 0, 1)


def clear(phase, address, count):
    phase.write(reg.TBL_CLEAR_COUNT, count)
    phase.write(reg.TBL_ADDR, address)
    command = phase.write(reg.TBL_CMD, reg.CMD_CLEAR,
                          effect=Effect(_table_clear(address, count),
                                        addresses=frozenset(range(address, address + count))))
    # a clear is one burst per word, with lookups between them
    reads = math.ceil(count * 2 * 6.67 / 6650.0) + 4
    finish_command(phase, command, reads)


def stage_and_command(phase, address, words, optional=False):
    low, high = staged(words)
    phase.write(reg.TBL_ADDR, address, *low, high)
    op = reg.CMD_WRITE | (reg.CMD_FOUR if len(words) == 4 else 0)
    effect = Effect(_table_write(address, words), optional=optional,
                    addresses=frozenset(range(address, address + len(words))))
    return phase.write(reg.TBL_CMD, op, effect=effect)


def write_words(phase, address, words):
    command = stage_and_command(phase, address, words)
    finish_command(phase, command)


def write_label(phase, label, route):
    write_words(phase, label, [route.word()])


def write_next_hop(phase, index, hop):
    write_words(phase, next_hop_address(index), hop.words())


def abandon_command(phase, command, wait_ns=4000):
    """Close a command that a reset may have cut. The caller rewrites the entry."""
    phase.wait(wait_ns)
    poll = phase.poll(reg.TBL_STATUS, 0, reg.TBL_BUSY)
    command.effect.closes = poll
    phase.write(reg.TBL_STATUS, reg.TBL_DONE | reg.TBL_ABORTED)


def read_back(phase, address, four, alternatives):
    phase.write(reg.TBL_ADDR, address)
    command = phase.write(reg.TBL_CMD, reg.CMD_READ | (reg.CMD_FOUR if four else 0))
    finish_command(phase, command)
    if four:
        expected = []
        for words in alternatives:
            low, high = staged(words)
            expected.append(low + [high])
        phase.read_alternatives(reg.TBL_RDATA_LO, 5, expected)
    else:
        (word,) = alternatives[0]
        phase.read(reg.TBL_RDATA_LO, word & 0xFFFFFFFF)
        phase.read(reg.TBL_RDATA_HI, (word >> 32) & 0xF, 0xF)


def set_port_macs(phase, macs):
    for first in (0, 4):
        values = []
        for port in range(first, first + 4):
            values += [macs[port] >> 32, macs[port] & 0xFFFFFFFF]

        def change(config, first=first):
            for port in range(first, first + 4):
                config.port_mac[port] = macs[port]
        record = phase.write(reg.port_mac_hi(first), *values, effect=Effect(_config(change)))
        record.effect.word = len(values) - 1


def set_tunnel(phase, source, local, ttl):
    def change(config):
        config.tunnel_src = source
        config.local_ip = local
        config.tunnel_ttl = ttl
    record = phase.write(reg.TUNNEL_SRC, source, local, ttl, effect=Effect(_config(change)))
    record.effect.word = 2


def enable(phase, on):
    set_control(phase, on)


def set_control(phase, on, groups=False, swap_encap=False, swap_decap=False):
    def change(config):
        config.fwd_enable = on
        config.groups = groups
        config.swap_encap = swap_encap
        config.swap_decap = swap_decap
    value = int(on) | int(groups) << 1 | int(swap_encap) << 2 | int(swap_decap) << 3
    phase.write(reg.CONTROL, value, effect=Effect(_config(change)))
    return value


def check_config(phase, config):
    phase.read(reg.CONTROL, int(config.fwd_enable), 1)
    phase.read(reg.TUNNEL_SRC, config.tunnel_src)
    phase.read(reg.LOCAL_IP, config.local_ip)
    phase.read(reg.TUNNEL_TTL, config.tunnel_ttl, 0xFF)
    phase.read(reg.port_mac_hi(0), config.port_mac[0] >> 32, 0xFFFF)
    phase.read(reg.port_mac_lo(7), config.port_mac[7] & 0xFFFFFFFF)


class MdioPhys:
    """Register files of the testbench PHYs behind both MDIO masters. PHY
    addresses 0 to 3 answer on each side, other addresses read all ones."""

    PHYS = 4

    def __init__(self):
        self.registers = {}

    @staticmethod
    def power_up(side, phy, register):
        return 0x8000 * side + 0x100 * phy + register

    def read(self, side, phy, register):
        if phy >= self.PHYS:
            return 0xFFFF
        return self.registers.get((side, phy, register), self.power_up(side, phy, register))

    def write(self, side, phy, register, value):
        if phy < self.PHYS:
            self.registers[(side, phy, register)] = value & 0xFFFF

    def reset(self, side):
        for key in [key for key in self.registers if key[0] == side]:
            del self.registers[key]


def mdio_command(side, phy, register, read=False, value=0):
    return ((reg.MDIO_SIDE if side else 0) | (reg.MDIO_READ if read else 0)
            | (phy << 21) | (register << 16) | (value & 0xFFFF))


def mdio_write(phase, phys, side, phy, register, value):
    # a frame is 64 MDC periods of 400 ns, about four register reads
    phase.write(reg.MDIO_CMD, mdio_command(side, phy, register, value=value))
    phase.poll(reg.MDIO_STATUS, 0, reg.MDIO_BUSY, reads=8)
    phys.write(side, phy, register, value)


def mdio_read(phase, phys, side, phy, register):
    phase.write(reg.MDIO_CMD, mdio_command(side, phy, register, read=True))
    phase.poll(reg.MDIO_STATUS, 0, reg.MDIO_BUSY, reads=8)
    phase.read(reg.MDIO_STATUS, phys.read(side, phy, register), reg.MDIO_BUSY | 0xFFFF)
    return phys.read(side, phy, register)


# punt, inject and core MTU

def set_punt_control(phase, enables, irq=False):
    def change(config):
        config.punt_enable = enables
        config.punt_irq = irq
    value = enables | (reg.PUNT_IRQ_ENABLE if irq else 0)
    phase.write(reg.PUNT_CONTROL, value, effect=Effect(_config(change)))
    return value


def set_core_mtu(phase, mtu):
    def change(config):
        config.core_mtu = mtu
    phase.write(reg.CORE_MTU, mtu, effect=Effect(_config(change)))


def bucket_word(burst, rate):
    return (rate & 0x3FF) << 16 | (burst & 0xFFF)


def set_buckets(phase, bursts, rates):
    def change(config):
        config.punt_burst = tuple(bursts)
        config.punt_rate = tuple(rates)
    values = [bucket_word(b, r) for b, r in zip(bursts, rates)]
    record = phase.write(reg.punt_bucket(0), *values, effect=Effect(_config(change)))
    record.effect.word = 3
    return values


def lane_words(frame):
    """Words of a frame for INJECT_DATA, first byte in bits 31:24."""
    padded = bytes(frame) + bytes(-len(frame) % 4)
    return [int.from_bytes(padded[k:k + 4], "big") for k in range(0, len(padded), 4)]


def inject_load(phase, slot, frame):
    words = lane_words(frame)
    base = reg.INJECT_DATA + reg.INJECT_SLOT_BYTES * slot
    for first in range(0, len(words), 8):
        phase.write(base + 4 * first, *words[first:first + 8])


def inject_command(phase, slot, port, length):
    return phase.write(reg.INJECT_CMD, slot | port << 4 | length << 16)


def slot_states(slot0, slot1):
    return slot0 | slot1 << 2
