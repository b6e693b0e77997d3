# Read wait with the pipelines' stage order

The read-wait proof of release 1.3 allowed any read order at the arbiter, so
every other pipeline could win a next-hop read in every round of a wait. The
lookup unit does not allow that. A context writes its next-hop read only
while its label answer is held in the label stage, and its next label read
only after that next-hop read, because the hand-over offers the next-hop
read and the request port takes it first. We added that order to the
harness as an assumption, the lookup watch asserts it in every lag and
top-level run, and `make formal` now proves 54 SRAM cycles for a label read
and 39 for a next-hop read, rejects either figure one lower, and reaches both
in the directed simulation of the harness. The release 1.3 proof (63 and 62)
still runs beside it as a cross-check.

## Derivation

With the stage order, a context's own label read is never queued ahead of
its own next-hop read, so a next-hop read has only the sibling's two reads
ahead of it and its queue is granted three times in its wait, a label read
four times. Between two next-hop grants of one context its queue grants
that context's label read. An other queue therefore wins at most
min(r, 2) + (r - min(r, 2)) / 2 next-hop reads in r rounds: three next-hop
reads and a label read in a label read's wait (13 cycles), two and one in a
next-hop read's wait (9 cycles).

| Read | Host | Own queue | Other queues | Wait |
|---|---|---|---|---|
| label | 4 | 4 + 3 + 4 | 3 x 13 | 54 |
| next hop | 5 | 3 + 4 | 3 x 9 | 39 |

The host term of a next-hop read is 5, not 4, because with two reads ahead
the first one can be written only two cycles before ours. The rank of the
proof replaces the 4 cycles per other queue and round by this count, taken
from the state of each other queue: its grants left before ours and its free
contexts (a next-hop read queued, a label answer held, or a label read
granted and not answered). A new invariant group (`pipe`) proves that a held
answer leaves its label slot free and no next-hop read of its context
queued, and that a context's label read is queued behind its own next-hop
read.

Release 1.3 named two more facts. A context's second label read at least
368 ns after its first does not hold: a frame parsed from a backlog in the
receive FIFO is requested as soon as its label stage and a credit allow,
and the short run `short_v0_enc0_worst` already had two label reads of one
context 45 core cycles (360 ns) apart. "No other pipeline wins a next-hop
read in more than two rounds of one wait" holds in the harness for a
next-hop read's wait (two of three rounds) but not for a label read's,
where the witness has three of four. The proof uses neither.

## Result

