Design review
=============

The plan was reviewed before design work by reviewers who had only the
product requirements and the plan. Each row is a fault they showed with a
concrete case, the fix now in the design and the test or run that must show
the fix holds. The status of each test is in the known-issues list of the
README.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The outer IPv4 total length, header checksum and UDP length of a
       1518-byte frame are known only at its end, about 12 us after the
       header is written. Holding the whole frame instead costs 6.2 us
       against the 2 us latency limit.
     - Serious
     - The builder leaves words 4, 6 and (UDP) 9 of the outer header empty
       and back-fills them from the end-of-frame status before the commit.
     - ``ci_lengths`` cases in both images: every length from 60 to 200 and
       every 37th up to 2,000 bytes, with total length, checksum and UDP
       length compared. Every length in ``long_lengths_full``. ``ci_latency``
       times frames of 64, 512, 1518 and 2,004 bytes (FCS included) against
       the 2 us limit.
   * - R2
     - The plan clocked the SRAM data output registers on sram_clk and the
       read capture on a second, phase-shifted clock. An ECP5 I/O cell has one
       clock, and pack fails with "IOLOGIC has conflicting clocks" on all 36
       data pins.
     - Serious
     - Every SRAM pin register is in its I/O cell on sram_clk. Read data is
       captured on an edge of sram_clk (the rising edge, chosen by the
       budget), and the phase goes on the forwarded clock's ODDR from CLKOS3.
     - Pack of both images in CI with the SRAM registers in IOLOGIC, and the
       interface budget in ``doc/sram_timing.rst``.
   * - R3
     - A register-domain reset clears the write pointer of a host FIFO that
       stood at 26, so the SRAM side sees six entries and replays six old
       commits. A core reset alone replays old lookup requests, and an SRAM
       reset alone loses a granted read.
     - Serious
     - Each crossing is reset on both sides together and stays down until
       both sides are out of reset. Lookups carry an epoch tag, stale
       responses are discarded and their frames counted ``lookup_aborted``.
     - ``ci_resets`` and ``ci_protocol``: each domain's reset alone in
       mid-traffic with table writes in flight, and a transfer in the first
       cycle after each reset. ``make unit-sram``: a crossing down for one
       cycle at every offset of a burst.
   * - R4
     - An SRAM reset at cycle s+2 of a four-word commit leaves words 2 and 3
       old, and at s+4 the SRAM stores whatever is on the released bus.
     - Serious
     - The SRAM soft reset is taken between bursts after the last write-data
       cycle, the SRAM I/O registers are never reset asynchronously, and each
       commit ends ``done`` or ``aborted``.
     - ``ci_sramsweep``: SRAM soft reset at 20 offsets of a four-word commit,
       then a read-back. ``make unit-sram``: every cycle offset. The
       update-protocol models (``make model``).
   * - R5
     - A 768-word ring holds less than two encapsulated 1518-byte frames
       (386 words each), so two sources bursting into one idle port lose one
       frame in four at half load.
     - Moderate
     - Rings of 1,024 words, two frames of 2,048 bytes, 64 block RAMs of frame
       buffer.
     - ``ci_burst2``: two sources with two 1518-byte frames each into one idle
       core port, no policy drop allowed.
   * - R6
     - A 100-byte core frame whose header claims a total length of 1,000
       would pull later frames into it, and a total length of 24 underflows
       the tail length.
     - Moderate
     - The tail ends at the smaller of the total length and the bytes
       received. A shortfall is rolled back as ``short_frame``, and a total
       length below the headers plus one entry is ``bad_header``.
     - ``ci_drops``: total length too large, too small and below the header
       size, each in mid-traffic with the next frame intact.
   * - R7
     - Popping the bottom label toward the core leaves an IPv4 packet behind
       protocol 0x8847, which the far end reads as a label.
     - Moderate
     - Toward the core such a pop is dropped as ``pop_empty``. Toward the MPLS
       side the ethertype comes from the IP version nibble and any other
       payload is dropped as ``pop_empty``.
     - ``ci_drops``: bottom-of-stack pop in both directions with IPv4, IPv6
       and other payloads.
   * - R8
     - A port soft reset 600 bytes into a 1,546-byte frame sends a truncated
       frame. A core reset does it on all eight ports and leaves the ring
       read pointer mid-frame.
     - Moderate
     - Port and core soft resets reach each TX MAC at its next frame
       boundary, and only RESET_N and PLL lock loss cut a frame.
     - ``ci_resets``: port and core soft resets while long frames are sent,
       every frame on the wire whole with a correct FCS.
   * - R9
     - Equal-size traffic at full rate overflows a ring by about 300 frames a
       second when the far transmitter is 100 ppm fast and our clock 100 ppm
       slow.
     - Minor
     - Ring-full drops are counted policy drops in every direction. The
       testbench accepts them only where the model's occupancy bound allows.
     - ``ci_drift`` and the long drift run at full rate in both directions.
   * - R10
     - A committed shell placement would be a committed layout that goes
       stale on the first shell change.
     - Minor
     - Only the shell regions are committed. The full-size target routes the
       GRE image, extracts the shell placement and locks it for the UDP image.
     - Full-size run with the comparison of the shell cells of both routed
       images.
   * - S1
     - RESET_N in the middle of a four-word next-hop write leaves a mix of
       old and new words, and ports restart at once. At power-up the SRAM is
       random and about half the label words look valid.
     - Serious
     - Forwarding is off after every full reset (``CONTROL.0``). The control
       processor clears the label table with the hardware clear command,
       rewrites unfinished entries and only then enables forwarding.
     - Every testbench case starts from a random SRAM. ``ci_resets`` checks
       that frames are dropped as ``fwd_disabled`` until the enable.
   * - S2
     - An SRAM soft reset discards a queued next-hop request and a queued
       host write. No response ever comes, so the frame waits forever and the
       host's done bit never rises.
     - Serious
     - When the lookup crossing goes down the lookup unit ends every lookup
       in flight as ``lookup_aborted``. A host command lost in the crossing
       ends ``aborted``, and the rewrite rule covers the SRAM soft reset.
     - ``ci_resets`` and ``ci_sramsweep``: SRAM soft reset with lookups and
       a commit queued. ``make unit-sram``: the kill bit at every offset.
   * - S3
     - A core soft reset clears the rings while a TX MAC still sends from
       them, so the MAC sends wrong words with an FCS that is correct for
       them.
     - Serious
     - The core soft reset first stops new frame starts, waits until every
       TX MAC is idle and only then resets the core.
     - ``ci_resets``: core soft reset during long frames on every port.
   * - S4
     - A core reset reopens a receive FIFO in mid-frame, and the tail of a
       frame (for example an inner 0x8847 at bytes 40 and 41) is parsed as a
       new frame with a good FCS status.
     - Serious
     - After any reset of a receive crossing the MAC writes nothing until the
       next start of frame, and every frame's first entry is marked ``sof``.
     - ``ci_resets``, phase ``core_reset_tails``: four core resets in
       mid-frame while every frame's payload repeats a whole Ethernet header
       for its own port with 0x8847 and a routed label on word boundaries.
   * - S5
     - The testbench accepted any number of counted ring-full drops, so a
       leak of ring space after each rollback would pass as policy drops.
     - Moderate
     - The model bounds the ring occupancy of every egress port and allows a
       ring-full drop only where the bound says the ring can be full.
     - Every case: ``ring_full`` counters have a maximum from the model.

