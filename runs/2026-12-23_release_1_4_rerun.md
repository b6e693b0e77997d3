# Release 1.4, second release run: make full of b0c86ae

`make full` ran once from a fresh clone of commit `b0c86ae` with an empty
`build/` and an empty HOME, from 09:41 to 10:43 (62 minutes), and exited 2.
Its one failing step is `unit-lag-long`, where the eight long runs of the
main pattern and of the directed pattern `worst` fail their too-weak check,
as in release 1.3 and the first release 1.4 run (README, known issues).
Every other step passed. Both images meet every clock on all four seeds,
and the worst core_clk of either image is 147.8 MHz (GRE seed 4), above
release 1.3's 140.4 MHz. Tools: Yosys 0.69, nextpnr-ecp5 0.11.1, Verilator
5.046, Icarus Verilog 13, Rumur v2025.02.02, SymbiYosys 0.68 with Yices.
CI ran on a separate clean clone of `b0c86ae` with an empty HOME: 282
checks, 0 failed, 17 minutes.

## What changed since the first release run

The first release run, of `1004702` (`2026-12-23_release_1_4.md`), met
every clock on the committed seed and one other, but UDP seeds 3 and 4 and
GRE seed 4 missed 140.4 MHz on core_clk (worst 111.9 MHz). The commits
since then:

| Commit | Change | Why |
|---|---|---|
| `82310f2`, `a3833dd` | Core-clock cuts: egress decide from a local copy of the free-running slot counter, frame count one cycle after the commit, per-slot stack enables, lookup ending decoded at capture, crossing FIFO ready flags registered | worst paths of the first release run (`2026-12-23_core_clk_paths.md`) |
| `d73e646` | Inject unit registers the egress read enables and takes a read one cycle after the port made it | worst path of a UDP trial: a far port's read enable through the 8:1 select into the slot state |
| `188c2d5` | Frame-buffer RAM windows (one row, 24 columns a group) and region repair that swaps a held block RAM with one that has no region | the static placer spread five groups of GRE seed 1 over 47 to 79 columns, and that placement did not route |
| `5e2c6e6` | Punt ring keeps write_ptr + 1 and + 2 beside write_ptr | worst path of UDP seeds 1 to 3 of the run of `188c2d5` (below) |
| `f2ae06d` | Each egress port reads a kept copy of quiesce; the reset controller settles nine cycles instead of eight | worst path of UDP seed 4 of the same run |
| `6f99e26` | Crossing FIFOs keep both peer_up stages | `check_crossings` failed on the run of `188c2d5` (below) |
| `06ae26f` | Inject unit reads its slot from kept copies of the slot counter | worst path of a static-placer UDP trial |
| `b0c86ae` | UDP image placed with the static placer | static-placer trial of the UDP netlist of `188c2d5` (below) |

The changes to the inject unit and the punt ring each have a SIM assertion
against the term they replace, and each assertion was seen to fail once on
a planted fault in a copy of the tree:
the inject slot wired to `slot + 1` (read outside its slot), `first_after`
loaded with `keep_end + 3` (first-word pointers differ), the slot copy of
bit 0 fed from bit 1 (slot copy differs from slot - 1); `ci_inject_gre` or
`ci_punt_gre` stopped on the assertion each time. The quiesce copy has no
assertion (README, known issues), and the FIFO change adds no logic. The
region repair's new block RAM case fails its self-test when block RAMs are
not allowed to swap.

## Place and route

Both images with `--placer static`, the shell regions and the frame-buffer
RAM windows; UDP with the shell of GRE seed 1 locked; `--threads 1`, router1.
Fmax in MHz against 125, 150, 50 and 125:

| Image, seed | core_clk | sram_clk | reg_clk | rx_clk (worst of 8) | Hold violations | Cells moved by region repair |
|---|---|---|---|---|---|---|
| GRE 1 (committed) | 161.0 | 164.1 | 161.8 | 165.3 | none | 2 |
| GRE 2 | 148.1 | 170.3 | 152.3 | 174.3 | none | 3 |
| GRE 3 | 150.2 | 171.6 | 146.1 | 172.6 | none | 6 |
| GRE 4 | 147.8 | 185.8 | 144.3 | 177.5 | none | 6 |
| UDP 1 (committed) | 151.7 | 164.2 | 157.2 | 158.2 | none | 1 |
| UDP 2 | 156.3 | 164.2 | 160.3 | 167.0 | none | 0 |
| UDP 3 | 149.2 | 168.1 | 155.5 | 167.0 | none | 0 |
| UDP 4 | 155.0 | 164.1 | 155.9 | 166.6 | none | 1 |

