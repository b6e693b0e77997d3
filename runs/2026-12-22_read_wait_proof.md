# Read wait at the SRAM arbiter: first proof attempt, not closed

The latency bound still rests on the hand count of 67 SRAM cycles for the
worst wait of one lookup read. We set out to replace it by a SymbiYosys proof
on the RTL, and the proof did not close. No wait bound is proven for either
read kind, and `scripts/lag_bound.py` keeps the hand count for both.

## Harness

`formal/read_wait.sv` holds the arbiter (`gw_sram_arb`), the controller
(`gw_sram_ctrl`, with the soft reset tied low) and the four lookup request
and response FIFOs and the host command and reply FIFOs (`gw_async_fifo` at
their real widths and depths), all on one clock, so a request queue takes
at most one entry a cycle. The environment allows at most one read in
flight for each queue, context and kind (from the request write to the pop
of its last response word), four words for a next-hop read and one for a
label read, a pop within 3 cycles of a word showing, one host command from
its write to its reply, and writes only once every crossing is up. There
is no credit bucket, and the host's 511-cycle limit may fire. One read is
tracked from its request write, and its wait counts from the cycle in which
it would be eligible in an empty queue (5 cycles after the write) to its
grant. Invariants over the FIFO pointers, the queue contents, the words on
their way back, the arbiter's order and the host token are meant to let
the wait properties close by k-induction. After `opt_clean` the model has
7,461 cells.

## Runs

All with SymbiYosys 0.68 on one core each, several side by side, tasks of
`formal/read_wait.sby` or variants of them.

| Task | Engine | Depth | Result | Wall time |
|---|---|---|---|---|
| Invariants | smtbmc yices, k-induction | 2 | base case passes, induction step fails | 12 s |
| Invariants | smtbmc yices, k-induction | 6 | base case passes, step undecided, stopped | 2 h 29 min |
| Invariants | abc pdr | - | undecided at frame 23, stopped | 2 h 29 min |
| Label wait at most 64 | abc pdr | - | undecided at frame 31, stopped | 2 h 19 min |
| Next-hop wait at most 64 | abc pdr | - | undecided at frame 46, stopped | 2 h 19 min |
| Cover sweep, waits 40 to 72 (`sweep`) | smtbmc yices | 85 | waits of 46 (label) and 45 (next hop) reached by step 61, stopped | 2 h 29 min |

The first induction counterexample started the controller in a state it
cannot reach, a four-word read with one word left and word index 0.
Invariants that tie the index to the remaining count and each tag's last
flag to its index and length removed it. The second counterexample breaks
the count of response words per read (`line_417` and the `line_chain_*`
checks) on queue 2, with the tag pipeline out of step with the word counts,
and was not analysed further. The cover sweep reached one more cycle of wait
for each step of depth, so it is limited by its depth and shows only that
waits of at least 46 (label) and 45 (next hop) can occur in the harness's
environment. The label trace is `formal/traces/label_wait_46.txt`. The
tracked read waits behind a label and two next-hop reads of its own queue,
while each of the other three queues takes a four-word next-hop read in
every round between them.

## What follows

The wait properties need a depth of about W plus the load cycles when the
step case starts from an arbitrary tracked read, and neither that nor plain
PDR finishes on this model. The next attempt adds a ranking invariant, the
tracked read's age plus a bound on the work still ahead of it (its queue
position, the arbiter order and the bursts in flight), which should let the
wait properties close at a small depth once the second counterexample is
fixed. `make formal`, its planted row in the arbiter order and the trace
summaries of W and W - 1 are not written yet.
