"""Reader of the case format, as strict as the testbench's."""

import re
from dataclasses import dataclass, field

from . import registers as reg

MAX_LINE = 16384
HEX = re.compile(r"^[0-9a-f]+$")


class FormatError(Exception):
    pass


@dataclass
class ParsedPhase:
    name: str
    spi: list = field(default_factory=list)
    frames: list = field(default_factory=list)
    events: list = field(default_factory=list)
    egress: list = field(default_factory=list)
    sources: list = field(default_factory=list)
    counts: list = field(default_factory=list)
    latency: int = None
    latency_sources: dict = field(default_factory=dict)
    mdio: list = field(default_factory=list)
    rates: list = field(default_factory=list)
    wires: list = field(default_factory=list)
    balances: list = field(default_factory=list)
    sent: list = field(default_factory=list)
    punts: list = field(default_factory=list)
    injected: list = field(default_factory=list)


@dataclass
class ParsedCase:
    variant: str = None
    ppm: dict = field(default_factory=dict)
    phases: list = field(default_factory=list)


def _hex(token, digits=None, what="value"):
    if not HEX.match(token) or (digits is not None and len(token) != digits):
        raise FormatError("bad %s %r" % (what, token))
    return int(token, 16)


def _bytes(token):
    if not HEX.match(token) or len(token) % 2:
        raise FormatError("bad frame %r" % token[:40])
    return bytes.fromhex(token)


def _int(token):
    if not re.match(r"^-?[0-9]+$", token):
        raise FormatError("bad number %r" % token)
    return int(token)


def _port(token):
    port = _int(token)
    if not 0 <= port <= 7:
        raise FormatError("bad port %r" % token)
    return port


