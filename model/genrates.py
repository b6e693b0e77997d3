"""Line-rate cases of mixed sizes, pops, four-label stacks, equal-cost groups and fan-in."""

import math

import gencases as base
from gwmodel import control
from gwmodel import registers as reg
from gwmodel.case import BYTE_NS, COMMIT_NS, wire_ns
from gwmodel.tables import MEMBER, LabelRoute, NextHop, group_slot

MPLS_PORTS = base.MPLS_PORTS
CORE_PORTS = base.CORE_PORTS

# IMIX-like share of 64, 570 and 1,518-byte frames, the rest random up to 2,004
MIX_LENGTHS = (60,) * 7 + (566,) * 4 + (1514,)
MIX_RANDOM = 0.25
# ring words kept free by the mixed streams
MIX_RING_SPARE = 8
# edge frames of a mixed rate window must clear the window ends by this
EDGE_MARGIN_NS = 200.0
# smallest core frame that holds four entries and the payload tag
CORE_STACK4_LENGTH = 65
# ring words that the egress can have read ahead of its wire (TX FIFO and the
# words in flight to it)
TX_AHEAD_WORDS = 20
# A ring left full by a refused word holds the tail of one frame and at least
# one whole frame, so its words take this many wire bytes more than 4 a word.
DROP_TAIL_BYTES = 16 + 24
# Frames behind a refused one that can still find the wire idle. Each commit
# adds 28 byte times to the wire, and seven of them outweigh the 2 us latency.
IDLE_BEHIND = 10


# streams

def stream(net, phase, port, egress, duration_ns, length, depth, **options):
    """Frames back to back from `port` until one ends at or after duration_ns.
    length and depth are functions of the frame index."""
    byte = phase.byte_ns(port)
    end = 0.0
    index = 0
    while end < duration_ns:
        spec = base.either(net, phase, port, egress=egress, length=length(index),
                           depth=depth(index), gap=0, **options)
        end += ((12 if index else 0) + 8 + len(spec.data) + 4) * byte
        index += 1
    if phase.stream_end(port) < duration_ns:
        raise ValueError("stream of port %d ends early" % port)


def mixed_length(rng):
    if rng.random() < MIX_RANDOM:
        return rng.randrange(reg.MIN_FRAME, reg.MAX_FRAME + 1)
    return rng.choice(MIX_LENGTHS)


def mixed_stream(net, phase, port, egress, duration_ns, filler):
    """Mixed sizes at line rate. Encapsulation adds 28 bytes to every frame, so
    the core wire cannot carry a whole stream. A frame that the model's ring
    bound could not fit in behind the frames queued ahead of it therefore
    carries the unknown label `filler` and is dropped by the lookup. The core
    ports then run close to their wire limit, and no forwarded frame can meet
    a full ring. Toward the MPLS side the same happens only after a run
    of the largest frames."""
    rng = net.rng
    byte = phase.byte_ns(port)
    added = 28 if port in MPLS_PORTS else -28
    end = 0.0
    free = 0.0
    queue = []
    index = 0
    while end < duration_ns:
        length = mixed_length(rng)
        start = end + (12 if index else 0) * byte
        end = start + (8 + length + 4) * byte
        sent = max(length + added, reg.MIN_FRAME)
        words = math.ceil(sent / 4)
        queue = [writer for writer in queue if writer[0] > start]
        held = sum(min(held_words, math.ceil((finish - start) / (4 * BYTE_NS)) + 1) for finish, held_words in queue)
        label = None
        if held + words > reg.RING_WORDS - MIX_RING_SPARE:
            label = filler
        else:
            free = max(free, end + COMMIT_NS) + wire_ns(sent)
            queue.append((free, words))
        if port in MPLS_PORTS:
            depth = rng.randrange(1, 5)
        else:
            depth = core_depth(length, rng)
        spec = base.either(net, phase, port, egress=egress, length=length, depth=depth, pop=False, gap=0,
                           label=label)
        if len(spec.data) != length:
            raise ValueError("frame of port %d is %d bytes, not %d" % (port, len(spec.data), length))
        index += 1
    if abs(phase.stream_end(port) - end) > 1.0:
        raise ValueError("stream of port %d ends at %.1f ns, not %.1f ns" % (port, phase.stream_end(port), end))


