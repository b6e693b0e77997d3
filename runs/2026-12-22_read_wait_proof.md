# Read wait at the SRAM arbiter: the proof

The latency bound rested on a hand count of 67 SRAM cycles for the worst
wait of one lookup read. `make formal` now proves 63 cycles for a label
read and 62 for a next-hop read on the RTL, rejects either figure one lower,
and a directed simulation of the same harness reaches both figures, so they
are the worst waits of the harness's environment. The derivation and the
testbench limits use them. The first attempt, earlier the same day, did not
close, and its record is kept below.

## Result

SymbiYosys 0.68, smtbmc with Yices, one core a task, the tasks side by side
(`scripts/formal_run.py`), then the witness (`formal/witness/search.py`),
45 s in all:

    PASS formal first: pass in 6 s (pass expected), proved
    PASS formal request: pass in 8 s (pass expected), proved
    PASS formal words: pass in 7 s (pass expected), proved
    PASS formal rank: pass in 17 s (pass expected), proved
    PASS formal rank_label_short: reject in 8 s (reject expected), induction step fails on line_rank
    PASS formal rank_hop_short: reject in 8 s (reject expected), induction step fails on line_rank
    PASS formal reach: pass in 34 s (pass expected), covers reached: line_reach_hop, line_reach_label
    FORMAL PASS: label wait 63, next-hop wait 62 SRAM cycles
    label before tracked wait  63  cycles  180  0.004 s  failed checks 0
    hop   before tracked wait  62  cycles  180  0.005 s  failed checks 0
    WITNESS PASS: label wait 63 of 63, next-hop wait 62 of 62, no check failed

| Task | Mode | Depth | What it shows |
|---|---|---|---|
| `first` | k-induction | 1 | FIFO pointer chains and start-up, controller issue state, least-recently-granted order, host command decode and reply token; every cycle with a candidate has a winner; the host is granted within 511 + 4 cycles of becoming eligible (511 + 3 is rejected) |
| `request` | k-induction | 1 | request queue contents against the reads queued per slot, and the tracked read's place in its queue, with `first` assumed |
| `words` | k-induction | 1 | response words per slot against the arbiter's credit count, with both groups before assumed |
| `rank` | k-induction | 1 | age plus the rank of the tracked read stays within the figure plus 5, so a label read waits at most 63 and a next-hop read at most 62 cycles, with all invariants assumed |
| `rank_label_short`, `rank_hop_short` | k-induction | 1 | the same with 62 (label) or 61 (next hop) fails the induction step |
| `reach` | cover | 40 | from reset, with every invariant and the rank asserted, a label read and a next-hop read each wait at least 16 cycles (step 29) |

The four proof tasks also pass with Z3 as the solver, run once by hand
with the engine line changed (29, 76, 29 and 130 s).

The rank counts, from the current state, the burst on the bus, the reads
ahead in the tracked read's own queue (3 cycles for a label read, its word
and the two masked picks after it, 4 for a next-hop read), 4 cycles for each
other queue per round in which it can still win before ours, 7 cycles for
the host while its limit can still fire before the read's deadline, and the
cycle from the read's own pick to its grant. Once the first read in front of
the tracked one is eligible its queue is a candidate in every cycle but the
two after each of its grants, and age plus rank never grows. The worst
arrangement has a host write granted while no lookup read is eligible, three
cycles before the wait starts, so 4 of its 7 cycles lie inside the wait:
4 + 12 + 15 + 2 x 16 = 63 for a label read and 4 + 12 + 2 x 15 + 16 = 62 for
a next-hop read.

A first version of the rank bounded the wait alone and let the cycles
before the wait go free. It proved 66 and 65 (`2849fa7`). The directed
simulation showed why that was loose: in its worst traces the rank peaked
at age 2, with the host write just granted and three cycles of it charged
before the wait. Bounding age plus rank, with two more invariants (the
queue holds a valid head once age plus the reads in front reaches 4, and
an eligible one once it reaches 5), closed at 63 and 62, which the witness
reaches exactly.

## The witness

