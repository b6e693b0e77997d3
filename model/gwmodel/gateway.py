"""Frame handling of the encapsulating and decapsulating contexts."""

from dataclasses import dataclass, field

from . import registers as reg
from .crc import label_hash
from .frames import Entry, parse_stack, ethernet, ipv4_header, gre_header, udp_header, parse_ipv4, pad
from .tables import MEMBER, UNICAST, LabelRoute, NextHop, group_slot


@dataclass
class Config:
    variant: int
    port_mac: list = field(default_factory=lambda: [0] * 8)
    tunnel_src: int = 0
    local_ip: int = 0
    tunnel_ttl: int = reg.TUNNEL_TTL_RESET
    fwd_enable: bool = False
    groups: bool = False
    swap_encap: bool = False
    swap_decap: bool = False
    punt_enable: int = 0
    punt_irq: bool = False
    punt_burst: tuple = (reg.BUCKET_RESET & 0xFFF,) * 4
    punt_rate: tuple = ((reg.BUCKET_RESET >> 16) & 0x3FF,) * 4
    core_mtu: int = 0

    def copy(self):
        return Config(self.variant, list(self.port_mac), self.tunnel_src, self.local_ip,
                      self.tunnel_ttl, self.fwd_enable, self.groups, self.swap_encap, self.swap_decap,
                      self.punt_enable, self.punt_irq, self.punt_burst, self.punt_rate, self.core_mtu)


@dataclass(frozen=True)
class Result:
    reason: int
    port: int = None
    frame: bytes = None
    hash: int = None


def selection_byte(config, entropy, decapsulating):
    high = config.swap_decap if decapsulating else not config.swap_encap
    return (entropy >> (24 if high else 16)) & 0xFF


def member(byte, count):
    return (byte * count) >> 8


def next_hop_entry(config, index, entropy, decapsulating):
    """Next-hop entry that a label's index names, and the entry type it must have."""
    if not (config.groups and index & 0x2000):
        return index, UNICAST
    group, count = (index >> 3) & 0x3FF, (index & 7) + 1
    return group_slot(group, member(selection_byte(config, entropy, decapsulating), count)), MEMBER


def _lookup(config, label, label_table, next_hop_table, entropy, decapsulating):
    route = LabelRoute.decode(label_table.label_word(label))
    if not route.valid:
        return reg.LABEL_INVALID, route, None
    entry, kind = next_hop_entry(config, route.next_hop, entropy, decapsulating)
    hop = NextHop.decode(next_hop_table.next_hop_words(entry))
    if hop.kind != kind:
        return reg.NH_INVALID, route, hop
    return reg.FORWARDED, route, hop


def encapsulate(config, port, frame, label_table, next_hop_table=None):
    next_hop_table = next_hop_table or label_table
    if int.from_bytes(frame[0:6], "big") != config.port_mac[port]:
        return Result(reg.NOT_LOCAL)
    if int.from_bytes(frame[12:14], "big") != reg.ETH_MPLS:
        return Result(reg.BAD_HEADER)
    if not config.fwd_enable:
        return Result(reg.FWD_DISABLED)

    top = Entry.from_bytes(frame[14:18])
    if top.label < 16:
        return Result(reg.RESERVED_LABEL)
    if top.ttl <= 1:
        return Result(reg.TTL_EXPIRED)
    received = parse_stack(frame[14:], limit=4)
    entropy = label_hash([e.label for e in received])
    status, route, hop = _lookup(config, top.label, label_table, next_hop_table, entropy, False)
    if status != reg.FORWARDED:
        return Result(status)
    if not reg.is_core(hop.port):
        return Result(reg.WRONG_SIDE)
    if route.pop and top.s:
        return Result(reg.POP_EMPTY)
    if route.pop:
        body = frame[18:]
    else:
        body = Entry(route.out_label, top.tc, top.s, top.ttl - 1).to_bytes() + frame[18:]

    if config.variant == reg.GRE:
        protocol = reg.PROTO_GRE
        tunnel = gre_header(key=entropy)
    else:
        protocol = reg.PROTO_UDP
        tunnel = udp_header(0xC000 | (entropy & 0x3FFF), reg.UDP_PORT, 8 + len(body))
    outer = ipv4_header(28 + len(body), protocol, config.tunnel_src, hop.ip,
                        tos=top.tc << 5, identification=0, flags_fragment=0x4000,
                        ttl=config.tunnel_ttl)
    out = ethernet(hop.mac, config.port_mac[hop.port], reg.ETH_IPV4, outer + tunnel + body)
    # found at the commit, after the frame has been written to its ring
    if config.core_mtu and 28 + len(body) > config.core_mtu:
        return Result(reg.MTU_EXCEEDED, hop.port, pad(out))
    return Result(reg.FORWARDED, hop.port, pad(out), entropy)


def tunnel_length(config, frame, offset):
    """Tunnel header length, or None when the frame ends before the GRE flags."""
    if config.variant == reg.UDP:
        return 8
    if offset + 2 > len(frame):
        return None
    flags = int.from_bytes(frame[offset:offset + 2], "big")
    # only the key bit sizes the header, the other flags fail the header check
    return 8 if flags & 0x2000 else 4