def overload_stream(net, phase, port, egress, duration_ns):
    """Mixed sizes at line rate, every label routed to `egress`, so that the
    ring alone chooses which frames are dropped."""
    rng = net.rng
    byte = phase.byte_ns(port)
    end = 0.0
    index = 0
    while end < duration_ns:
        length = mixed_length(rng)
        end += ((12 if index else 0) + 8 + length + 4) * byte
        spec = base.either(net, phase, port, egress=egress, length=length, depth=rng.randrange(1, 5), pop=False,
                           gap=0)
        if len(spec.data) != length:
            raise ValueError("frame of port %d is %d bytes, not %d" % (port, len(spec.data), length))
        index += 1
    if abs(phase.stream_end(port) - end) > 1.0:
        raise ValueError("stream of port %d ends at %.1f ns, not %.1f ns" % (port, phase.stream_end(port), end))


def core_depth(length, rng):
    # a minimum core frame holds two entries behind its outer headers
    return rng.randrange(1, 3 if length < CORE_STACK4_LENGTH else 5)


# rate records

def egress_starts(frames, egress, latency_ns):
    """First preamble byte of each frame on its egress port when every frame
    is ready latency_ns after its ingress end and otherwise waits for the one
    before it. Starts move monotonically with the latencies, so the runs with
    the shortest and the longest latency bound every real start."""
    starts = []
    free = 0.0
    for spec in frames:
        start = max(spec.end + latency_ns, free)
        starts.append(start)
        free = start + wire_ns(len(spec.egress[egress][0]))
    return starts


def window_edge(early, late, ns, step):
    """Index of the first frame, walking by `step` from the frame at ns, whose
    start is separated from the start of its neighbor behind it."""
    index = next(i for i, start in enumerate(early) if start >= ns)
    while 0 < index < len(early) - 1:
        if step > 0 and early[index] - late[index - 1] >= 2 * EDGE_MARGIN_NS:
            return index
        if step < 0 and early[index + 1] - late[index] >= 2 * EDGE_MARGIN_NS:
            return index
        index += step
    raise ValueError("no clear window edge near %.0f ns" % ns)


def add_mixed_rate(phase, port, egress):
    """Rate record of a stream of mixed sizes that its egress port carries
    whole. The window ends lie in gaps between the possible starts of two
    frames, so exactly the frames from `first` to `last` start inside it."""
    frames = [spec for spec in phase.frames[port] if egress in spec.egress]
    if any(egress in spec.tx_maybe or len(spec.egress[egress]) != 1 for spec in frames):
        raise ValueError("stream of port %d is not sure to reach port %d" % (port, egress))
    early = egress_starts(frames, egress, 0.0)
    late = egress_starts(frames, egress, base.RATE_JITTER_NS)
    first = window_edge(early, late, base.RATE_SETTLE_NS, 1)
    last = window_edge(early, late, early[-1] - 20000.0, -1)
    from_ns = math.ceil((late[first - 1] + early[first]) / 2)
    to_ns = math.ceil((late[last] + early[last + 1]) / 2)
    count = last - first
    phase.rate(egress, from_ns, to_ns, count * 1e9 / (late[last] - early[first]),
               count * 1e9 / (early[last] - late[first]))


def add_wire_rate(phase, egress, length, end_ns):
    """Rate record of an egress port that sends frames of `length` bytes back
    to back at our exact core clock."""
    rate = base.line_rate(length)
    margin = base.RATE_JITTER_NS / (end_ns - base.RATE_SETTLE_NS)
    phase.rate(egress, base.RATE_SETTLE_NS, end_ns, rate * (1.0 - margin), rate * (1.0 + margin))