SymbiYosys 0.68 with Yices, 13 tasks side by side, then both witnesses, on
a copy of the tree, 1 min 16 s in all (`make formal`):

    PASS formal first: pass in 16 s (pass expected), proved
    PASS formal request: pass in 26 s (pass expected), proved
    PASS formal words: pass in 24 s (pass expected), proved
    PASS formal pipe: pass in 23 s (pass expected), proved
    PASS formal space: pass in 22 s (pass expected), proved
    PASS formal rank: pass in 37 s (pass expected), proved
    PASS formal pipe_rank: pass in 54 s (pass expected), proved
    PASS formal space_short: reject in 22 s (reject expected), induction step fails on \space_check[3].line_space
    PASS formal rank_label_short: reject in 25 s (reject expected), induction step fails on line_rank
    PASS formal rank_hop_short: reject in 24 s (reject expected), induction step fails on line_rank
    PASS formal pipe_rank_label_short: reject in 25 s (reject expected), induction step fails on line_rank
    PASS formal pipe_rank_hop_short: reject in 27 s (reject expected), induction step fails on line_rank
    PASS formal reach: pass in 53 s (pass expected), covers reached: line_reach_hop, line_reach_label
    FORMAL PASS: label wait 54, next-hop wait 39 SRAM cycles (release 1.3's wider environment 63 and 62)
    label before tracked wait  54  cycles  200  0.005 s  failed checks 0
    hop   before tracked wait  39  cycles  200  0.003 s  failed checks 0
    WITNESS PASS: label wait 54 of 54, next-hop wait 39 of 39, no check failed
    WITNESS PASS: label wait 63 of 63, next-hop wait 62 of 62, no check failed

An earlier run of the same tasks with the long lag runs beside it (load
about 38 on 15 cores) took 6 min 3 s. The grant orders of the new witness
are in `formal/traces/witness_label.txt` and `witness_hop.txt`, those of
release 1.3 in `witness_wide_*.txt`. In the label read's wait each other
queue wins a next-hop read, a label read and two more next-hop reads. The
new witness has no case with the host limit firing, because the proof's
figures are reached without it. The witness checks the new assumption in
every cycle: a plan that writes a next-hop read with no answer held, forced
with `+unchecked`, stops on `stage_order[0].line_order`. With the
`pipe_rank` figure set to 55 in the script, `formal_run.py` stops with
`FORMAL FAIL task pipe_rank runs with waits (55, 39), lag_bound.py gives
(54, 39)`.

The response space was the second question. The harness runs both sides of
each crossing on the SRAM clock, and on the chip the core's pops reach the
arbiter's free count later. Task `space` proves that a visible queue head
always fits in the registered free count with three words to spare, and
`space_short` rejects four. The real crossing can leave at most one more
popped word unseen than the harness, and the lookup watch asserts the rule
(A8) on the two-clock RTL in every run.

## Lookup lag testbench and the watch

The limits of the lag testbench come from the new figures (read wait 419
and 420 ns for a label read, 319 and 320 ns for a next-hop read, lookup
959 ns, lag 893 and 1,103 ns, latency 1,501 ns and 1,695 ns behind a
looked-up runt), and its too-weak check compares with them. On the same
copy of the tree:

    make unit-watch-selftest: 21 passed, 0 failed (A7 and A8 each fail on their bad input)
    make unit-lag-selftest: all 12 bad inputs fail as they must
    make unit-lag: 20 of 20 short runs pass
    make tb-short: 46 passed, 0 failed, every case with the watch's A7 and A8
    make unit-lag-long: 12 of 20 runs pass, 12 min 54 s

The eight failing long runs are the four of the main pattern and the four of
`worst`, each with one FAIL line, the too-weak check:

    FAIL long image 0 target enc0 pattern line (exit 0), 1 FAIL lines, first: FAIL weak run: worst target read wait 222.6 ns under 419.0 ns
    FAIL long image 1 target dec1 pattern worst (exit 0), 1 FAIL lines, first: FAIL weak run: worst pattern label read 161.2 ns under 419 ns, next-hop read 222.3 ns under 319 ns

Every other limit held in all 20 runs: worst lag 586.3 ns against 893 ns
toward the core and 668.0 ns against 1,103 ns toward the MPLS side, worst
lookup 528 ns against 959 ns, worst read wait 222.7 ns (29 SRAM cycles)
against 420 ns, worst implied latency 1,162.3 ns against 1,501 ns and
1,115.5 ns directly behind a looked-up runt against 1,695 ns. The best
figures are 29 cycles for a next-hop read (74% of 39) and 20 for a label
read (37% of 54), the same as in release 1.3. The check stays in and fails.

The limit is the target pipeline's own queue. The witness puts three reads
ahead of the label read in its queue (its own context's next-hop read and
both of the sibling's) and lets every other pipeline win in all four
rounds. In the 288,000 target reads of the four `worst` runs no read found
more than one read ahead of it, the own next-hop read was ahead 175 and 191
times in the two encapsulating runs and never in the decapsulating ones, and
no other pipeline won more than two next-hop reads in one target read's
wait. The shortest time between two label reads of one context was 45 core
cycles (360 ns) in `long_v0_enc0_worst` and `long_v1_enc0_worst`, and 46
cycles in the top-level cases.

## Against release 1.3

| Figure | Release 1.3 (`4fd80df`) | With the stage order |
|---|---|---|
| Label read wait, proven and reached | 63 SRAM cycles | 54 |
| Next-hop read wait, proven and reached | 62 | 39 |
| One lookup, request to done | 1,196 ns | 983 ns |
| Lag, frame end to done (encapsulating / decapsulating) | 1,106 / 1,316 ns | 893 / 1,103 ns |
| Worst latency with the egress idle | 1.714 us | 1.501 us |
| Good frame behind a looked-up runt | 1.908 us | 1.695 us |
| Against the 1.9 us design target | missed by 8 ns behind a runt | met, 205 ns to spare |
| `make formal` tasks | 7 and one witness | 13 and two witnesses |

## What failed on the way

The first rank counted an other queue's free contexts without the order of
a context's reads in its queue, and the induction step failed at once: a
next-hop grant of a context whose label answer was also held dropped the
rank by one cycle instead of four. That state is unreachable, and the
invariants of the `pipe` group (a held answer or a granted label read means
no next-hop read of that context is queued, and a label read is queued
behind its own next-hop read) closed it. A cover from reset with the stage
order (`pipe_reach`, both kinds waiting 16 cycles within 40 steps) reached
the label read at step 36 after 12 minutes and ended unreached for the
next-hop read after 16 minutes, because each next-hop read needs a label
round trip first. It was dropped, and the witness shows the figures instead.
`context` is a SystemVerilog keyword and cannot name a generate block.

## Not run or not checked here

The new witness was not searched beyond its built schedules, because it
reaches the proven figures. The proof starts only from the joint reset, so
a crossing fall, the core, SRAM and register soft resets stay outside it.
The watch asserts A7 and A8 through them in the reset cases of `make
tb-short`, but no case aims a fall at a read in its worst wait. `make
tb-long`, the planted faults and the netlist runs were not run, and the
lag runs did not use the RTL changes being made alongside (punt ring,
inject).
