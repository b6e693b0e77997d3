"""Addresses, routes and frame builders shared by the generated cases."""

from . import control
from . import registers as reg
from .checksum import internet_checksum
from .frames import Entry, ethernet, ipv4_header, gre_header, udp_header, stack_bytes
from .tables import LabelRoute, NextHop

# cleared label ranges, every looked-up label lies in one of them
LABEL_RANGES = ((0x00000, 0x1000), (0xFF000, 0x1000))
NEXT_HOP_CLEAR = 64

PAYLOAD_FIRST = {"ipv4": 0x45, "ipv6": 0x60, "other": 0x00}
PROTO_ICMP = 1
BFD_PORT = 3784


class Net:
    """Addresses and tables of one case as the control processor sees them."""

    def __init__(self, case, rng):
        self.case = case
        self.rng = rng
        self.variant = case.variant
        self.port_mac = [0x020000000000 | (rng.getrandbits(24) << 8) | p for p in range(8)]
        self.tunnel_src = 0x0A000000 | rng.getrandbits(16)
        self.local_ip = 0xC0A80000 | rng.getrandbits(16)
        self.tunnel_ttl = rng.choice([1, 17, 64, 200, 255])
        self.next_hops = {}
        self.routes = {}
        self.used_labels = set(range(16))
        self.used_hops = set()
        self.by_port = {p: [] for p in range(8)}

    # table contents
    def free_label(self):
        while True:
            base, count = self.rng.choice(LABEL_RANGES)
            label = base + self.rng.randrange(count)
            if label not in self.used_labels:
                self.used_labels.add(label)
                return label

    def unused_label(self):
        """Label in a cleared range that no route uses, so its entry reads invalid."""
        return self.free_label()

    def free_hop(self):
        for index in range(NEXT_HOP_CLEAR):
            if index not in self.used_hops:
                self.used_hops.add(index)
                return index
        raise ValueError("next-hop indices exhausted")

    def make_hop(self, port, kind=1):
        index = self.free_hop()
        mac = 0x0E0000000000 | (self.rng.getrandbits(32) << 8) | index
        hop = NextHop(port, mac, 0x0A800000 | self.rng.getrandbits(20), kind)
        self.next_hops[index] = hop
        return index

    def make_route(self, port, pop=False, hop=None):
        if hop is None:
            hop = self.make_hop(port)
        label = self.free_label()
        route = LabelRoute(next_hop=hop, out_label=self.rng.getrandbits(20), pop=pop)
        self.routes[label] = route
        self.by_port[port].append(label)
        return label

    def setup(self, phase, check=True):
        control.ready(phase, self.variant)
        for base, count in LABEL_RANGES:
            control.clear(phase, base, count)
        control.clear(phase, reg.NEXT_HOP_BASE, 4 * NEXT_HOP_CLEAR)
        control.set_port_macs(phase, self.port_mac)
        control.set_tunnel(phase, self.tunnel_src, self.local_ip, self.tunnel_ttl)
        for index, hop in sorted(self.next_hops.items()):
            control.write_next_hop(phase, index, hop)
        for label, route in sorted(self.routes.items()):
            control.write_label(phase, label, route)
        control.enable(phase, True)
        if check:
            config = self.case.state.config.copy()
            config.port_mac = list(self.port_mac)
            config.tunnel_src, config.local_ip, config.tunnel_ttl = \
                self.tunnel_src, self.local_ip, self.tunnel_ttl
            config.fwd_enable = True
            control.check_config(phase, config)

    def labels_to(self, ports, pop=None):
        labels = []
        for port in ports:
            for label in self.by_port[port]:
                if pop is None or self.routes[label].pop == pop:
                    labels.append(label)
        return labels

    # frames
    def random_mac(self):
        return 0x0A0000000000 | self.rng.getrandbits(40)

    def payload(self, kind, size, port):
        tag = self.case.next_tag(port)
        first = PAYLOAD_FIRST[kind]
        if kind == "other":
            first = self.rng.choice([0x00, 0x15, 0x3F, 0x5A, 0x7E, 0x8C, 0xFF])
        body = bytes([first]) + tag
        if size > len(body):
            body += bytes(self.rng.getrandbits(8) for _ in range(size - len(body)))
        return body

    def entries(self, top_label, depth, top_ttl=None, tc=None, reserved_below=False):
        rng = self.rng
        labels = [top_label]
        for _ in range(depth - 1):
            if reserved_below and rng.random() < 0.5:
                labels.append(rng.randrange(16))
            else:
                labels.append(rng.getrandbits(20))
        entries = []
        for i, label in enumerate(labels):
            ttl = rng.randrange(2, 256) if (i or top_ttl is None) else top_ttl
            entries.append(Entry(label, rng.randrange(8) if (i or tc is None) else tc,
                                 1 if i == depth - 1 else 0, ttl))
        return entries

    def mpls_frame(self, port, entries, length=None, payload="ipv4", destination=None,
                   ethertype=reg.ETH_MPLS):
        head = ethertype.to_bytes(2, "big") + stack_bytes(entries)
        if destination is None:
            destination = self.port_mac[port]
        size = 7 if length is None else max(7, length - 12 - len(head))
        frame = ethernet(destination, self.random_mac(), ethertype,
                         stack_bytes(entries) + self.payload(payload, size, port))
        return frame

    def core_frame(self, port, entries, length=None, payload="ipv4", destination=None,
                   ethertype=reg.ETH_IPV4, options=b"", key=True, total_length=None,
                   total_delta=0, **faults):
        """Core-side frame. Keyword faults override outer header fields."""
        rng = self.rng
        inner_head = stack_bytes(entries)
        if self.variant == reg.GRE:
            tunnel_len = 8 if key else 4
        else:
            tunnel_len = 8
        headers = 14 + 20 + len(options) + tunnel_len
        size = 7 if length is None else max(7, length - headers - len(inner_head))
        inner = inner_head + self.payload(payload, size, port)
        ip_length = 20 + len(options)
        if total_length is None:
            total_length = ip_length + tunnel_len + len(inner) + total_delta
        if self.variant == reg.GRE:
            tunnel = gre_header(key=rng.getrandbits(32) if key else None,
                                flags=faults.get("gre_flags"),
                                protocol=faults.get("gre_protocol", reg.ETH_MPLS))
        else:
            tunnel = udp_header(rng.getrandbits(16), faults.get("udp_port", reg.UDP_PORT),
                                rng.getrandbits(16), rng.getrandbits(16))
        protocol = reg.PROTO_GRE if self.variant == reg.GRE else reg.PROTO_UDP
        outer = ipv4_header(total_length, faults.get("protocol", protocol),
                            0x0B000000 | rng.getrandbits(24),
                            faults.get("ip_destination", self.local_ip),
                            tos=rng.getrandbits(8), identification=rng.getrandbits(16),
                            flags_fragment=faults.get("flags_fragment", rng.choice([0x0000, 0x4000])),
                            ttl=rng.randrange(0, 256), options=options,
                            version=faults.get("version", 4), ihl=faults.get("ihl"))
        if faults.get("bad_checksum"):
            outer = outer[:10] + bytes([outer[10] ^ 0x01, outer[11]]) + outer[12:]
        if destination is None:
            destination = self.port_mac[port]
        return ethernet(destination, self.random_mac(), ethertype, outer + tunnel + inner)

    # frames of the punt classes
    def padded(self, frame, length, port):
        """Ethernet padding up to `length`, carrying the case's tag."""
        if length > len(frame):
            tail = self.case.next_tag(port)
            tail += bytes(self.rng.getrandbits(8) for _ in range(max(0, length - len(frame) - len(tail))))
            frame += tail[:length - len(frame)]
        return frame

    def arp_frame(self, port, reply=False, length=60, target_ip=None):
        """ARP request to the broadcast address, or a reply to the port's MAC."""
        sender_mac = self.random_mac()
        sender_ip = 0x0B000000 | self.rng.getrandbits(24)
        if target_ip is None:
            target_ip = self.local_ip if reg.is_core(port) else 0x0C000000 | self.rng.getrandbits(24)
        body = (0x0001).to_bytes(2, "big") + reg.ETH_IPV4.to_bytes(2, "big") + bytes([6, 4])
        body += (2 if reply else 1).to_bytes(2, "big")
        body += sender_mac.to_bytes(6, "big") + sender_ip.to_bytes(4, "big")
        body += (self.port_mac[port] if reply else 0).to_bytes(6, "big") + target_ip.to_bytes(4, "big")
        destination = self.port_mac[port] if reply else reg.BROADCAST
        return self.padded(ethernet(destination, sender_mac, reg.ETH_ARP, body), length, port)

    def local_frame(self, port, protocol, body, length=None, **faults):
        """Outer IPv4 to LOCAL_IP carrying `body`, padded to `length`."""
        outer = ipv4_header(20 + len(body), protocol, 0x0B000000 | self.rng.getrandbits(24),
                            faults.get("ip_destination", self.local_ip), identification=self.rng.getrandbits(16),
                            ttl=faults.get("ttl", 255), version=faults.get("version", 4), ihl=faults.get("ihl"))
        if faults.get("bad_checksum"):
            outer = outer[:10] + bytes([outer[10] ^ 0x01, outer[11]]) + outer[12:]
        frame = ethernet(self.port_mac[port], self.random_mac(), reg.ETH_IPV4, outer + body)
        return self.padded(frame, length or len(frame), port)

    def icmp_echo(self, port, length=98, **faults):
        """ICMP echo request of `length` bytes to LOCAL_IP."""
        data = self.case.next_tag(port)
        size = max(0, length - 14 - 20 - 8 - len(data))
        data += bytes(self.rng.getrandbits(8) for _ in range(size))
        icmp = bytes([8, 0, 0, 0]) + self.rng.getrandbits(32).to_bytes(4, "big") + data
        icmp = icmp[:2] + internet_checksum(icmp).to_bytes(2, "big") + icmp[4:]
        return self.local_frame(port, PROTO_ICMP, icmp, length, **faults)

    def bfd_frame(self, port, **faults):
        """BFD control packet (RFC 5881) to LOCAL_IP, UDP port 3784."""
        packet = bytes([0x20, 0xC0, 3, 24]) + self.rng.getrandbits(32).to_bytes(4, "big")
        packet += self.rng.getrandbits(32).to_bytes(4, "big") + (300000).to_bytes(4, "big") * 2 + bytes(4)
        udp = udp_header(49152 + self.rng.getrandbits(14), faults.pop("udp_port", BFD_PORT), 8 + len(packet))
        return self.local_frame(port, reg.PROTO_UDP, udp + packet, **faults)
