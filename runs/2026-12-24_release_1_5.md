# Release 1.5: make full of ed1ae04

`make full` ran from a fresh clone of commit `ed1ae04` with an empty
`build/` and an empty HOME, from 03:28 to 04:37 (69 minutes), and exited
2. Its one failing step is `unit-lag-long`, where the eight long runs of the
main pattern and of the directed pattern `worst` fail their too-weak check,
as in every release run since release 1.3 (README, known issues). Every
other step passed. Both images meet every clock on all four seeds, and the
worst core_clk is 141.9 MHz (UDP seed 1), above release 1.3's 140.4 MHz.
Tools: Yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus Verilog 13,
Rumur v2025.02.02, SymbiYosys 0.68 with Yices.
CI ran on a separate clean clone of `ed1ae04` with an empty HOME: 286
checks, 0 failed, 20 minutes.

## What changed since release 1.4

| Commit | Change | Why |
|---|---|---|
| `ce95886` | A frame that the parser drops writes no word to the delay FIFO after its parse ends, and the FIFO takes the frame start at the sof strobe; `ci_longdrop` | a dropped frame of more than about 500 words filled the FIFO and stopped its context for good (review row I13) |
| `a18c35b` | Documents only: register soft reset, SPI port rated at 9 MHz, `host_irq_n` sources, punt classes and buckets | the documents were wrong or silent on these |
| `70c2b77` | Inject slot writes take their address and length decodes with the request | worst core_clk path of four of the eight runs of `a18c35b` (below) |
| `ed1ae04` | The configuration read multiplexer feeds a flop every cycle | worst core_clk path of UDP seed 2 and GRE seed 4 of the run of `70c2b77` (below) |

Before `ce95886` both cases of `ci_longdrop` fail on the first good frame
behind a long one (never seen at the pins, no counter moved); after it both
pass, and a 1,900-byte version of the case passes before and after. Each
new SIM assertion was seen to fail once on a planted fault in a copy of the
tree: the drop decision taken during the parse (a dropped frame handed to
the lookup, `ci_basic_gre`), the sof strobe one cycle late (frame start
meets a pending write, `ci_basic_gre`), the command decode taken for the
wrong word (slot write decode differs, `ci_inject_gre`) and the read flop
loaded only at a request (registered read data differs, `ci_basic_gre`).

The two runs before this one, of `a18c35b` and of `70c2b77`, are under
"What failed on the way".

## Place and route

Both images with `--placer static`, the shell regions and the frame-buffer
RAM windows; UDP with the shell of GRE seed 1 locked; `--threads 1`,
router1 (430 to 510 s a seed). Fmax in MHz against 125, 150, 50 and 125:

| Image, seed | core_clk | sram_clk | reg_clk | rx_clk (worst of 8) | Hold violations | Cells moved by region repair |
|---|---|---|---|---|---|---|
| GRE 1 (committed) | 146.4 | 180.2 | 151.6 | 181.6 | none | 5 |
| GRE 2 | 144.8 | 167.7 | 151.5 | 192.2 | none | 5 |
| GRE 3 | 163.6 | 168.2 | 152.3 | 179.3 | none | 5 |
| GRE 4 | 154.7 | 178.9 | 153.3 | 185.4 | none | 2 |
| UDP 1 (committed) | 141.9 | 180.2 | 152.4 | 173.5 | none | 0 |
| UDP 2 | 153.1 | 180.2 | 156.9 | 178.3 | none | 1 |
| UDP 3 | 153.3 | 174.3 | 152.9 | 180.7 | none | 1 |
| UDP 4 | 146.8 | 180.2 | 156.4 | 176.4 | none | 2 |

Region repair swapped one or two frame-buffer RAMs of group 4 or 5 back
into their windows on six of the eight runs, each with an inject,
delay-line or punt-ring RAM, and brought host flops back into the host
region on GRE seeds 1, 2 and 4, so it stays in the flow. The worst
core_clk paths have four to six LUTs and no route over 2.9 ns:

    UDP 1: pipe[3] decap receive.out_data -> 6 LUTs -> f_mac_low, 7.05 ns
    GRE 2: pipe[1] encap b_skip -> 5 LUTs -> delay.mem (the FIFO read address), 6.90 ns
    GRE 1: pipe[2] encap b_skip -> 5 LUTs -> delay.mem, 6.83 ns
    UDP 4: pipe[1] encap receive.out_data -> 6 LUTs -> f_mac_low, 6.81 ns

The inject slot state and the register read multiplexer, the worst paths
of the two runs before, are no longer among the worst of any seed.

Excerpt of the nextpnr log of UDP seed 1:

    Info: Max frequency for clock                  '$glbnet$core_clk': 141.90 MHz (PASS at 125.00 MHz)
    Info:               DP16KD:      83/    208    39%
    region repair: 0 of 27503 constrained cells moved into their regions, 0 of them by a swap

The checks of the routed images:

    timing_summary: PASS
    check_crossings: PASS
    compare_shell: PASS, 27807 shell cells identical in type, parameters and BEL
    check_copies: PASS on all eight routed netlists
    shell_members: PASS on all eight routed netlists, 27807 cells taken as shell

Both bitstreams pack. The packed GRE image uses 44,798 TRELLIS_COMB, 31,523
flops and 83 block RAMs, the UDP image 44,641, 31,195 and 83, the same on
every seed. The placement pictures are
`figures/2026-12-24_release15_gre_s1.png` and
`figures/2026-12-24_release15_udp_s1.png`, one colour a unit as in
`doc/floorplan.rst`.

