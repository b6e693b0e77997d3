# Release 1.2 run: make full from a clean checkout

`make full` ran once from a fresh clone of commit `0544993` with an empty
`build/`, from 02:50 to 04:11 (81 minutes) and exited 2 on the two checks below. The RTL is that of `cb69b51` (two lookups
in flight per context, parser drops, lookup credits, host-last arbiter, the
faster crossing read side, the group byte taken with the hash). The long
cases were written beside place and route for the first time. Tools as in
release 1.1: Yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus Verilog
13, Rumur v2025.02.02.

Everything passed except two checks. The four-state run did not build,
because Icarus does not accept the use of `discard` in `gw_encap.v` and
`gw_decap.v` before its declaration; `56907dc` moves the two declarations
up. The long runs of the lookup-lag testbench failed their too-weak check
(below). Moving the declarations changes the order in which synthesis sees
the design, and its netlist differs by 18 LUT4 (GRE) and 16 (UDP), so every
step that depends on synthesis was run again from a fresh clone of `56907dc`
(synthesis, clock, DSP and copy checks, place and route of both images on
four seeds with all their checks, bitstreams, netlist smoke test, `make ooc`,
`make group-cost`) together with the four-state run, from 04:04 to
05:07 (63 minutes); it exited 0. The simulations of the RTL do not depend on the order and were
not repeated.

## Place and route

GRE with `--placer static` and the shell regions, UDP with `--placer heap`
and the shell of GRE seed 1 locked, both with the pre-pack ties; `--threads
1`, no allow-fail or allow-unconstrained option. Fmax in MHz against 125,
150, 50 and 125, commit `56907dc`:

| Image, seed | core_clk | sram_clk | reg_clk | rx_clk (worst of 8) | Hold violations |
|---|---|---|---|---|---|
| GRE 1 (committed) | 144.2 | 169.2 | 138.9 | 149.8 | none |
| GRE 2 | 130.9 | 179.5 | 145.0 | 161.6 | none |
| GRE 3 | 147.0 | 174.3 | 148.0 | 160.7 | none |
| GRE 4 | 146.5 | 179.5 | 139.0 | 162.1 | none |
| UDP 1 (committed) | 149.0 | 173.0 | 141.4 | 154.1 | none |
| UDP 2 | 150.1 | 169.2 | 141.8 | 153.5 | none |
| UDP 3 | 139.6 | 169.7 | 139.6 | 153.4 | none |
| UDP 4 | 142.6 | 173.0 | 140.2 | 153.1 | none |

Every clock is met on all eight runs.

The same runs on `0544993`:

| Image, seed | core_clk | sram_clk | reg_clk | rx_clk (worst of 8) | Hold violations |
|---|---|---|---|---|---|
| GRE 1 (committed) | 129.9 | 167.1 | 136.4 | 153.7 | none |
| GRE 2 | 141.4 | 172.8 | 146.6 | 155.0 | none |
| GRE 3 | 142.9 | 178.9 | 153.1 | 159.7 | none |
| GRE 4 | 145.7 | 179.5 | 143.2 | 155.8 | none |
| UDP 1 (committed) | 147.7 | 167.1 | 136.4 | 152.2 | none |
| UDP 2 | 144.8 | 167.1 | 142.7 | 153.2 | none |
| UDP 3 | 141.1 | 170.3 | 139.8 | 153.9 | none |
| UDP 4 | 146.3 | 170.3 | 139.6 | 154.7 | none |

On `56907dc`:

    timing_summary: PASS
    timing_summary: selftest PASS
    check_crossings: PASS
    check_crossings: selftest PASS, 20 problems found in inflated reports
    compare_shell: PASS, 24943 shell cells identical in type, parameters and BEL
    compare_shell: selftest PASS, both moved cells found, the unchanged image compares equal
    check_copies: PASS build/synth/gw_top_udp.json and build/pnr/udp_s4/routed.json
    check_copies: selftest PASS

`check_copies` passed on all eight routed netlists. On seed 1 of GRE the
crossing endpoints closest to their bounds are a reset from core_clk to
sram_clk at 4.46 ns against 6.67 ns and held data from reg_clk to core_clk
at 6.31 ns against 16.0 ns. Both bitstreams pack (`ecppack --compress`). The
run of `0544993` gave the same verdicts, with 24,943 shell cells identical
as well.

The worst core_clk path of GRE seed 1 on `0544993` runs from the crossing
status `lk_up` in the SRAM unit, across the die, through the lookup's
response decode and its `ending` flag into the move strobe of a context,
which the two-stage lookup made one LUT longer:

    Info:   clk-to-q  0.40  0.40 Source shell.sram.lk_up_TRELLIS_FF_Q.Q
    Info:    routing  3.08  3.47 Net lk_up[0] (44,4) -> (81,30)
    Info:                          Sink core.pipe[0].pipeline.lookup.rsp_valid_LUT4_B_1.C
    Info:                          Sink core.pipe[0].pipeline.encap.move_TRELLIS_FF_Q.DI
    Info: 1.29 ns logic, 6.40 ns routing

Against release 1.1 (`2026-12-21_release_1_1.md`):