def add_fanin_drops(phase, sources, egress, before):
    """Counter ranges of equal frames at line rate from several pipelines into
    one egress port.

    Every ring stays full, so the egress sends back to back and serves the
    rings in turn, one frame each. A source therefore forwards what
    add_policy_drops gives for an egress frame time of one turn of all
    rings. The first commits of the sources lie within RATE_JITTER_NS of each
    other, and a ring that commits early can take that many more frame times
    before the others join."""
    length = base.egress_length(phase.frames[sources[0]][0], egress)
    words = math.ceil(stored_length(phase.frames[sources[0]][0], length) / 4)
    slot = 1e9 / base.line_rate(length)
    turn = slot * len(sources)
    firsts = [phase.frames[port][0].end for port in sources]
    extra = math.ceil((max(firsts) - min(firsts) + base.RATE_JITTER_NS) / slot) + 1
    sent_low = sent_high = 0
    for port in sources:
        frames = phase.frames[port]
        if base.egress_length(frames[0], egress) != length:
            raise ValueError("sources into port %d leave with different lengths" % egress)
        span = frames[-1].end - frames[0].end
        low = math.floor((span - base.RATE_JITTER_NS) / turn + (reg.RING_WORDS - 2 * words) / words) - 1 - extra
        high = math.ceil((span + base.RATE_JITTER_NS) / turn + reg.RING_WORDS / words) + 1 + extra
        count = len(frames)
        if high >= count:
            raise ValueError("stream of port %d does not overload port %d" % (port, egress))
        context = reg.context_index(port)
        for address, add_low, add_high in ((reg.context_counter(context, reg.FORWARDED), low, high),
                                           (reg.context_counter(context, reg.RING_FULL),
                                            count - high, count - low)):
            known(before, address, phase)
            phase.bound(address, before.get(address, (0, 0))[0] + add_low,
                        before.get(address, (0, 0))[0] + add_high)
        sent_low += low
        sent_high += high
    address = reg.port_counter(egress, reg.TX_FRAMES)
    known(before, address, phase)
    base_count = before.get(address, (0, 0))[0]
    phase.bound(address, base_count + sent_low, base_count + sent_high)


def first_refusal(frames, egress):
    """Time by which the ring of a stream that overloads its egress port has
    surely refused a word. Until the first refusal every frame is committed
    within COMMIT_NS of its end, the egress wire cannot have sent more than a
    wire that sends every frame from its end on, back to back, and the egress
    reads at most TX_AHEAD_WORDS ahead of its wire. The first commit that would
    leave more than a ring of unread words marks the time."""
    schedule = []
    free = 0.0
    for spec in frames:
        start = max(spec.end, free)
        free = start + wire_ns(base.egress_length(spec, egress))
        # the first word follows the 8-byte preamble
        schedule.append((start + 8 * BYTE_NS, math.ceil(base.egress_length(spec, egress) / 4)))
    committed = 0
    whole = 0
    done = 0
    for spec in frames:
        committed += math.ceil(base.egress_length(spec, egress) / 4)
        at = spec.end + COMMIT_NS
        while done < len(schedule) and schedule[done][0] + schedule[done][1] * 4 * BYTE_NS <= at:
            whole += schedule[done][1]
            done += 1
        partial = 0
        if done < len(schedule):
            first, words = schedule[done]
            partial = min(words, max(0, math.floor((at - first) / (4 * BYTE_NS))))
        if committed - whole - partial - TX_AHEAD_WORDS > reg.RING_WORDS:
            return at
    raise ValueError("the stream of port %d never surely fills its ring" % frames[0].port)


def drop_idle(frames, index, egress, byte, latency_ns):
    """Longest idle time of the egress wire that a refused word of frame
    `index` can leave before a later frame of the stream starts.

    If the refused word is word j of the frame, the ring still holds 1,023 - j
    words of committed frames, which keep the wire busy, and the ingress byte
    that completed the word came 4 j - 16 byte times after the frame's first
    preamble byte. A later frame k starts at most latency_ns after its end,
    and every committed frame before it adds its own wire time. The bound is
    linear in j, so its larger end is taken."""
    dropped = frames[index]
    words = math.ceil(base.egress_length(dropped, egress) / 4)
    worst = 0.0
    for j in (0, words - 1):
        refused = dropped.start + (4 * j - 16) * byte
        busy = refused + (4 * (reg.RING_WORDS - 1 - j) + DROP_TAIL_BYTES) * BYTE_NS
        for later in frames[index + 1:index + 1 + IDLE_BEHIND]:
            worst = max(worst, later.end + latency_ns - busy)
            busy += wire_ns(base.egress_length(later, egress))
    return worst


