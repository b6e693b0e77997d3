# Read wait at the SRAM arbiter: the proof

The latency bound rested on a hand count of 67 SRAM cycles for the worst
wait of one lookup read. `make formal` now proves 66 cycles for a label read
and 65 for a next-hop read on the RTL (commit `2849fa7`), and the
derivation and the testbench limits use those figures (`958d5df`). The
first attempt, earlier the same day, did not close, and its record is kept
below.

## Result

SymbiYosys 0.68, smtbmc with Yices, one core a task, the six tasks side by
side (`scripts/formal_run.py`):

    PASS formal first: pass in 6 s (pass expected), proved
    PASS formal request: pass in 9 s (pass expected), proved
    PASS formal words: pass in 7 s (pass expected), proved
    PASS formal rank: pass in 15 s (pass expected), proved
    PASS formal rank_label_short: reject in 6 s (reject expected), induction step fails on line_rank
    PASS formal rank_hop_short: reject in 6 s (reject expected), induction step fails on line_rank
    PASS formal reach: pass in 31 s (pass expected), covers reached: line_reach_hop, line_reach_label
    FORMAL PASS: label wait 66, next-hop wait 65 SRAM cycles

| Task | Mode | Depth | What it shows |
|---|---|---|---|
| `first` | k-induction | 1 | FIFO pointer chains and start-up, controller issue state, least-recently-granted order, host command decode and reply token; every cycle with a candidate has a winner; the host is granted within 511 + 4 cycles of becoming eligible (511 + 3 is rejected) |
| `request` | k-induction | 1 | request queue contents against the reads queued per slot, and the tracked read's place in its queue, with `first` assumed |
| `words` | k-induction | 1 | response words per slot against the arbiter's credit count, with both groups before assumed |
| `rank` | k-induction | 1 | the rank of the tracked read falls every cycle, so a label read waits at most 66 and a next-hop read at most 65 cycles, with all invariants assumed |
| `rank_label_short`, `rank_hop_short` | k-induction | 1 | the same with 65 (label) or 64 (next hop) fails the induction step |
| `reach` | cover | 40 | from reset, with every invariant and the rank asserted, a label read and a next-hop read each wait at least 16 cycles (step 29) |

The rank counts, from the current state, the burst on the bus, the reads
ahead in the tracked read's own queue (3 cycles for a label read, its word
and the two masked picks after it, 4 for a next-hop read), 4 cycles for each
other queue per round in which it can still win before ours, 7 cycles for
the host while its limit can still fire before the read's deadline, and the
cycle from the read's own pick to its grant. The largest value it can take when the read becomes
eligible is 7 + 12 + 15 + 2 x 16 = 66 for a label read and 7 + 12 + 2 x 15 +
16 = 65 for a next-hop read, the figures of `doc/spec.rst` (Latency).

Planted row P10 (`if (rst)` of the order flags negated, so the order never
changes) is caught: `planted.py check P10` ran the baseline proof (pass, 14
s) and then the planted tree, whose `first` task is rejected in 4 s. With
the rank task's figure changed to 67 in the script, `formal_run.py` stops
with `FORMAL FAIL task rank runs with waits (67, 65), lag_bound.py gives (66,
65)`.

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

The figures are upper bounds. A trace from reset that waits 66 or 65 cycles
was not found by the prover: `reach` stops at 16, and the earlier `sweep`
cover (depth 85, 2 h 29 min) reached 46 (label) and 45 (next hop), limited
by its depth (`formal/traces/label_wait_46.txt`). The worst case needs the
host limit to fire during the wait, which takes 511 cycles of saturating
lookup traffic before it. The lag testbench's directed pattern for the
worst arrangement was not written.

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