## Simulations, proof, models and units

| Check | Result |
|---|---|
| Read-wait proof (`make formal`) | FORMAL PASS: label wait 54, next-hop wait 39 SRAM cycles (wider environment 63 and 62); each one lower rejected; both witnesses reach their figures |
| Four-state run, both images | PASS, 151,500 checks each, none unknown; the planted fault caught |
| Netlist smoke test | `ci_basic_gre` and `ci_basic_udp` pass on the synthesized netlists |
| Line coverage of the 58 CI cases | 98.6% of 2,721 RTL lines both images together, 98.2% GRE, 98.2% UDP |
| Long cases | 42 of 42 pass; `long_contention` worst idle-egress latency 984 ns (GRE) and 1,000 ns (UDP) |
| Long lookup-lag runs | 12 of 20 pass; the 4 runs of the main pattern and the 4 of `worst` fail only the too-weak check |
| Protocol models | both pass (2,669,184 and 7,701,696 states); the broken configurations fail as they must |
| `make ooc`, 22 units and assemblies | 27 of 27 clock figures met; encap 194.1 (GRE) and 187.8 (UDP), decap 190.9 and 176.7, pipelines 177.0 and 179.5, register unit 184.6 on core_clk; SRAM subsystem 202.7 MHz on sram_clk |
| `make group-cost` | under a tenth |

    FAIL long image 0 target enc0 pattern worst (exit 0), 1 FAIL lines, first: FAIL weak run: worst pattern label read 158.7 ns under 419 ns, next-hop read 222.7 ns under 319 ns

The SRAM subsystem's out-of-context figure fell from 228.4 MHz (release
1.4 and the run of `a18c35b`) to 202.7 MHz in the runs of `70c2b77` and
`ed1ae04`, although none of its RTL changed. Its synthesized netlist has
two LUTs fewer (2,460 against 2,462), and the worst path moved from the
arbiter's eligible flags to a request FIFO's read load. The unit is
synthesized from the whole RTL file set, so a change elsewhere can change
its mapping; the cause was not looked into further.

## Against release 1.4

| Figure | Release 1.4 (`b0c86ae`) | `a18c35b` | `70c2b77` | This run (`ed1ae04`) |
|---|---|---|---|---|
| core_clk, worst seed, GRE / UDP | 147.8 / 149.2 | 138.8 / 148.4 | 141.2 / 139.8 | 144.8 / 141.9 |
| core_clk, committed seed, GRE / UDP | 161.0 / 151.7 | 154.1 / 150.4 | 149.9 / 145.7 | 146.4 / 141.9 |
| Seeds at or above 140.4 MHz, GRE / UDP | 4 / 4 | 2 / 4 | 4 / 3 | 4 / 4 |
| sram_clk, worst of all runs | 164.1 | 172.5 | 165.0 | 167.7 |
| reg_clk, worst of all runs | 144.3 | 142.2 | 138.5 | 151.5 |
| Shell cells identical between the images | 27,624 | 27,624 | 27,556 | 27,807 |
| GRE: TRELLIS_COMB, flops, DP16KD | 44,630, 31,495, 83 | 44,651, 31,487, 83 | 44,579, 31,491, 83 | 44,798, 31,523, 83 |
| UDP: TRELLIS_COMB, flops, DP16KD | 44,431, 31,167, 83 | 44,494, 31,159, 83 | 44,422, 31,163, 83 | 44,641, 31,195, 83 |
| CI cases | 56 | 58 | 58 | 58 |
| Long cases | 42 of 42 | 42 of 42 | 42 of 42 | 42 of 42 |
| Line coverage, both images | 98.6% of 2,699 lines | 98.6% of 2,706 lines | 98.6% of 2,717 lines | 98.6% of 2,721 lines |

The registered read multiplexer adds 32 flops and 219 logic cells to each
image (`70c2b77` against `ed1ae04`); the cells were not traced one by one.
The delay-FIFO fix adds 21 logic cells and drops 8 flops in the GRE image
(release 1.4 against `a18c35b`), the frame-start marks among them.

## What failed on the way

**make full of `a18c35b`** (the delay-FIFO fix and the document changes),
64 minutes, exit 2 on the lag check only: every clock met on all eight
runs, but GRE seeds 2 and 4 closed core_clk at 139.1 and 138.8 MHz, under
release 1.3's 140.4. The worst path of GRE seeds 1, 3 and 4 and of UDP
seed 2 (the shell of GRE seed 1) ran from the inject slot state through the
command decode to `slot_state` or `inject_start`, six LUTs and 6.4 to
7.2 ns. GRE seed 2's was the decap's `f_parsing` through two LUTs and two
routes of 3 ns, placement alone. `70c2b77` takes the slot write decodes
with the request.

**make full of `70c2b77`**, 64 minutes, exit 2 on the lag check only: GRE
141.2 to 149.9 MHz, but UDP seed 2 closed at 139.8 MHz. Its worst path, and
GRE seed 4's, ran from a `PORT_MAC` flop through the configuration read
multiplexer into `bus_read_data`, six LUTs and 7.1 ns (the same path was
GRE seed 4's worst in release 1.4). `ed1ae04` registers the multiplexer.

## Not run

Hold margins have no figure (README, known issues). The long-drop case
runs at one frame length, 2,100 bytes. No case aims a soft reset at the
cycle after the host crossing falls.