def add_wire_floor(phase, port, egress, latency_ns):
    """Wire record of an egress port that a stream of mixed sizes overloads.
    The window starts when the ring has surely refused a word, and from then
    on the wire idles only after a refused word, by at most drop_idle. The
    record's floor charges every frame of the window with its drop_idle, and
    the span between the first and last start in the window is at least the
    window less one longest frame and one longest idle at each end."""
    frames = phase.frames[port]
    if any(len(spec.egress.get(egress, [])) != 1 for spec in frames):
        raise ValueError("stream of port %d does not reach port %d alone" % (port, egress))
    byte = phase.byte_ns(port)
    from_ns = math.ceil(max(base.RATE_SETTLE_NS, first_refusal(frames, egress)))
    to_ns = math.floor(frames[-1].end)
    idles = [drop_idle(frames, index, egress, byte, latency_ns) for index in range(len(frames))]
    charged = sum(idle for spec, idle in zip(frames, idles)
                  if spec.end + latency_ns + IDLE_BEHIND * wire_ns(reg.MAX_FRAME) > from_ns and spec.start < to_ns)
    span = to_ns - from_ns - 2 * (wire_ns(reg.MAX_FRAME + 28) + max(idles))
    floor = 1.0 - charged / span
    # one millionth either way for the rounding of the measured share
    phase.wires.append((egress, from_ns, to_ns, math.floor(floor * 1e6) - 1, 1000001))
    return floor, charged, sum(1 for idle in idles if idle > 0)


def add_balances(phase, port, egress, before):
    """Records that tie the counters of `port` and its single egress port to
    the frames seen on the wire. The port's good frames equal the sum of its
    context counters, and the context's forwarded count and the egress port's
    frames sent each grow by exactly the frames that the egress sent."""
    context = reg.context_index(port)
    reasons = [reg.context_counter(context, k) for k in range(reg.TOO_SHORT + 1)]
    phase.balances.append([reg.port_counter(port, reg.RX_GOOD)] + reasons)
    for address in (reg.context_counter(context, reg.FORWARDED), reg.port_counter(egress, reg.TX_FRAMES)):
        known(before, address, phase)
        phase.sent.append((address, egress, before.get(address, (0, 0))[0]))


def render_extra(case, phase):
    """Render the case with the wire, balance and sent records of `phase`
    at the end of that phase, which the case builder does not write itself."""
    render = case.render

    def rendered():
        lines = render().splitlines()
        extra = ["wire %d %d %d %d %d" % record for record in phase.wires]
        extra += ["balance " + " ".join("%04x" % address for address in addresses) for addresses in phase.balances]
        extra += ["sent %04x %d %d" % record for record in phase.sent]
        at = lines.index("phase %s" % phase.name) + 1
        while at < len(lines) and not lines[at].startswith("phase "):
            at += 1
        return "\n".join(lines[:at] + extra + lines[at:]) + "\n"

    case.render = rendered


def stored_length(spec, length):
    """Bytes that a forwarded frame takes in its ring. The transmitter pads a
    decapsulated frame, so the ring holds it unpadded."""
    if spec.port in MPLS_PORTS:
        return length
    return len(spec.data) - 28


def known(before, address, phase):
    low, high = before.get(address, (0, 0))
    if low != high:
        raise ValueError("counter %04x is not known exactly before phase %s" % (address, phase.name))


def add_equal_rates(case, phase, duration_ns):
    """Rate and drop records of equal-frame streams between opposite ports.
    The MPLS ports overload their core ports, the core ports' streams fit."""
    before = base.evaluate_through(case, phase)
    for port in range(8):
        egress = opposite(port)
        base.add_rate(case, phase, port, egress, duration_ns)
        if port in MPLS_PORTS:
            base.add_policy_drops(case, phase, port, egress, before)
        else:
            base.add_no_drops(case, phase, port, egress, before)


def rate_case(name, variant, seed, description):
    case, net, rng, _ = base.setup_case(name, variant, description, seed)
    case.ppm = list(base.RATE_PPM)
    return case, net, rng


def opposite(port):
    return (port + 4) % 8


# cases

def case_mixed(name, variant, seed, duration_ns):
    case, net, rng = rate_case(name, variant, seed,
                               "all eight ports at line rate in both directions with mixed sizes, "
                               "unknown labels keeping every egress port just below its wire limit")
    phase = case.phase("mixed")
    filler = net.special["unknown"]
    for port in range(8):
        mixed_stream(net, phase, port, opposite(port), duration_ns, filler)

    # frame outcomes for the rate records
    base.evaluate_through(case, phase)
    for port in range(8):
        egress = opposite(port)
        add_mixed_rate(phase, port, egress)
        for spec in phase.frames[port]:
            if spec.ctx not in ({reg.FORWARDED}, {reg.LABEL_INVALID}) or spec.tx_maybe:
                raise ValueError("frame of port %d may be lost: %s" % (port, sorted(spec.ctx, key=str)))
    return case


