# Core-clock paths after the release 1.4 run

The release 1.4 run of `1004702` (`2026-12-23_release_1_4.md`) left UDP
seeds 3 and 4 at 118.7 and 111.9 MHz on core_clk, and the worst core_clk of
either image at 111.9 MHz against release 1.3's 140.4. We read the
critical path of core_clk in the report of each of the eight runs. Every one
was a strobe that reached far-placed flops through one to five LUTs:

| Run | Fmax | Path | Logic / routing |
|---|---|---|---|
| GRE 1 | 146.7 | `lookup.rsp_epoch_ok` -> `rsp_valid`, `rsp_last` -> `lookup_queue.head_after` -> `credit` -> `handoff` | 6 LUTs |
| GRE 2 | 144.5 | `decap.entry_first` -> `entry_more` LUTs -> `f_top` enable -> `f_top_ok` | 1.8 + 1.8 ns nets |
| GRE 3 | 145.3 | as GRE 1, into `encap.lookup_queue.to_second` | 6 LUTs |
| GRE 4 | 126.5 | `decap.entry_in_length` -> `entry_more` LUTs -> `f_stack` | one 4.0 ns net |
| UDP 1, 2, 3 | 131.5, 136.1, 118.7 | `core.slot` -> `egress.decide` (3.2 to 3.5 ns) -> `rd_en` LSR (2.4 to 3.1 ns) | 2 LUTs |
| UDP 4 | 111.9 | `fb_commit` -> `fbuf.commit_ok` (2.5 ns) -> `frame_in` (2.6 ns) -> frame count carry chain (2.1 ns) | 3 LUTs and the chain |

## Fixes

- Egress decide: the shared slot counter now runs through resets, each
  port registers a copy of it beside itself, and the decide strobe is
  registered from that copy into seven kept copies, one beside each read
  enable (which sits by the ring it reads), one for the control flops and
  one for the output word. Each copy is asserted equal to the old compare
  in simulation.
- Frame count: the commit enters the count's adder one cycle later through
  `frame_added`; `has_frame` still follows the commit in the next cycle, from
  the count, the pending add and the commit. An assertion catches a count
  underflow.
- Stack enables: each of the four stack slots has its own registered entry
  term and a one-LUT write enable, asserted equal to the old shared
  decision.
- Lookup ending: the last next-hop word is decoded per context when the
  response is captured, and the terms of `ending` and of the queue's
  `handoff` that do not wait on the late input are cut at kept nets, so the
  late input meets them in the last LUT.

## Trials

Each trial synthesized the tree and placed and routed the GRE image on four
seeds with the release flow.

The first trial registered decide straight from the shared slot counter
(one cycle ahead, into the seven copies), with the frame count and the stack
enables changed as above and the lookup unchanged. It was worse: GRE seeds
2, 3 and 4 reached 136.7, 130.3 and 130.7 MHz. On seeds 2 and 4 the worst
path was `core.slot` -> the compare LUT (3.8 to 4.0 ns) -> a decide copy
(2.7 to 3.3 ns): one counter placed in the middle feeds eight ports and
eight frame-buffer groups, so a flop-to-flop path with one LUT between two
long nets was as long as the path it replaced. On seed 3 the worst path was
the lookup ending path of GRE seed 1 above, at 130.3 MHz. The run was
stopped before seed 1 and the UDP image finished.

The second trial is the committed version (`82310f2`): the local copy of
the slot counter and the lookup change added. GRE seeds 2, 3 and 4 reached
148.0, 144.8 and 144.2 MHz. Their worst paths: an egress read enable into
the inject unit's abort flags (seed 2), the pipeline's phase flop through
the queue's accept into `handoff` (seed 3), and an encapsulator's delay-line
read address into its LUT RAM (seed 4). Seed 1 and the UDP image were left
to the release run, which places the same netlists with the same seeds.

Out of context (`make ooc` targets, one unit at a time): egress 292.7 MHz
(258.9 before), frame buffer 218.0 (203.5), decapsulator 193.8 GRE and
184.4 UDP (189.3 both), lookup unit 204.3 (223.5, its worst path now
`h_state` -> `move` -> `l_state` inside the unit), pipelines 182.4 GRE and
185.1 UDP (184.7 and 183.0), all against 166.

## Release run of `a3833dd` with router1

