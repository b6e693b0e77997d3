# Release 1.4 run: make full from a clean checkout

`make full` ran once from a fresh clone of commit `1004702` with an empty
`build/` and an empty HOME, from 00:59 to 02:02 (63 minutes), and exited 2.
Its one failing step is `unit-lag-long`, where the eight long runs of the
main pattern and of the directed pattern `worst` fail their too-weak check,
as in release 1.3 (README, known issues). Every other step passed, among
them `timing_summary`, which asks for the committed seed and one other:
UDP seeds 3 and 4 miss core_clk (below). Tools: Yosys 0.69, nextpnr-ecp5
0.11.1, Verilator 5.046, Icarus Verilog 13, Rumur v2025.02.02, SymbiYosys
0.68 with Yices.

The release holds the exception path and core MTU (`19e097b` and the
commits after it), the receive side that counts every missed frame, the
frame buffer reading through its block RAM's output register (`6c4ee0a`),
the read-wait proof with the stage order (`fd92dc1`), the long rate cases
with punt classes (`2f6ffb0`), and the two timing fixes of the first run
(`e0ffed6`, `1004702`, below).

## Place and route

GRE with `--placer static` and the shell regions, UDP with `--placer heap`
and the shell of GRE seed 1 locked; `--threads 1`. Fmax in MHz against 125,
150, 50 and 125:

| Image, seed | core_clk | sram_clk | reg_clk | rx_clk (worst of 8) | Hold violations |
|---|---|---|---|---|---|
| GRE 1 (committed) | 146.7 | 172.5 | 143.5 | 173.5 | none |
| GRE 2 | 144.5 | 178.9 | 144.0 | 167.2 | none |
| GRE 3 | 145.3 | 178.9 | 145.6 | 176.1 | none |
| GRE 4 | 126.5 | 173.1 | 154.0 | 168.1 | none |
| UDP 1 (committed) | 131.5 | 176.6 | 146.9 | 175.1 | none |
| UDP 2 | 136.1 | 176.6 | 147.3 | 177.4 | none |
| UDP 3 | **118.7** | 176.6 | 145.7 | 174.5 | none |
| UDP 4 | **111.9** | 172.5 | 143.3 | 177.3 | none |

Both images meet every clock on the committed seed and on at least one
other (GRE on all four, UDP on seeds 1 and 2). Two UDP seeds miss core_clk,
and the worst core_clk of either image, 111.9 MHz, is far below release
1.3's 140.4 MHz. The worst paths are all placement: each has one to five
LUTs and most of its delay in one or two long nets.

    UDP 4: core.fb_commit[5] (32,55) -> (19,87) 2.51 ns, core.group[5].fbuf.commit_ok (19,87) -> (18,41) 2.60 ns,
           then the ring's frame count carry chain; 1.66 ns logic, 7.27 ns routing
    UDP 3: core.port[3].egress.decide (54,57) -> (7,41) 3.07 ns, then rd_en LSR; 1.04 ns logic, 7.39 ns routing
    GRE 4: core.pipe[0].pipeline.decap.entry_more ... (82,59) -> (82,17) 4.00 ns into f_stack;
           1.12 ns logic, 6.79 ns routing

The image grew by about 8,800 TRELLIS_COMB to 53% of the device, most of it
the two punt rings of each pipeline, and the placer now spreads a frame-buffer
group's write control and a context's stack registers over half the die on
some seeds. We have not yet found the fix. Registering `fb_commit` at its
group and the stack enable at its flops are the next candidates. The target
stays listed (README, known issues) with this figure.

The checks of the routed images:

    timing_summary: PASS
    check_crossings: PASS
    check_crossings: selftest PASS, 21 problems found in inflated reports, 1 named crossings caught over their bound and when missing
    compare_shell: PASS, 27555 shell cells identical in type, parameters and BEL
    check_copies: PASS on all eight routed netlists
    shell_members: PASS on all eight routed netlists, 27555 cells taken as shell

Both bitstreams pack. Seed 1 of GRE uses 44,571 TRELLIS_COMB, 31,085 flops
and 83 block RAMs, UDP 44,425, 30,757 and 83. The placement pictures are
`figures/2026-12-23_release14_gre_s1.png` and
`figures/2026-12-23_release14_udp_s1.png`, with the punt server and inject
slots in their own colour.

## Simulations, proof, models and units