def case_overload(name, variant, seed, duration_ns):
    case, net, rng = rate_case(name, variant, seed,
                               "all eight ports at line rate in both directions with mixed sizes, every "
                               "MPLS frame routed, so the rings of the core ports choose the drops")
    phase = case.phase("overload")
    phase.overloaded = set(CORE_PORTS)
    phase.wires, phase.balances, phase.sent = [], [], []
    filler = net.special["unknown"]
    for port in range(8):
        if port in MPLS_PORTS:
            overload_stream(net, phase, port, opposite(port), duration_ns)
        else:
            mixed_stream(net, phase, port, opposite(port), duration_ns, filler)

    before = base.evaluate_through(case, phase)
    for port in range(8):
        egress = opposite(port)
        if port in MPLS_PORTS:
            add_wire_floor(phase, port, egress, base.LATENCY_NS)
        else:
            add_mixed_rate(phase, port, egress)
        add_balances(phase, port, egress, before)
    render_extra(case, phase)
    return case


def case_pop(name, variant, seed, duration_ns):
    case, net, rng = rate_case(name, variant, seed,
                               "all eight ports at line rate in both directions with minimum frames "
                               "whose top label is popped")
    phase = case.phase("pop_64")
    phase.overloaded = set(CORE_PORTS)
    for port in MPLS_PORTS:
        # the MPLS side pops only above the bottom of the stack
        stream(net, phase, port, opposite(port), duration_ns, lambda i: 60, lambda i: 2 + i % 3, pop=True)
    for port in CORE_PORTS:
        stream(net, phase, port, opposite(port), duration_ns, lambda i: 60, lambda i: 1 + i % 2, pop=True)
    add_equal_rates(case, phase, duration_ns)
    return case


def case_stack4(name, variant, seed, duration_ns):
    case, net, rng = rate_case(name, variant, seed,
                               "all eight ports at line rate in both directions with four-entry stacks "
                               "in the smallest frames that hold them")
    phase = case.phase("stack4")
    phase.overloaded = set(CORE_PORTS)
    for port in MPLS_PORTS:
        stream(net, phase, port, opposite(port), duration_ns, lambda i: 60, lambda i: 4, pop=False)
    for port in CORE_PORTS:
        stream(net, phase, port, opposite(port), duration_ns, lambda i: CORE_STACK4_LENGTH, lambda i: 4,
               pop=False)
    add_equal_rates(case, phase, duration_ns)
    return case


def case_groups(name, variant, seed, duration_ns):
    def make_groups(net):
        # two groups for each egress port, every count from 1 to 8 in each direction
        labels = {port: [] for port in range(8)}
        group = 0
        for port in range(8):
            for k in range(2):
                count = (2 * port + k) % 8 + 1
                for member in range(count):
                    mac = 0x0E0000000000 | (net.rng.getrandbits(24) << 16) | (group << 3) | member
                    net.next_hops[group_slot(group, member)] = NextHop(
                        port, mac, 0x0A800000 | net.rng.getrandbits(20), MEMBER)
                for _ in range(2):
                    label = net.free_label()
                    net.routes[label] = LabelRoute.to_group(group, count, out_label=net.rng.getrandbits(20))
                    labels[port].append(label)
                group += 1
        return labels

    case, net, rng, labels = base.setup_case(name, variant,
                                             "all eight ports at line rate in both directions with minimum "
                                             "frames, every label naming an equal-cost group", seed,
                                             extra=make_groups)
    case.ppm = list(base.RATE_PPM)
    setup = case.phases[0]
    control.set_control(setup, True, groups=True)
    setup.read(reg.CONTROL, 0x3, 0xF)

    phase = case.phase("groups_64")
    phase.overloaded = set(CORE_PORTS)
    for port in range(8):
        egress = opposite(port)
        depth = (lambda i: 1 + i % 4) if port in MPLS_PORTS else (lambda i: 1 + i % 2)
        for index in range(stream_count(phase, port, 60, duration_ns)):
            base.either(net, phase, port, egress=egress, length=60, depth=depth(index), pop=False, gap=0,
                        label=rng.choice(labels[egress]))
        if phase.stream_end(port) < duration_ns:
            raise ValueError("stream of port %d ends early" % port)
    add_equal_rates(case, phase, duration_ns)
    return case


def stream_count(phase, port, length, duration_ns):
    return math.ceil(duration_ns / phase.byte_ns(port) / (length + 24)) + 1