Final placement wire length 328,352 to 329,766 (GRE) and 323,588 to
326,829 (UDP); router1 took 6 to 9 minutes a seed. Region repair brought one
frame-buffer RAM of group 4 or 5 back into its window on five of the eight
seeds, each by a swap with a delay-line, punt-ring or inject RAM. The worst core_clk paths have one to five
LUTs and one long net of 2 to 3 ns:

    GRE 4: shell.host.core_registers.port_mac[4] -> 1.55 + 1.15 ns -> bus_read_data (register read mux)
    GRE 2: core.rst_copies.copy[1] -> 3.27 ns -> pipe[1] encap b_state
    GRE 3: pipe[3] decap f_ended -> 2.79 ns -> f_expired -> lookup_queue.handoff
    UDP 3: pipe[1] decap receive.out_data -> 2.23 ns -> word_parse -> f_mac_low

Excerpt of the nextpnr log of UDP seed 1:

    Info: Max frequency for clock                  '$glbnet$core_clk': 151.68 MHz (PASS at 125.00 MHz)
    Info:               DP16KD:      83/    208    39%
    shell lock: 27293 cells locked, 1 of them outside the shell in shell clusters, 332 fixed by their BEL attribute
    region repair: 1 of 27320 constrained cells moved into their regions, 1 of them by a swap

The checks of the routed images:

    timing_summary: PASS
    check_crossings: PASS
    check_crossings: selftest PASS, 21 problems found in inflated reports, 1 named crossings caught over their bound and when missing
    compare_shell: PASS, 27624 shell cells identical in type, parameters and BEL
    check_copies: PASS on all eight routed netlists
    shell_members: PASS on all eight routed netlists, 27624 cells taken as shell

Both bitstreams pack. The packed GRE image uses 44,630 TRELLIS_COMB, 31,495
flops and 83 block RAMs, the UDP image 44,431, 31,167 and 83, the same on
every seed. The placement pictures are
`figures/2026-12-23_release14_rerun_gre_s1.png` and
`figures/2026-12-23_release14_rerun_udp_s1.png`, one colour a unit as in
`doc/floorplan.rst`.

## Simulations, proof, models and units

| Check | Result |
|---|---|
| Read-wait proof (`make formal`) | FORMAL PASS: label wait 54, next-hop wait 39 SRAM cycles (wider environment 63 and 62); each one lower rejected; both witnesses reach their figures |
| Four-state run, both images | PASS, 151,500 checks each, none unknown; the planted fault caught |
| Netlist smoke test | `ci_basic_gre` and `ci_basic_udp` pass on the synthesized netlists |
| Line coverage of the 56 CI cases | 98.6% of 2,699 RTL lines both images together, 98.2% GRE, 98.1% UDP |
| Long cases | 42 of 42 pass; `long_contention` worst idle-egress latency 984 ns (GRE) and 1,000 ns (UDP) |
| Long lookup-lag runs | 12 of 20 pass; the 4 runs of the main pattern and the 4 of `worst` fail only the too-weak check |
| Protocol models | both pass (2,669,184 and 7,701,696 states); the broken configurations fail as they must |
| `make ooc`, 22 units and assemblies | 27 of 27 clock figures met; punt ring 196.2, inject 195.2, egress 283.0, host 182.9 on core_clk, pipelines 184.9 (GRE) and 175.5 (UDP), SRAM subsystem 228.4 MHz on sram_clk |
| `make group-cost` | under a tenth |
| Region repair self-test | 4 cases, the block RAM swap among them |

    FAIL long image 0 target enc0 pattern worst (exit 0), 1 FAIL lines, first: FAIL weak run: worst pattern label read 158.7 ns under 419 ns, next-hop read 222.7 ns under 319 ns

## Against release 1.3 and the first release 1.4 run

| Figure | Release 1.3 (`4fd80df`) | First 1.4 run (`1004702`) | This run (`b0c86ae`) |
|---|---|---|---|
| core_clk, worst seed, GRE / UDP | 148.2 / 140.4 | 126.5 / 111.9 | 147.8 / 149.2 |
| core_clk, committed seed, GRE / UDP | 148.2 / 149.8 | 146.7 / 131.5 | 161.0 / 151.7 |
| Seeds meeting every clock, GRE / UDP | 4 / 4 | 4 / 2 | 4 / 4 |
| sram_clk, worst of all runs | 167.7 | 172.5 | 164.1 |
| reg_clk, worst of all runs | 139.7 | 143.3 | 144.3 |
| Shell cells identical between the images | 24,943 | 27,555 | 27,624 |
| GRE: TRELLIS_COMB, flops, DP16KD | 35,807, 28,540, 73 | 44,571, 31,085, 83 | 44,630, 31,495, 83 |
| UDP: TRELLIS_COMB, flops, DP16KD | 35,638, 28,212, 73 | 44,425, 30,757, 83 | 44,431, 31,167, 83 |
| UDP placer | analytic | analytic | static |
| Worst read wait, label / next hop | 63 / 62 proven | 54 / 39 proven with the stage order | 54 / 39 |
| Worst latency, and behind a looked-up runt | 1,714 / 1,908 ns | 1,501 / 1,695 ns | 1,501 / 1,695 ns |
| CI cases | 46 | 56 | 56 |
| Long cases | 38 of 38 | 42 of 42 | 42 of 42 |
| Line coverage, both images | 98.2% of 2,156 lines | 98.6% of 2,655 lines | 98.6% of 2,699 lines |