def outer_fault(config, frame, tunnel_offset, tunnel_len):
    ihl = frame[14] & 0xF
    if frame[14] >> 4 != 4 or ihl < 5:
        return True
    ip_length = ihl * 4
    header = parse_ipv4(frame[14:14 + ip_length])
    if not header.checksum_good:
        return True
    if header.more_fragments or header.fragment_offset:
        return True
    expected_protocol = reg.PROTO_GRE if config.variant == reg.GRE else reg.PROTO_UDP
    if header.protocol != expected_protocol:
        return True
    if header.destination != config.local_ip:
        return True
    tunnel = frame[tunnel_offset:tunnel_offset + tunnel_len]
    if config.variant == reg.GRE:
        if int.from_bytes(tunnel[0:2], "big") not in (0x0000, 0x2000):
            return True
        if int.from_bytes(tunnel[2:4], "big") != reg.ETH_MPLS:
            return True
    elif int.from_bytes(tunnel[2:4], "big") != reg.UDP_PORT:
        return True
    if header.total_length < ip_length + tunnel_len + 4:
        return True
    return False


def inner_hash(frame, inner, end):
    """Entropy hash of the inner stack. The top entry is always taken, the
    ones below it only when they end inside the frame and the total length."""
    entries = parse_stack(frame[inner:min(len(frame), max(end, inner + 4))], limit=4)
    return label_hash([e.label for e in entries])


def decapsulate(config, port, frame, label_table, next_hop_table=None):
    next_hop_table = next_hop_table or label_table
    if int.from_bytes(frame[0:6], "big") != config.port_mac[port]:
        return Result(reg.NOT_LOCAL)
    if int.from_bytes(frame[12:14], "big") != reg.ETH_IPV4:
        return Result(reg.BAD_HEADER)

    # an IHL below 5 still places the tunnel header 20 bytes in
    tunnel_offset = 14 + max(frame[14] & 0xF, 5) * 4
    tunnel_len = tunnel_length(config, frame, tunnel_offset)
    if tunnel_len is None or len(frame) < tunnel_offset + tunnel_len + 4:
        return Result(reg.TOO_SHORT)
    if outer_fault(config, frame, tunnel_offset, tunnel_len):
        return Result(reg.BAD_HEADER)

    if not config.fwd_enable:
        return Result(reg.FWD_DISABLED)
    inner = tunnel_offset + tunnel_len
    end = 14 + int.from_bytes(frame[16:18], "big")
    top = Entry.from_bytes(frame[inner:inner + 4])
    if top.label < 16:
        return Result(reg.RESERVED_LABEL)
    if top.ttl <= 1:
        return Result(reg.TTL_EXPIRED)
    status, route, hop = _lookup(config, top.label, label_table, next_hop_table,
                                 inner_hash(frame, inner, end), True)
    if status != reg.FORWARDED:
        return Result(status)
    if reg.is_core(hop.port):
        return Result(reg.WRONG_SIDE)

    ethertype = reg.ETH_MPLS
    if route.pop and top.s:
        nibble = frame[inner + 4] >> 4 if inner + 4 < min(end, len(frame)) else None
        if nibble == 4:
            ethertype = reg.ETH_IPV4
        elif nibble == 6:
            ethertype = reg.ETH_IPV6
        else:
            return Result(reg.POP_EMPTY)
    if end > len(frame):
        # found at the end, after the frame has been written to its ring
        return Result(reg.SHORT_FRAME, hop.port)

    if route.pop:
        body = frame[inner + 4:end]
    else:
        body = Entry(route.out_label, top.tc, top.s, top.ttl - 1).to_bytes() + frame[inner + 4:end]
    out = ethernet(hop.mac, config.port_mac[hop.port], ethertype, body)
    return Result(reg.FORWARDED, hop.port, pad(out))


def process(config, port, frame, label_table, next_hop_table=None, good=True):
    if not good:
        return Result(reg.RX_BAD)
    if reg.is_core(port):
        return decapsulate(config, port, frame, label_table, next_hop_table)
    return encapsulate(config, port, frame, label_table, next_hop_table)


def is_local(config, frame):
    """Outer IPv4 to LOCAL_IP with a correct header checksum that is not the
    tunnel. A header cut by the frame's end is never local."""
    if len(frame) < 34 or frame[14] >> 4 != 4 or frame[14] & 0xF < 5:
        return False
    length = (frame[14] & 0xF) * 4
    if len(frame) < 14 + length:
        return False
    header = parse_ipv4(frame[14:14 + length])
    if not header.checksum_good or header.destination != config.local_ip:
        return False
    tunnel = reg.PROTO_GRE if config.variant == reg.GRE else reg.PROTO_UDP
    if header.protocol != tunnel:
        return True
    if config.variant == reg.GRE or len(frame) < 14 + length + 4:
        return False
    return int.from_bytes(frame[14 + length + 2:14 + length + 4], "big") != reg.UDP_PORT


def punt_class(config, port, frame, reason):
    """Punt class of a frame that ended good and met `reason`, or None. The
    classes never overlap, because each needs its own drop reason or
    ethertype."""
    destination = int.from_bytes(frame[0:6], "big")
    ethertype = int.from_bytes(frame[12:14], "big")
    own = destination == config.port_mac[port]
    if ethertype == reg.ETH_ARP and (own or destination == reg.BROADCAST):
        return reg.ARP
    if reg.is_core(port) and own and ethertype == reg.ETH_IPV4 and is_local(config, frame):
        return reg.LOCAL
    if reason == reg.TTL_EXPIRED:
        return reg.TTL
    if reason == reg.RESERVED_LABEL:
        return reg.RESERVED
    return None


def punt_copy(punt_class_, frame):
    return bytes(frame[:min(len(frame), reg.COPY_CAP[punt_class_])])


def punt_words(punt_class_, frame):
    """Ring words a punted frame takes: its descriptor and its copy."""
    return 1 + (len(punt_copy(punt_class_, frame)) + 3) // 4


def descriptor(punt_class_, frame):
    return (punt_class_ << 22) | (len(punt_copy(punt_class_, frame)) << 12) | len(frame)