def case_fanin(name, variant, seed, duration_ns):
    # The testbench tries an egress frame against the list of every source of
    # its port in turn and searches a list of maybe records to its end, so
    # this case runs in time with the square of its length, four times the
    # others at 20 ms.
    case, net, rng = rate_case(name, variant, seed,
                               "minimum frames at line rate from all four MPLS ports into core port 5 "
                               "and from core ports 4 to 6 into MPLS port 3, policy drops predicted per "
                               "source, core port 7 alone into MPLS port 2")
    phase = case.phase("fanin_64")
    into_core, into_mpls = 5, 3
    phase.overloaded = {into_core, into_mpls}
    encap_sources = list(MPLS_PORTS)
    decap_sources = [4, 5, 6]
    for port in encap_sources:
        stream(net, phase, port, into_core, duration_ns, lambda i: 60, lambda i: 1 + i % 4, pop=False)
    for port in decap_sources:
        stream(net, phase, port, into_mpls, duration_ns, lambda i: 60, lambda i: 1 + i % 2, pop=False)
    stream(net, phase, 7, 2, duration_ns, lambda i: 60, lambda i: 1 + i % 2, pop=False)

    before = base.evaluate_through(case, phase)
    for sources, egress in ((encap_sources, into_core), (decap_sources, into_mpls)):
        add_wire_rate(phase, egress, base.egress_length(phase.frames[sources[0]][0], egress), duration_ns)
        add_fanin_drops(phase, sources, egress, before)
    base.add_rate(case, phase, 7, 2, duration_ns)
    base.add_no_drops(case, phase, 7, 2, before)
    return case


# fan-in of mixed sizes

FANIN_CORE = 5
FANIN_MPLS = 3
FANIN_ENCAP = (0, 1, 2, 3)
FANIN_DECAP = (4, 5, 6)
# one frame size a source in the "sizes" shape
FANIN_SIZES = {0: 60, 1: 566, 2: 1514, 3: 2000, 4: 90, 5: 600, 6: 1514}
# The short case keeps the "mixed" shape toward the MPLS side, whose records
# need no filled ring, because a ring of mixed sizes that fills by 28 bytes a
# frame would take most of a millisecond to be surely full.
FANIN_CI_NS = 1000000.0


def fanin_stream(net, phase, port, egress, duration_ns):
    """Mixed sizes at line rate, every label routed to `egress`."""
    rng = net.rng
    byte = phase.byte_ns(port)
    end = 0.0
    index = 0
    while end < duration_ns:
        length = mixed_length(rng)
        end += ((12 if index else 0) + 8 + length + 4) * byte
        depth = rng.randrange(1, 5) if port in MPLS_PORTS else core_depth(length, rng)
        spec = base.either(net, phase, port, egress=egress, length=length, depth=depth, pop=False, gap=0)
        if len(spec.data) != length:
            raise ValueError("frame of port %d is %d bytes, not %d" % (port, len(spec.data), length))
        index += 1


