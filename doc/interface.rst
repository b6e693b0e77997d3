Interfaces
==========

This note fixes what can be seen at the gateway's pins, registers and
internal unit boundaries. The behaviour behind them is in ``doc/spec.rst``.
Byte order on every 32-bit word is lane order: the first byte of a frame is
bits 7:0 (lane 0), the second bits 15:8 and so on. A 16-bit network field
that starts in lane 0 therefore reads as ``{w[7:0], w[15:8]}``.

Top-level ports
---------------

The top level is ``gw_top`` with parameter ``VARIANT`` (0 for MPLS-in-GRE,
1 for MPLS-in-UDP). The package pin of every port is in
``constraints/gw_top.lpf``, which ``scripts/pinplan.py`` writes, and the table
in the section on the pin and bank plan below is checked against it by
``scripts/check_pins.py``.

==================  =====  ====  ==========  =============================================
Port                Width  Dir   Standard    Use
==================  =====  ====  ==========  =============================================
clk25               1      in    LVCMOS25    25 MHz board oscillator, GPLL input pin
reset_n             1      in    LVCMOS33    board reset, active low, asynchronous
mpls_rxc            4      in    LVCMOS25    RGMII receive clock of MPLS port i, PCLK pin
mpls_rx_ctl         4      in    LVCMOS25    RGMII RX_CTL
mpls_rxd            16     in    LVCMOS25    RGMII RXD, bits 4i+3:4i for port i
mpls_txc            4      out   LVCMOS25    forwarded transmit clock
mpls_tx_ctl         4      out   LVCMOS25    RGMII TX_CTL
mpls_txd            16     out   LVCMOS25    RGMII TXD
mpls_mdc            1      out   LVCMOS25    MDIO clock, MPLS side
mpls_mdio           1      io    LVCMOS25    MDIO data, MPLS side
mpls_phy_rst_n      1      out   LVCMOS25    PHY reset, MPLS side
core_*              same   same  LVCMOS25    the same eleven ports for the core side
sram_a              21     out   LVCMOS33    SRAM address
sram_dq             36     io    LVCMOS33    SRAM data
sram_clk            1      out   LVCMOS33    forwarded SRAM clock
sram_we_n           1      out   LVCMOS33    write enable
sram_adv_n          1      out   LVCMOS33    ADV/LD#, held low (every cycle loads)
sram_ce_n           1      out   LVCMOS33    chip enable
spi_sck             1      in    LVCMOS33    host port clock, mode 0, up to 9 MHz
spi_cs_n            1      in    LVCMOS33    host port select
spi_mosi            1      in    LVCMOS33    host port data in
spi_miso            1      out   LVCMOS33    host port data out, driven only while selected
host_irq_n          1      out   LVCMOS33    interrupt to the control processor, active low
==================  =====  ====  ==========  =============================================

Clocks and domains
------------------

==========  ========  ==============  =============================================
Domain      Rate      Source          Contents
==========  ========  ==============  =============================================
rx_clk[i]   125 MHz   PHY RXC         RGMII capture, FCS check, receive FIFO write
core_clk    125 MHz   PLL CLKOP       pipelines, frame buffers, TX MACs, counters
sram_clk    150 MHz   PLL CLKOS       arbiter, controller, SRAM I/O registers
sram_fwd    150 MHz   PLL CLKOS3      forwarded SRAM clock ODDR only
reg_clk     50 MHz    PLL CLKOS2      SPI host port, register bus, MDIO, table staging
==========  ========  ==============  =============================================

Ports 0 to 3 of the MPLS side are port numbers 0 to 3, and core ports 0 to 3
are port numbers 4 to 7. Port ``p`` and port ``p+4`` share pipeline ``p``.

Stream formats
--------------

