# Release 1.3 run: make full from a clean checkout

`make full` ran once from a fresh clone of commit `4fd80df` with an empty
`build/` and an empty HOME, from 18:59 to 19:49 (50 minutes), and exited 2.
Its one failing step is `unit-lag-long`, where the eight long runs of the
main pattern and of the directed pattern `worst` fail their too-weak check
(below, and the README's known issues). Every other step passed. Tools:
Yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus Verilog 13, Rumur
v2025.02.02, SymbiYosys 0.68 with Yices.

The release holds the registered crossing status in each lookup
(`b50bd3c`), the one lookup-queue module of both contexts (`27441c9`), the
region repair and the shell-membership check (`b1b8b5d`), the new group and
fan-in cases (`fab565c`), the lookup watch and its integer edge times
(`0ec931c`), the read-wait proof and its witness (`c10ecc6`), the latency
on the proven waits, and the directed lag pattern (`4fd80df`). Two earlier
starts of this run, on `958d5df` and `c10ecc6`, were stopped when the proof
and then the lag testbench changed, so that every figure below comes from
the one commit.

## Place and route

GRE with `--placer static` and the shell regions, UDP with `--placer heap`
and the shell of GRE seed 1 locked, both with the pre-pack ties and the
region repair before routing; `--threads 1`. Fmax in MHz against 125, 150,
50 and 125:

| Image, seed | core_clk | sram_clk | reg_clk | rx_clk (worst of 8) | Hold violations |
|---|---|---|---|---|---|
| GRE 1 (committed) | 148.2 | 180.7 | 139.7 | 156.8 | none |
| GRE 2 | 148.9 | 174.3 | 151.4 | 156.0 | none |
| GRE 3 | 152.5 | 173.0 | 147.4 | 167.3 | none |
| GRE 4 | 150.0 | 167.7 | 148.3 | 165.7 | none |
| UDP 1 (committed) | 149.8 | 180.7 | 153.9 | 160.7 | none |
| UDP 2 | 158.2 | 180.7 | 155.9 | 161.3 | none |
| UDP 3 | 140.4 | 180.7 | 146.4 | 160.8 | none |
| UDP 4 | 151.8 | 174.8 | 148.0 | 156.8 | none |

Every clock is met on all eight runs, with the same figures as the trial of
`27441c9` (`2026-12-22_crossing_copy_pnr.md`), whose RTL and flow this is.
The worst core_clk of either image is UDP seed 3 at 140.4 MHz, 0.6 MHz short
of release 1.1's 141, on a path with no logic: the read port of a
frame-buffer block RAM in the RAM row at Y22 and its output register, which
the placer put 23 rows away.

    Info:   clk-to-q  4.10  4.10 Source core.group[5].fbuf.bank[0].memory.0.0.DOA6
    Info:    routing  3.03  7.12 Net core.group[5].fbuf.bank[0].word[6] (4,22) -> (19,45)
    Info:                          Sink core.group[5].fbuf.bank[0].word_q_TRELLIS_FF_Q_5.M

The checks of the routed images:

    timing_summary: PASS
    check_crossings: PASS
    compare_shell: PASS, 24943 shell cells identical in type, parameters and BEL
    shell_members: PASS udp_s3: 24943 cells taken as shell, 24681 of them from the shell netlist
      and 262 pad, I/O and clock buffer cells, ... 24582 shell cells inside their regions, ... 0 errors
    shell_members: selftest PASS, all 8 changes found

The region repair moved 3 shell cells back into their regions on GRE seed 2
and none on the other seven. `shell_members` and `check_copies` passed on
all eight routed netlists, and
both bitstreams pack (`ecppack --compress`). `make dsp` on the synthesized
images:

| Cell | GRE | UDP |
|---|---|---|
| LUT4 | 23,860 | 23,699 |
| CCU2C | 3,284 | 3,280 |
| TRELLIS_FF | 28,672 | 28,344 |
| TRELLIS_DPR16X4 | 397 | 397 |
| DP16KD | 73 | 73 |
| MULT18X18D, ALU54B | 0 | 0 |

Seed 1 of GRE uses 35,807 TRELLIS_COMB, 28,540 flops and 73 block RAMs, UDP
35,638, 28,212 and 73. The placement pictures are
`figures/2026-12-22_release13_gre_s1.png` and
`figures/2026-12-22_release13_udp_s1.png`.

## Simulations, proof, models and units

| Check | Result |
|---|---|
| Read-wait proof (`make formal`) | FORMAL PASS: label wait 63, next-hop wait 62 SRAM cycles; 62 and 61 rejected; covers reached; WITNESS PASS: label wait 63 of 63, next-hop wait 62 of 62, no check failed |
| Four-state run (Icarus), both images | PASS, 151,500 checks each, none unknown from 5 to 11 us; the planted fault is caught (3,000 unknown of 151,500) |
| Netlist smoke test, synthesized GRE and UDP netlists | `ci_basic_gre` and `ci_basic_udp` pass |
| Line coverage of the 46 CI cases | 98.2% of 2,156 RTL lines both images together, 97.8% GRE alone, 97.7% UDP alone (floor 90% each) |
| Long cases (`tb-long`, six at a time) | 38 of 38 pass; `long_contention` worst idle-egress latency 992 ns in both images |
| Lookup-lag testbench, long (`unit-lag-long`) | 12 of 20 runs pass; the 4 runs of the main pattern and the 4 of `worst` fail only the too-weak check |
| Protocol models (`make model`) | both pass (2,669,184 and 7,701,696 states); the four broken configurations fail as they must |
| Clock, DSP and copy checks on the synthesized images | PASS |
| `make ooc`, 19 units and assemblies | 24 of 24 clock figures met; lookup 223.5 MHz, GRE pipeline 183.6, UDP pipeline 182.4, SRAM subsystem 207.6 (sram_clk), 253.5 (core_clk), 205.9 (reg_clk) |
| `make group-cost` | 44 synthesized LUTs (7.3% of 606) and 48 TRELLIS_COMB (7.9% of 608), under a tenth |

The long lookup-lag runs (21,000 target frames on the main pattern, 36,000
on the directed ones, each image and target) stayed inside every limit:
worst lag 586.3 ns against 1,106 ns toward the core and 668.0 ns against
1,316 ns toward the MPLS side, worst lookup 528 ns against 1,172 ns, worst
read wait 222.7 ns (29 SRAM cycles) against 480 ns, worst implied latency
1,162.3 ns against 1,714 ns, and 1,115.5 ns directly behind a looked-up runt
against 1,909 ns. All 20 runs pass the lookup watch, the four runt runs
among them, whose tracking failure of `2026-12-22_full_abcdbed.md` was the
watch's own rounding of edge times (`0ec931c`). The too-weak check fails as
expected:

    FAIL long image 0 target enc0 pattern line (exit 0), 1 FAIL lines, first: FAIL weak run: worst target read wait 222.6 ns under 479.0 ns
    FAIL long image 0 target enc0 pattern worst (exit 0), 1 FAIL lines, first: FAIL weak run: worst pattern label read 158.7 ns under 479 ns, next-hop read 222.7 ns under 473 ns

The directed pattern reaches 29 cycles for a next-hop read and 20 for a
label read (`long_v1_dec1_worst`). Frames cannot line up the witness of the
proof. A context's own label read is never queued ahead of its own
next-hop read, because the next-hop read is offered in the cycle the lookup
moves to the next-hop stage and wins the shared request port, and the next
label read can only be taken after that move. A second label read of the
target context is parsed at least one shortest looked-up runt after the
first (368 ns), later than the first lookup's label stage ends. Three
lookups of one context need three credits, one every 656 ns. And no other
pipeline wins a next-hop read in more than two rounds of one target wait,
because each of their second next-hop reads runs into the same spacing.
In the long runs no target read found three reads ahead of it, and none
found its own context's label read ahead.

## Against release 1.2

| Figure | Release 1.2 (`56907dc`) | Release 1.3 (`4fd80df`) |
|---|---|---|
| core_clk, worst seed, GRE / UDP | 130.9 / 139.6 | 148.2 / 140.4 |
| core_clk, committed seed, GRE / UDP | 144.2 / 149.0 | 148.2 / 149.8 |
| sram_clk, worst of all runs | 169.2 | 167.7 |
| reg_clk, worst of all runs | 138.9 | 139.7 |
| Seeds meeting every clock, GRE / UDP | 4 / 4 | 4 / 4 |
| Shell cells differing between the images | 0 of 24,943 | 0 of 24,943 |
| GRE seed 1: TRELLIS_COMB, flops, DP16KD | 35,812, 28,536, 73 | 35,807, 28,540, 73 |
| UDP seed 1: TRELLIS_COMB, flops, DP16KD | 35,545, 28,208, 73 | 35,638, 28,212, 73 |
| Worst read wait at the arbiter, label / next hop | 67 / 67 by hand count | 63 / 62 proven, and reached in the harness |
| Worst latency with the egress idle, by derivation | 1,774 ns | 1,714 ns |
| Behind a looked-up runt, by derivation | 1,968 ns | 1,908 ns |
| Worst idle-egress latency, `long_contention` | 992 ns | 992 ns |
| Line coverage, both images | 98.3% of 2,225 lines | 98.2% of 2,156 lines |
| Long cases | 34 of 34 | 38 of 38 |
| Lookup watch in the long runt runs | not run | pass |
| Group cost in the lookup unit | 7.9% | 7.3% |

The worst core_clk of the GRE seeds rose from 130.9 to 148.2 MHz with the
registered crossing status, and the UDP worst is now a block RAM read
(above). The line count of the coverage fell because the shared
lookup-queue module replaced two copies of the same logic.

## What failed on the way

`make full` of `abcdbed` failed three long runt runs on the lookup watch's
tracking rule. The watch placed a response word at a core edge from
floating-point times with a small allowance, and an SRAM edge 1 to 5 fs
before a core edge was counted a cycle late; `0ec931c` uses integer
femtoseconds. The first start of this run, on `958d5df`, had the proof at
66 and 65 cycles; the witness then showed that the rank charged cycles
before the wait, and the proof was tightened to 63 and 62 (`c10ecc6`). The
second start was stopped to take in the directed lag pattern.

## Not run or not checked here

Hold is judged by the absence of violation lines. CI and the planted faults
ran outside this run (CI of `3807a22`: 226 checks, 0 failed, P10 caught). No
bitstream was loaded into a device. The proof merges the two clocks of each
crossing and holds the SRAM soft reset low.