def add_fanin_turns(phase, sources, egress, before):
    """Counter and rate records of streams of one frame size a source, at line
    rate from several pipelines into one egress port.

    Every source alone delivers a frame faster than the egress takes one frame
    of each source, so its ring is never without a committed frame when its
    turn comes, the egress sends back to back and each turn takes exactly one
    frame of every ring, whatever their sizes. A turn therefore lasts the sum
    of the sources' egress frame times. Each source forwards one frame a turn
    from the time the last source has joined until its own last frame, plus
    what its ring holds then (1,024 - 2w to 1,024 words, as for a single
    source). Before the last source joins, an early source can take at most
    one frame per own egress frame time. The streams end up to one long frame
    apart, and a ring that has run dry by then shortens the turn of the
    others."""
    slots, words = {}, {}
    for port in sources:
        frames = phase.frames[port]
        length = base.egress_length(frames[0], egress)
        if any(base.egress_length(spec, egress) != length for spec in frames):
            raise ValueError("stream of port %d leaves with several sizes" % port)
        slots[port] = wire_ns(length)
        words[port] = math.ceil(stored_length(frames[0], length) / 4)
    turn = sum(slots.values())
    for port in sources:
        frames = phase.frames[port]
        if (frames[-1].end - frames[0].end) / (len(frames) - 1) >= turn:
            raise ValueError("stream of port %d does not keep its ring backlogged" % port)
    firsts = {port: phase.frames[port][0].end for port in sources}
    ends = {port: phase.frames[port][-1].end for port in sources}
    join = max(firsts.values()) + COMMIT_NS
    late = math.ceil((max(ends.values()) - min(ends.values())) / (turn - max(slots.values()))) + 1
    sent_low = sent_high = 0
    for port in sources:
        count = len(phase.frames[port])
        w = words[port]
        early = math.ceil((join - firsts[port]) / slots[port]) + 1
        low = math.floor((ends[port] - join - base.RATE_JITTER_NS) / turn + (reg.RING_WORDS - 2 * w) / w) - 1
        high = (math.ceil((ends[port] - firsts[port] + base.RATE_JITTER_NS) / turn + reg.RING_WORDS / w) + 1
                + early + late)
        if high >= count:
            raise ValueError("stream of port %d does not overload port %d" % (port, egress))
        context = reg.context_index(port)
        for address, add_low, add_high in ((reg.context_counter(context, reg.FORWARDED), low, high),
                                           (reg.context_counter(context, reg.RING_FULL),
                                            count - high, count - low)):
            known(before, address, phase)
            phase.bound(address, before.get(address, (0, 0))[0] + add_low,
                        before.get(address, (0, 0))[0] + add_high)
        sent_low += low
        sent_high += high
    address = reg.port_counter(egress, reg.TX_FRAMES)
    known(before, address, phase)
    phase.bound(address, before.get(address, (0, 0))[0] + sent_low, before.get(address, (0, 0))[0] + sent_high)

    # Starts in a window of W hold whole turns of len(sources) frames, less
    # one turn at each end, and the first and last start lie within one frame
    # of the window's ends.
    from_ns = base.RATE_SETTLE_NS
    to_ns = math.floor(min(ends.values()))
    window = to_ns - from_ns
    n = len(sources)
    low = (n * (math.floor(window / turn) - 1) - 1) / window
    high = n * (math.ceil(window / turn) + 1) / (window - 2 * max(slots.values()))
    phase.rate(egress, from_ns, to_ns, low * 1e9, high * 1e9)
    return turn


def add_fanin_wire_floor(phase, sources, egress, latency_ns):
    """Wire record of an egress port that several mixed streams overload,
    each of which would overload it alone. The wire idles only when every
    ring is empty, and a ring is empty after its first refusal only for the
    drop_idle of one of its frames, because the egress reads it no faster
    than when it is alone. The idle time is therefore at most the smallest
    sum of drop_idle over the frames of one source in the window, which
    starts when every ring has surely refused a word."""
    from_ns = math.ceil(max([base.RATE_SETTLE_NS] + [first_refusal(phase.frames[port], egress)
                                                    for port in sources]))
    to_ns = math.floor(min(phase.frames[port][-1].end for port in sources))
    charged = []
    longest = 0.0
    for port in sources:
        frames = phase.frames[port]
        if any(len(spec.egress.get(egress, [])) != 1 for spec in frames):
            raise ValueError("stream of port %d does not reach port %d alone" % (port, egress))
        byte = phase.byte_ns(port)
        idles = [drop_idle(frames, index, egress, byte, latency_ns) for index in range(len(frames))]
        longest = max(longest, max(idles))
        charged.append(sum(idle for spec, idle in zip(frames, idles)
                           if spec.end + latency_ns + IDLE_BEHIND * wire_ns(reg.MAX_FRAME) > from_ns
                           and spec.start < to_ns))
    span = to_ns - from_ns - 2 * (wire_ns(reg.MAX_FRAME + 28) + longest)
    floor = 1.0 - min(charged) / span
    phase.wires.append((egress, from_ns, to_ns, math.floor(floor * 1e6) - 1, 1000001))
    return floor


def add_fanin_balances(phase, sources, egress, before):
    """Every frame of the sources is forwarded or counted: each port's good
    frames equal the sum of its context counters, the egress port's frames
    sent grow by exactly the frames seen on it, and they equal the sum of
    the sources' forwarded counts, which no other frame has reached."""
    forwarded = []
    for port in sources:
        context = reg.context_index(port)
        phase.balances.append([reg.port_counter(port, reg.RX_GOOD)]
                              + [reg.context_counter(context, k) for k in range(reg.TOO_SHORT + 1)])
        forwarded.append(reg.context_counter(context, reg.FORWARDED))
    address = reg.port_counter(egress, reg.TX_FRAMES)
    for counter in forwarded + [address]:
        known(before, counter, phase)
    if before.get(address, (0, 0))[0] != sum(before.get(counter, (0, 0))[0] for counter in forwarded):
        raise ValueError("port %d has sent other frames than its sources forwarded" % egress)
    phase.balances.append([address] + forwarded)
    phase.sent.append((address, egress, before.get(address, (0, 0))[0]))