| Check | Result |
|---|---|
| Read-wait proof (`make formal`) | FORMAL PASS: label wait 54, next-hop wait 39 SRAM cycles (release 1.3's wider environment 63 and 62); each one lower rejected; both witnesses reach their figures |
| Four-state run, both images | PASS, 151,500 checks each, none unknown; the planted fault caught |
| Netlist smoke test | `ci_basic_gre` and `ci_basic_udp` pass on the synthesized netlists |
| Line coverage of the 56 CI cases | 98.6% of 2,655 RTL lines both images together, 98.2% GRE, 98.1% UDP |
| Long cases | 42 of 42 pass, the four `long_ratepunt*` among them; `long_contention` worst idle-egress latency 992 ns |
| Long lookup-lag runs | 12 of 20 pass; the 4 runs of the main pattern and the 4 of `worst` fail only the too-weak check |
| Protocol models | both pass (2,669,184 and 7,701,696 states); the broken configurations fail as they must |
| `make ooc`, 22 units and assemblies | 26 of 27 clock figures met; the SRAM subsystem's sram_clk 196.7 MHz against 200 (`reply.wr_peer_up -> arbiter.pop_host.CE`), short by 3.3 MHz, where release 1.3 had 207.6 |
| `make group-cost` | under a tenth |

The new units out of context: punt ring 194.9 MHz (640 LUT4, 1 block RAM),
punt server 208.8 MHz, inject 195.5 MHz, egress 258.9 MHz, frame buffer
203.5 MHz, host unit 187.8 MHz on core_clk.

    FAIL long image 0 target enc0 pattern worst (exit 0), 1 FAIL lines, first: FAIL weak run: worst pattern label read 158.7 ns under 419 ns, next-hop read 222.7 ns under 319 ns

## Against release 1.3

| Figure | Release 1.3 (`4fd80df`) | Release 1.4 (`1004702`) |
|---|---|---|
| core_clk, worst seed, GRE / UDP | 148.2 / 140.4 | 126.5 / 111.9 |
| core_clk, committed seed, GRE / UDP | 148.2 / 149.8 | 146.7 / 131.5 |
| Seeds meeting every clock, GRE / UDP | 4 / 4 | 4 / 2 |
| sram_clk, worst of all runs | 167.7 | 172.5 |
| Shell cells identical between the images | 24,943 | 27,555 |
| GRE seed 1: TRELLIS_COMB, flops, DP16KD | 35,807, 28,540, 73 | 44,571, 31,085, 83 |
| UDP seed 1: TRELLIS_COMB, flops, DP16KD | 35,638, 28,212, 73 | 44,425, 30,757, 83 |
| Worst read wait, label / next hop | 63 / 62 proven | 54 / 39 proven with the stage order |
| Worst latency, and behind a looked-up runt | 1,714 / 1,908 ns | 1,501 / 1,695 ns |
| CI cases | 46 | 56 |
| Long cases | 38 of 38 | 42 of 42 |
| Line coverage, both images | 98.2% of 2,156 lines | 98.6% of 2,655 lines |

## What failed on the way

The first `make full`, of `c9f10f0`, met core_clk on no GRE seed (117.2,
112.8, 103.2 and 109.3 MHz). On every seed the worst path started at a
`port_rst` flop, which the floorplan places with its MAC at a die edge, and
ran through a LUT tree named after that MAC's net, and so placed in its
region, into the `INJECT_CMD` check of `gw_core_regs`. A kept copy fed from
the same input was merged into `port_rst` by synthesis and changed nothing
in a trial of four GRE seeds (114.3 MHz); a copy fed from `port_rst` itself
did (`e0ffed6`). The same run showed the host unit short out of context
(158.5 MHz on core_clk, the `PUNT_POP` sequence compare), fixed by the
registered compare with an assertion that it equals the live one, and
`check_crossings` failed on two unclassed endpoints: synthesis had named
`write_go` after its reset net (`1004702`). Everything else in that run
passed, including 38 long cases, coverage 98.6% and the netlist smoke test.
Before that, CI found the punt ring's bucket spend reading the wrong class
and its copy overwriting an unread descriptor with one word free, both
from the unit bench written from the specification, and a forced soft reset
in the testbench that raised two core resets.

## Not run or not checked here

Hold is judged by the absence of violation lines. CI ran outside this run on
a clean clone of `1004702` with an empty HOME (282 checks, 0 failed, 16
minutes, planted rows P11 and P12 caught). No bitstream was loaded into a
device. The long punt cases bound punted against refused only loosely,
because the bucket refill keeps no known phase against a case.