Findings during implementation
------------------------------

These faults were found after the review, by tests, by the full-size runs
or by reading the design. They are kept here with the same columns.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - A frame whose start arrives while the status entry of the frame
       before (cut by a receive FIFO overflow) still waits for room is
       dropped with no status entry, so no counter sees it.
     - Moderate
     - The receive MAC counts such starts and writes a status-only overflow
       entry for each once the waiting entry is written.
     - ``ci_drops``, phase ``read_stall``: the core stops reading ports 0
       and 4 for 7 us with their FIFOs full; the overflow counters must read
       3 and 2 (they read 1 and 0 before the fix).
   * - I2
     - The register read multiplexer took a flop of the SRAM unit
       combinationally, so synthesis named the read cone after the SRAM unit
       and the floorplan put it at the top edge. reg_clk closed at 52 to
       55 MHz for 50 MHz.
     - Minor
     - Every signal from the SRAM unit enters the register file through a
       flop, read data is registered at its source, and a read takes one
       more reg_clk cycle.
     - The release run, reg_clk at 146.2 MHz or more on all eight runs. The
       SPI read budget in ``doc/io_timing.rst``.
   * - I3
     - A context's step strobe fanned out to the whole context, and its
       path through the delay-FIFO write and the parse control spread over
       the die. core_clk missed on one GRE seed and two UDP seeds.
     - Moderate
     - A kept copy of the strobe per consumer group, and the strobes and
       parse conditions registered in the cycle before the step.
     - ``make ooc`` and the release run (core_clk met on all eight runs,
       worst 134.5 MHz). A simulation check in each context compares every
       registered strobe with the term it replaced in every CI case.
   * - I4
     - The shell lock bound single cells, but every shell carry chain
       starts with a packer-made cell, so whole chains moved and 2,144
       shell cells differed between the routed images.
     - Serious
     - Pre-pack ties make both images pack the shell alike, and the lock
       binds every shell cluster whole. The comparison covers packer-made
       cells. A flop reading a RAM port with other loads was later found
       paired with the RAM in the UDP image only, which left one arc
       unroutable (``runs/2026-12-21_full_size_3.md``); such flops now read
       the port through a buffer of their own.
     - The shell comparison of the release run (0 of 25,094 cells differ),
       with its self-test that moves one named and one packer-made cell.
   * - I5
     - The counter block folds short flop counts into block RAM every 196
       cycles. A count that wraps before its fold loses events silently.
     - Minor
     - None needed in the RTL. Each count folds at least every 198 cycles,
       and the most events any count took between two folds in the CI cases
       was 3 of 64 or 128, and 2,060 bytes of 16,384.
     - ``tb/tb_counter_fold.sv`` in every case: it fails when a short count
       takes 2^width events before its fold, and ``tb-selftest`` shows it
       fail on a forced burst.
   * - I6
     - Under overload nearly every frame was a ``maybe``, so a wrong
       policy-drop rate could pass.
     - Minor
     - A case whose overload is exact enough that the model predicts the
       policy drops per egress port.
     - ``ci_policydrop``: one MPLS port at line rate of minimum frames into
       each core port, forwarded and ``ring_full`` counts within the model's
       range. The line-rate runs (``long_rate*``) bound the same counts.
   * - I7
     - The reference model allowed more than the specification: a port soft
       reset could lose committed frames, a frame near a receive-crossing
       reset could count as an overflow, a pop with no payload byte raised an
       error, and the GRE flags of a header with IHL below 5 were read at
       IHL x 4.
     - Minor
     - The model follows the specification in all four places.
     - Model unit tests ``test_resets`` and ``test_drops``, and the
       ``port_reset_queued`` phase of ``ci_resets``.
   * - I8
     - A frame whose preamble started on the first RXC edge after a receive
       reset ended was dropped whole, because the MAC waited for the
       crossing to become ready before it looked for RX_DV low.
     - Moderate
     - The MAC follows RX_DV through the reset and blocks only a frame
       already under way at the release.
     - ``ci_resetsync``: every reset raised through SPI or the pin, with an
       SPI transaction and a frame in the first cycle after it ends; the
       frames after core, port, RESET_N and PLL resets must be forwarded.
   * - I9
     - A table command written in the last reg_clk cycle of a host crossing
       fall (``STATUS`` bit 16 still low) ran and ended ``done``, because the
       register file decided the abort one cycle after the write, when the
       crossing was back up.
     - Minor
     - The register file decides at the write. A command written while bit
       16 is low is not offered to the crossing and reads ``aborted`` at
       once.
     - ``make unit-host-abort``: an SRAM soft reset at every sram_clk offset
       around a ``TBL_CMD`` write, both hand-over windows reached, the entry
       whole old or whole new (3 offsets failed before the fix).
   * - I10
     - The registered configuration copies of the four pipelines were
       identical flops and synthesis kept one, so pipelines read each
       other's copies across the die (the worst core_clk path of UDP seed 3
       in release 1.0, 134.5 MHz).
     - Moderate
     - ``keep`` on the flops of each pipeline's copy block.
     - ``make copies`` (``scripts/check_copies.py``) on the synthesized
       netlists in CI and on every routed netlist in ``make pnr``, with a
       self-test that merges two pipelines' copies.
   * - I11
     - Three lookup LUTs of the GRE image were named after ``lk_req_ready``,
       a net between shell and core, so the shell lock took them for shell
       cells and stopped every UDP seed (found in a full-size run before
       release 1.1).
     - Moderate
     - ``scripts/core_names.py`` gives the ``core.`` prefix to every cell of
       an image that is neither a shell cell nor a pad cell.
     - Its self-test in ``make synth``, the shell lock and ``compare_shell``
       in the release run.
   * - I12
     - The member add and its window in one core cycle missed the lookup
       unit's out-of-context target (162.4 MHz for 166 MHz).
     - Minor
     - A member step of one core cycle between the add and the window.
     - ``make ooc``, the lookup unit at 263.4 MHz
       (``runs/2026-12-21_ecmp_lookup.md``).
   * - I13
     - A frame dropped before its lookup kept writing the delay FIFO until
       its end. Past about 500 words (2,004 bytes on an MPLS port, 2,041 to
       2,048 on a core port) the FIFO filled, the context stopped reading
       its receive FIFO, the end never came, and the context handled no
       further frame until a core soft reset.
     - Serious
     - A frame that the parser drops writes no word to the delay FIFO after
       its parse ends, and at its end the parser takes back the words it
       wrote.
     - ``ci_longdrop``: 2,100-byte frames dropped before the lookup for
       every early reason on both sides, each followed by a good frame that
       must leave, with the oversize and ``rx_bad`` counters. Before the fix
       the first good frames were lost and no counter moved.