def case_fanin_mixed(name, variant, seed, duration_ns, encap_shape, decap_shape):
    # "sizes" gives every source one frame size of its own, so the egress turn
    # and each source's drops are known; "mixed" draws every frame's size, and
    # the records tie the counters to the wire instead.
    shapes = {"sizes": "one frame size a source", "mixed": "mixed sizes"}
    case, net, rng = rate_case(name, variant, seed,
                               "fan-in at line rate from all four MPLS ports into core port %d with %s and "
                               "from core ports 4 to 6 into MPLS port %d with %s, core port 7 alone into "
                               "MPLS port 2 with mixed sizes" % (FANIN_CORE, shapes[encap_shape], FANIN_MPLS,
                                                                  shapes[decap_shape]))
    phase = case.phase("fanin_%s_%s" % (encap_shape, decap_shape))
    phase.overloaded = {FANIN_CORE, FANIN_MPLS}
    phase.wires, phase.balances, phase.sent = [], [], []
    for sources, egress, shape in ((FANIN_ENCAP, FANIN_CORE, encap_shape), (FANIN_DECAP, FANIN_MPLS, decap_shape)):
        for port in sources:
            if shape == "sizes":
                depth = (lambda i: 1 + i % 4) if port in MPLS_PORTS else (
                    lambda i, n=FANIN_SIZES[port]: 1 + i % (4 if n >= CORE_STACK4_LENGTH else 2))
                stream(net, phase, port, egress, duration_ns, lambda i, n=FANIN_SIZES[port]: n, depth, pop=False)
            else:
                fanin_stream(net, phase, port, egress, duration_ns)
    mixed_stream(net, phase, 7, 2, duration_ns, net.special["unknown"])

    before = base.evaluate_through(case, phase)
    for sources, egress, shape in ((FANIN_ENCAP, FANIN_CORE, encap_shape), (FANIN_DECAP, FANIN_MPLS, decap_shape)):
        for port in sources:
            if any(spec.ctx != {reg.FORWARDED, reg.RING_FULL} for spec in phase.frames[port]):
                raise ValueError("a frame of port %d has other outcomes than forwarded or ring_full" % port)
        if shape == "sizes":
            add_fanin_turns(phase, sources, egress, before)
        else:
            add_fanin_balances(phase, sources, egress, before)
            if egress in CORE_PORTS:
                add_fanin_wire_floor(phase, sources, egress, base.LATENCY_NS)
    add_mixed_rate(phase, 7, 2)
    for spec in phase.frames[7]:
        if spec.ctx not in ({reg.FORWARDED}, {reg.LABEL_INVALID}) or spec.tx_maybe:
            raise ValueError("frame of port 7 may be lost: %s" % sorted(spec.ctx, key=str))
    render_extra(case, phase)
    return case


def rate_cases(variants):
    cases = []
    duration = base.RATE_DURATION_NS
    for tag, variant in variants:
        seed = 1000 + 100 * variant
        cases += [
            ("long_ratemixed_" + tag, lambda n, v=variant, s=seed: case_mixed(n, v, s + 70, duration)),
            ("long_ratepop_" + tag, lambda n, v=variant, s=seed: case_pop(n, v, s + 71, duration)),
            ("long_ratestack4_" + tag, lambda n, v=variant, s=seed: case_stack4(n, v, s + 72, duration)),
            ("long_rategroups_" + tag, lambda n, v=variant, s=seed: case_groups(n, v, s + 73, duration)),
            ("long_fanin_" + tag, lambda n, v=variant, s=seed: case_fanin(n, v, s + 74, duration)),
            ("long_rateover_" + tag, lambda n, v=variant, s=seed: case_overload(n, v, s + 75, duration)),
            ("long_faninmixed_" + tag, lambda n, v=variant, s=seed:
                case_fanin_mixed(n, v, s + 76, duration, "mixed", "mixed")),
            ("long_faninsizes_" + tag, lambda n, v=variant, s=seed:
                case_fanin_mixed(n, v, s + 77, duration, "sizes", "sizes")),
            ("ci_faninmixed_" + tag, lambda n, v=variant, s=seed:
                case_fanin_mixed(n, v, s + 78, FANIN_CI_NS, "sizes", "mixed")),
        ]
    return cases