Receive FIFO entry (37 bits, shell to core, core_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ============  ====================================================
Bits     Data entry    Status entry
=======  ============  ====================================================
36       0             1
35       sof           0
34       eof           0
33:32    bytes-1       0
31:0     frame bytes   see below
=======  ============  ====================================================

Every data word but the one marked ``eof`` holds four bytes. ``bytes-1`` is
meaningful only on the ``eof`` word. The FCS is stripped by the MAC. Every
frame is its data entries followed by exactly one status entry. A status entry
can also follow a frame whose data was cut short by an overflow or a reset, in
which case its ``good`` bit is clear. A frame that starts while the status entry
before it still waits for room writes no data entry, and gets a status entry
of its own with only bit 3 set and a byte count of zero. So does a frame that
was already under way at a release of the receive reset and whose SFD came
after the release.

========  =======================================================
Status    Meaning
========  =======================================================
0         good: FCS correct and bits 5:1 clear
1         FCS error
2         receive error (RX_ER seen with RX_DV)
3         receive FIFO overflow, data cut short
4         runt, fewer than 60 bytes without FCS
5         oversize, more than 2,000 bytes without FCS
29:16     byte count without FCS, saturating at 16,383
========  =======================================================

The core pops one entry per ``rx_pop`` while ``rx_valid`` is high. The read
side is show-ahead: ``rx_entry`` holds the entry to be popped.
``rx_down[i]`` is high while the receive crossing of port ``i`` is in reset
or waiting for its partner side. A context that sees ``rx_down`` or a
``sof`` entry while a frame is open abandons the open frame (rolled back and
counted as ``rx_bad``).

Ring and transmit word (36 bits, core_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ===========================================
Bits     Meaning
=======  ===========================================
35       last word of the frame
34       0
33:32    bytes-1 in the last word
31:0     frame bytes, lane order
=======  ===========================================

The frame buffer hands these words to the TX MAC of each egress port with
``tx_valid[p]`` and ``tx_word[p]``. The shell raises ``tx_ready[p]`` (a
register) while its TX FIFO has room for at least four more words.
``tx_busy[p]`` is high from the first word of a frame in the TX FIFO until the
frame's last byte and the inter-frame gap have left the pins.

Core-side interfaces inside a pipeline
--------------------------------------

Every pipeline has a ``phase`` bit that toggles each core_clk cycle. The
encapsulating context (MPLS port ``i`` in, core port out) steps when
``phase`` is 0 and the decapsulating context (core port ``i+4`` in) steps
when ``phase`` is 1. A context pops at most one receive entry and writes at
most one frame buffer word per step.

Lookup request and response (context to lookup unit)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  ====  ===========================================================
Signal          Dir   Meaning
==============  ====  ===========================================================
lk_req          in    one-cycle request while ``lk_ready``; at most two in flight a context
lk_stack[79:0]  in    labels of received entries 0 to 3, entry 0 in 79:60, absent ones 0
lk_depth[2:0]   in    entries received, 1 to 4, 4 also for deeper stacks
lk_ready        out   the label stage can take a request two cycles on
lk_accept       in    the context can move a looked-up frame to its output slot
lk_done         out   one-cycle, only with ``lk_accept``, result fields valid in the same cycle
lk_ending       out   high in the cycle before ``lk_done``
lk_status[1:0]  out   0 ok, 1 label invalid, 2 next hop invalid, 3 aborted
lk_pop          out   label operation is pop
lk_label[19:0]  out   outgoing label for a swap
lk_port[2:0]    out   egress port number 0 to 7
lk_mac[47:0]    out   next-hop destination MAC, bits 47:40 are the first byte on the wire
lk_ip[31:0]     out   outer destination IPv4 address, bits 31:24 are the first byte
lk_hash[31:0]   out   entropy hash of the received stack
==============  ====  ===========================================================

The lookup unit serves both contexts. Each has its own label stage and
next-hop stage, and ``lk_done`` may come for either context in any order.
A context's lookups end in the order of their requests. The result fields
hold from ``lk_done`` until the next lookup enters the next-hop stage, which
is at the earliest at the end of the ``lk_done`` cycle, so the context takes
them in that cycle.

Frame slots and lookup credits (inside each context)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame passes four places in its context: the parser slot, the lookup
queue of two frames, the output slot and the output side. The parser slot
holds a frame from its start of frame until the frame is handed to the lookup
queue, and the next start of frame waits for it. A frame that needs a lookup
is handed over when it holds a credit, the queue has room and ``lk_ready`` is
set, and is requested in the same step. The oldest frame of the queue moves
to the output slot in the step of its ``lk_done``, taking the result from the
lookup unit, and ``lk_accept`` tells the lookup unit when that move can
happen. The output side loads the frame from the output slot when it has
finished the previous one.

A frame that needs no lookup never enters the queue. It stays in the parser
slot until its end is in and writes no word to the delay FIFO after the step
in which its parse ends. At its end the parser takes back the words it wrote
and reports its event: ``rx_bad`` if its end has a receive fault,
otherwise the first failed check before the lookup. These are exactly the
reason and counters that the output side reports for the same frame, and the
event goes out in the next step in which the output side reports none.

=============================================  ====================================================
Rule                                           Value
=============================================  ====================================================
credit period                                  41 steps (656 ns)
credits held at most                           one
credit taken by                                the handoff of a frame that needs a lookup
handoff without a credit                       waits in the parser slot
frame with a receive fault at its handoff      no lookup and no credit, dropped as ``rx_bad``
credits after a reset of the context           one, the period starts again
frames in the lookup queue                     at most two, ended in order
=============================================  ====================================================

A frame needs a lookup when none of the checks before the lookup fails.
A frame whose end has already arrived with any receive fault bit set before
its handoff fails a check of its own (``rx_bad``) and is not looked up. Its
counters and event are exactly those of the same frame looked up and dropped
at its end, so the rule changes timing only.

Frame buffer write port (one per output group, one writer each)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ===========================================================
Signal              Meaning
==================  ===========================================================
fb_wr               write ``fb_data`` at the frame's next word
fb_start            with ``fb_wr``: first word of a frame, ``fb_ring`` is valid
fb_ring[1:0]        egress port within the opposite side (ring index)
fb_data[35:0]       ring word
fb_bf               back-fill: overwrite word ``fb_bf_offset`` of the open frame
fb_bf_offset[3:0]   word offset from the frame's first word
fb_bf_data[31:0]    the word, lane order; its sideband bits are kept
fb_commit           close the open frame and make it visible to the egress
fb_abort            drop the open frame and return its words
==================  ===========================================================

At most one of ``fb_wr``, ``fb_bf``, ``fb_commit`` and ``fb_abort`` is high
in a cycle. Words that do not fit in the ring are not written and mark the
frame. A commit of a marked frame is turned into a rollback and reported as a
``ring_full`` drop. The frame buffer reports the outcome of every commit on
``fb_forwarded`` or ``fb_ring_full`` (one-cycle pulses).

Lookup crossing (shell, core_clk to sram_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Request entry, 25 bits:

======  =========================================================
Bits    Meaning
======  =========================================================
24:23   epoch
22      context (0 encapsulating, 1 decapsulating)
21      kind (0 label, one word; 1 next hop, four words)
20:0    SRAM word address
======  =========================================================

Response entry, 43 bits, one per word read:

======  =========================================================
Bits    Meaning
======  =========================================================
42:41   epoch copied from the request
40      context
39      kind
38      last word of the entry
37:36   word index within the entry
35:0    SRAM word
======  =========================================================

``lk_req_valid``, ``lk_req_data`` and ``lk_req_ready`` form the request side,
``lk_rsp_valid``, ``lk_rsp_data`` and ``lk_rsp_pop`` the show-ahead response
side, and ``lk_up`` is high while the crossing is out of reset on both sides.
The lookup unit takes every response word in the cycle it shows, so
``lk_rsp_pop`` equals ``lk_rsp_valid`` and the queue drains one word per
core_clk cycle. A request is written two core_clk cycles after the context's
step at the earliest, in the cycle after the lookup unit takes it. A pipeline
has at most four reads in flight, one for each stage of its two contexts.
The lookup unit adds one to its epoch whenever ``lk_up`` falls, ends each
lookup in flight as ``aborted``, and discards any response whose epoch is not
its own.

Host crossing (shell, reg_clk to sram_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register file sends each table command as one 189-bit entry, and the SRAM
unit answers each finished command with one 145-bit entry. Both FIFOs are
``gw_async_fifo`` with two entries.

=========  =====================================================
Bits       Command entry
=========  =====================================================
188:187    op, 1 write, 2 read, 3 clear
186        four words
185:165    SRAM word address (``TBL_ADDR``)
164:144    words to clear (``TBL_CLEAR_COUNT``)
143:0      staged words 3 to 0, word k in bits 36k+35:36k
=========  =====================================================

=========  =====================================================
Bits       Response entry
=========  =====================================================
144        done, always 1
143:0      read words 3 to 0 as in the command, zero after a write or clear
=========  =====================================================

``host_cmd_valid``, ``host_cmd`` and ``host_cmd_ready`` form the command
side, and ``host_rsp_valid``, ``host_rsp`` and ``host_rsp_pop`` the
show-ahead response side. A response is only written for a command whose
crossing stayed up from its grant to its done.

Core configuration and counter events
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration registers of the core domain reach the core as registered
levels: ``cfg_fwd_enable``, ``cfg_groups[2:0]`` (``CONTROL`` bits 3:1),
``cfg_port_mac[8][47:0]``, ``cfg_tunnel_src[31:0]``, ``cfg_tunnel_ttl[7:0]``
and ``cfg_local_ip[31:0]``. Each pipeline takes its own registered copy of
them, one core cycle later, and its lookup unit samples the copy of
``cfg_groups`` once a lookup, as the lookup's hash is ready (four core
cycles after the request). The core reports each
frame's fate on ``ev_valid[ctx]`` with ``ev_reason[ctx][3:0]`` (one event per
frame and context, ``ctx`` = 2 x pipeline + context) and the frame buffer
reports ``fb_forwarded`` and ``fb_ring_full`` as reasons 0 and 8 on its own
event port. The counters are in the shell.

The punt and inject paths add these core_clk signals between the shell's
``gw_core_regs`` and the core:

=====================  =====  =========  ==================================================================
Signal                 Bits   Direction  Meaning
=====================  =====  =========  ==================================================================
cfg_punt_enable        4      to core    ``PUNT_CONTROL`` 3:0
cfg_punt_rate          40     to core    ``PUNT_BUCKET[k]`` 25:16 at bits 10k + 9 to 10k
cfg_punt_burst         48     to core    ``PUNT_BUCKET[k]`` 11:0 at bits 12k + 11 to 12k
cfg_core_mtu           16     to core    ``CORE_MTU`` 15:0
punt_read_address      8      to core    word k of the presented copy
punt_pop               1      to core    strobe, frees the presented frame
inject_write           1      to core    strobe, writes ``inject_data`` at ``inject_address``
inject_address         10     to core    bit 9 slot, 8:0 word of the slot
inject_data            32     to core    frame bytes in lane order
inject_start           2      to core    strobe per slot, queues it on ``inject_port``
inject_port            3      to core    egress port
inject_length          11     to core    frame length in bytes, 60 to 2,000
port_rst               8      to core    strobe per port, its soft reset, one cycle after the MAC's
punt_valid             1      to shell   a punted frame is presented
punt_descriptor        27     to shell   26:24 context, 23:22 class, 21:12 copied bytes, 11:0 length
punt_read_data         32     to shell   word ``punt_read_address`` in lane order, valid 8 cycles after
                                         the address last changed and held while it holds
punt_punted            8      to shell   strobe per context, a frame admitted to its ring
punt_refused           8      to shell   strobe per context, a member frame refused
inject_sent            2      to shell   strobe per slot, the last word handed to the TX MAC
inject_aborted         2      to shell   strobe per slot, a queued frame dropped by its port's reset
=====================  =====  =========  ==================================================================

``punt_valid`` falls in the cycle after ``punt_pop`` and stays low for at
least two cycles, so the shell never pairs a new sequence number with the
frame just freed. Reason 15 on the event port is ``mtu_exceeded``.

Punt ring word formats (36 bits, one block RAM of 512 words per context,
words 0 to 255 the control part and 256 to 511 the exception part):

=======  ======================================  ==============================
Bits     Descriptor word                         Copy word
=======  ======================================  ==============================
35:24    0                                       35:32 0, then frame bytes
23:22    class                                   lane order, as a ring word
21:12    copied length in bytes
11:0     frame length in bytes without FCS
=======  ======================================  ==============================

Each part is a FIFO of frames, each frame its descriptor followed by its
copy words.

Table formats
-------------

The SRAM is 2M words of 36 bits. The label table is words 0x000000 to
0x0FFFFF, indexed by the 20-bit label. The next-hop table starts at
0x100000 and entry ``n`` is the four words at ``0x100000 + 4n``
(n below 16,384).

Label entry (one word):

=======  ====================================================
Bits     Field
=======  ====================================================
35       valid
34       operation, 0 swap, 1 pop
33:14    outgoing label (swap only)
13:0     next-hop index
=======  ====================================================

``CONTROL.1`` (groups enable) sets how the next-hop index is read:

=========  ============  ==================================================================
CONTROL.1  Index bit 13  Next hop
=========  ============  ==================================================================
0          any           unicast entry n = index, 0 to 16,383
1          0             unicast entry n = index bits 12:0, 0 to 8,191
1          1             group g = index bits 12:3 (0 to 1,023) of c = index bits 2:0 plus
                         one members, in entries 8,192 + 8g to 8,192 + 8g + c - 1
=========  ============  ==================================================================

Next-hop entry or member slot (four words):

=====  =======  ===============================================
Word   Bits     Field
=====  =======  ===============================================
0      35:32    entry type, 0 invalid, 1 unicast, 2 group member, 3 to 15 reserved
0      2:0      egress port number, 0 to 7
1      31:0     destination MAC bits 47:16
2      15:0     destination MAC bits 15:0
3      31:0     outer destination IPv4 address
=====  =======  ===============================================

Bits not listed are written as zero and ignored on read. A unicast read
accepts only type 1 and a read through a group only type 2, and any other
type makes the next hop invalid. Slots 8,192 + 8g + c to 8,192 + 8g + 7 of a
group with c members are never read through it.

Register map
------------

Registers are 32 bits at byte addresses. Reserved bits read as zero.

==============  ==================  ======  ==========  ==========================================
Address         Name                Access  Reset       Contents
==============  ==================  ======  ==========  ==========================================
0x000           ID                  RO      4D504C53    ASCII "MPLS"
0x004           VARIANT             RO      0 or 1      0 GRE, 1 UDP
0x008           CONTROL             RW      0           3:0 forwarding and group control, below
0x00C           SOFT_RESET          WO      0           bit 0 core, 1 SRAM, 2 register domain, 15:8 port p
0x010           STATUS              RO      \-          15:8 receive clock present, 16 SRAM crossing up, 17 core up, 18 table busy
0x020           TUNNEL_SRC          RW      0           outer source IPv4 address
0x024           LOCAL_IP            RW      0           address accepted as outer destination
0x028           TUNNEL_TTL          RW      64          7:0 outer IPv4 TTL
0x030           PUNT_CONTROL        RW      0           3:0 punt class enables, 8 punt interrupt enable, below
0x034           CORE_MTU            RW      0           15:0 largest outer IPv4 total length toward the core, 0 no check
0x040 + 8p      PORT_MAC_HI         RW      0           15:0 MAC address bits 47:32 of port p
0x044 + 8p      PORT_MAC_LO         RW      0           MAC address bits 31:0 of port p
0x080 + 4k      PUNT_BUCKET[k]      RW      0x00080100  11:0 burst in words, 25:16 rate in words per 2^17 core cycles, class k
0x100           TBL_ADDR            RW      0           20:0 SRAM word address
0x104 + 4k      TBL_WDATA_LO[k]     RW      0           bits 31:0 of staged word k, k = 0 to 3
0x114           TBL_WDATA_HI        RW      0           4k+3:4k hold bits 35:32 of staged word k
0x118           TBL_CMD             WO      \-          1:0 op (1 write, 2 read, 3 clear), 2 four words
0x11C           TBL_STATUS          RO/W1C  0           0 busy, 1 done, 2 aborted
0x120           TBL_CLEAR_COUNT     RW      0           20:0 words written by a clear
0x130 + 4k      TBL_RDATA_LO[k]     RO      0           bits 31:0 of read word k
0x140           TBL_RDATA_HI        RO      0           as TBL_WDATA_HI for read words
0x180           MDIO_CMD            WO      \-          31 side (0 MPLS, 1 core), 28 read, 25:21 PHY, 20:16 register, 15:0 data
0x184           MDIO_STATUS         RO      0           31 busy, 15:0 read data
0x188           PHY_RESET           RW      0           bit 0 MPLS side, bit 1 core side, 1 holds the PHYs in reset
0x400 + 32p+4k  PORT_COUNTER        RO      0           port p counter k, below
0x500 + 32c+4k  PUNT_COUNTER        RO      0           context c: k = 0 punted, 1 punt_refused, 2 punt_flushed
0x600 + 64c+4k  CONTEXT_COUNTER     RO      0           context c counter k, below
0x800           PUNT_STATUS         RO      0           31 frame waits, 26:24 context, 21:20 class, 15:0 sequence number
0x804           PUNT_LENGTH         RO      0           25:16 copied length in bytes, 11:0 frame length in bytes
0x808           PUNT_POP            WO      \-          15:0 sequence number of the frame to free
0x80C           INJECT_CMD          WO      \-          0 slot, 6:4 egress port, 26:16 frame length in bytes
0x810           INJECT_STATUS       RO      0           1:0 slot 0, 3:2 slot 1 (0 idle, 1 queued, 2 sent, 3 aborted)
0x1000 + 4k     PUNT_DATA           RO      \-          bytes 4k to 4k + 3 of the punted copy, k = 0 to 255
0x2000 + 4k     INJECT_DATA[0]      WO      \-          bytes 4k to 4k + 3 of the frame in slot 0, k = 0 to 499
0x2800 + 4k     INJECT_DATA[1]      WO      \-          bytes 4k to 4k + 3 of the frame in slot 1, k = 0 to 499
==============  ==================  ======  ==========  ==========================================

``CONTROL`` bits:

=====  ==========================  ==============================================================
Bit    Name                        When set
=====  ==========================  ==============================================================
0      forwarding enable           frames that pass their checks are forwarded
1      groups enable               an index with bit 13 set names a group
2      encapsulating byte swap     the encapsulating context selects on hash bits 23:16, not 31:24
3      decapsulating byte swap     the decapsulating context selects on hash bits 31:24, not 23:16
31:4   reserved                    read as zero
=====  ==========================  ==============================================================

RESET_N and a PLL lock loss clear every bit, and every soft reset keeps them.

Port counters, k:

=====  =================================
k      Counts
=====  =================================
0      frames received good
1      FCS errors
2      receive errors
3      runts
4      oversize frames
5      receive FIFO overflows
6      frames transmitted
7      bytes transmitted, FCS included
=====  =================================

Context counters, c = 2 x pipeline + context, k = reason:

=====  ===================  =========================================================
k      Name                 Counts
=====  ===================  =========================================================
0      forwarded            frames committed and handed to an egress ring
1      bad_header           encapsulating: ethertype not 0x8847; decapsulating: any outer header fault
2      reserved_label       top label 0 to 15
3      label_invalid        label entry not valid
4      ttl_expired          top entry TTL of 0 or 1
5      nh_invalid           next-hop entry of a type that its read does not accept
6      wrong_side           egress port on the side the frame came from
7      pop_empty            encapsulating: pop of the bottom entry; decapsulating: payload after the pop is not IPv4 or IPv6
8      ring_full            commit refused by the frame buffer (policy drop)
9      lookup_aborted       lookup ended by a reset of the lookup crossing
10     fwd_disabled         forwarding enable clear
11     short_frame          decapsulating: outer total length beyond the bytes received
12     rx_bad               frame ended with a bad status or was cut by a reset
13     not_local            destination MAC is not the port's own address
14     too_short            frame ended before its headers and first label entry
15     mtu_exceeded         encapsulating: outer IPv4 total length above ``CORE_MTU``, rolled back
                            at the commit
=====  ===================  =========================================================

Punt counters, c = context, k:

=====  ===================  =========================================================
k      Name                 Counts
=====  ===================  =========================================================
0      punted               frames of an enabled class admitted to the punt ring
1      punt_refused         frames of an enabled class refused (bucket or ring space)
2      punt_flushed         admitted frames emptied from the ring by a core reset
=====  ===================  =========================================================

Counters are 32 bits and wrap. A read returns all 32 bits from one core_clk
cycle, so a read never sees a half-updated value. An increment in the same
cycle as the read is seen either in this read or in the next one, never lost.
Only RESET_N and PLL lock loss clear them.

Host port
---------

The SPI host port runs in mode 0 (data sampled on the rising SCK edge, changed
on the falling edge), most significant bit first, at up to 9 MHz. A
transaction is one CS_N low period:

==========  ================================================================
Bytes       Contents
==========  ================================================================
0           command, 0x02 write, 0x03 read
1, 2        byte address, most significant byte first
3           read only: one dummy byte, MISO undefined
then        data, 4 bytes a register, most significant byte first
==========  ================================================================

Further data words in the same transaction go to or come from the next
address (``address + 4``), so a table entry can be staged with one write
burst from 0x100 to 0x114. Writes take effect after the last bit of their
word. Register reads of core-domain registers cross to core_clk during the
dummy byte. A write to ``TBL_CMD`` while ``busy`` is set is ignored and sets
nothing.

Punt and inject
---------------

The control processor sees the frames that the gateway cannot handle itself
through the punt path, and sends its own frames through the inject path.
Every punt register and window is in the core domain.

``PUNT_CONTROL`` bits:

=====  ==========================  ==============================================================
Bit    Name                        When set
=====  ==========================  ==============================================================
0      arp                         ARP frames (ethertype 0x0806) to the broadcast address or the
                                   port's own MAC are punted, both sides
1      local                       core side: frames to the port's own MAC with outer IPv4 to
                                   ``LOCAL_IP`` and a correct header checksum that are not the
                                   tunnel (another protocol, or in the UDP image UDP to a port
                                   other than 6635)
2      ttl                         frames dropped ``ttl_expired``, both sides
3      reserved                    frames dropped ``reserved_label``, both sides
8      punt interrupt enable       ``host_irq_n`` is asserted while a punted frame waits
31:9   reserved                    read as zero
=====  ==========================  ==============================================================

Classes are numbered as these bits: 0 arp, 1 local, 2 ttl, 3 reserved.
``host_irq_n`` is asserted while ``TBL_STATUS`` bit 1 or 2 is set, or while a
punted frame waits with ``PUNT_CONTROL.8`` set.

Class membership is decided only for a frame that ends with a good status,
when the parser drops it, and the enable bits are sampled at that moment.
A member frame of an enabled class counts ``punted`` or ``punt_refused``,
never both, as well as its usual drop counter. Each context keeps at most
the first 1,000 bytes of an arp or local frame (the control part of its
ring) and the first 256 bytes of a ttl or reserved frame (the exception
part). A frame is refused when its class's bucket holds fewer tokens than
the words it needs, or its part has too little free space. A refused frame
takes no tokens. A frame needs one word for its descriptor and one for each
four copied bytes. Each context has a bucket per class that gains ``rate``
tokens every 2^17 core cycles (1.048576 ms) up to ``burst``. The rates of
all contexts and classes, with the inject traffic, should stay below the
roughly 280,000 words a second that the SPI port carries at 9 MHz.

To read punted frames the control processor:

1. reads ``PUNT_STATUS`` and ``PUNT_LENGTH`` in one two-word burst from
   0x800; bit 31 clear means no frame waits,
2. reads the copy in one burst from 0x1000, ceil(copied length / 4) words,
   first byte in bits 31:24 of the first word,
3. writes the sequence number from ``PUNT_STATUS`` to ``PUNT_POP``.

The frame stays presented, and every read returns it, until a pop with its
sequence number. The next frame is then taken from the rings in
round-robin order over the sixteen parts (eight contexts, control and
exception), one whole frame at a time. A pop with any other number, or
while no frame waits, does nothing. The sequence number steps at every
matching pop and at the end of every core reset, so a pop held across a
reset can never free a frame that the processor did not read.

To send a frame the control processor writes it without FCS (60 to 2,000
bytes, first byte in bits 31:24 of the first word) to ``INJECT_DATA`` of an
idle, sent or aborted slot, then writes ``INJECT_CMD`` with the slot, the
egress port and the length. The egress port sends it between two whole
frames of its rings and its TX MAC adds preamble and FCS. It counts in the
port's transmit counters. ``INJECT_STATUS`` shows the slot queued until the
last word has gone to the TX MAC (sent). A command with a length outside 60
to 2,000 is aborted at once. A port soft reset aborts every slot queued on
that port whose first word has not yet been read, a command that meets the
reset in the same cycle included. A command or a data write to a queued slot
is ignored. Sent and aborted hold until the slot's
next command.

The punt and inject windows, ``PUNT_STATUS``, ``PUNT_LENGTH``, ``PUNT_POP``
and ``INJECT_CMD`` read zero and ignore writes while ``STATUS`` bit 17 is
low, which covers the time from a core soft-reset request to the end of the
core reset. The configuration registers (``CONTROL``, ``TUNNEL_SRC``,
``LOCAL_IP``, ``TUNNEL_TTL``, ``PORT_MAC``, ``PUNT_CONTROL``,
``PUNT_BUCKET``, ``CORE_MTU``), ``INJECT_STATUS`` and the counters work
as usual throughout. Addresses 0x814 to 0xFFF, 0x1400 to 0x1FFF and 0x3000
and above read zero and ignore writes.

Table update protocol
---------------------

A table write stages its address and up to four words in the register domain
and then writes ``TBL_CMD``. The command crosses to sram_clk as one entry and
the arbiter executes it as one uninterrupted burst, so a lookup reads either
every old word or every new word of the entry. ``busy`` rises at the command
and falls when the burst has been written (``done``) or when the command was
discarded by a reset of the SRAM crossing (``aborted``). Writing ``TBL_CMD``
clears ``done`` and ``aborted``. A command written while the host crossing is
down (``STATUS`` bit 16 low) is not offered to the crossing, never sets
``busy`` and reads ``aborted`` at once. A clear writes zero to
``TBL_CLEAR_COUNT`` consecutive words from ``TBL_ADDR``, one word per burst,
and lookups are interleaved between its bursts. When the crossing goes down
under a granted command, a write still completes on the SRAM bus and a clear
stops after its current word. Either way the ``done`` is dropped, so the
command ends ``aborted`` (after a register soft reset ``TBL_STATUS`` reads
zero instead).

The arbiter grants the four lookup queues in least-recently-granted order and
the host queue last: a host burst is granted only in a cycle when no lookup
queue holds an eligible read, or after the host has waited 511 SRAM cycles
(3.4 us), when it goes first. A run of eligible lookup reads lasts at most 390
cycles (``doc/spec.rst``, Latency), so the host waits at most 511 cycles plus
the rest of the burst in progress, and a table command is never held back by
more than 3.5 us of lookup traffic.

The control processor follows these rules:

1. After power-up, RESET_N or PLL lock loss it keeps ``CONTROL`` clear,
   clears the whole label table with one clear command, writes its tables
   and only then sets ``CONTROL.0``, with ``CONTROL.1`` to ``CONTROL.3`` when
   it uses groups.
2. It writes a next-hop entry before any label entry that points to it.
3. It reuses a next-hop index, or rewrites the next hop of a label in use, only
   by first pointing every label at another entry and then waiting 10 us, the
   longest time a frame can hold a next-hop index between its two reads. Rule
   7 exempts member slots.
4. It waits for ``busy`` to fall before the next command, and rewrites an
   entry whose command ended ``aborted``, or that was in flight at an SRAM soft
   reset, a register soft reset or RESET_N.
5. It writes member slots 0 to c - 1 of a group, with type 2, before any label
   points at the group with count c. A label changes its count only by
   pointing at a group with the new count.
6. It reuses a member slot for another group only when no label has pointed
   at the group with a count that covers the slot for the last 10 us.
7. It may rewrite a member slot in place under traffic with one four-word
   write, for example to replace a failed member by a copy of another member
   of the same group. Only that member's flows move, and the surviving member
   carries two shares until the group is rebuilt. Unicast entries keep rule 3,
   because a member's outgoing label belongs to the group, whereas a unicast
   entry's label belongs to one neighbor.

A label that does not suit the current ``CONTROL.1`` drops its frames as
``nh_invalid``. Unicast labels therefore use indices below 8,192 before groups
are enabled, and no label names a group when they are disabled.

Requests that meet
------------------

Where two requests can meet on one address, entry, port or bus, the outcome
is fixed below. Where the table says the order is free, a test must accept
either order and nothing else.

================================================  =============================================================
Case                                              Outcome
================================================  =============================================================
host write and a lookup of the same entry         whole old entry or whole new entry, whichever burst the
                                                  arbiter grants first
label rewrite between a frame's two reads         the frame can pair the old label entry with the new next hop
                                                  (or the reverse); the update rules keep every such pair valid
two pipelines reading the same entry              both read it, in either order
host command and lookup read eligible together    the lookup read is granted first, unless the host has
                                                  waited 511 SRAM cycles, when the host burst goes first
context's ``lk_done`` and a parsed frame          the looked-up frame moves to the output slot, and the parsed
                                                  frame is handed over in the same step
two stages of a pipeline at the request port      next-hop reads before label reads, the contexts in turn
frame with no lookup and a full lookup queue      the frame waits in the parser slot for its end and is dropped
                                                  there, the queue is not involved
parser drop and an output-side event in one step  the output side reports, the drop reports in the next free
                                                  step
credit arrival and a handoff in one step          the handoff takes the credit and the arrival refills it
frame end with a fault and its handoff            a fault seen by the parser before the handoff step skips the
                                                  lookup and drops the frame in the parser; a later one drops
                                                  the frame at its end, after the lookup
table clear and traffic                           lookups are interleaved between the clear's one-word bursts;
                                                  a lookup reads each word either before or after its clear,
                                                  and a cleared label word is not valid (``label_invalid``)
table clear or write and the next ``TBL_CMD``     a ``TBL_CMD`` written while ``busy`` is set is ignored
host read of ``TBL_RDATA`` while ``busy``         order free: the words may be partly updated; they are those of
                                                  the command only after ``done``
frames of several pipelines for one egress port   each source pipeline has its own ring on the port; the egress
                                                  sends whole frames and takes the rings in turn, so frames keep
                                                  their order per source port and the order between sources is
                                                  free
counter read and an increment in the same cycle   increment appears in this read or the next, never lost
reads of two different counters                   each read is whole on its own; there is no snapshot across
                                                  counters, so their order against traffic is free
both MDIO masters                                 one command at a time: an ``MDIO_CMD`` written while either
                                                  side is busy is ignored; ``MDIO_STATUS`` shows the side that
                                                  ran last
MDIO command and ``PHY_RESET``                    order free; a PHY held in reset does not answer, and a read
                                                  then returns the idle bus (0xFFFF with the board pull-up)
configuration write and a frame in flight         the frame samples each register once at the point given in
                                                  ``doc/spec.rst``, so it can see old and new values of
                                                  different registers; rule: such writes only with
                                                  ``CONTROL.0`` clear or the ports idle, except
                                                  ``CONTROL.1`` to ``CONTROL.3`` as below
``CONTROL.1`` written with frames in flight       each frame takes the bit once, as its lookup's hash is ready,
                                                  and is decoded wholly under the old or wholly under the
                                                  new setting; the order in which frames in flight change
                                                  over is free; a label that does not suit the new setting
                                                  gives ``nh_invalid``
``CONTROL.2`` or ``CONTROL.3`` changed with       each frame selects its member with the old or the new
frames in flight                                  hash byte, never a mix, in free order; flows can move
                                                  between members, so a flow's frames around the change can
                                                  leave through two members
member slot rewritten while a lookup reads it     whole old or whole new member, whichever burst the arbiter
                                                  grants first
label moved between groups during a lookup        the frame goes through the group and count of the label
                                                  entry it read, old or new; rule 6 keeps the old group's
                                                  slots in place until such frames have read them
``CONTROL.0`` cleared with frames in flight       frames whose stack is parsed after the write takes effect are
                                                  dropped ``fwd_disabled``; frames parsed before it are sent
two ``SOFT_RESET`` bits in one write              each reset runs on its own; the order in which they take
                                                  effect is free
soft reset and a transfer in flight               see the reset table of ``doc/spec.rst``; a crossing accepts
                                                  nothing until both sides are out of reset
SPI transaction and a register soft reset         the transaction is ignored to its end; the next one works
lookup response and an SRAM soft reset            response dropped by its epoch, its frame counted
                                                  ``lookup_aborted``
``PUNT_POP`` across a core soft reset             the reset steps the sequence number, so the pop matches no
                                                  frame and frees nothing; the frames in the rings at the reset
                                                  are counted ``punt_flushed``
``PUNT_DATA`` burst and a core soft reset         the words after the reset request read zero; the host sees
                                                  bit 31 of ``PUNT_STATUS`` clear or a new sequence number
read burst past the end of a window               the words past 0x13FC read zero; a write burst past slot 0's
                                                  last word goes on into slot 1's window, past 0x2FFC it is
                                                  ignored
``INJECT_CMD`` and a soft reset of its port       slot aborted, also when the command and the reset meet in
                                                  one core cycle
``INJECT_CMD`` to a port without receive clock    sent; the transmit side runs on core_clk
port soft reset with a slot queued on the port    slot aborted if its first word has not been read, otherwise
                                                  the frame is sent whole and the slot shows sent
two slots queued to one port                      slot 0 is sent first, each between two whole ring frames
punt class enabled or disabled in mid-frame       the frame takes the enable of the moment the parser drops it
``PUNT_BUCKET`` changed under traffic             the new rate applies from the next refill; a burst below the
                                                  current level clips it at the next refill
frame of a class with an empty bucket             refused and counted ``punt_refused``, dropped under its usual
                                                  reason
injected frame and forwarded frames on one port   the injected frame waits behind at most one frame of each of
                                                  the four rings; the rings may drop more by policy
                                                  (``ring_full``) while it takes wire time
================================================  =============================================================

Clock crossings
---------------

Every crossing is safe by construction, and ``scripts/check_crossings.py``
holds the routed delay of each crossing endpoint under the bound of its
class. A gray pointer must reach its first synchronizer flop within one
period of the source clock, so two bits of one count never skew into
different destination cycles. Any other first synchronizer flop gets one
destination period. Data that is held stable while a synchronized control
crosses (register-bus data and its load enables, the contents of a
dual-clock FIFO) gets two destination periods, the shortest time from its
launch to its first use. The joint reset of a crossing FIFO reaches the
other side asynchronously, and that side's flops cannot change until its own
synchronized release, so its timing matters only for assertion; it is still
held under one destination period.

=================================  =======================  ============================  ======================
Crossing                           Synchronizer             Reset                         Bound class
=================================  =======================  ============================  ======================
receive FIFO, rx_clk to core_clk   gray pointers, 2 flops   both sides, port or core      gray, held, reset
clock-activity toggle              2 flops in core_clk      none needed                   sync
lookup FIFOs, core_clk, sram_clk   gray pointers, 2 flops   both sides, core or SRAM      gray, held, reset
host FIFOs, reg_clk, sram_clk      gray pointers, 2 flops   both sides, register or SRAM  gray, held, reset
register bus, reg_clk, core_clk    toggle handshake         both sides                    sync, held
soft resets to each domain         toggle, 2 flops          \-                            sync
punt interrupt, core_clk, reg_clk  2 flops in reg_clk,       register bus                  sync
                                   masked while the bus is
                                   down
spi_sck, spi_cs_n, spi_mosi        2 flops in reg_clk       \-                            asynchronous input
mdio input                         2 flops in reg_clk       \-                            asynchronous input
reset_n, PLL lock                  reset synchronizer       \-                            asynchronous input
=================================  =======================  ============================  ======================

Every crossing FIFO is ``gw_async_fifo``. Each side holds its own pointers
in reset while its own reset or the synchronized reset of the other side is
asserted, and becomes ready only after both sides have left reset. While a
side is not ready, writes are ignored and the read side shows empty.

SRAM bus
--------

The SRAM is a 2M x 36 pipelined synchronous SRAM with no bus turnaround
(the NoBL or ZBT type) and a read latency of two clocks. Every pin register
is in its I/O cell on sram_clk, and ``sram_clk`` (the pin) leaves through an
ODDR fed from CLKOS3 at the same frequency. Call the rising edge of the
``sram_clk`` pin at which the SRAM samples an address edge ``k``.

==================  ==================================================================
Cycle               Bus
==================  ==================================================================
edge k              ``sram_ce_n`` low, ``sram_adv_n`` low, ``sram_a`` and ``sram_we_n`` sampled
read, edge k+1      SRAM output register drives word ``A`` after its clock-to-output time, held until after edge k+2
write, edge k+2     FPGA drives ``sram_dq``, sampled by the SRAM at edge k+2
idle                ``sram_ce_n`` high (deselect), ``sram_dq`` released
==================  ==================================================================

Read and write data of the address taken at edge ``k`` therefore share the
data slot that ends at edge ``k+2``, which is why a read may follow a write
and a write a read on the next edge with no turnaround cycle as far as the
SRAM is concerned. Our controller still leaves one idle edge before each host
burst and after each write burst, because the FPGA holds write data for a
whole cycle and would otherwise overlap the SRAM's read drivers (see
``doc/sram_timing.rst``). Lookup bursts follow each other with no gap. A burst of four
words issues four addresses at edges ``k`` to ``k+3`` and moves data in the
slots ending at edges ``k+2`` to ``k+5``. Every SRAM pin register is in its
I/O cell on sram_clk. The capture edge and the phase of the forwarded clock
are set by the interface budget in ``doc/sram_timing.rst``.
