# Release run: make full from a clean checkout

`make full` ran once from a fresh clone of commit `21b5394` with an empty
`build/`, from 15:38 to 16:45 (67 minutes, place and route beside the
simulations on 15 cores). It exited 0. The RTL is that of `e1c5a87`; the
commits after it change only the flow, the netlist testbench wrapper and
documents. Tools: Yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus
Verilog 13, Rumur v2025.02.02.

## Place and route

GRE with `--placer static` and the shell regions, UDP with `--placer heap`
and the shell of GRE seed 1 locked, both with the pre-pack ties; `--threads
1`, no allow-fail or allow-unconstrained option. Fmax in MHz against 125,
150, 50 and 125:

| Image, seed | core_clk | sram_clk | reg_clk | rx_clk (worst of 8) | Hold violations |
|---|---|---|---|---|---|
| GRE 1 (committed) | 149.2 | 168.2 | 146.2 | 160.5 | none |
| GRE 2 | 145.9 | 170.3 | 150.2 | 162.6 | none |
| GRE 3 | 143.6 | 169.7 | 153.3 | 156.7 | none |
| GRE 4 | 143.9 | 167.3 | 153.1 | 150.5 | none |
| UDP 1 (committed) | 144.1 | 168.2 | 150.7 | 160.5 | none |
| UDP 2 | 143.0 | 172.0 | 147.0 | 161.8 | none |
| UDP 3 | 134.5 | 172.0 | 148.3 | 162.3 | none |
| UDP 4 | 138.0 | 168.2 | 149.4 | 158.7 | none |

Every clock is met on all eight runs. Against the second full-size run
(`2026-12-21_full_size_2.md`, RTL `96cc43f`):

| Figure | Second run | Release run |
|---|---|---|
| core_clk, worst seed, GRE / UDP | 123.1 / 105.7 | 143.6 / 134.5 |
| reg_clk, worst of all runs | 52.3 | 146.2 |
| Seeds meeting every clock, GRE / UDP | 3 / 2 | 4 / 4 |
| Shell cells differing between the images | 2,146 | 0 of 25,094 |

    timing_summary: PASS
    timing_summary: selftest PASS
    check_crossings: PASS
    check_crossings: selftest PASS, 20 problems found in inflated reports
    compare_shell: PASS, 25094 shell cells identical in type, parameters and BEL
    compare_shell: selftest PASS, both moved cells found, the unchanged image compares equal

GRE seed 1 uses 35,122 TRELLIS_COMB, 25,776 flops and 73 block RAMs, UDP
seed 1 34,333, 25,200 and 73. Both bitstreams pack (`ecppack --compress`).
On seed 1 of each image, where the crossing check runs, the worst endpoint
of each class is far inside its bound (gray
pointers at most 1.87 ns, sync 2.07 ns, reset 4.74 ns against 8.0 ns, held
data 6.25 ns against 16.0 ns). The placement pictures are
`figures/2026-12-21_release_gre_s1.png` and
`figures/2026-12-21_release_udp_s1.png`.

The slowest run, UDP seed 3, is limited by a configuration copy:

    Info:   clk-to-q  0.40  0.40 Source core.pipe[0].pipeline.port_mac_TRELLIS_FF_Q_56.Q
    Info:    routing  4.77  5.16 Net core.pipe[0].pipeline.port_mac[265] (59,75) -> (57,40)
    Info:      setup  0.00  7.43 Source core.pipe[1].pipeline.decap.f_mac_high_TRELLIS_FF_Q.DI
    Info: 1.12 ns logic, 6.32 ns routing

Pipeline 1 reads the port MAC copy of pipeline 0, because synthesis merged
the identical per-pipeline copies into one. It still meets with 7.5% margin,
and keeping the copies apart is the next step for the equal-cost change.

## Simulations and models

| Check | Result |
|---|---|
| Four-state run (Icarus), both images | PASS, 150,000 checks each, no unknown control output from 5 to 11 us; the planted fault is caught |
| Netlist smoke test, synthesized GRE and UDP netlists | 2 passed (`ci_basic_gre`, `ci_basic_udp`), worst idle latency 864 ns |
| Line coverage of the CI cases, both images | 98.2% of 2,045 RTL lines (floor 90%) |
| Long cases (`tb-long`) | 18 of 18 pass |
| Protocol models (`make model`) | both pass; the four broken configurations fail as they must |
| Clock check | PASS, VCO 750 MHz, outputs 125, 150, 50 and 150 MHz |

Coverage by unit (lines hit): every file of `rtl/shell` and `rtl/core` is
at 100% except `gw_decap.v` 99.6%, `gw_lookup.v` 96.9%, `gw_rgmii_tx.v`
94.4%, `gw_spi_slave.v` 97.3% and `gw_hash.v` 57.1%. `gw_pll.v` is at 50%
because its synthesis branch is not simulated.

The line-rate cases ran all eight ports at line rate in both directions for
20 ms, four-label stacks included, on both images with identical figures:

| Frames (with FCS) | Toward the core, pps (each of 4 ports) | Toward the MPLS side, pps (4 ports) |
|---|---|---|
| 64 | 1,116,071.4 (range 1,115,959 to 1,116,184) | 1,487,950.0 to 1,488,095.2 |
| 1,518 | 79,821.2 (range 79,813 to 79,830) | 81,266.2 to 81,282.6 |
| 2,004 | 60,916.2 (range 60,910 to 60,923) | 61,752.8 to 61,765.0 |

Toward the core the rate is the core wire's limit and the rest is counted as
`ring_full`; toward the MPLS side it is the ingress rate of each port's own
clock offset, with no drop. The method and the per-port expectations are in
`2026-12-21_line_rate.md`.

## What failed on the way

The first release attempt (commit `7495144`) stopped at the netlist smoke
test, whose wrapper still refused the UDP image, and its UDP place and route
would have failed to route as in `2026-12-21_full_size_3.md`. Both were
fixed before this run (`f951b3b`, `21b5394`), and `make full` now keeps going
past a failing check (`-k`).

## Not run or not checked here

Hold is judged by the absence of violation lines; nextpnr 0.11.1 gives no
hold margin for a clean run. The out-of-context table
(`2026-12-21_ooc_units.md`) and CI ran separately on the same RTL. No
bitstream was loaded into a device.