The flop count grew by about 400 a image over the first 1.4 run: the
registered read enables and slot copies of the inject unit, the punt rings'
first-word pointers, the kept copies of the slot counter, quiesce and the
crossing FIFOs' second peer_up stages.

## What failed on the way

**make full of `a3833dd`** (`2026-12-23_core_clk_paths.md`): GRE seed 1 did
not route (27,117 wires overused after 117 minutes with router1, router2
stalled near 14,000). The static placer had spread five frame-buffer groups'
block RAMs over 47 to 79 columns. The first RAM windows (`ad6d80c`) failed
region repair on all four GRE seeds, because the inject and delay-line RAMs,
which have no region, took window sites and left two group 4 RAMs at
X89/X91 outside; they were reverted (`d56d2bf`). `188c2d5` brought them
back with a repair that swaps such a RAM out.

**Trial of `188c2d5`, GRE only, outside the flow**: all four seeds placed
and routed, region repair moved 3 to 6 cells a seed (group 4's two RAMs
swapped with the inject RAMs on seeds 2 and 4), core_clk 153.6, 154.3, 157.7
and 155.0 MHz, final placement wire length 327,457 to 329,313 (GRE seed 1 of
`a3833dd`: 391,501).

**make full of `188c2d5`**, from a clean clone with an empty HOME, 08:09 to
09:08 (59 minutes), exit 2. GRE as in the trial. UDP, analytic placer
around the shell of GRE seed 1:

| Seed | core_clk | Worst path |
|---|---|---|
| UDP 1 | 138.9 | punt ring `write_ptr` -> two 9-bit adders -> `spec_ptr` (pipeline 2) |
| UDP 2 | 126.5 | the same path, 1.80 + 1.33 + 1.66 ns of routing between the carry chains |
| UDP 3 | 135.3 | the same path |
| UDP 4 | 135.3 | `shell.core_quiesce` -> 4.10 ns -> port 3 egress `go_new` -> `pending` |

`check_crossings` then failed on both committed seeds: 11 crossing endpoints
matched no class, each the first peer_up stage of a crossing FIFO, named by
synthesis after the ready logic. Since `a3833dd` the ready flops read only
that stage, and synthesis dropped the second, which only the assertion read.
The make full of `a3833dd` had never reached this check. The `pnr` target
stopped there, so the run made no shell comparison and no routed copy or
membership check; run by hand on its eight routed netlists afterwards,
`compare_shell` (27,599 cells identical), `check_copies` and
`check_shell_members` passed. The rest of that run passed but for the
listed lag check: 27 of 27 out-of-context figures met, 42 of 42 long cases,
coverage 98.6% of 2,691 lines, four-state, netlist smoke, models and proof.

**Static-placer trial of the UDP netlist of `188c2d5`**, with the shell
lock of that run's GRE seed 1: seeds 1 to 4 at 144.9, 146.0, 151.2 and
152.3 MHz. The worst path of seed 2 ran from the core's slot counter over
2.14 and 2.30 ns of routing into the inject unit's abort, fixed by
`06ae26f`. Placement estimates before routing: 119.6 MHz on seed 2.

**Trial of `f2ae06d`, GRE only**: 155.4, 143.9, 154.4 and 157.7 MHz; the
worst, seed 2, an encapsulator's `receive.out_data` over 3.38 ns into
`word_parse`, inside pipeline 3.

## Not run or not checked here

Hold is judged by the absence of violation lines. No bitstream was loaded
into a device. The quiesce copy's one-cycle delay is covered by the nine
cycles that the reset controller now waits and by the soft-reset cases
(`ci_resetsync`, `ci_puntreset`, the X2 cases), which check every frame at
the pins; no assertion ties the settle count to the egress latency. The
static placer for the UDP image was tried on the netlists of `188c2d5` and
`b0c86ae` only; the analytic placer's figures above are for `188c2d5`.