`make full` of `a3833dd` from a clean clone started at 03:56. Its netlists
were identical to the second trial's (same MD5 for both images), and GRE
seeds 2, 3 and 4 gave the trial's figures again (148.0, 144.8, 144.2 MHz).
Every simulation, proof, model and out-of-context step finished by 05:25,
with the same single failure as release 1.4 (the too-weak check of the long
lag runs). GRE seed 1, which the UDP image waits for because its shell
placement is locked into UDP, did not finish routing:

- Its placement was poor. After the strict legalisation of the 415 RAM-group
  cells its HPWL was 434,405 against 374,712 to 389,780 on seeds 2 to 4, and
  that legalisation alone added 123,271 against 57,997 to 73,860. The
  refined wire length was 391,501 against 328,914 to 342,321.
- router1 then made slow progress: 85,095 wires overused at iteration
  263,000 (1,524 s), 52,242 at 357,000 (3,956 s) and 44,841 at 379,000
  (4,658 s), each thousand iterations taking longer (4 s at first, 35 to 91
  s by then). The same seed in the release 1.4 run had routed in 670 s.
- router2 on the same netlist and seed (placement is the same, since the
  placer does not depend on the router) had 36,899 wires overused after
  iteration 2, 15,257 after 5 and 13,540 after 7, about a minute each. The
  flow was switched to router2 on that showing (`a7614e0`), but router2 then
  stalled: 13,097 after iteration 8, 13,377 after 10 and 13,612 after 12, at
  about three minutes an iteration. The switch was reverted (`8c0e32a`)
  before any release run finished with it; the `make full` started with it
  was stopped eleven minutes in, before any seed was placed.

The three GRE seeds that routed, read from their logs (`timing_summary`
did not run, since the `pnr` step waits for every seed):

| GRE seed | core_clk | sram_clk | reg_clk | rx_clk (worst of 8) | Hold lines |
|---|---|---|---|---|---|
| 2 | 148.0 | 170.7 | 147.7 | 162.4 | none |
| 3 | 144.8 | 167.5 | 144.1 | 163.0 | none |
| 4 | 144.2 | 172.5 | 147.6 | 162.8 | none |

    Info:               DP16KD:      83/    208    39%
    Info:           TRELLIS_FF:   31195/  83640    37%
    Info:         TRELLIS_COMB:   44458/  83640    53%
    Info: Max frequency for clock                  '$glbnet$core_clk': 147.99 MHz (PASS at 125.00 MHz)

The placement of GRE seed 2 is `figures/2026-12-23_a3833dd_gre_s2.png`.

