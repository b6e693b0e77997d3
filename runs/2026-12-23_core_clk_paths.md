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
  about three minutes an iteration. The switch was reverted before any
  release run used it, and the second `make full`, started with it, was
  stopped after its synthesis.

So the cause is the placement of seed 1, not the router: both routers fail
to resolve its congestion in the time that the other seeds take to finish.
We have not found why the static placer's RAM legalisation moves this seed
so far; the RAM group (83 block RAMs among the 415 cells) is the same in
every seed. This run therefore gives no routed figure for GRE seed 1, no UDP
image (which needs seed 1's shell), no bitstreams and no shell comparison.
Its other results are in the README under `a3833dd`.

Router1 on seed 1 was left running beside the rest: 37,429 wires overused at
iteration 405,000, after 5,685 s.

## UDP trial with the shell of GRE seed 2

To see the UDP image with the timing fixes, its four seeds were placed and
routed outside the release flow with the shell placement of GRE seed 2 of
the second trial locked (27,599 shell cells), the flow's other settings
unchanged. This is a trial: the release flow locks seed 1's shell.

Out of context (`make ooc` targets, one unit at a time): egress 292.7 MHz
(258.9 before), frame buffer 218.0 (203.5), decapsulator 193.8 GRE and
184.4 UDP (189.3 both), lookup unit 204.3 (223.5, its worst path now
`h_state` -> `move` -> `l_state` inside the unit), pipelines 182.4 GRE and
185.1 UDP (184.7 and 183.0), all against 166.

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
