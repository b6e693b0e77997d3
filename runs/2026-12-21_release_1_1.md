# Release 1.1 run: make full from a clean checkout

`make full` ran once from a fresh clone of commit `02cc878` with an empty
`build/`, from 20:22 to 22:23 (120 minutes). It exited 0. The RTL
is that of `c54a181`, which holds equal-cost groups, the member step, the
kept configuration copies and the register-file abort fix; `02cc878` adds
the group model and cases, the core cell names and per-image coverage. Tools
as in release 1.0: Yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus
Verilog 13, Rumur v2025.02.02. The run wrote its 32 long cases first, one
after the other, which took 33 minutes before place and route started.

## Place and route

GRE with `--placer static` and the shell regions, UDP with `--placer heap`
and the shell of GRE seed 1 locked, both with the pre-pack ties; `--threads
1`, no allow-fail or allow-unconstrained option. Fmax in MHz against 125,
150, 50 and 125:

| Image, seed | core_clk | sram_clk | reg_clk | rx_clk (worst of 8) | Hold violations |
|---|---|---|---|---|---|
| GRE 1 (committed) | 141.2 | 171.9 | 147.5 | 154.0 | none |
| GRE 2 | 144.4 | 185.8 | 143.4 | 154.9 | none |
| GRE 3 | 142.4 | 180.2 | 146.3 | 161.0 | none |
| GRE 4 | 153.7 | 175.1 | 144.0 | 167.9 | none |
| UDP 1 (committed) | 150.0 | 174.2 | 153.4 | 154.1 | none |
| UDP 2 | 148.4 | 171.9 | 150.7 | 154.3 | none |
| UDP 3 | 150.9 | 171.9 | 144.1 | 152.6 | none |
| UDP 4 | 144.2 | 171.9 | 149.9 | 154.3 | none |

Every clock is met on all eight runs.

    timing_summary: PASS
    timing_summary: selftest PASS
    check_crossings: PASS
    check_crossings: selftest PASS, 20 problems found in inflated reports
    compare_shell: PASS, 25088 shell cells identical in type, parameters and BEL
    compare_shell: selftest PASS, both moved cells found, the unchanged image compares equal
    check_copies: PASS build/synth/gw_top_udp.json and build/pnr/udp_s3/routed.json
    check_copies: selftest PASS

`check_copies` passed on all eight routed netlists, each pipeline with its
556 copy flops and between 518 and 544 sinks checked. On seed 1 of each
image the worst crossing endpoints are gray pointers 2.12 ns, sync 2.20 ns
and reset 4.73 ns against 6.67 or 8.0 ns, and held data 6.52 ns against
16.0 ns. Both bitstreams pack (`ecppack --compress`).

Against release 1.0 (`2026-12-21_release_full.md`):

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| core_clk, worst seed, GRE / UDP | 143.6 / 134.5 | 141.2 / 144.2 |
| sram_clk, worst of all runs | 167.3 | 171.9 |
| reg_clk, worst of all runs | 146.2 | 143.4 |
| Seeds meeting every clock, GRE / UDP | 4 / 4 | 4 / 4 |
| Shell cells differing between the images | 0 of 25,094 | 0 of 25,088 |
| GRE seed 1: TRELLIS_COMB, flops, DP16KD | 35,122, 25,776, 73 | 35,434, 27,694, 73 |
| UDP seed 1: TRELLIS_COMB, flops, DP16KD | 34,333, 25,200, 73 | 35,166, 27,502, 73 |
| Multiplier and ALU cells, both images | not checked | 0 |

The flops grew by about 1,900 an image, of which 1,764 are the configuration
copies that every pipeline now keeps. The worst core_clk path of GRE seed 1
is no longer a copy read across the die but the crossing status `lk_up` of
the SRAM unit into the lookup's response decode:

    Info:   clk-to-q  0.40  0.40 Source shell.sram.lk_up_TRELLIS_FF_Q.Q
    Info:                          Sink core.pipe[1].pipeline.lookup.rsp_epoch_ok_LUT4_D.C
    Info: 1.74 ns logic, 4.68 ns routing

`make synth` cell counts (`make dsp`):

| Cell | GRE | UDP |
|---|---|---|
| LUT4 | 23,590 | 23,330 |
| CCU2C | 3,251 | 3,247 |
| TRELLIS_FF | 27,826 | 27,634 |
| TRELLIS_DPR16X4 | 397 | 397 |
| DP16KD | 73 | 73 |
| MULT18X18D, ALU54B | 0 | 0 |

The placement pictures are `figures/2026-12-21_release11_gre_s1.png` and
`figures/2026-12-21_release11_udp_s1.png`.

## Simulations, models and units

| Check | Result |
|---|---|
| Four-state run (Icarus), both images | PASS, 151,500 checks each, no unknown control output from 5 to 11 us; the planted fault is caught |
| Netlist smoke test, synthesized GRE and UDP netlists | 2 passed (`ci_basic_gre`, `ci_basic_udp`), worst idle latency 864 ns |
| Line coverage of the 38 CI cases | 98.3% of 2,078 RTL lines both images together, 97.8% GRE alone, 97.7% UDP alone (floor 90% each) |
| Long cases (`tb-long`, six at a time) | 32 of 32 pass |
| Protocol models (`make model`) | both pass (1,006,512 and 7,701,696 states); the four broken configurations fail as they must |
| Clock check, DSP check, copy check on the synthesized images | PASS |
| `make ooc`, 18 units and assemblies | 23 of 23 clock figures met; lookup 263.4 MHz, GRE pipeline 183.0, UDP pipeline 188.8, SRAM subsystem 203.0 (sram_clk), 200.7 (core_clk), 199.3 (reg_clk) |

The 32 long cases are the 18 of release 1.0, `long_ecmp` and
`long_contention` of both images, and the five line-rate shapes of
`2026-12-21_line_rate_shapes.md` (mixed sizes, pops, four-entry stacks,
groups at minimum frames, fan-in) on both images. `long_fanin` is the
slowest at about 32 minutes an image.

## What failed on the way

A place and route of `c54a181` stopped every UDP seed in the shell lock:
three lookup LUTs of the GRE image had been named after `lk_req_ready`, a
net between shell and core, so the lock took them for shell cells
(`shell lock: shell cell lk_req_ready_LUT4_D of the reference is not in this
image`). `scripts/core_names.py` now gives such cells the `core.` prefix
after synthesis (finding I11), and this run is the first with it. CI of
`02cc878` found planted row P8 unable to run, because the member step had
renamed its line; it was re-anchored in `b4e2736`, which changes no design
file, and the planted check then caught all seven active rows.

## Not run or not checked here

Hold is judged by the absence of violation lines; nextpnr 0.11.1 gives no
hold margin for a clean run. The planted faults and CI ran on the same RTL
outside this run. No bitstream was loaded into a device.