Review of the equal-cost change
-------------------------------

The plan for equal-cost groups was reviewed in the same way, against the
specification and interface description of release 1.0. The plan had
already dropped its first idea, a group entry read between the label entry
and the next hop. A context runs one lookup at a time, and that third
dependent read (about 0.22 us without contention) would have made a lookup
longer than a minimum frame (0.67 us), so the lookups would have fallen
behind the wire. The label entry names the group instead, and a lookup
still makes two reads.

The index arithmetic, the member shares for every count, the hash being
ready before the label entry returns, the SRAM load, label moves between
groups, count changes, resets in mid-lookup and the legality of every group
and count value were worked through without a finding. The tests in the last
column were added with the groups. They pass in CI and in the release 1.1
run (``runs/2026-12-21_release_1_1.md``), and planted row P8 is caught by
``make dsp``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A label entry of release 1.0 with next-hop index 9,005 reads as group
       101 with six members once groups are decoded. The member rule then
       sends 84 % of its flows to entries 9,000 to 9,004, which are valid
       unicast next hops, so those frames leave with another next hop's
       port, MAC and outer address and are counted nowhere.
     - Serious
     - Member slots have their own entry type 2. A read through a group
       accepts only type 2 and a unicast read only type 1, and any other
       type is ``nh_invalid``. Groups are decoded only while ``CONTROL.1`` is
       set, and every full reset clears it.
     - ``ci_ecmplegacy`` in both images: a release 1.0 table with unicast
       indices above 8,192, forwarded as before with groups disabled, and
       with groups enabled every such frame ``nh_invalid`` and counted, none
       misforwarded. ``model/tests/test_groups.py``.
   * - E2
     - The CRC is linear, so a swap from label 1,000 to 2,000 changes the
       hash of every flow by the same constant K. Gateway A sends the flows
       whose hash bit 31 is 0 to gateway B through a two-member group. B
       hashes the inner stack, gets the hash XOR K and, selecting on the same
       byte, picks member K[31] for every flow. One of its two MPLS ports
       carries everything and the other nothing.
     - Serious
     - The encapsulating context selects on hash bits 31:24 and the
       decapsulating context on bits 23:16, both outside the bits 13:0 of
       the UDP source port. ``CONTROL.2`` and ``CONTROL.3`` swap the byte of
       each direction for longer chains.
     - The two-gateways-in-series test of ``model/tests/test_groups.py``: A
       encapsulating and B decapsulating, each through a group, with many
       flows and every member of B within its binomial bound. The series
       phase of ``ci_ecmp``, which feeds the encapsulated output back in as
       core input.
   * - E3
     - The flow runs ``synth_ecp5`` without ``-nodsp``, so an 8 by 4 product
       maps to a MULT18X18D, one per context and eight in the image, and
       nothing reports it. Groups must use no multiplier block, and the LUT
       growth would look smaller than it is. Two separate 8 by 4 products
       in LUTs would take nearly the whole allowance of about 58 LUTs.
     - Moderate
     - The member is a window of h plus h shifted right by two or three
       bits, inverted for a difference, formed by one 9-bit adder and one
       selection circuit that the two contexts of a pipeline share.
       ``make dsp`` (``scripts/check_dsp.py``, in CI) fails on any MULT18X18D
       or ALU54B in either image.
     - ``make dsp`` and its planted row P8, a netlist with a multiplier that
       the check must reject. The lookup unit's LUT, flop, block RAM and
       multiplier counts before and after the change in
       ``runs/2026-12-21_ecmp_lookup.md``.
   * - E4
     - Rule 3 of the update rules lets a next hop in use change only after
       every label has moved away and 10 us have passed. A failed member
       cannot then be replaced in place, so a control processor that follows
       the rules cannot fail over in one write.
     - Minor
     - Member slots are exempt (rule 7 of ``doc/interface.rst``), because
       their outgoing label belongs to the group. The rules for writing
       member slots before labels and for reusing slots are rules 5 and 6.
     - ``ci_ecmprewrite`` in both images: a member slot rewritten in place
       under traffic, every frame of that member's flows leaving with the
       whole old or the whole new member, and labels moved between groups
       under traffic.