def parse(text):
    case = ParsedCase()
    phase = None
    for number, line in enumerate(text.split("\n"), 1):
        try:
            if len(line) > MAX_LINE:
                raise FormatError("line longer than %d characters" % MAX_LINE)
            if not line or line.startswith("#"):
                continue
            if line != line.strip() or "  " in line:
                raise FormatError("tokens must be separated by single spaces")
            tokens = line.split(" ")
            kind = tokens[0]
            if case.variant is None:
                if kind != "variant" or len(tokens) != 2 or tokens[1] not in ("gre", "udp"):
                    raise FormatError("first record must be the variant")
                case.variant = tokens[1]
                continue
            if kind == "ppm":
                if phase is not None or len(tokens) != 3:
                    raise FormatError("ppm records come before the first phase")
                case.ppm[_port(tokens[1])] = _int(tokens[2])
            elif kind == "phase":
                if len(tokens) != 2:
                    raise FormatError("phase takes one name")
                phase = ParsedPhase(tokens[1])
                case.phases.append(phase)
            elif phase is None:
                raise FormatError("record %r outside a phase" % kind)
            elif kind == "spi":
                phase.spi.append(_spi(tokens))
            elif kind == "frame":
                if len(tokens) != 5:
                    raise FormatError("frame takes four fields")
                flags = () if tokens[3] == "-" else tuple(tokens[3].split(","))
                for flag in flags:
                    if flag not in ("badfcs", "sync") and not re.match(r"^rxer=[0-9]+$", flag):
                        raise FormatError("bad flag %r" % flag)
                gap = _int(tokens[2])
                if gap < 0:
                    raise FormatError("negative gap")
                phase.frames.append((_port(tokens[1]), gap, flags, _bytes(tokens[4])))
            elif kind == "event":
                phase.events.append(_event(tokens))
            elif kind in ("expect", "maybe"):
                if len(tokens) < 5:
                    raise FormatError("%s needs a frame index and at least one frame" % kind)
                source, index = _port(tokens[2]), _int(tokens[3])
                if index < 0:
                    raise FormatError("bad frame index")
                alternatives = [_bytes(t) for t in tokens[4:]]
                if any(len(a) < 60 for a in alternatives):
                    raise FormatError("egress frames are padded to 60 bytes")
                phase.egress.append((kind, _port(tokens[1]), source, alternatives))
                phase.sources.append(index)
            elif kind == "latency":
                if len(tokens) < 2 or phase.latency is not None:
                    raise FormatError("one latency record a phase, with a number first")
                phase.latency = _int(tokens[1])
                if phase.latency <= 0:
                    raise FormatError("bad latency")
                for token in tokens[2:]:
                    source, _, limit = token.partition("=")
                    port, limit = _port(source), _int(limit)
                    if port in phase.latency_sources or limit <= 0:
                        raise FormatError("bad source latency %r" % token)
                    phase.latency_sources[port] = limit
            elif kind == "mdio":
                if len(tokens) != 5:
                    raise FormatError("mdio takes side, PHY, register and data")
                side, phy, register = _int(tokens[1]), _int(tokens[2]), _int(tokens[3])
                if side not in (0, 1) or not 0 <= phy < 32 or not 0 <= register < 32:
                    raise FormatError("bad mdio address")
                phase.mdio.append((side, phy, register, _hex(tokens[4], 4, "data")))
            elif kind == "count":
                if len(tokens) != 4:
                    raise FormatError("count takes three fields")
                low, high = _int(tokens[2]), _int(tokens[3])
                if not 0 <= low <= high < 2 ** 32:
                    raise FormatError("bad range")
                phase.counts.append((_hex(tokens[1], 4, "address"), low, high))
            elif kind == "rate":
                if len(tokens) != 6:
                    raise FormatError("rate takes port, window start and end, and a range")
                start, end, low, high = (_int(t) for t in tokens[2:])
                if not 0 <= start < end or not 0 <= low <= high:
                    raise FormatError("bad rate window or range")
                phase.rates.append((_port(tokens[1]), start, end, low, high))
            elif kind == "wire":
                if len(tokens) != 6:
                    raise FormatError("wire takes port, window start and end, and a range")
                start, end, low, high = (_int(t) for t in tokens[2:])
                if not 0 <= start < end or not 0 <= low <= high:
                    raise FormatError("bad wire window or range")
                phase.wires.append((_port(tokens[1]), start, end, low, high))
            elif kind == "balance":
                if len(tokens) < 3:
                    raise FormatError("balance takes at least two addresses")
                phase.balances.append(tuple(_hex(t, 4, "address") for t in tokens[1:]))
            elif kind == "punt":
                phase.punts.append(_punt(tokens))
            elif kind == "injected":
                if len(tokens) != 3:
                    raise FormatError("injected takes a port and a frame")
                frame = _bytes(tokens[2])
                if not reg.MIN_FRAME <= len(frame) <= reg.MAX_FRAME:
                    raise FormatError("injected frames are 60 to 2,000 bytes with their padding")
                phase.injected.append((_port(tokens[1]), frame))
            elif kind == "sent":
                if len(tokens) != 4:
                    raise FormatError("sent takes an address, a port and a base")
                phase.sent.append((_hex(tokens[1], 4, "address"), _port(tokens[2]), _int(tokens[3])))
            else:
                raise FormatError("unknown record %r" % kind)
        except FormatError as error:
            raise FormatError("line %d: %s" % (number, error)) from None
    if case.variant is None:
        raise FormatError("no variant record")
    for phase in case.phases:
        for source, index, *_ in phase.punts:
            if index >= sum(1 for frame in phase.frames if frame[0] == source):
                raise FormatError("phase %s: punt names frame %d of port %d, which is not sent"
                                  % (phase.name, index, source))
        for (kind, port, source, alternatives), index in zip(phase.egress, phase.sources):
            if index >= sum(1 for frame in phase.frames if frame[0] == source):
                raise FormatError("phase %s: %s names frame %d of port %d, which is not sent"
                                  % (phase.name, kind, index, source))
    return case


