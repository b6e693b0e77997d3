Gateway specification
=====================

The gateway joins MPLS domains across an IPv4 core. Each of its four
pipelines serves MPLS port ``p`` and core port ``p+4``. A frame from MPLS port
``p`` has its top label swapped or popped, gets an outer IPv4 header with GRE
(image ``VARIANT=0``) or UDP (``VARIANT=1``) in front of its label stack and
leaves on a core port. A frame from core port ``p+4`` loses its outer headers,
has its top label swapped or popped and leaves on an MPLS port. Register
addresses, table formats and counter numbers are in ``doc/interface.rst``.

Rates and sizes
---------------

A frame of L bytes, FCS included, takes L + 20 byte times on the wire
(preamble and SFD 8, gap 12), and a byte time is 8 ns. Encapsulation adds 28
bytes (IPv4 20, GRE with key 8 or UDP 8), so the same frame takes L + 48 byte
times on the core side. One MPLS port at full rate toward one core port
therefore loses the fraction 28/(L + 48) of its frames by policy.

=========================  ======  =========  ===========  ==================  ===========  ===========
Frame without FCS          L       Wire time  MPLS rate    Encapsulated wire   Core rate    Policy drop
=========================  ======  =========  ===========  ==================  ===========  ===========
60 (minimum)               64      672 ns     1.488 Mpps   896 ns              1.116 Mpps   25.0 %
1,514 (usual maximum)      1,518   12.30 us   81.3 kpps    12.53 us            79.8 kpps    1.8 %
2,000 (largest admitted)   2,004   16.19 us   61.8 kpps    16.42 us            60.9 kpps    1.4 %
=========================  ======  =========  ===========  ==================  ===========  ===========

Decapsulation removes at least 24 bytes, so the MPLS side needs no more wire
time than the core side. A minimum core frame shrinks to 32 bytes and is
padded back to 60, though, so input and output take the same wire time. With
a far transmitter 100 ppm fast and our core clock 100 ppm slow, equal-size
traffic at full rate then overfills a ring by about 300 frames a second
(200 ppm of 1.488 Mpps). Such ring-full drops are policy drops like the ones
above, and they are counted.

