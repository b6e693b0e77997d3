# Lookup lag under contention: testbench, two designs, group cost

This record covers the runs that decided the bounded lookup lag: the
pipeline-level testbench on the release 1.1 RTL, the first design and its
review, the design with two lookups in flight that replaced it, the faults
that testing found on the way, the out-of-context timing and the cost of the
equal-cost groups on the changed lookup unit.

## Testbench on release 1.1

`tb/unit/tb_lag.sv` was first run on the release 1.1 RTL, unpacked with
`git archive ab9742c rtl`, before any RTL change. The target context carried
minimum four-label frames at line rate, and the other seven runts, mixed
stacks, mixed outer headers and minimum frames timed so that their reads
reached the arbiter with the target's, with a running clear and four-word
writes. With the placeholder limits of that first run, every run failed only
as too weak: no read waited the 250 ns that the placeholder asked for, and
the lag did not grow with run length.

| Run (release 1.1, first definitions) | Target lookups | Worst lag ns | Worst lookup ns | Worst read wait ns | Worst implied latency ns |
|---|---|---|---|---|---|
| long GRE enc0 | 21,040 | 736.0 | 648 | 241.2 | 1,130.0 |
| long GRE dec1 | 21,040 | 735.1 | 648 | 243.0 | 1,097.1 |
| long UDP enc0 | 21,040 | 733.4 | 648 | 241.3 | 1,143.4 |
| long UDP dec1 | 21,040 | 735.5 | 648 | 243.9 | 1,097.5 |

The worst lag per 1,000 lookups stayed between 716 and 736 ns from the first
block to the last. The target's lookups averaged about 560 ns (uncontended
hold F 372 ns, per-read overheads o 53, sibling costs s 34, other pipelines
I 103) against a 672 ns frame time, so it never fell behind, and in one of
84,160 lookups only was its next frame parsed at the done. The testbench's
traffic therefore did not show the unbounded lag that the arithmetic of
release 1.1 could not rule out. Run again later with the final definitions
and limits (`make unit-lag`, short), release 1.1 stays inside every limit of
the new derivation and fails only the too-weak check (worst read wait
234.6 ns against the derived 506 ns) and the credit pattern, which needs a
tree with credits.

## First design and its review

The first design kept one lookup in flight per context and added lookup
credits, a second frame slot, a faster lookup and host-last arbitration, with
a busy-period bound over the other contexts' load. Its RTL passed all 38 CI
cases (`ci_contention` worst idle-egress latency 952 ns against 1,048 to
1,064 ns on release 1.1), but its written plan was broken by review: an idle
mask cycle under-counted pushed the own time per lookup to 436.2 ns against
an allowance of 432.9 ns, a context behind could wait for its credit inside a
busy period, and runts on a port gave 2.50 us (rows L6 to L10 of
`doc/design_review.rst`). The design then took the fallback, two lookups in
flight per context, whose bound needs no busy-period condition (rows L11 to
L16 from its own review). The first design's RTL, run later in the final
testbench (short), stayed inside every limit and failed only the too-weak
check (worst read wait 223 ns).

## Faults found in testing

* A host candidate with a lookup queue still eligible but masked started a
  burst with no grant. `ci_contention` showed a frame leaving 14 us late,
  a probe of the contexts showed one label read waiting 15 us, and the
  testbench, run on a copy of that intermediate RTL, failed every run with
  "arbiter started a burst with no grant (address 000000, 1 words)" and
  "pipeline 0 response word with no read granted": the phantom word returned
  a credit that was never granted, pipeline 0's in-flight count ran below
  zero, and its label reads stopped (the target made 451 of 3,000 lookups).
  Fixed in `gw_sram_arb.v` (row L17), with a simulation check that every
  cycle with a candidate has a winner; no run since shows such a burst.
* `ci_fwd` stopped on the registered-strobe check in `gw_encap.v`: the
  forwarding enable, which can change in any cycle, fed the handoff and
  discard strobes, and a frame waiting in the parser slot could see it
  change. The enable is now sampled once, when the stack is parsed, as the
  specification says.
* The lookup unit inside a pipeline assembly missed its out-of-context
  target (142.5 MHz) on the request pick and the address mux (row L18).

## Changed RTL in the testbench

`make unit-lag` on commit `5cc7872` (short: 3,000 target frames on the main
pattern, 1,200 on each directed pattern; both images, both targets, four
patterns), limits from `scripts/lag_bound.py`:

| Pattern, image, target | Worst lag ns (limit) | Worst lookup ns (1,232) | Worst read wait ns (SRAM cycles) | Worst implied latency ns (1,774) |
|---|---|---|---|---|
| line, GRE, enc0 | 443.0 (1,166) | 528 | 222.6 (29) | 1,019.0 |
| line, GRE, dec1 | 667.5 (1,376) | 528 | 222.7 (29) | 987.5 |
| line, UDP, enc0 | 443.0 (1,166) | 528 | 222.5 (29) | 1,035.0 |
| line, UDP, dec1 | 666.8 (1,376) | 528 | 221.4 (29) | 986.8 |
| gap, GRE, enc0 | 339.9 | 440 | 168.4 (21) | 915.9 |
| runt, GRE, enc0 | 544.7 | 488 | 162.5 (20) | 1,120.7; behind a looked-up runt 1,075.4 (limit 1,969) |
| runt, GRE, dec1 | 632.0 | 520 | 196.0 (25) | 952.0; behind a looked-up runt 961.9 |
| credit, GRE, dec1 | 667.4 | 528 | 216.5 (28) | within limit |

No frame was lost or corrupted and no receive FIFO overflowed. The gap
pattern sent 502 frames that need no lookup between the target's frames,
all dropped in the parser slot; the runt pattern had runts looked up and
good frames directly behind them; the credit pattern aligned 600 pairs to
the credit grid. Mean stage times on the main pattern were 190.5 ns (label)
and 175.6 ns (next hop).

The derived worst single read wait is 67 SRAM cycles from eligible to grant
(506 ns from the request write). The best read of any run waited 29 cycles,
44% of it, and no read came within 20%. The long runs in `make full` require
it and fail as too weak; the short runs in CI report it without failing
(README, known issues). The worst lag seen is 57% of the derived bound on the
encapsulating side and 49% on the decapsulating side.

`make unit-lag-selftest`: a stale limits file, a bound script that fails its
closure, each of five limits lowered, a run without the other contexts, a
stopped receive FIFO and a spoiled expected frame each fail as they must.

## Out of context

`make ooc` on the final RTL (one seed, `--placer static`):

| Unit | Clock | Target MHz | Fmax MHz | TRELLIS_COMB | FF |
|---|---|---|---|---|---|
| lookup | core_clk | 166 | 222.6 | 659 | 829 |
| lookup, groups tied off | core_clk | 166 | 216.3 | 607 | 788 |
| pipeline_gre | core_clk | 166 | 179.0 | 3,251 | 3,401 |
| pipeline_udp | core_clk | 166 | 181.6 | 3,215 | 3,319 |
| sram_subsys | sram_clk | 200 | 207.6 | 2,453 | 2,120 |
| sram_arb | sram_clk | 200 | 258.5 | 643 | 177 |

The first version of the two-stage lookup met 162.0 MHz alone and 142.5 MHz
inside a pipeline; the request pick and address mux were rebuilt (row L18).
`sram_subsys` met 197.0 MHz in one intermediate run on a routing-dominated
path from the reply FIFO's reset pipe to the host pop; the final run met
207.6 MHz.

## Cost of the equal-cost groups

Measured on the lookup unit (lookup and hash) with its groups
input live against tied to zero, which removes the member logic
(`make group-cost`, `scripts/group_cost.py`):

| Lookup unit | LUT4 | CCU2C | LUTs (CCU2C as two) | FF | TRELLIS_COMB |
|---|---|---|---|---|---|
| release 1.0 (`e1c5a87`, no groups) | 581 | 0 | 581 | 678 | 582 |
| release 1.1 (`02cc878`, groups) | 626 | 5 | 636 | 699 | 642 |
| now, groups tied off | 605 | 0 | 605 | 788 | 607 |
| now, groups live | 643 | 5 | 653 | 829 | 659 |

The groups now cost 48 synthesized LUTs (7.9% of 605) and 52 TRELLIS_COMB
(8.6% of 607). The first two-stage version cost 63 LUTs (10.4%), because the
tied-off unit had shrunk while the member logic had not; picking the hash
byte with the group bits when the hash comes out, and one type compare,
brought it under a tenth. The release 1.1 figures stay in
`runs/2026-12-21_ecmp_lookup.md`.

## Protocol models

`make model` with the message model changed to two lookups in flight per
pipeline: `table_update` passes at 2,669,184 states (1,006,512 before), the
broken configuration still fails as it must, and the pipeline model is
unchanged (7,701,696 states).

## Tightness of the derived wait

The derived worst single read wait (67 SRAM cycles from eligible to grant)
is not tight: the host cannot start a write while a lookup read is eligible,
so a waiting read meets at most 4 of a write's 7 cycles, and a one-word read
ahead in the own queue costs 13 cycles rather than 16, which caps the wait at
61 cycles (row L19). The bound keeps 67 and is conservative by that much,
and the testbench's check that some read reaches 67 cycles cannot pass.

## Not run or open

* The derived worst single read wait was not reached by any run.
* The lag testbench's long runs are part of `make full`; their figures are
  in the release 1.2 record.