Review of the lookup-lag change
-------------------------------

Release 1.1 showed the 2 us latency limit for at most two successive lookups
of one context that met the worst SRAM contention. The first plan to bound
the lag of any run of lookups (lookup credits, a second frame slot, a shorter
lookup and the host taken last, with a busy-period bound over the other
contexts' load) was reviewed against the release 1.1 specification, the
arbiter and the lookup unit (rows L1 to L5). Frame times, the SRAM cycles of
a lookup, the host's share under the old arbiter order, the response pop
every cycle against the show-ahead queue, host-last grants against the update
rules and the power-up clear, the buffers, resets in a busy period and the
member step were worked through without a finding.

The written plan was then given to a reviewer who had not written it (rows L6
to L10). Its findings broke the busy-period bound, so the design took the
fallback: two lookups in flight for each context, in a label stage and a
next-hop stage, and a bound built on the worst wait of one read at the
arbiter and on every per-frame step being shorter than a frame time. The
arbiter keeps its least-recently-granted order, because that order, not a
reordering by age, sets the worst single wait the bound needs. The revised
plan was reviewed once more (rows L11 to L16), and faults found in testing
are rows L17 to L20.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - UDP image, minimum frames with four labels, a context one frame
       behind. The frame after next is handed to the lookup only when the
       next one loads into the output side, which takes 28 steps
       (0.448 us) a frame, so requests in a busy period are at least
       0.448 us apart whatever the lookup itself takes.
     - Serious
     - A lookup queue of two frames and an output slot: a lookup ends only
       when its frame can move to the output slot, and the next frame is
       requested in the same step. The output side keeps up on its own (28
       of 42 steps), and its wait is shown never to raise a frame's latency.
     - ``make unit-lag``, which includes the output side; ``doc/spec.rst``
       (Latency, two lookups in flight).
   * - L2
     - A frame of four labels followed by one of one label is parsed
       0.576 us later, not 0.672 us, so another context can hold an
       ungranted next-hop read and a parsed frame when our busy period
       starts. Seven contexts bring 63 SRAM cycles rather than 35, and the
       loop through their own lag was not closed.
     - Serious
     - The bound no longer uses the other contexts' load. It rests on the
       worst wait of one read, which the arbiter's order sets whatever the
       others carry, and the parse-time spread drops out because the
       induction runs on frame ends.
     - ``scripts/lag_bound.py`` and ``doc/spec.rst`` (Latency);
       ``make unit-lag`` reports the worst lag against it.
   * - L3
     - A 22-byte runt with the gateway's MAC, a valid label and TTL is
       looked up before its short end arrives, so a port of runts starts
       about 1.5 lookups a frame time and raises the other contexts' load.
       On the runts' own port good frames could leave about 2.3 us after
       their end.
     - Serious
     - Lookup credits, one every 41 steps and at most one held. A frame
       whose faulty end is in before its handoff is dropped in the parser
       slot without a lookup. A good frame right behind a looked-up runt can
       wait for the credit and leave up to 1.97 us after its end, within the
       2 us limit and listed against the 1.9 us design target.
     - Runts on the other contexts and on the target's own port in
       ``make unit-lag``; ``ci_runts`` in both images.
   * - L4
     - The planned testbench drove bare lookup units with requests at the
       done, so it had no output side (L1), ran the other contexts at one
       lookup a frame time (L3) and judged the result against a bound built
       on the same premises (L2).
     - Serious
     - Four ``gw_pipeline`` instances fed from receive FIFO entries against
       the SRAM subsystem and model, runts, mixed stacks and mixed outer
       headers on the other contexts, a check that some read reaches the
       derived worst single wait, and runs on the release 1.1 RTL.
     - The testbench's run records on release 1.1 and on the changed RTL.
   * - L5
     - The sibling context's costs in the core (the shared request port, its
       words ahead in the shared response queue and the arbiter's two-cycle
       mask after its label read) fell outside the terms of the condition.
     - Moderate
     - The sibling's reads are counted as reads ahead in the own queue and
       its request-port cycles in each stage's worst time.
     - ``doc/spec.rst`` (Latency), the per-read breakdown of
       ``make unit-lag``.
   * - L6
     - A read behind the sibling's one-word label read in the same queue is
       granted three SRAM cycles after it, not two, which raises the own
       time per lookup of the first plan to 436.2 ns against an allowance
       of 432.9 ns, so its busy-period bound did not close.
     - Serious
     - The fallback design, whose bound has no busy-period condition. The
       mask is counted inside the 16 cycles of each read ahead, and the host
       cannot use it (L11).
     - ``doc/spec.rst`` (Latency); an arbiter trace of the mask.
   * - L7
     - With one credit held, a context that is behind and gets one fast
       lookup waits up to 0.30 us for its next credit with a frame parsed,
       which the first plan's bound left out (2.14 us by its own method).
     - Serious
     - In the fallback's induction a request that waits for a credit is at
       most 656 ns after the previous request, which is less than a frame
       time, so credit waits never add lateness.
     - ``doc/spec.rst`` (Latency, the induction); pattern (c) of
       ``make unit-lag``.
   * - L8
     - The first plan accepted 2.50 us for a good frame on a port that
       carries runts.
     - Serious
     - The worst case is a good frame right behind a looked-up runt: its
       request can be 0.10 us after its end, for 1.97 us. It is within the
       2 us limit and listed against the design target.
     - ``ci_runts`` in both images; pattern (b) of ``make unit-lag``.
   * - L9
     - ``scripts/lag_bound.py --limits`` wrote names and values that did
       not match the testbench's limits file.
     - Moderate
     - The limits file is generated by the script, and ``make unit-lag``
       fails when the committed file differs from the script's output.
     - ``make unit-lag``.
   * - L10
     - A host four-word write costs a waiting read six SRAM cycles, not
       five, and the decapsulating frame's margin under the encapsulating
       one was overstated.
     - Minor
     - Seven cycles for a host write granted as the read becomes eligible,
       and the decapsulating figures stated on their own (1,376 ns lag,
       1.70 us latency).
     - ``doc/spec.rst`` (Latency).
   * - L11
     - A frame that needs no lookup took one of the two lookup-queue
       places: a 5-byte fragment behind a slowly looked-up frame held the
       next good frame in the parser slot, 2.13 us after its end.
     - Serious
     - A frame that needs no lookup never enters the queue. It waits in the
       parser slot for its end, and the parser takes its words back from the
       delay FIFO and reports its drop with the same reason and counters.
     - Pattern (a) of ``make unit-lag``; the drop reasons of every
       top-level case.
   * - L12
     - The bound on a run of eligible lookup reads ignored the two idle
       cycles after a label read of a queue that is eligible alone, so the
       host could reach its wait limit in the middle of a read's wait and
       take seven more cycles.
     - Moderate
     - The run is recounted with those cycles (390 SRAM cycles), the host
       limit raised to 511 cycles, and the host is held off while any queue
       holds an eligible read, also during the mask after a grant.
     - ``doc/spec.rst`` (Latency), ``doc/interface.rst`` (table update
       protocol).
   * - L13
     - The derivation script still computed the first plan and the limits
       file held placeholders, so a design that met the plan would have
       failed the testbench's lookup limit.
     - Moderate
     - The script computes the fallback's bound and writes the limits.
     - ``make unit-lag``.
   * - L14
     - A run fed by frames may never line up the fifteen grants that the
       worst single wait needs, so the check that some read reaches it may
       never pass.
     - Moderate
     - The check stays, as the specification of the testbench asks. The
       testbench reports how close its reads come, and a run that does not
       reach the worst wait fails as too weak and is listed.
     - ``make unit-lag`` and its run record.
   * - L15
     - The worst read wait is 66 SRAM cycles more than on an idle arbiter,
       not 65.
     - Minor
     - 67 cycles from eligible to grant, 440 ns more than idle.
     - ``scripts/lag_bound.py``.
   * - L16
     - The interface and the RTL disagreed on whether a parsed frame is
       handed over in the step of a done when the queue is full, and the
       table of requests that meet had no rows for the shared request port
       or for a frame without a lookup meeting a full queue.
     - Minor
     - The text follows the RTL, and the rows were added.
     - ``doc/interface.rst``.
   * - L17
     - With the host held off by any eligible read, a cycle in which the
       host was the only candidate while a masked queue was still eligible
       started a burst with no grant. The phantom read answered pipeline
       0's queue and underflowed its credit count, which stopped a context
       for 15 us in ``ci_contention``.
     - Serious
     - The host is a candidate only when it may win, so every cycle with a
       candidate has a winner, and a simulation check fails on a candidate
       without a winner.
     - ``ci_contention`` in both images, and the check in every case.
   * - L18
     - The request pick waited for the crossing's ready flags and the
       context's phase, and the next-hop address was formed on the way to the
       request register, so the lookup unit missed its out-of-context
       target inside a pipeline (142.5 MHz for 166 MHz).
     - Moderate
     - The pick ignores the ready flags, which gate only the grant, a request
       is taken as it comes, and the next-hop address is offered from a
       register, one core cycle later.
     - ``make ooc``: the lookup unit and both pipeline assemblies.
   * - L19
     - The host cannot start a write while a lookup read is eligible, so a
       waiting read meets at most 4 of a write's 7 cycles, and a one-word
       read ahead in the own queue costs 13 cycles rather than 16. A read
       waits at most 61 SRAM cycles, not 67, and the testbench's check that
       some read reaches the derived worst can never pass.
     - Moderate
     - None in the bound, which stays conservative by six cycles a read.
       The testbench's long runs keep the check and fail it; the figure
       reached (29 cycles) is listed.
     - ``make unit-lag-long``; README, known issues.
   * - L20
     - A runt on a busy port takes a credit from the credit grid, and each
       frame after it comes back to its usual time by only 15.8 ns, the gap
       between a frame time and a credit period. About a dozen frames behind
       the first can then pass the 1.77 us bound that the specification gave
       every frame but the first behind a runt.
     - Moderate
     - The specification states the chain (each frame at most 15.8 ns
       earlier than the one before, from 1.97 us), and the testbench holds
       each frame behind a runt to that figure.
     - The runt pattern of ``make unit-lag``; ``ci_runts`` holds every frame
       of its runt ports to 1.968 us.