`formal/witness/tb_witness.sv` drives the harness in Verilator from a plan
of writes, pops and host commands, takes each write only into a free slot,
runs the harness's `assume` statements as assertions (a write forced into a
busy slot with `+unchecked` makes `line_195` fire), and checks every
invariant and the rank in every cycle. `formal/witness/search.py` builds
the schedules from the least-recently-granted order and replays them; a
hill-climbing search over about 1.08 million runs (2.5 CPU hours, on the
harness with 66 and 65) found nothing longer than the built schedules. The
grant orders are in `formal/traces/witness_label.txt` and
`formal/traces/witness_hop.txt`.

| Host write | Label | Next hop |
|---|---|---|
| granted three cycles before the wait and running into it | 63 | 62 |
| let through by the host limit inside the wait | 61 | 59 |
| none on the bus during the wait | 57 | 56 |

With the host limit firing, one other queue has had to keep the arbiter
busy for the 511 cycles before, so it ranks behind ours at the start and
one burst of the first round is missing.

Planted row P10 (`if (rst)` of the order flags negated, so the order never
changes) is caught: `planted.py check P10` ran the baseline proof (pass, 14
s) and then the planted tree, whose `first` task is rejected in 4 s. With
the rank task's figure changed to 67 in the script, `formal_run.py` stops
with `FORMAL FAIL task rank runs with waits (64, 62), lag_bound.py gives (63,
62)`, and with the host term of `scripts/lag_bound.py` one cycle longer the
witness fails with `WITNESS FAIL: label wait 63 of 64, next-hop wait 62 of
63`.

## What failed on the way

All invariants in one k-induction did not finish: the step case ran for
over 15 minutes at depth 1 and 2 with Yices and Z3, and ABC PDR was
undecided at frame 23. The missing invariants were found one
counterexample at a time at depth 1 and 2, each in under a minute: the
`few` and `none` flags of the controller against its remaining count
(`few` is set for two words left, not one), the arbiter's `grant_short`
and `short` flags against the queue head, the host decode registers
against the command head two cycles back, the host grant spacing, the
reset and peer flags of every FIFO as a function of the cycles since
start, the response strobes against the last pipe stage, and a 3-bit sum
of host reply tokens that wrapped at eight. Split into groups, the first
two closed in seconds, but the response words group still ran for over
20 minutes. It counted each slot's words along the response FIFO and the
controller pipe and kept the count exact. Replacing it by a per-slot count
that never goes below zero and an inequality against the arbiter's credit
count (with the credit count itself tied exactly to the pipe, which is
cheap) closed it in 7 seconds. The count can only free a slot early, so
the environment it allows is wider, never narrower.

The rank needed these facts, each found from a counterexample: the tracked read cannot be at the
head before age 4 or eligible before age 5, the entries in front of it must
be exactly the queued slots ahead of it in the FIFO, the arbiter's
registered free count must trail the FIFO's by at most one, a host burst
granted while the read waits must release the host term in its grant
cycle, the queue on the bus went behind all others at its grant, and a
label of our own queue granted in the cycle before is seen from the
controller, not from a register.

## Not done

Frames through the four pipelines have not been shown to line up the
witness's reads; the lag testbench's longest read wait is 29 cycles. The
proof merges the SRAM and core clocks and leaves out the SRAM soft reset.

## First attempt (before the proof closed)

One invariant set over the whole harness, proved with the wait properties
at depth 72 or by PDR:

| Task | Engine | Depth | Result | Wall time |
|---|---|---|---|---|
| Invariants | smtbmc yices, k-induction | 2 | base case passes, induction step fails | 12 s |
| Invariants | smtbmc yices, k-induction | 6 | base case passes, step undecided, stopped | 2 h 29 min |
| Invariants | abc pdr | - | undecided at frame 23, stopped | 2 h 29 min |
| Label wait at most 64 | abc pdr | - | undecided at frame 31, stopped | 2 h 19 min |
| Next-hop wait at most 64 | abc pdr | - | undecided at frame 46, stopped | 2 h 19 min |
| Cover sweep, waits 40 to 72 (`sweep`) | smtbmc yices | 85 | waits of 46 (label) and 45 (next hop) reached by step 61, stopped | 2 h 29 min |