So the cause is the placement of seed 1, not the router: both routers fail
to resolve its congestion in the time that the other seeds take to finish.
Router1 was stopped at 06:16 with 27,117 wires overused at iteration 438,000
(6,994 s), router2 at iteration 15 with 14,776. This run therefore gives no
routed figure for GRE seed 1, no UDP image (which needs seed 1's shell), no
bitstreams and no shell comparison; `make full` exited 2. Its other results
are in the README under `a3833dd`.

## Cause: the frame-buffer groups' block RAMs

Placement alone (`--no-route --write`) of the same netlist on seeds 1 and 2
shows where the block RAMs went. Each frame-buffer group has eight, which
share one write address and data bus and one read select. The span of each
group's eight in columns and rows:

| Run | Groups 0 to 7 (columns / rows) |
|---|---|
| `a3833dd` GRE seed 1 (did not route) | 16/1, 15/1, 56/2, 52/1, 79/1, 61/2, 47/2, 69/1 |
| `a3833dd` GRE seed 2 (148.0 MHz) | 16/1, 9/2, 15/1, 16/1, 16/1, 23/1, 15/1, 56/1 |
| `1004702` GRE seed 3 (145.3 MHz) | 16/1, 16/1, 16/1, 16/1, 20/1, 21/1, 16/1, 13/2 |
| `1004702` UDP seed 2 (136.1 MHz) | 27/1, 18/2, 51/2, 16/1, 40/2, 67/2, 34/1, 36/1 |

On seed 1 five groups spread over 47 to 79 columns, four of them in row 46,
which held 52 of the 83 block RAMs, so each such group's buses crossed much
of the die. In the runs that routed, most groups sit within about 16
columns. In the release 1.4 GRE runs the placer put the even groups (read by
the core ports) on the right and the odd groups on the left, and on seed 3
each pipeline's two groups in one row.

## Block RAM windows (`ad6d80c`, reverted in `d56d2bf`)

`ad6d80c` made the floorplan hold each group's eight block RAMs in a
24-column window of one row, where the release 1.4 GRE runs put them, with
the rest of the design free. Placement alone of the same GRE netlist with
the windows, on seeds 1 to 4: the RAM legalisation added 23,050 to 26,247 to
the HPWL (57,997 to 123,271 before), and the final wire length was 326,331 to
329,775 (328,914 to 391,501 before). We judged the groups by their span (22
columns at most) and started `make full` of `ad6d80c` at 06:16.

It stopped on all four GRE seeds before routing. On every seed two of group
4's block RAMs lay at X89 and X91 of row 46, just right of their window
(columns 65 to 88), and `constraints/region_repair.py` found no free site
inside it (exit 125). Three block RAMs that have no region, both inject
slots and the delay line of one encapsulator, had taken three of the
window's nine sites; the static placer's strict legalisation did not keep
the two out. The placement-only trial had the same two cells outside: it ran
without the repair, and we had checked span, not containment. The change
was reverted, and the release run was stopped at 06:49 with its simulations
unfinished.

Next: hold every block RAM of the core, not only the frame buffers', or let
the repair swap a block RAM with one that has no region, and check
containment on a placement with the repair before any release run.

## UDP trial with the shell of GRE seed 2

To see the UDP image with the timing fixes before the windows, its four
seeds were placed and routed outside the release flow with the shell
placement of GRE seed 2 of the second trial locked (27,599 shell cells),
the flow's other settings unchanged. This is a trial: the release flow locks
seed 1's shell.

| UDP seed | core_clk | sram_clk | reg_clk | Worst core_clk path |
|---|---|---|---|---|
| 1 | 136.0 | 167.0 | 141.3 | `port[2].egress.rd_en` -> (3.21 ns) inject `has_frame`, `read` -> `abort` -> `abort_pending` |
| 2 | 136.8 | 173.0 | 148.0 | `port[3].egress.rd_en` -> (2.77 ns) inject `has_frame`, `read` -> (1.69 ns) `abort_pending` |
| 3 | 133.3 | 170.6 | 139.3 | `pipe[3].encap.receive.out_data` -> (4.11 ns) `word_parse` LUTs -> `f_mac_low` |
| 4 | 132.2 | 170.6 | 151.5 | as seed 1 |

The seeds meet 125 MHz but not 140.4. The inject unit serves all eight
ports from one place, so the read enable of a far port reaches it over a
long net and then passes three or four LUTs (the slot's read select, the
abort and the offer); that is the next path to cut.

## SRAM subsystem out of context

Its worst path was `reply.wr_peer_up` -> the FIFO's ready LUT -> the command
queue's load -> the clock enable of its 189 data flops, 196.7 MHz against
200. Each crossing FIFO's `wr_ready` and `rd_ready` is now one flop loaded
with the next state of its two terms (`a3833dd`), asserted equal to the old
term in simulation. A run of the working tree out of context gave 217.1 MHz
on sram_clk, and the `make ooc` step of the release run of `a3833dd` 201.3
MHz (`command.rd_ptr[1] -> arbiter.pop_host.CE`), both against 200; every
one of the 27 figures of that step met its target.
The read-wait proof's start-up invariants had to learn the two new flops:
the first CI run of the change failed `make formal` (task `first`,
induction step on `line_since`), and with the invariant added every task
passes with the same figures.

## Where this leaves the target

No run of one commit has yet placed and routed both images on four seeds
with the core-clock fixes. The figures that exist: GRE seeds 2 to 4 of
`a3833dd` at 148.0, 144.8 and 144.2 MHz, and a UDP trial outside the
release flow at 132.2 to 136.8 MHz, both above 125 MHz, the UDP trial below
release 1.3's 140.4. The next steps are the block RAM placement above, so
that GRE seed 1 routes, and the inject unit's read path, which is the worst
path of three of the four UDP trial seeds.

## Not run

No bitstream of `a3833dd` or later was made, no routed netlist of those
commits went through `check_crossings`, `compare_shell`, `check_copies` or
`check_shell_members`, and hold was judged only by the absence of violation
lines in the three routed GRE logs.