def _spi(tokens):
    if len(tokens) < 3:
        raise FormatError("short spi record")
    op = tokens[1]
    if op == "w":
        if not 4 <= len(tokens) <= 11:
            raise FormatError("spi w takes one to eight words")
        return ("w", _hex(tokens[2], 4, "address"), [_hex(t, 8, "data") for t in tokens[3:]])
    if op in ("r", "poll"):
        if len(tokens) != 5:
            raise FormatError("spi %s takes address, data and mask" % op)
        return (op, _hex(tokens[2], 4, "address"), _hex(tokens[3], 8, "data"), _hex(tokens[4], 8, "mask"))
    if op == "ralt":
        if len(tokens) < 5:
            raise FormatError("spi ralt needs an alternative")
        words = _int(tokens[3])
        alternatives = []
        for token in tokens[4:]:
            _hex(token, 8 * words, "alternative")
            alternatives.append([int(token[8 * k:8 * k + 8], 16) for k in range(words)])
        return ("ralt", _hex(tokens[2], 4, "address"), words, alternatives)
    if op == "wait":
        if len(tokens) != 3:
            raise FormatError("spi wait takes one number")
        return ("wait", _int(tokens[2]))
    if op == "drain":
        if len(tokens) != 3 or _int(tokens[2]) < 0:
            raise FormatError("spi drain takes a time")
        return ("drain", _int(tokens[2]))
    if op == "irq":
        if len(tokens) != 3 or tokens[2] not in ("0", "1"):
            raise FormatError("spi irq takes 0 or 1")
        return ("irq", int(tokens[2]))
    if op == "sync":
        if len(tokens) == 3 and tokens[2] in ("full", "pll", "core", "sram", "reg"):
            return ("sync", tokens[2])
        if len(tokens) == 4 and tokens[2] == "port":
            return ("sync", ("port", _port(tokens[3])))
        raise FormatError("bad spi sync")
    raise FormatError("unknown spi operation %r" % op)


def _punt(tokens):
    if len(tokens) != 7:
        raise FormatError("punt takes port, frame, class, length, mode and copy")
    source, index, length = _port(tokens[1]), _int(tokens[2]), _int(tokens[4])
    if index < 0:
        raise FormatError("bad frame index")
    if tokens[3] not in reg.CLASS_NAMES:
        raise FormatError("bad punt class %r" % tokens[3])
    punt_class = reg.CLASS_NAMES.index(tokens[3])
    if punt_class == reg.LOCAL and source < 4:
        raise FormatError("local frames come from core ports only")
    if not reg.MIN_FRAME <= length <= reg.MAX_FRAME:
        raise FormatError("bad punt length")
    if tokens[5] not in ("must", "may"):
        raise FormatError("punt mode is must or may")
    copy = _bytes(tokens[6])
    if len(copy) != min(length, reg.COPY_CAP[punt_class]):
        raise FormatError("the copy is the first min(length, cap) bytes")
    return (source, index, punt_class, length, tokens[5], copy)


def _event(tokens):
    if len(tokens) < 3:
        raise FormatError("short event")
    ns = _int(tokens[1])
    if tokens[2] == "reset":
        if len(tokens) == 4 and tokens[3] in ("full", "pll", "core", "sram", "reg"):
            return (ns, "reset", tokens[3])
        if len(tokens) == 5 and tokens[3] == "port":
            return (ns, "reset", ("port", _port(tokens[4])))
    if tokens[2] == "clock" and len(tokens) == 5 and tokens[4] in ("stop", "run"):
        return (ns, "clock", (_port(tokens[3]), tokens[4]))
    if tokens[2] == "read" and len(tokens) == 5 and tokens[4] in ("stop", "run"):
        return (ns, "read", (_port(tokens[3]), tokens[4]))
    raise FormatError("bad event")


class Matcher:
    """Egress matching as the testbench does it, for one phase."""

    def __init__(self, phase):
        self.lists = {}
        for kind, port, source, alternatives in phase.egress:
            self.lists.setdefault((port, source), []).append((kind, alternatives))

    def offer(self, port, frame):
        hits = []
        for (list_port, source), records in self.lists.items():
            if list_port != port:
                continue
            for index, (kind, alternatives) in enumerate(records):
                if frame in alternatives:
                    hits.append((list_port, source, index))
                    break
                if kind == "expect":
                    break
        if len(hits) != 1:
            return len(hits)
        port, source, index = hits[0]
        del self.lists[(port, source)][:index + 1]
        return 1

    def missing(self):
        return sum(1 for records in self.lists.values() for kind, _ in records if kind == "expect")