The rate an egress port forwards is therefore set by the slower of its two
wires. A stream of equal frames of L bytes at line rate from a transmitter
whose clock is off by p (within 100 ppm either way), leaving as frames of L'
bytes on a port driven by our core clock off by c, is forwarded at

    R = min(125 MHz x (1 + p) / (L + 20), 125 MHz x (1 + c) / (L' + 20))

frames a second, and the rest of the stream counts ``ring_full``. Toward the
core L' is L + 28, so the core wire sets R. Toward the MPLS side L' is L - 28
but at least 64, so the ingress sets R except for minimum frames from a
transmitter faster than our clock. At p = c = 0:

==============  ========================================  ========================================
Frame with FCS  Toward the core (L', R, policy drop)      Toward the MPLS side (L', R, policy drop)
==============  ========================================  ========================================
64              92, 1,116,071 pps, 25.0 %                 64, 1,488,095 pps, none
1,518           1,546, 79,821 pps, 1.8 %                  1,490, 81,274 pps, none
2,004           2,032, 60,916 pps, 1.4 %                  1,976, 61,759 pps, none
==============  ========================================  ========================================

An offset moves R by the same number of ppm. From a transmitter 100 ppm
slow, 64-byte frames reach the MPLS side at 1,487,946 pps. From one 100 ppm
fast, at our exact clock, they still leave at 1,488,095 pps and the extra
149 a second fill the ring until they are counted.

The drops of an overload that starts with an empty ring lag behind this
fraction, because the ring first fills. Take N equal frames at line rate into
a port that only they load, leaving as w-word frames, with T the time between
the ends of the first and last frames and t the egress time of one frame
(L' + 20 byte times). The egress sends back to back from the first commit
until the ring runs empty. When the last frame is committed or rolled back,
the ring holds between 1,024 - 2w and 1,024 words, latency moves the first
and the last commit by less than 2 us, and we allow one frame of rounding at
each end. The forwarded count F then lies in

    (T - 2 us) / t + (1,024 - 2w) / w - 1  <=  F  <=  (T + 2 us) / t + 1,024 / w + 1

and N - F frames are dropped. For the 600 minimum frames of each MPLS port in
``ci_policydrop`` (w = 22, t = 896 ns) that is about 490 to 500 forwarded
and 100 to 110 dropped, where the steady fraction alone would predict 150.

Under overload the ring decides which frames are dropped. An MPLS frame
carries no length, so the ring reserves nothing when a frame starts. The
writer stores each word as it arrives if the ring has room for it, counting
the committed words that the egress has not read yet and the frame's own
words. The first word that finds all 1,024 words taken ends the frame's
writing. The frame is rolled back at its end and counted ``ring_full``, and
the next frame starts in whatever the egress has freed by then. The room
flags are computed from the read pointer of the cycle before, so a word can be
refused with 1,023 words taken.

A drop therefore leaves the ring full, and the core wire can only go idle when
the ring holds less than it takes the next frame to arrive and start. Say word
j of a frame of L1 bytes is refused and the next frame, of L2 bytes, is
committed. The ring still holds at least 1,023 - j words of committed frames.
They are the tail of one frame and at least one whole frame, so they keep the
wire busy for at least 4 (1,023 - j) + 40 byte times. The first frame has at
most L1 + 28 - 4j bytes left after the refused word, FCS included. Gap and
preamble take 20 byte times, the second frame L2 + 4, and the second frame
starts on the wire at most 2 us after its last byte (see Latency). The wire is
therefore idle for at most

    (L1 + L2 - 4,080) x 8 ns + 2 us

after the drop, whatever j was. A committed frame between the two adds 28 byte
times more to the wire than to the ingress, so a later frame finds the wire
busier still. Two frames of 2,000 bytes give the longest idle time, 1.36 us,
and pairs of 3,830 bytes or less give none.

The worst case of the mixed sizes of ``long_ratemixed`` repeats this as often
as it can. After such an idle time the ring holds the second frame alone, and
it must fill again before the next drop. The committed words must again cover
4,088 byte times at the next refusal, starting from at most 2,052 byte times
(one frame of 2,000 bytes) and the 250 byte times of the latency allowance.
Each committed frame adds at most 28, so at least (4,088 - 2,052 - 250) / 28,
that is 64 frames, come in between. The worst pattern is therefore 64 minimum
frames and two frames of 2,000 bytes, over and over. It leaves the wire idle
for 1.36 us in every 75.4 us, so the drop rule guarantees 98.2 % of the core
wire for any sequence of these sizes. The random streams of
``long_rateover`` come nowhere near that pattern, and the bound guarantees
99.990 % or more on each of their core ports. The 2 us is also far from what
long frames need. A frame of more than 1,830 bytes has caught up with its ring
writes long before its end and starts on the wire about 0.37 us after it, as
at 1,518 bytes (see Latency). With that figure the bound is negative for every
pair of frames, so a core port that one source overloads sends back to back
once its ring has been full.

Before the first drop the ring is still filling, and a long frame behind short
ones can leave the wire idle for most of its own length. A measurement of wire
use therefore starts only when the ring has surely refused a word.

A different drop rule would not hold the wire noticeably fuller with this
ring. Ours keeps every committed frame and gives up only the words of the
refused one, so the ring is as full as it can be at each drop, and the idle
time that remains comes from the latency of the next frame and not from the
rule. A rule that admitted a frame only if the largest
frame (507 words) fit at its start would refuse frames while the ring held as
few as 518 committed words. The wire would then also wait out the whole
refused frame, and two frames of 2,000 bytes could leave it idle for about
17 us per drop. The last 1.36 us could only be removed by 43 more words per
ring (1,067) or by an egress that starts a frame before its commit.

A pipeline moves one 32-bit word per core_clk cycle and gives its two
contexts alternate cycles, so each context gets a step every 16 ns (2 Gbps)
for its 1 Gbps port. A minimum frame lasts 672 ns, which is 42 steps. In that
time the encapsulating context pops 15 data words and one status entry from
its receive FIFO, and writes 10 header words and 12 body words to the ring,
back-fills three header words (two for GRE) and commits. That is 26 of its 42
steps. A decapsulated minimum frame needs 3 header words and at most 5 body
words. Each egress port reads one ring word every fourth cycle in a fixed
slot of its own, which matches the byte per cycle that its TX MAC sends.

Each frame costs one SRAM label read and one four-word next-hop read, five
words, whether its label names a single next hop or an equal-cost group.
Eight ports of minimum frames need 11.9 Mpps x 5 = 59.5 M words a second,
40 % of the 150 MHz SRAM clock. The rest carries table writes (a clear
writes at most one word every four SRAM cycles).

======================  =====================  ===============================  ===============================================
Buffer                  Size                   One per                          Sized for
======================  =====================  ===============================  ===============================================
receive FIFO            32 entries of 37 bits  port                             clock crossing and 1 us of line rate
delay FIFO              512 words, 500 used    context                          a 2,000-byte frame behind its lookup (a frame
                                                                                dropped before its lookup writes only the words
                                                                                up to the end of its parse)
ring                    1,024 words (4 KB)     source pipeline and egress port  two stored frames of 2,048 bytes
TX FIFO                 16 words               port                             prefetch during the preamble
lookup queues           16 entries each way    pipeline                         two lookups in flight per pipeline
host command queue      2 entries each way     device                           one table command at a time
======================  =====================  ===============================  ===============================================

The largest stored frame is an encapsulated 2,000-byte frame of 2,028 bytes,
507 words. A 1,024-word ring holds two of them. It needs two because a
committed frame can wait while the egress serves the other three rings of its
port, and the next frame from the same source must fit behind it without a
rollback. Each egress port has four rings (16 KB), one per source pipeline,
and each pipeline has two groups of eight block RAMs, 64 block RAMs in all. A
768-word ring (six block RAMs) would not do. An encapsulated 1,518-byte frame
is 1,542 bytes or 386 words, two of them are 772 words, and two sources that
burst two such frames each into one idle core port would lose one frame in
four at half load.

Frame acceptance
----------------

The receive MAC takes a frame that starts with RX_DV, at least one preamble
byte 0x55 and the SFD 0xD5. Anything else while RX_DV is high is ignored and
counted nowhere. The MAC strips the FCS, writes every frame of any length to
its receive FIFO and ends it with one status entry whose fault bits are
independent:

=====  ==============  ============================================================  ============
Bit    Fault           Set when                                                      Port counter
=====  ==============  ============================================================  ============
1      FCS error       the FCS is wrong                                              1
2      receive error   RX_ER with RX_DV anywhere from the first preamble byte to
                       the last FCS byte                                             2
3      FIFO overflow   the receive FIFO was full when a word arrived, after which
                       the rest of the frame is not written                          5
4      runt            fewer than 60 bytes without FCS                               3
5      oversize        more than 2,000 bytes without FCS                             4
0      good            none of the above                                             0
=====  ==============  ============================================================  ============

The limits are the same on all eight ports, so 2,000 bytes without FCS is the
largest frame accepted on either side. Port counters 0 to 5 count the bits of
each status entry when the context takes it, one count per bit that is set. A
frame with two faults (a runt with a bad FCS, say) adds one to each of its two
counters and nothing to counter 0, and its context counts it once, as
``rx_bad``.

A frame reaches its context with its first data entry. Every frame that
reaches a context produces exactly one context event, after its last byte, so
a context counter is the count of frames and not of decisions. The reason is
``rx_bad`` when the status is not good and otherwise the first failing check
of the context's list below. A frame that passes every check is committed
and counted ``forwarded`` or, when its ring had no room, ``ring_full``. A
frame that lost all of its data to an overflow never reaches a context and is
counted by the port counters alone. A frame that starts while the status entry
of the frame before it still waits for room in the FIFO writes no data and
counts as a FIFO overflow alone. The MAC keeps the number of such frames
still owed a status entry in a count that wraps at 2^32 like the port
counter, so the counter sees every one of them.

The TX MAC sends each committed frame after seven bytes 0x55 and the SFD,
pads it with zero bytes to 60 bytes, appends the FCS and keeps a 12-byte gap.
It has no length limit. The longest frame it sends is an encapsulated
2,000-byte frame of 2,028 bytes (2,032 with FCS). Port counter 6 counts the
frames sent and counter 7 their bytes from the destination address through
the FCS, padding included and preamble not. No frame leaves truncated or with
a wrong FCS.

Encapsulating context
---------------------

Checks, in order:

1. ``not_local``: the destination MAC differs from the port's own address
   (``PORT_MAC`` of the receiving port). Broadcast and multicast frames fail
   here too.
2. ``bad_header``: the ethertype at bytes 12 and 13 is not 0x8847. Tagged
   frames (0x8100 or 0x88A8) and multicast MPLS (0x8848) fail here.
3. ``fwd_disabled``: ``CONTROL.0`` is clear.
4. ``reserved_label``: the top label is 0 to 15.
5. ``ttl_expired``: the top entry's TTL is 0 or 1.
6. ``lookup_aborted``, ``label_invalid``, ``nh_invalid``: the lookup was
   ended by a reset of its crossing, the label entry is not valid, or the
   next-hop entry does not have the type that its read accepts (1 for a
   unicast next hop, 2 for a group member).
7. ``wrong_side``: the next hop's egress port is not a core port (4 to 7).
8. ``pop_empty``: the operation is pop and the top entry has S set.

The outgoing frame is the received frame with its 14-byte Ethernet header
replaced by 42 bytes and its top entry changed:

=======  =====  ==============================================================
Offset   Bytes  Field
=======  =====  ==============================================================
0        6      next-hop destination MAC
6        6      ``PORT_MAC`` of the egress port
12       2      0x0800
14       1      0x45
15       1      TOS, the received top entry's TC in bits 7:5, other bits 0
16       2      total length, 28 plus the label stack and payload that follow
18       2      identification, 0
20       2      flags and fragment offset, 0x4000 (DF)
22       1      ``TUNNEL_TTL``
23       1      protocol, 47 (GRE) or 17 (UDP)
24       2      header checksum (one's complement sum of the 20 bytes)
26       4      ``TUNNEL_SRC``
30       4      next-hop outer destination address
34       8      GRE: 0x2000, 0x8847, key = hash bits 31:0
34       8      UDP: source port 0xC000 OR hash bits 13:0, destination 6635, length 8 plus the bytes that follow, checksum 0
42       \-     label stack after the operation, then the payload unchanged
=======  =====  ==============================================================

The builder writes offsets 16, 24 and (UDP) 38 as zero and back-fills them
from the frame's end before the commit, so they are right in every frame that
leaves.

Decapsulating context
---------------------

Checks, in order:

1. ``not_local``: destination MAC differs from the port's own address.
2. ``bad_header``: the ethertype is not 0x0800.
3. ``too_short``: the frame ends before the end of its outer headers plus one
   label entry. The header lengths used here are IHL x 4 (20 when IHL is
   below 5) and, for GRE, 8 bytes when the key bit 0x2000 is set and 4
   otherwise, whatever the other flag bits say.
4. ``bad_header``: any of the following. The IP version is not 4, the IHL is
   below 5, or the header checksum over IHL x 4 bytes is wrong. The MF flag is
   set or the fragment offset is not zero. The protocol is not the image's
   (47 or 17). The destination address differs from ``LOCAL_IP``. For GRE the
   first 16 bits are neither 0x0000 nor 0x2000 (a key is allowed, checksum,
   routing, sequence, recursion and version are not) or the protocol is not
   0x8847. For UDP the destination port is not 6635. The total length is below
   IHL x 4 plus the tunnel header (4 or 8 bytes for GRE, 8 for UDP) plus one
   label entry.
5. ``fwd_disabled``, ``reserved_label``, ``ttl_expired``, ``lookup_aborted``,
   ``label_invalid``, ``nh_invalid`` as for the encapsulating context, on the
   first inner label entry.
6. ``wrong_side``: the next hop's egress port is not an MPLS port (0 to 3).
7. ``pop_empty``: the operation is pop, the top entry has S set, and either
   no payload byte follows the top entry within both the outer total length
   and the bytes received, or the first payload nibble is neither 4 nor 6.
8. ``short_frame``: 14 plus the outer total length exceeds the bytes received.

Options are skipped, not checked and not copied. The reserved flag bit and DF
are ignored, and so are the outer TTL, TOS, identification, UDP source port,
length and checksum and the GRE key. GRE without a key is accepted. Inner
entries that lie beyond the outer total length are not parsed.

The outgoing frame is the next hop's destination MAC, the egress port's
``PORT_MAC``, an ethertype and the inner label stack after the operation,
followed by the payload up to the end given by the outer total length. Bytes
beyond that end (Ethernet padding) are dropped. The ethertype is 0x8847, or
after a pop that empties the stack 0x0800 for an IPv4 payload and 0x86DD for
IPv6.

Label operations
----------------

A swap rewrites the top entry as the outgoing label, the received TC, the
received S bit and the received TTL minus one. A pop removes the top entry and
leaves the next entry unchanged, including its TTL (the pipe model of RFC 3443,
"Time To Live (TTL) Processing in Multi-Protocol Label Switching (MPLS)
Networks", section 3). After a pop that empties the stack the IP packet is
passed on untouched, its TTL and checksum included. Entries below the top are
never looked at except for the hash.

=================================  ===============================  ==========================================
Case                               Toward the core                  Toward the MPLS side
=================================  ===============================  ==========================================
top label 0 to 15                  ``reserved_label``               ``reserved_label``
top TTL 0 or 1                     ``ttl_expired``                  ``ttl_expired``
label entry not valid (unknown)    ``label_invalid``                ``label_invalid``
next-hop type not accepted         ``nh_invalid``                   ``nh_invalid``
next hop on the arrival side       ``wrong_side``                   ``wrong_side``
pop, S clear                       forwarded, protocol MPLS         forwarded, ethertype 0x8847
pop, S set                         ``pop_empty``                    0x0800 for nibble 4, 0x86DD for nibble 6,
                                                                    otherwise ``pop_empty``
reserved label below the top       forwarded unchanged              forwarded unchanged
more than four entries             forwarded, first four hashed     forwarded
=================================  ===============================  ==========================================

A pop that brings a reserved label to the top forwards the frame with it
there. The pop toward the core is refused because the far end reads the
tunnel payload as MPLS and would take an IP header for a label.

Entropy hash
------------

The hash is CRC-32 with the IEEE 802.3 polynomial 0x04C11DB7, most
significant bit first, initial value 0xFFFFFFFF, no reflection and no final
inversion, over 80 bits: the 20-bit labels of the first four received entries,
top entry first, each label most significant bit first. An entry that is not
present (the stack ended with S set before it) contributes 20 zero bits.
TC, S and TTL are not hashed, so a flow keeps its hash as its TTL changes.
The GRE image puts all 32 bits in the key and the UDP image bits 13:0 in the
source port.

Equal-cost groups
-----------------

A label entry can name a group of one to eight next hops instead of a single
one. The lookup then picks one member with a byte of the frame's entropy
hash, so the flows of one label spread over the members and every flow stays
on its member. Groups are decoded only while ``CONTROL.1`` is set. With it
clear, the 14-bit next-hop index of a label entry names one of 16,384
unicast next hops exactly as in release 1.0. With it set, an index with bit
13 clear names one of 8,192 unicast next hops (entries 0 to 8,191), and an
index with bit 13 set names one of 1,024 groups and its member count. The
group number g is index bits 12:3 and the count c is bits 2:0 plus one.
Group g owns next-hop entries 8,192 + 8g to 8,192 + 8g + 7 (the last slot of
group 1,023 is entry 16,383), and its members are the first c of them. The
bit layout of both entries is in ``doc/interface.rst``.

The lookup reads member

    m = (h x c) >> 8

which is next-hop entry 8,192 + 8g + m, as one four-word burst. Here h is one
byte of the hash of the stack that the context parses, which is the received
stack toward the core and the inner stack toward the MPLS side. The byte
depends on the direction and on its swap bit:

==========================================  =============  ===============  ===============
Context                                     Swap bit       h, bit clear     h, bit set
==========================================  =============  ===============  ===============
encapsulating (MPLS port to core port, 0)   ``CONTROL.2``  hash bits 31:24  hash bits 23:16
decapsulating (core port to MPLS port, 1)   ``CONTROL.3``  hash bits 23:16  hash bits 31:24
==========================================  =============  ===============  ===============

Each member gets 256/c of the byte values, rounded up or down (86, 85 and 85
for three members, and 43, 43, 42, 43, 43 and 42 for six). A flow keeps its
member as long as its group, its count and the swap bit of its direction stay
the same. The member then passes the same checks as a unicast next hop, so a
member on the arrival side counts ``wrong_side``.

As an example, take a frame from an MPLS port whose label entry holds index
9,005 (0x232D) while ``CONTROL.1`` is set and ``CONTROL.2`` is clear. Bit 13
is set, so the index names group 101 (bits 12:3) with six members (bits 2:0
are 5), in entries 9,000 to 9,005. If its stack hashes to 0xB74C912E, the
encapsulating context takes h = 0xB7 = 183 and m = (183 x 6) >> 8 = 1,098 >> 8
= 4. The lookup reads entry 9,004, at SRAM word 0x108CB0. A frame with the
same stack arriving on a core port takes h = 0x4C = 76 and member
456 >> 8 = 1, entry 9,001. With ``CONTROL.1`` clear, the same label entry
names the unicast entry 9,005.

The two directions take different bytes because of gateways in series. The
CRC is linear, so a label swap changes the hash of every flow by the same
constant. If the gateway at the far end of a tunnel selected on the byte that
chose the tunnel, it would see the selecting bits equal in every flow it
receives from that tunnel and send all of them to one of its own members.
Neither byte overlaps the bits 13:0 that the UDP image sends as its source
port. The swap bits set gateways apart in longer chains.

A read through a group accepts only entry type 2 (group member), and a
unicast read, with groups enabled or not, accepts only type 1. Any other type
ends the lookup as ``nh_invalid``. A table written for release 1.0 has no
type 2 entries, so with ``CONTROL.1`` set every frame whose label index has
bit 13 set is dropped and counted as ``nh_invalid`` and is never sent to
another next hop. In the same way, a label that names a group while
``CONTROL.1`` is clear reads a member slot as a unicast entry and drops its
frames.

The lookup samples ``CONTROL.1`` to ``CONTROL.3`` once, from its pipeline's
registered copy, in the cycle in which its hash is ready, four core cycles
after its request. Every frame
is therefore decoded wholly under the old or wholly under the new setting. A
frame whose lookup is in flight when ``CONTROL`` is written can take either,
and the order in which frames in flight change over is free. A change of
``CONTROL.2`` or ``CONTROL.3`` under traffic moves flows between members, so
the frames of a flow around the change can leave through two members.

The hash takes four core cycles and is always ready before the label entry
returns. The lookup takes the hash byte and the count from the returning
label entry, adds in a member step of one core cycle, and takes the member
from the sum in the next-address cycle. Every lookup passes the member step,
unicast or not, so each takes one core cycle (8 ns) more than in release 1.0.
The latency figures below include it, and the SRAM load stays at five words a
frame. The step was added because the add and the window in one cycle missed
the unit's out-of-context target of 166 MHz (``runs/2026-12-21_ecmp_lookup.md``).

Drops and counters
------------------

=====  ===================  ===========  ===========  ===================================
k      Reason               From MPLS    From core    Decided
=====  ===================  ===========  ===========  ===================================
0      forwarded            yes          yes          commit
1      bad_header           yes          yes          before the first ring word
2      reserved_label       yes          yes          before the first ring word
3      label_invalid        yes          yes          before the first ring word
4      ttl_expired          yes          yes          before the first ring word
5      nh_invalid           yes          yes          before the first ring word
6      wrong_side           yes          yes          before the first ring word
7      pop_empty            yes          yes          before the first ring word
8      ring_full            yes          yes          commit, rolled back
9      lookup_aborted       yes          yes          before the first ring word
10     fwd_disabled         yes          yes          before the first ring word
11     short_frame          no           yes          frame end, rolled back
12     rx_bad               yes          yes          frame end, rolled back if written
13     not_local            yes          yes          before the first ring word
14     too_short            no           yes          before the first ring word
15     mtu_exceeded         yes          no           commit, rolled back
=====  ===================  ===========  ===========  ===================================

Context counter ``k`` of context ``c`` (2 x pipeline + 1 for the core port)
counts reason ``k``. The event of a frame comes at most 2 us after its last
byte. A rolled-back frame returns all its ring words.

Every counter is 32 bits and wraps modulo 2^32. A read returns all 32 bits as
they stood in one core_clk cycle, and an increment in the same cycle as the
read shows in this read or the next one. Only RESET_N and a PLL lock loss
clear the counters, and every soft reset keeps them.

Receive faults are counted by the port and frame outcomes by the context, as
described under frame acceptance. These frames are counted nowhere:

* A frame that never enters a receive FIFO, because its preamble was
  malformed or the receive side was in reset, held for a missing clock or not
  yet rejoined, and whose SFD went by before the receive side left reset.
  The frame already under way when the port rejoins is never taken, because
  its tail cannot be told from a new frame, but when its preamble and SFD
  come after the release it counts as a FIFO overflow.
* A frame waiting whole in a receive FIFO when a core reset, a port reset or a
  clock loss flushes it. The frame that the context has open counts
  ``rx_bad``, except at a core reset, which clears the context too.
* A frame inside a pipeline at a core reset.

Frames committed but not yet sent at a core soft reset have been counted
``forwarded`` and are lost, so port counters 6 and 7 do not count them.

Punt, inject and core MTU
-------------------------

A carrier network needs the control processor to see some frames that the
gateway drops. The core neighbour resolves ``LOCAL_IP`` by ARP and the MPLS
neighbours resolve each port's address, traceroute needs the TTL-expired
frames, and MPLS OAM and BFD need frames to and from the control processor.
Each context therefore copies frames of four classes into a punt ring that
the host reads over SPI, and the host can send frames of its own through two
inject slots. The classes and registers are in ``doc/interface.rst`` (Punt
and inject). Every class enable is clear after reset, so a configuration
written for release 1.3 behaves exactly as before.

Punting
~~~~~~~

Every class is decided before a lookup. An ARP frame, a local frame, a
frame with an expired TTL and a frame with a reserved top label are all
dropped in the parser slot, and the parser copies the frame's words into its
punt ring as they pass, from the first word. The copy goes into both parts
of the ring at once, because the class is known only once the header is
parsed, and each part takes at most its cap and never more than its free
space. When the parser drops the frame, the copy in the part of its class is
kept if the frame ended good, its class is enabled, and its bucket and part
admit it. Every other copy is rolled back before the next frame starts.
Forwarding never waits on the punt path, and the builder, the lookup queue,
the credits and the latency bound do not change, because a punted frame is
a frame that the parser drops as it did before.

Take a minimum ARP request on MPLS port 2 with arp enabled and full buckets.
It is 60 bytes, so it needs 16 words (one descriptor and 15 copy words) in
the control part of context 4, and its bucket drops from 256 to 240 tokens.
The frame still counts ``not_local`` and now also ``punted``. Under a flood
of 2,000-byte TTL-expired tunnel frames on a core port, each copy is cut at
256 bytes (65 words with its descriptor), so the exception part holds three
of them at most and the default bucket admits about 8 words a millisecond
after its burst. The flood is counted ``punted`` or ``punt_refused`` frame by
frame, and the control part stays free for ARP and BFD.

The rings are served round-robin over their sixteen parts, one whole frame at
a time, by a server in the core that presents one frame to the register
bus. With the SPI at 9 MHz one word takes 3.6 us, so a 60-byte frame takes
about 74 us to read with its status and pop, and a full 1,000-byte copy
about 910 us. The default buckets (8 words a millisecond each, 28 buckets in
use) admit about 214,000 words a second in all, below the SPI's 280,000.

Injecting
~~~~~~~~~

Each egress port takes an inject slot queued on it as a fifth source of its
round-robin, between whole frames, so an injected frame waits behind at most
one frame of each of the four rings. Its TX MAC pads it to 60 bytes and adds
preamble and FCS, and it counts in the port's transmit counters. An injected
frame takes wire time like any other, so under full forwarded load the port's
rings drop more frames by policy, counted ``ring_full``.

Core MTU
~~~~~~~~

``CORE_MTU`` limits the outer IPv4 total length of every encapsulated frame.
The length is known only at the frame's end, when its words are already in
the egress ring, so the frame is rolled back at the commit like a
``ring_full`` frame and counted ``mtu_exceeded``. A frame of exactly
``CORE_MTU`` is sent. With ``CORE_MTU`` at 1,500, for example, a 1,486-byte
MPLS frame whose top label is swapped becomes a 1,500-byte outer IPv4 packet
and is sent, and a 1,490-byte one is dropped. The frame is not punted, because its words have already gone to
the ring, and the control processor reads the counter and lowers the MTU of
its MPLS neighbours.

Latency
-------

Latency runs from the last FCS byte on RXD to the first preamble byte on TXD
with the egress port idle. It is worst for the smallest frame with four or
more labels, because its lookup starts latest relative to its end and its
ring writes cannot start before the lookup result. For longer frames the ring
writes catch up with the receive side at two words per four cycles, and at
1,518 bytes the latency is about 0.37 us. The figures below are counted from
the pipeline stages of the RTL and bounded for any run of lookups under the
worst SRAM contention. The testbench measures every frame, and a ``latency``
record fails a phase on any frame over 2 us that found its egress port idle.

===================================================  =============  ===============================================
Contribution (64-byte MPLS frame, UDP, four labels)  Time           Count
===================================================  =============  ===============================================
stack parsed, lookup requested                       -0.09 us       fourth entry out of the FCS delay line 28 byte
                                                                    times before the end, then 5 rx_clk and 10
                                                                    core_clk cycles of MAC, crossing and parser
label stage without contention                       0.16 us        20 core cycles: offer 1, label read 15,
                                                                    capture, member and next-address steps 3,
                                                                    hand-over 1
next-hop stage without contention                    0.18 us        23 core cycles: offer 1, next-hop read 16,
                                                                    last word, capture and done 6
SRAM arbiter, both reads at their worst wait         0.64 us        53 SRAM cycles for the label read and 38 for
                                                                    the next-hop read beyond the one of an idle
                                                                    arbiter, and the shared request port
result to the output side                            0.02 us        move to the output slot and load, 2 cycles
ring writes and commit                               0.45 us        10 header words, 12 body words, end,
                                                                    3 back-fills, commit: 28 steps
commit to first preamble byte                        0.14 us        egress slot, ring read, two words in the TX
                                                                    FIFO, sequencer and ODDR: 18 cycles
**total**                                            **1.50 us**    against 2 us, and the 1.9 us design target
===================================================  =============  ===============================================

Without contention the same frame takes about 0.85 us. The worst frame toward
the MPLS side is a minimum core frame whose four-entry stack ends in its last
word, so its lookup starts 0.12 us after its end, and its ring writes take
0.16 us, so it stays 0.08 us under the frame above (1.42 us).

Two lookups in flight
~~~~~~~~~~~~~~~~~~~~~

Each context runs its lookups through two stages of the lookup unit. The label
stage takes the request, reads the label entry and forms the next-hop address
(with the member of a group). The next-hop stage reads the next-hop entry and
ends the lookup. A lookup moves from the label stage to the next-hop stage as
soon as the next-hop stage is free, and the label stage then takes the
context's next request, so a context has at most two lookups in flight, one
in each stage. Label responses go to the label stage and next-hop responses to
the next-hop stage of their context, so the crossing entries need no new
field. Lookups end in order.

A context holds its frames in order: one in the parser slot, up to two in its
lookup queue, one in the output slot and one in the output side
(``doc/interface.rst``). A lookup ends only when its frame can move to the
output slot at once, so the result registers of the next-hop stage serve as
the frame's result until the move. The output side needs 28 steps for this
frame, well inside the 42 steps of a frame time. A frame that needs no lookup
(not for us, a bad header, a reserved label or expired TTL, forwarding off, or
a receive fault seen before its handoff) never enters the lookup queue. It
stays in the parser slot until its end is in. From the step after its parse
ends it writes no more words to the delay FIFO, so a dropped frame of any
length takes no more of the FIFO than its parsed words. At its end the
parser takes back the words it wrote and reports its drop, with the same
reason and counters as the output side would have. The next frame cannot start on the
wire before that end, so holding it costs nothing, and a stream of such frames
can never hold back a looked-up frame behind a full queue.

The lookup unit offers the label read in the cycle that takes the request and
the next-hop read in the cycle that the lookup enters the next-hop stage, from
a register that the next-address step fills, and it takes every response word
in the cycle it shows. The shared request port
goes to a next-hop read before a label read, and between the two contexts in
turn.

Each context may start a lookup only with a credit. A credit comes every 41
steps (656 ns), which is faster than minimum frames from a transmitter 100
ppm fast seen by our clock 100 ppm slow (41.99 steps), and the context holds
at most one. The credit bounds the SRAM load of a port that carries runts. A
runt with the gateway's MAC and a valid label is parsed before its short end
arrives, so it is looked up unless its end has come in before its handoff,
and without credits such a port could start about 1.5 lookups a frame time.
The bound below needs no credits, so they only cost time where shown.

The arbiter takes the host last. A host burst is granted only when no lookup
queue holds an eligible read, even in the two cycles that a queue is masked
after its grant, or after the host has waited 511 SRAM cycles. The bound
below counts one host burst in every read's wait, so it holds whether or not
the 511-cycle limit fires, and it needs no credits.

The order of the two stages shows at the arbiter. The label stage hands a
lookup over and offers its next-hop read in the same cycle, and the context
takes its next request no earlier than that cycle, so its next label read is
offered at least two cycles later and loses the request port to the
next-hop read while that waits. A context's reads therefore reach its
pipeline's request queue in the order label, next hop, label, next hop, with
one rule at every write (A7 below):

* a next-hop read is written only while the context's label answer is held
  in its label stage, because only the hand-over writes it (``move`` in
  ``gw_lookup``),
* a label read is written only while no answer is held, because the stage
  takes a request only when it is idle or handing over, and the pending
  next-hop read goes first at the port.

So a context's own label read is never queued ahead of its own next-hop
read, and between two next-hop reads of one context its queue grants that
context's label read. Release 1.3 also named two timing facts: that a
context's second label read comes at least 368 ns after its first, and that
no other pipeline wins a next-hop read in more than two rounds of one wait.
Neither holds in general, and the bound below uses neither. A frame parsed
from a backlog in the receive FIFO is requested as soon as the label stage
and a credit allow, so two label reads of a context can come closer than
368 ns (the lag testbench has seen 360 ns). The rounds follow from the stage
order instead, and an other pipeline can win a next-hop read in three of
the four rounds of a label read's wait (below).

Bound for any run of lookups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read's wait runs from the cycle in which it would be eligible in an empty
queue (five SRAM cycles after its request write) to its grant, so an idle
arbiter gives a wait of one cycle. A label read waits longest when its
pipeline's queue holds three reads ahead of it: its own context's next-hop
read and the sibling context's label and next-hop reads. A next-hop read can
have only the sibling's two ahead, because its own label read was answered
before it was written and its next one is queued behind it. From the first
read ahead on, the queue always holds an eligible read, so it is a candidate
in every cycle except the two after each of its own grants, the host can
only go first once its limit has fired, and least-recently-granted order
lets each other queue win at most once between two grants of ours. The
other queues therefore win in as many rounds as our queue has grants, four
for a label read and three for a next-hop read.

An other queue's context needs a label grant between two of its next-hop
grants, and a queue has two contexts, so r grants of one queue hold at most
min(r, 2) + (r - min(r, 2)) / 2 next-hop reads (rounded down). In four
rounds that is three next-hop reads of 4 cycles and one label read of 1
cycle, 13 cycles. In three rounds it is two and one, 9 cycles. Counted from
one grant to the next, the wait is at most

* one host write, which takes 7 cycles (lead cycle, four words and the
  turnaround) but is granted only while no lookup read is eligible, so at
  the latest as the first read ahead becomes eligible. The reads ahead were
  written at least one cycle apart and before ours, so 4 cycles of the
  write fall inside a label read's wait and 5 inside a next-hop read's,
* 3 cycles for a label read ahead of ours in our queue, its word and the
  two masked picks after it, or 4 cycles for a next-hop read ahead,
* 13 or 9 cycles for each other pipeline.

A label read waits at most 4 + (4 + 3 + 4) + 3 x 13 = 54 cycles, 53 (353 ns)
more than on an idle arbiter. A next-hop read waits at most 5 + (3 + 4) +
3 x 9 = 39 cycles, 38 (253 ns) more than idle. The read-wait proof below
shows both figures on the RTL, a simulation of the proof's harness reaches
both, and ``scripts/lag_bound.py`` takes them from the same terms. This
holds whatever the other contexts carry and however far behind they are,
because the order, not their load, sets it. Without the stage order, in
release 1.3's environment, the figures are 63 and 62 cycles, with a
next-hop read of every other queue in every round.

The worst times of the two stages follow. A label stage takes at most 20 core
cycles, 3 cycles of the shared request port (both next-hop reads and the other
context's label read ahead) and 53 SRAM cycles, 160 + 24 + 353 = 537 ns. A
next-hop stage takes at most 23 core cycles, 1 cycle of the port and 38 SRAM
cycles, 184 + 8 + 253 = 445 ns. One lookup therefore takes at most 983 ns
from its request to its done.

Each stage, the credit period and the output side are shorter than a frame
time (671.9 ns with both clocks off by 100 ppm). Let frame n end at e(n), be
requested at t(n) and done at D(n). Frames end at least a frame time apart,
and the request of a looked-up frame comes at least 0.09 us before its end
when nothing holds it back. Otherwise it waits for the label stage, which the
previous lookup leaves at most 537 + 8 ns after its own request or one cycle
after the done before it, or for a credit, which comes at most 656 ns after
the previous request. Its done comes at most 983 ns after its request, or
445 + 8 ns after the previous done. By induction over n, with
D(n) - e(n) <= 893 ns and t(n) - e(n) <= -90 ns for every earlier frame:

* the previous request plus 545 ns, or plus 656 ns for a credit, is at most
  -90 + 656 - 671.9 < -90 ns from e(n),
* the done two frames back plus 16 ns is at most 893 + 16 - 2 x 671.9 < -90
  ns from e(n),
* so t(n) - e(n) <= -90 ns, and D(n) - e(n) is at most -90 + 983 = 893 ns
  or 893 + 453 - 671.9 < 893 ns.

The lag from the end of a frame to its done is therefore at most 893 ns for
any run of lookups, and the worst latency is 893 + 608 = 1,501 ns. Toward
the MPLS side the request comes up to 0.12 us after the end, so the lag is up
to 1,103 ns, but the shorter ring writes keep the latency at 1,423 ns. The
smallest margin in the induction is the credit period, 15.8 ns under a frame
time. A frame that waits for the output side is never later relative to its
end than the frame before it less 14 steps, so that wait adds nothing.
``scripts/lag_bound.py`` computes these figures from the terms above and
writes the limits of the pipeline-level testbench.

The bound rests on these assumptions, each from the RTL or the interface:
every frame on the context's own port is at least 64 bytes long (runts on the
same port are taken below); the clocks stay within 100 ppm; a host
``TBL_CMD`` needs its own SPI transaction, so at most one host command is in
progress; the arbiter grants whole bursts in least-recently-granted order
among the lookup queues and the host last; the lookup unit takes every
response word in the cycle it shows.

The read-wait proof
~~~~~~~~~~~~~~~~~~~

``make formal`` proves the two wait figures with SymbiYosys on the RTL of
the arbiter (``gw_sram_arb``), the controller (``gw_sram_ctrl``, soft reset
held low) and the four lookup request and response FIFOs and the host
command and reply FIFOs (``gw_async_fifo``) at their real widths and depths,
all on one clock (``formal/read_wait.sv``). Both sides of each FIFO run on the
SRAM clock there, so the request queues take at most one entry a cycle, as
the crossing delivers them. The environment is wider than the pipelines in
everything but the stage order:

* at most one read in flight for each pipeline, context and stage, from its
  request write to the pop of its last response word, one word for a label
  read and four for a next-hop read,
* a context's next-hop read written only while its label answer is held,
  from the pop of the label word to that write or to a lookup that ends
  without one (an input of the harness), and its label read only while no
  answer is held,
* every response word popped within 3 cycles of showing (the lookup unit
  pops it in the cycle it shows),
* at most one host command from its write to its reply, written only when
  the command FIFO has room, with any operation, address and clear count,
* no credits and any timing of requests, pops and host commands.

The lookup watch (``tb/tb_lookup_watch.sv``) asserts each of these where the
RTL produces it, in the lag testbench and in every top-level case. The proof
runs k-induction of depth one in five steps, each assuming only what the
steps before it proved: invariants of the FIFO pointers, the controller, the
least-recently-granted order and the host command (with the properties that
every cycle with a candidate has a winner and that the host is granted
within 4 cycles of its 511-cycle limit), then the request queue contents,
then the response words in flight, then the stage order (a held answer
leaves its label slot free and no next-hop read of its context queued, and
a context's label read is queued behind its own next-hop read), and last a
rank of the tracked read. The rank adds up the terms of the list above from
the state (the burst on the bus, the reads still ahead in the read's own
queue, the cycles each other queue can still win before ours, the host
burst while its limit can still fire before the read's deadline, and the
masked picks after a label grant of our queue). An other queue's cycles
come from its grants left and its free contexts, those whose next next-hop
grant needs no label grant first (a next-hop read queued, a label answer
held, or a label read granted and not yet answered). Once the first read in
front of ours is eligible, the read's age plus its rank never grows, and
before that a burst can only start while none of the queue's reads is
eligible, which their write order limits. The proof bounds age plus rank, so
the read is granted within the figure, and the same proof with either figure
one lower fails its induction step.

A directed simulation of the same harness (``formal/witness/``), with every
assumption, invariant and the rank checked in each cycle, reaches both
figures: a label read waits 54 cycles and a next-hop read 39, each behind a
host write granted just before the wait. In the label read's wait each
other queue wins a next-hop read, a label read and two more next-hop reads,
and in the next-hop read's wait two next-hop reads and a label read. Their
grant orders are in ``formal/traces/``. So the figures are the worst waits
of the harness's environment, not only bounds on them.

The same proof without the stage order, release 1.3's environment, still
runs as a cross-check (tasks ``rank``, ``reach`` and the witness with
``--wide``): 63 and 62 cycles, each one lower rejected, both reached. A
cover from reset with every invariant and the rank asserted reaches a wait
of 16 cycles for each kind within 40 cycles there (task ``reach``). With the
stage order such a cover needs a label round trip before each next-hop read
and did not finish within 40 steps in 16 minutes, so it is not run.

The response queues are shown never to hold back a grant. While the
pipelines keep within their reads in flight, a visible queue head always
fits in the free count that the arbiter registered, with three words to
spare (task ``space``, four rejected). In the harness the free count trails
the pops by the same three SRAM cycles of synchronizer and register as on
the chip, but the core pops on its own clock there, so up to one more word
can be popped and not yet seen, which the spare words cover. The watch also
asserts the rule on the two-clock RTL in every run (A8 below). The request
side needs no such argument, because the arbiter's wait counts from the
cycle a read is visible to it.

The proof leaves out the SRAM soft reset, the register soft reset, the core
soft reset and a fall of a crossing, because the harness starts only from
the joint reset. Each of them flushes the affected crossing FIFOs on both
sides, so no read written before it is granted after it, and the lookups
then in flight end ``lookup_aborted`` without a next-hop read. The watch
keeps asserting the stage order and the response space through them, and
the abort tests cover the SRAM soft reset. The proof also leaves out the
core clock side of the pipelines. Whether frames through the four pipelines
can line up the witness's reads is a question for the lag testbench (below).
``runs/2026-12-22_read_wait_proof.md`` and
``runs/2026-12-22_read_wait_pipelines.md`` record the runs.

The buffers hold what the bound lets accumulate. While the lookup queue is
full the parser slot holds one parsed frame and the next frame waits in the
receive FIFO. Each lookup ends within 0.98 us of its request, so that frame's
words wait at most 0.6 us (19 of the receive FIFO's 32 entries). The delay
FIFO holds the words of at most five frames, about 80 of its 500 words at
minimum frames, and a frame of 2,000 bytes is requested long before its end.
Each pipeline has at most four reads in flight, four of the 16 request
entries and ten of the 16 response words.

A stream of runts on the context's own port can hold back a good frame by
the credit that a runt took. The runt is handed over at most 0.12 us after
its end, or its bad end would have been seen, the next credit comes at most
656 ns later, and the good frame ends at least a frame time after the runt,
so its request can come 0.10 us after its end instead of 0.09 us before. Such
a frame can leave up to 1.70 us after its end (1,695 ns), within the 2 us
limit and the 1.9 us design target. The credits behind it keep their grid,
so each later frame of a busy port comes only 15.8 ns closer to its usual
time (the gap between a frame time and a credit period), and about a dozen
frames can leave later than the 1.50 us of other frames, each earlier than
the one before.

Testing the bound
~~~~~~~~~~~~~~~~~

``make unit-lag`` runs four ``gw_pipeline`` instances against the SRAM
subsystem and the SRAM model, with one context carrying minimum frames at
line rate and the seven others carrying runts, mixed stacks and mixed outer
headers timed so that their reads land just ahead of its reads, a running
clear and four-word table writes. It fails when the worst lag, the worst
single lookup, the worst read wait or the latency they imply passes the
figures above, and in its long runs (``make unit-lag-long``) when no read
waits the proven worst wait of its kind. The short runs in CI report how
close the worst read comes without failing on it. Three directed patterns
put frames that need no lookup between the target's frames, runts on the
target's port, and the target's requests on the credit grid. A fourth,
``worst``, aims at the witness of the read-wait proof: a looked-up runt and
a one-entry frame in pairs, so that two lookups of the target context queue
together, and every other context aiming its next-hop reads at the target's
label reads. Its long runs also fail unless a target read waits the proven
figure. No run has come closer than 29 cycles for a next-hop read (74% of
39) and 20 for a label read (37% of 54), so the long runs of both patterns
fail that check (``runs/2026-12-22_read_wait_pipelines.md``). The witness
needs three reads ahead of a label read in its own queue and every other
pipeline winning in each of four rounds, each with a next-hop read ready
within one round of its label grant, and the frames of the lag testbench
have not lined that up. The
top-level
cases ``ci_contention``, ``long_contention`` and ``ci_runts`` measure the
latency of every idle-egress frame.

The limits come from ``tb/unit/lag_limits.vh``, which
``scripts/lag_bound.py --limits`` writes, and the testbench fails when the
committed file differs from what the script writes now. All figures of the
log are in ns of simulated time, except the stage times, which are in core
cycles.

=================  ==========================================================  ==========================
Figure             Measured from and to                                        Limit
=================  ==========================================================  ==========================
Frame end e        status entry written into the receive FIFO, less            none
                   ``FRONT_NS`` (the last FCS byte on the wire)
Lag                ``lk_done`` of the frame's lookup, less e                   ``LAG_MAX_ENC_NS`` or
                                                                               ``LAG_MAX_DEC_NS``
Lookup time        ``lk_req`` to the last next-hop word of that lookup shown   ``LOOKUP_MAX_NS``
                   at the pipeline
Read wait          request write to grant, for every lookup read               ``READ_WAIT_MAX_NS``
Implied latency    commit less the status write, plus ``FRONT_NS`` and         ``LATENCY_MAX_NS`` or
                   ``BACK_NS``                                                 ``LATENCY_RUNT_MAX_NS``
Label stage        take of the lookup to the hand-over of its next-hop read    ``LABEL_STAGE_CYCLES``
                                                                               (own cycles)
Next-hop stage     hand-over to ``done``                                       ``HOP_STAGE_CYCLES``
                                                                               (own cycles)
=================  ==========================================================  ==========================

The lag is taken for the good frames of the target port, except a good
frame directly behind a looked-up runt on its port, whose implied latency
is held to ``LATENCY_RUNT_MAX_NS`` instead. A context has up to two lookups
in flight, so requests, last words and dones are matched in order per
context. The main pattern is too weak, and fails, unless some target read
waits ``READ_WAIT_MIN_NS`` or more.

For every read the log also splits the wait into the crossing (from the
write to the cycle the read is eligible), the grants of other pipelines
and of the host while it is eligible, a burst in progress at that time, the
grants of its own queue, and the number of reads ahead of it in its own
queue.

Stage times
^^^^^^^^^^^

The latency bound adds the worst read waits to the counted stage times of
20 core cycles for the label stage and 23 for the next-hop stage, so both
sides are checked in every run of ``make unit-lag`` and ``make
unit-lag-long`` and in every top-level case. A checker
(``tb/tb_lookup_watch.sv``, one instance for each pipeline) follows each
lookup from its take through its two reads to its ``done`` and works out
the stage's own cycles, which are its cycles less the time it spent
waiting on others:

* the port wait, from the take (or hand-over) to the request write,
* the wait for the next stage (label stage) or for the context's accept
  (next-hop stage, two cycles for each refused chance),
* the wait of its last word behind other reads' words in the response queue,
* the core cycles by which the read's arbiter wait over an idle arbiter
  made that word show later.

For the last item the checker models the response crossing. A word written
at an SRAM edge shows at the pipeline three core edges after the first core
edge that follows it, and one word shows a cycle at most. A lookup whose
word shows off this model is counted as unmodelled, and a run with any
unmodelled word fails. A lookup is measured only when the lookup crossing
was up for 8 core cycles before its take, and a run in which lookups were
taken and none of either stage could be measured fails. A stage whose own
cycles pass ``LABEL_STAGE_CYCLES`` or ``HOP_STAGE_CYCLES`` fails the run.
The top-level testbench prints one ``TBSTAGE`` line for each pipeline with
the largest own cycles seen, the number of lookups measured and the largest
waits that were taken off. Uncontended lookups give the plain stage times,
which are also listed there.

Read environment of the proof
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The proof of the read wait assumes some behaviour of the pipelines and of
the host port. The same checker asserts each such assumption where it is
produced, in the lag testbench and in every top-level case:

====================  ===================================================================
Rule                  Asserted
====================  ===================================================================
A1 reads in flight    a context writes a label or next-hop read only when its read of
                      that kind has shown its last word
A2 read lengths       a four-word read is written only by a next-hop stage that waits
                      for its read, and a label read is answered by exactly one word
                      and a next-hop read by four
A3 entries visible    the synchronized write pointer of a request queue moves by at
                      most one entry in an SRAM cycle while the crossing is up
A5 host commands      the host port takes a command only after the reply of the one
                      before was popped
A6 response pops      every response word is popped in the core cycle it shows
A7 stage order        a context writes a next-hop read only while its label answer is
                      held (popped, with no next-hop read written since and the lookup
                      still in its label stage or handed over for that read), and a
                      label read only while none is
A8 response space     the arbiter's registered free count of a response queue holds
                      every word in flight and the visible head, while the crossing is
                      up
Credit bucket         a context starts a lookup only with a credit, one held at most
Credit period         two credits of a context are at least 41 steps (82 core cycles)
                      apart
====================  ===================================================================

Reads, words and credits are not followed across a reset or a fall of the
crossing, because those flush the queues unevenly, and the checks that tie
the core side to the SRAM side start 10 us after such an event. ``make
unit-watch-selftest`` drives the checker through real crossing FIFOs with
good lookups and then with one bad input for each rule and each stage
limit, and fails unless every good phase passes and every bad one fails
its own rule. ``make unit-lag-selftest`` lowers each stage limit below what
the run reaches and expects the failure.

Table and configuration changes
-------------------------------

A table command takes effect no earlier than the last bit of its ``TBL_CMD``
write and no later than its ``done``. A command written while the host
crossing is down (``STATUS`` bit 16 low) ends ``aborted`` at once. A lookup reads the label word and then
the next-hop entry or group member, each in one burst, so it sees each of them
whole, old or new. A rewrite between the two reads can pair the old label
entry with the new next-hop entry. The control-processor rules of
``doc/interface.rst`` keep every such pair valid. They also allow a member
slot to be rewritten in place under traffic, and every frame then leaves with
the whole old or the whole new member.

The ordering rules below come from the model checking in
``doc/update_protocol.rst`` and hold for every burst:

* A burst is granted only when its whole response (one or four words, or a
  host command's completion) fits in the response FIFO, so every response
  FIFO holds at least four words.
* A burst whose crossing goes down at any time between its grant and its last
  response write still completes on the SRAM bus, but none of its response
  words and no ``done`` reach the partner side. Its lookup ends
  ``lookup_aborted`` and its table command ends ``aborted``.
* The lookup epoch steps at every fall of ``lk_up`` and at a core reset and is
  never cleared by a soft reset, so a response from before a reset can never
  answer a request made after it.
* A host write's ``done`` is written after its last write-data edge, and a
  read of a word never starts on the edge right after a write of it.

A configuration write takes effect in the core within 1 us of the last bit of
its SPI word. A frame samples each register once: its own ``PORT_MAC`` as its
first words arrive, ``LOCAL_IP`` during the outer header, ``CONTROL.0`` when
its stack is parsed, ``CONTROL.1`` to ``CONTROL.3`` when its lookup's hash
is ready, and ``TUNNEL_SRC``, ``TUNNEL_TTL`` and the egress ``PORT_MAC`` when
its output starts. A write that falls inside a frame can therefore give it
old and new values together. The control processor changes these registers
only with ``CONTROL.0`` clear or with the affected ports idle. The group bits
are the exception, because each frame takes all three at one time, and their
change under traffic is described under equal-cost groups.

Resets
------

Each domain has its own reset, asserted asynchronously and released on its
own clock. A crossing is reset on both sides together and accepts nothing
until both sides are out of reset. While a side is down, writes to it are
ignored and its read side shows empty, and a lookup requested then ends
``lookup_aborted`` at once. While the register bus itself is down (RESET_N,
a PLL lock loss or a register soft reset), it returns zero for reads of
core-domain registers and drops writes to them. An SPI transaction that
overlaps a register reset is ignored to its end, and the first one that
starts after the reset works.

.. list-table::
   :header-rows: 1
   :widths: 14 24 22 22 18

   * - Reset
     - Taken, and effect on frames
     - Lookups and table commands
     - Registers and counters
     - Normal again
   * - RESET_N low or PLL lock lost
     - At once in every domain. Frames on the wire are cut, and frames in the
       receive FIFOs, pipelines and rings are lost uncounted.
     - Lost. A command in flight may leave its entry partly written.
     - Registers return to their reset values (``CONTROL`` zero, so
       forwarding and groups are off, ``TUNNEL_TTL`` 64, the rest zero).
       Counters are cleared. The SRAM keeps its contents.
     - Crossings within 1 us of the release (``STATUS`` bits 16 and 17). A
       receive port 131 us after its RXC runs. Forwarding once the control
       processor sets ``CONTROL.0``.
   * - core soft reset
     - The egress starts no new frame. Once every TX MAC has finished its
       frame and gap (at most 16.6 us), the core and the core side of every
       receive and lookup crossing are reset for 16 cycles. No frame on the
       wire is cut. Committed frames not yet sent are lost, and so are frames
       in the pipelines and receive FIFOs.
     - Lookups in flight are lost with their frames. Table commands go on.
     - Kept. ``STATUS`` bit 17 is low from the request to the end of the
       reset.
     - Frames whose first byte arrives 25 us or more after the request.
   * - SRAM soft reset
     - The arbiter grants nothing more. After the current burst and its last
       write-data cycle, the arbiter, the controller and the SRAM side of
       every crossing are reset for 4 cycles. No frame is lost except through
       its lookup.
     - A lookup in flight, or requested while the crossing is down, ends
       ``lookup_aborted``. A command not yet done ends ``aborted``. A write
       is then whole, old or new, and a clear may be partly done.
     - Kept, and so are the SRAM contents.
     - Lookups that start 5 us or more after the request.
   * - register soft reset
     - The register domain is held for 7 reg_clk cycles: SPI slave, table
       staging, ``TBL_STATUS``, MDIO and ``PHY_RESET`` (which releases PHYs
       held in reset), and the register side of the register bus and the
       host crossings. Frames are not affected.
     - A command still in the host crossing is discarded. A write that the
       arbiter has started completes, and a clear stops after its current
       word. Either way its ``done`` is lost and ``TBL_STATUS`` reads zero.
     - Core-domain configuration (``CONTROL``, ``TUNNEL_SRC``, ``LOCAL_IP``,
       ``TUNNEL_TTL``, ``PORT_MAC``, ``PUNT_CONTROL``, ``PUNT_BUCKET``,
       ``CORE_MTU``) and counters are kept.
     - The first SPI transaction that starts after the reset, within 1 us.
   * - port soft reset p
     - The receive side and both sides of its crossing are reset for 8 core
       cycles. The frame open in the context counts ``rx_bad``, whole frames
       in the receive FIFO are lost uncounted, and the port joins at the next
       start of frame. The TX MAC takes the reset between frames, so no frame
       is cut, and frames already in the port's rings are kept and sent.
     - Not affected.
     - Kept.
     - Received frames whose first byte arrives 5 us or more after the
       request, sent frames 25 us after it.

The punt and inject paths follow the same rules. No window accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 30 30 22

   * - Reset
     - Punted frames and the sequence number
     - Inject slots
     - New counters and registers
   * - RESET_N low or PLL lock lost
     - Lost. The sequence number returns to 0.
     - Both slots idle, their data lost.
     - Counters cleared, ``PUNT_CONTROL`` and ``CORE_MTU`` zero,
       ``PUNT_BUCKET`` to 0x00080100. Buckets start full.
   * - core soft reset
     - Every ring is emptied and its admitted frames not yet popped are
       counted ``punt_flushed``. The windows read zero from the request to
       the end of the reset. The sequence number steps once at the end.
     - Queued slots end aborted. A frame already being sent is finished by
       its TX MAC before the reset is taken.
     - Kept. Buckets start full after the reset.
   * - SRAM soft reset
     - Not affected.
     - Not affected.
     - Kept.
   * - register soft reset
     - Not affected. An SPI burst over the reset is ignored to its end, so a
       pop in it is lost and the host reads the same frame again.
     - Not affected. A command in an ignored transaction is not queued.
     - Kept, and the punt interrupt's synchronizer restarts low.
   * - port soft reset p
     - The frame open in the context is dropped ``rx_bad`` and its copy
       rolled back. Frames already in the ring are kept.
     - A slot queued on port p whose first word has not been read ends
       aborted. One already being sent is sent whole.
     - Kept.

After any reset of a receive crossing the MAC writes nothing until RX_DV has
been low and a new frame starts, so the core never takes the tail of a frame
for a new one. The MAC watches RX_DV during the reset, so a frame whose
preamble starts on the first RXC edge after the receive side leaves reset is
received normally, even with a preamble of one byte, and a frame already under
way at that edge is not received. The receive crossing becomes ready about five
RXC edges after the release, and no data word of a frame is due before that,
so the MAC starts such a frame at once. A frame already under way whose SFD
comes after the release counts as a FIFO overflow.
A core soft reset waits for every TX MAC to finish its frame first, because
the rings it clears are what the MACs are sending from. Only RESET_N and a PLL
lock loss can cut a frame on the wire.

After RESET_N or a PLL lock loss, ``CONTROL.0`` is clear and every frame that
gets past the header checks is dropped as ``fwd_disabled``. No reset clears
the SRAM, and at power-up its contents are random, so about half of the label
words would have their valid bit set and point at random next hops. The
control processor therefore clears the whole label table with one clear
command (2^20 words at one word every four SRAM cycles, 28 ms), writes its
tables, rewrites every entry whose command it did not see ``done``, and only
then sets ``CONTROL.0``. A table command ended by RESET_N, a PLL lock loss, an
SRAM soft reset or a register soft reset counts as not done.

Receive clock loss
------------------

Each port divides its RXC by eight and core_clk watches the toggle. When it
has not toggled for 64 core_clk cycles, which is within 0.6 us of the last
RXC edge, the port's receive side is held as in a port reset and its
``STATUS`` bit 8+p falls. The frame open in the context counts ``rx_bad``.
Nothing else waits on the port, because the context pair, the rings and the
egress read slots are separate per port, so the other seven ports and the
port's own transmit side go on.

The hold ends after the toggle has come at least every 15 core_clk cycles for
16,384 cycles (131 us), and the port then joins at the next start of frame.
A frame whose first byte arrives 141 us or more after RXC returns is received
normally, which is well inside the 1 ms that the carrier allows. The same
131 us apply to every port after RESET_N.

Limitations
-----------

* The gateway answers no ARP or ICMP itself and sends no TTL-expired
  reply. It punts such frames to the control processor, which answers
  through an inject slot. The SPI port limits that path to about 280,000
  words a second in all, and each copy is cut at 1,000 or 256 bytes.
* A frame dropped after its lookup (``label_invalid``, ``nh_invalid``,
  ``wrong_side``, ``pop_empty``) is not punted, and neither is a frame that
  the core MTU drops.
* Only two frames can wait for injection at a time, one per slot.
* It neither fragments nor reassembles and processes no IP options. An
  encapsulated frame longer than ``CORE_MTU`` is dropped and counted
  ``mtu_exceeded``, and with ``CORE_MTU`` at 0 it is sent with DF set.
* VLAN tags are not supported on either side, and neither is multicast MPLS
  (0x8848).
* The UDP image sends a zero UDP checksum, which IPv4 allows.
* Under overload, frames are dropped by policy at the ring and counted
  ``ring_full``.
* The next-hop table holds 16,384 entries. With groups enabled, half of them
  are member slots, which leaves 8,192 unicast next hops and 1,024 groups of
  at most eight members.
* All members of a group send the one outgoing label of the label entry. The
  members must therefore be parallel links to one neighbor, or tunnels to
  far-end gateways that share a label space.
* The members of a group have equal weights.
* Ports run at 1 Gb/s only. At 10 or 100 Mb/s the receive clock counts as
  missing.
