"""Register map, table layout and counter numbers."""

GRE = 0
UDP = 1
VARIANT_NAMES = {GRE: "gre", UDP: "udp"}

ID = 0x000
VARIANT = 0x004
CONTROL = 0x008
SOFT_RESET = 0x00C
STATUS = 0x010
TUNNEL_SRC = 0x020
LOCAL_IP = 0x024
TUNNEL_TTL = 0x028
PUNT_CONTROL = 0x030
CORE_MTU = 0x034
TBL_ADDR = 0x100
TBL_WDATA_LO = 0x104
TBL_WDATA_HI = 0x114
TBL_CMD = 0x118
TBL_STATUS = 0x11C
TBL_CLEAR_COUNT = 0x120
TBL_RDATA_LO = 0x130
TBL_RDATA_HI = 0x140
MDIO_CMD = 0x180
MDIO_STATUS = 0x184
PHY_RESET = 0x188
PUNT_STATUS = 0x800
PUNT_LENGTH = 0x804
PUNT_POP = 0x808
INJECT_CMD = 0x80C
INJECT_STATUS = 0x810
PUNT_DATA = 0x1000
INJECT_DATA = 0x2000
INJECT_SLOT_BYTES = 0x800

ID_VALUE = 0x4D504C53
TUNNEL_TTL_RESET = 64

STATUS_SRAM_UP = 1 << 16
STATUS_CORE_UP = 1 << 17

CMD_WRITE = 1
CMD_READ = 2
CMD_CLEAR = 3
CMD_FOUR = 1 << 2

TBL_BUSY = 1 << 0
TBL_DONE = 1 << 1
TBL_ABORTED = 1 << 2

MDIO_SIDE = 1 << 31
MDIO_READ = 1 << 28
MDIO_BUSY = 1 << 31

PUNT_IRQ_ENABLE = 1 << 8
PUNT_WAITS = 1 << 31
BUCKET_RESET = 0x00080100

NEXT_HOP_BASE = 0x100000

UDP_PORT = 6635
ETH_MPLS = 0x8847
ETH_MPLS_MULTICAST = 0x8848
ETH_IPV4 = 0x0800
ETH_IPV6 = 0x86DD
ETH_VLAN = 0x8100
PROTO_GRE = 47
PROTO_UDP = 17

MIN_FRAME = 60
MAX_FRAME = 2000
RING_WORDS = 1024


def port_mac_hi(port):
    return 0x040 + 8 * port


def port_mac_lo(port):
    return 0x044 + 8 * port


# port counters
RX_GOOD = 0
RX_FCS = 1
RX_ERROR = 2
RX_RUNT = 3
RX_OVERSIZE = 4
RX_OVERFLOW = 5
TX_FRAMES = 6
TX_BYTES = 7


def port_counter(port, k):
    return 0x400 + 32 * port + 4 * k


# context counters (reasons)
FORWARDED = 0
BAD_HEADER = 1
RESERVED_LABEL = 2
LABEL_INVALID = 3
TTL_EXPIRED = 4
NH_INVALID = 5
WRONG_SIDE = 6
POP_EMPTY = 7
RING_FULL = 8
LOOKUP_ABORTED = 9
FWD_DISABLED = 10
SHORT_FRAME = 11
RX_BAD = 12
NOT_LOCAL = 13
TOO_SHORT = 14
MTU_EXCEEDED = 15


def context_index(port):
    # MPLS port p is context 2p, core port p+4 is context 2p+1
    return 2 * (port % 4) + (1 if port >= 4 else 0)


def context_counter(context, k):
    return 0x600 + 64 * context + 4 * k


def is_core(port):
    return port >= 4


def punt_bucket(k):
    return 0x080 + 4 * k


# punt classes, bit k of PUNT_CONTROL
ARP = 0
LOCAL = 1
TTL = 2
RESERVED = 3
CLASS_NAMES = ("arp", "local", "ttl", "reserved")
CONTROL_PART = 0
EXCEPTION_PART = 1
PART_WORDS = 256
COPY_CAP = (1000, 1000, 256, 256)
ETH_ARP = 0x0806
BROADCAST = 0xFFFFFFFFFFFF

# punt counters
PUNTED = 0
PUNT_REFUSED = 1
PUNT_FLUSHED = 2

# inject slot states in INJECT_STATUS
SLOT_IDLE = 0
SLOT_QUEUED = 1
SLOT_SENT = 2
SLOT_ABORTED = 3


def part_of(punt_class):
    return CONTROL_PART if punt_class in (ARP, LOCAL) else EXCEPTION_PART


def punt_counter(context, k):
    return 0x500 + 32 * context + 4 * k


def context_port(context):
    return context // 2 + (4 if context % 2 else 0)