| Figure | Release 1.1 | Release 1.2 (`56907dc`) |
|---|---|---|
| core_clk, worst seed, GRE / UDP | 141.2 / 144.2 | 130.9 / 139.6 |
| core_clk, committed seed, GRE / UDP | 141.2 / 150.0 | 144.2 / 149.0 |
| sram_clk, worst of all runs | 171.9 | 169.2 |
| reg_clk, worst of all runs | 143.4 | 138.9 |
| Seeds meeting every clock, GRE / UDP | 4 / 4 | 4 / 4 |
| Shell cells differing between the images | 0 of 25,088 | 0 of 24,943 |
| GRE seed 1: TRELLIS_COMB, flops, DP16KD | 35,434, 27,694, 73 | 35,812, 28,536, 73 |
| UDP seed 1: TRELLIS_COMB, flops, DP16KD | 35,166, 27,502, 73 | 35,545, 28,208, 73 |
| Multiplier and ALU cells, both images | 0 | 0 |
| Worst idle-egress latency, `long_contention` | 1,104 ns | 992 ns |

The flops grew by about 800 an image, mostly the lookup queue, output slot
and second lookup stage of each context.

`make synth` cell counts (`make dsp`), commit `56907dc`:

| Cell | GRE | UDP |
|---|---|---|
| LUT4 | 23,865 | 23,606 |
| CCU2C | 3,284 | 3,280 |
| TRELLIS_FF | 28,668 | 28,340 |
| TRELLIS_DPR16X4 | 397 | 397 |
| DP16KD | 73 | 73 |
| MULT18X18D, ALU54B | 0 | 0 |

On `0544993` the LUT4 counts were 23,883 and 23,622 and every other count
the same.

The placement pictures are `figures/2026-12-22_release12_gre_s1.png` and
`figures/2026-12-22_release12_udp_s1.png` (commit `56907dc`).

## Simulations, models and units

| Check | Commit | Result |
|---|---|---|
| Four-state run (Icarus), both images | `56907dc` | PASS, 151,500 checks each, no unknown control output from 5 to 11 us; the planted fault is caught. On `0544993` it did not build (above) |
| Netlist smoke test, synthesized GRE and UDP netlists | `0544993` | 2 passed (`ci_basic_gre`, `ci_basic_udp`), worst idle latency 800 ns |
| Netlist smoke test, synthesized GRE and UDP netlists | `56907dc` | 2 passed, worst idle latency 800 ns |
| Line coverage of the 40 CI cases | `0544993` | 98.3% of 2,225 RTL lines both images together, 97.8% GRE alone, 97.8% UDP alone (floor 90% each) |
| Long cases (`tb-long`, six at a time) | `0544993` | 34 of 34 pass, among them `long_rateover` of both images and `long_contention` (worst idle-egress latency 992 ns, 1,080 and 1,104 ns in release 1.1) |
| Lookup-lag testbench, long (`unit-lag-long`) | `0544993` | 12 of 16 runs pass; the 4 runs of the main pattern fail only the too-weak check (below) |
| Protocol models (`make model`) | `0544993` | both pass (2,669,184 and 7,701,696 states); the four broken configurations fail as they must |
| Clock check, DSP check, copy check on the synthesized images | both | PASS |
| `make ooc`, 19 units and assemblies | `56907dc` | 24 of 24 clock figures met; lookup 222.6 MHz, GRE pipeline 185.9, UDP pipeline 176.5, SRAM subsystem 207.6 (sram_clk), 253.5 (core_clk), 205.9 (reg_clk) |
| `make ooc` | `0544993` | 24 of 24 clock figures met; lookup 222.6 MHz, GRE pipeline 179.0, UDP pipeline 181.6, SRAM subsystem 207.6 (sram_clk), 253.5 (core_clk), 205.9 (reg_clk) |
| `make group-cost` | both | 48 synthesized LUTs (7.9% of 605) and 52 TRELLIS_COMB (8.6% of 607), under a tenth; fails at a zero limit as it must |

The long lookup-lag runs (21,000 target frames on the main pattern and 20,291
to 36,000 target lookups on the directed ones, each image and target) stayed
inside every limit: worst lag 544.7 ns against 1,166 ns toward the core and
667.4 ns against 1,376 ns toward the MPLS side, worst lookup 528 ns against
1,232 ns, worst read wait 222.7 ns against 507 ns, worst implied latency
1,162.3 ns against 1,774 ns, and 1,115.5 ns directly behind a looked-up runt
against 1,969 ns, with no frame lost, corrupted or overflowed. The worst read
waited 29 SRAM cycles from eligible to grant, 44% of the derived 67 cycles,
so the main pattern fails its too-weak check in all four runs:

    FAIL long image 0 target enc0 pattern line (exit 0), 1 FAIL lines, first: FAIL weak run: worst target read wait 222.6 ns under 506.0 ns

`long_rateover` (both images) holds every core port at 1,000,000 millionths
of its wire over its window against floors of 999,904 to 999,959, with
every frame either forwarded exactly or counted `ring_full` and the counters
balanced per port (`2026-12-22_rate_overload.md`).

## What failed on the way

CI of `5cc7872`, run beside the first start of this run, failed the copy
check's self-test: the forwarding enable had become a flop input with no
combinational reader to plant the fault on. The self-test was fixed in
`0544993` and the first start of this run, which would have stopped at the
same check, was stopped and started again. The four-state build failure and
the too-weak check are described above. CI of `56907dc`
then failed the lag testbench's self-test: the allowance for frames further
behind a runt had also clamped the limit of the frame directly behind it, so
a lowered runt limit no longer failed. `0ee1ee2` fixes the testbench; no
design file changes, and the long lag runs of this record used the
testbench before that allowance (`5cc7872`), which checked only the frame
directly behind a runt against the runt limit.

## Not run or not checked here

Hold is judged by the absence of violation lines; nextpnr 0.11.1 gives no
hold margin for a clean run. The line coverage and the long simulations are
of `0544993`; they do not depend on synthesis. The
planted faults and CI ran outside this run. No bitstream was loaded into a
device.