Proof of the read wait
----------------------

Replacing the hand count of the worst read wait by a proof on the RTL was
planned and reviewed before the harness was written (rows W1 to W5). The
proof now closes with 63 SRAM cycles for a label read and 62 for a next-hop
read, and a directed simulation of the harness reaches both
(``runs/2026-12-22_read_wait_proof.md``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - With only four reads in flight per pipeline assumed, three four-word
       reads can sit ahead of a read in its own queue, although a pipeline
       has two next-hop stages, and reads can stay eligible for 511 cycles
       so that the host limit grants a write at its full 7 cycles. The
       prover then returns the old 67, from a trace no pipeline can make.
     - High
     - The harness allows one read in flight per context and stage, four
       words only for next-hop reads and one host command at a time, and
       lets the host limit fire. Credits are not modelled. With these rules
       a read waits 63 (label) or 62 (next hop) cycles at most, and 61 or 59
       in the longest traces found with the host limit firing.
     - ``make formal`` (task ``rank``). The lookup watch asserts each rule
       in the lag testbench and every top-level case, and ``make
       unit-watch-selftest`` fails each on its bad input.
   * - W2
     - The count of 61 cycles is too low. A one-word read ahead costs 13
       cycles only when the other queues are already eligible at its grant,
       and an arrangement of 63 exists for a label read. At 63 the frame
       behind a looked-up runt leaves at 1,914.9 ns, over the 1.9 us design
       target.
     - High
     - The proof gives 63 cycles for a label read and 62 for a next-hop
       read, and ``scripts/lag_bound.py`` derives the latency from them
       (1,714 ns, and 1,908 ns behind a looked-up runt, which stays listed
       against 1.9 us).
     - ``make formal``: the rank proof with both figures, its rejection of
       either figure one lower, and the directed simulation of the harness
       that reaches both.
   * - W3
     - ``ready`` and ``hold`` come from the SRAM controller. Left free, a
       ``ready`` held low makes every read wait forever, and the response
       space depends on the response FIFO and the core's pops.
     - High
     - The controller, the response FIFOs' write side and the host FIFOs
       are inside the harness, the SRAM soft reset is tied low and every
       word is popped within 3 cycles of showing.
     - ``make formal``, and planted row P10 in the arbiter's order, which
       the proof rejects.
   * - W4
     - Measured from the arbiter's eligible flag, which belongs to the queue
       head, the wait leaves out the cycles a read spends behind others in
       its own queue.
     - Moderate
     - The wait starts when the read would be eligible in an empty queue,
       5 cycles after its request write, with the queue's read side and its
       synchronized write pointer in the harness.
     - The harness's tracked read, and the lag testbench's per-read wait,
       which starts at the request write.
   * - W5
     - A proof of the stage times on the lookup unit alone cannot fail,
       because 15 of the label stage's 20 core cycles and 16 of the
       next-hop stage's 23 lie in the shell.
     - Moderate
     - The stage times are asserted in every run instead, each stage's own
       cycles less its port and arbiter waits.
     - The lookup watch in ``make unit-lag``, ``make unit-lag-long`` and
       every top-level case; ``make unit-lag-selftest`` lowers each limit
       and expects the failure.

Review of release 1.3
---------------------

The release 1.3 run and its record were read against the latency bound, the
counters and the timing report. These are the faults found and their fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The read-wait proof assumes an environment wider than the pipelines:
       a context's label read queued ahead of its own next-hop read, two
       label reads of a context closer than 368 ns, and another pipeline
       winning next-hop reads in more than two rounds of one wait. The lag
       testbench reaches 29 and 20 cycles against the proven 63 and 62,
       and the frame behind a looked-up runt stays 8 ns over 1.9 us.
     - Moderate
     - Of the three facts only the first holds. A frame parsed from a
       backlog is requested as soon as its label stage and a credit allow,
       so two label reads of a context can come 360 ns apart, and another
       pipeline can win a next-hop read in three of the four rounds of a
       label read's wait. The stage order (a context's next-hop read is
       written only while its label answer is held, and its next label read
       only after that) is an assumption of the harness, backed by the
       invariant group ``pipe`` and asserted by the lookup watch (rule A7).
       The proof gives 54 SRAM cycles for a label read and 39 for a
       next-hop read, and the wider proof of 63 and 62 stays as a
       cross-check. The latency falls to 1.501 us, 1.695 us behind a
       looked-up runt.
     - ``make formal`` (both environments, each figure one lower rejected,
       both witnesses), the lookup watch in every lag and top-level run,
       ``make unit-watch-selftest``. The long lag runs still reach only 29
       and 20 cycles (known issues).
   * - V2
     - The harness runs both sides of every crossing on sram_clk, so the
       response FIFO's free count reaches the arbiter earlier than through
       the real crossing.
     - Moderate
     - Task ``space`` proves that a visible queue head always fits in the
       registered free count with three words to spare (four is rejected),
       and the real crossing leaves at most one more popped word unseen.
       The lookup watch asserts the rule on the two-clock RTL (rule A8).
     - ``make formal``, the lookup watch, ``make unit-watch-selftest``.
   * - V3
     - A frame that starts while the status entry before it waits is
       counted by a 14-bit count of missed frames. After 16,383 such frames
       in a row (about 11 ms of minimum frames with the core not reading)
       the count saturates and further frames are lost without a counter
       moving.
     - Moderate
     - The count of missed frames is as wide as the port counter and wraps
       with it, so the receive FIFO overflow counter sees every frame.
     - ``make unit-rx-overflow``: 16,500 missed frames behind a stalled
       core, every frame delivered or counted. It fails on the release 1.3
       receive side.
   * - V4
     - A frame whose SFD arrives within about five RXC edges of a receive
       reset release, before the crossing is ready, is dropped whole with
       no status entry and no counter moving.
     - Minor
     - Such a frame is counted as a receive FIFO overflow through the
       missed-frame path once the crossing is ready.
     - ``make unit-rx-overflow``, the reset-release sweep over every RXC
       edge of the preamble.
   * - V5
     - The worst core_clk path of release 1.3 (140.4 MHz, UDP seed 3) is a
       frame-buffer block RAM read port and its fabric output register 23
       rows away, 3.03 ns of routing and no logic.
     - Minor
     - The frame buffer uses the block RAM's own output register in place
       of the fabric register, with the read latency that the egress sees
       unchanged.
     - ``make ooc`` (``gw_fbuf`` and the core assembly) and the release
       1.4 place and route.

Review of the exception path and core MTU
-----------------------------------------

The punt path, the inject path and the core MTU check were reviewed before
their RTL was written. The reviewer worked rates, floods, ring space, SPI
timing, resets and counters through the plan. The parser-slot steps, the MTU
compare at the end of the back-fill, the SPI prefetch time, the free counter
entries, the block RAM count and the inject wait held. These are the faults
found, all fixed in the design.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - A forwarding loop brings 2,000-byte tunnel frames with inner TTL 1 to
       one core port at line rate. One copy takes 501 of a 512-word ring
       and about 1.8 ms to read over SPI, and the next looped frame fills
       the ring again within 16.2 us of the pop. An ARP request then finds
       11 free words and is refused about 99% of the time, and the
       neighbour's ARP entry and the BFD session expire. Buckets counted in
       frames would also admit about 620 large frames a second, far more
       than the SPI can read.
     - Serious
     - Each punt ring is split into a control part (arp, local) and an
       exception part (ttl, reserved) of 256 words each. Exception copies
       are cut at 256 bytes and control copies at 1,000, with the full
       length in the descriptor, and the buckets count words against the
       SPI's about 280,000 words a second.
     - ``ci_puntflood``: one core port flooded at line rate by 2,000-byte
       frames of inner TTL 1 while ARP and BFD frames arrive on it. Every
       ARP and BFD frame is punted, the flood is counted, and the other
       seven ports forward at line rate.
   * - X2
     - The host reads frame A, a core soft reset empties every ring before
       its pop, frame B is punted after the reset, and the pending pop
       frees B, which the host never read. The register bus keeps running
       through a core reset, so nothing refuses the windows.
     - Moderate
     - ``PUNT_POP`` carries the frame's sequence number and acts only on a
       match. The sequence counter survives a core reset and steps at its
       end. The punt and inject windows read zero and ignore writes while
       ``STATUS`` bit 17 is low, and frames emptied by a reset are counted
       ``punt_flushed``.
     - ``ci_puntreset``: a core soft reset between a frame's read and its
       pop and in the middle of a ``PUNT_DATA`` burst, with an access to
       every window in the first cycle after the reset ends; a port reset
       with an inject command queued on the port; RESET_N with both slots
       queued.
   * - X3
     - ``host_irq_n`` is a reg_clk flop and "a frame waits" is a core_clk
       level, so the punt interrupt is a clock crossing.
     - Minor
     - A two-flop synchronizer into reg_clk, reset with the register bus,
       listed with the synchronized single-bit crossings.
     - ``scripts/check_crossings.py`` on every routed image, and
       ``ci_punt``, which sees the interrupt rise and fall with punted
       frames and stay high with its enable clear.
   * - X4
     - An ARP broadcast with a bad FCS counts ``rx_bad`` only, so it is in
       neither ``punted`` nor ``punt_refused``, while every frame of an
       enabled class was to be in one of them.
     - Minor
     - Class membership is decided only for frames that end with a good
       status. A bad frame counts ``rx_bad`` and nothing else.
     - ``ci_punt``: bad frames of every class, with the counters compared
       against the model.
