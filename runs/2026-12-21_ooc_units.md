# Out-of-context timing of the units

We timed each unit alone, with nothing around it, against a target a third
above its running clock: 166 MHz for core_clk and rx_clk, 200 MHz for
sram_clk and 66 MHz for reg_clk. The RTL is commit `29d2ff7`, taken with
`git archive` into a clean copy because the working tree had uncommitted
changes in `gw_decap.v`, `gw_encap.v`, `gw_pipeline.v`, `gw_host.v`,
`gw_reg_file.v`, `gw_shell.v` and `gw_sram_subsys.v` at the time. The
commit `369f3df` that followed changed no RTL. Tools were Yosys 0.69 and
nextpnr-ecp5 0.11.1.

## How it was run

    git archive HEAD rtl | tar -x -C build/ooc/src
    make -f Makefile -f flow/ooc.mk -j4 ooc BUILD=build/ooc OOC_SRC=build/ooc/src/rtl

For every unit `flow/ooc.mk` runs `synth_ecp5 -nowidelut` on the module
(with `chparam -set VARIANT 0` or `1` for the encapsulating and
decapsulating contexts) and then

    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json netlist.json \
        --freq F --threads 1 --placer static --pre-pack clocks.py --report report.json

`clocks.py` holds one `ctx.addClock` per clock, so the host port gets its
three targets (66, 166 and 200 MHz) and the MAC port its two. The nextpnr
log confirms each one (`constraining clock net 'reg_clk' to 66.00 MHz`).
`scripts/ooc_table.py` then reads every report and log. It fails when a
clock of the unit has no routed figure, when the report holds a clock the
unit does not list, when a constraint differs from the target, or when
nextpnr stopped for any reason other than a short clock. A short clock is
reported and only fails the script with `--require-met`, which exits 2.
The 15 units took about 8 minutes on four cores.

The IDDR, ODDR and DELAYG cells of the RGMII MACs can only sit beside a pad,
and nextpnr stops on them out of context (`DELAYG ... must be connected
directly to top level input or output`). For those two units the flow cuts
them out with `expose -evert` and their fabric side becomes ports.

## Result

| Unit | Clock | Target MHz | Fmax MHz | Result | LUT4 | FF | DP16KD | Worst path |
|---|---|---|---|---|---|---|---|---|
| mac_port | rx_clk (rxc) | 166 | 227.7 | met | 854 | 501 | 0 | rx_fifo.wr_ptr[1] -> rx_fifo.storage.WRE |
| mac_port | core_clk | 166 | 212.5 | met | | | | tx.count[2] -> tx.state.CE |
| rgmii_tx | core_clk | 166 | 214.2 | met | 303 | 161 | 0 | count[2] -> step.CE |
| encap_gre | core_clk | 166 | 193.9 | met | 1240 | 1015 | 1 | delay.ram_out[24] -> delay.head.M |
| encap_udp | core_clk | 166 | 189.9 | met | 1283 | 979 | 1 | delay.ram_out[18] -> delay.head.M |
| decap_gre | core_clk | 166 | 189.7 | met | 1226 | 791 | 1 | delay.ram_out[30] -> delay.head.M |
| decap_udp | core_clk | 166 | 189.4 | met | 1301 | 791 | 1 | delay.ram_out[31] -> delay.head.M |
| lookup | core_clk | 166 | 245.8 | met | 581 | 678 | 0 | state[0] -> hop_index[0].CE |
| hash | core_clk | 166 | 313.1 | met | 355 | 246 | 0 | data[50] -> partial.DI |
| fbuf | core_clk | 166 | 161.7 | short | 862 | 642 | 8 | marked -> written.DI |
| egress | core_clk | 166 | 263.9 | met | 140 | 47 | 0 | source -> rd_en.DI |
| sram_arb | sram_clk | 200 | 245.8 | met | 617 | 171 | 0 | free[16] -> eligible.DI |
| sram_ctrl | sram_clk | 200 | 285.0 | met | 468 | 774 | 0 | back[6] -> host_words.LSR |
| host | reg_clk | 66 | 159.3 | met | 4814 | 3434 | 1 | bus_address[10] -> registers.bus_read_data.DI |
| host | core_clk | 166 | 177.7 | met | | | | core_registers.host_index[0] -> core_registers.scan_index.CE |
| host | sram_clk | 200 | 810.4 | met | | | | resets.sram_stable -> sram_soft_rst.DI |
| reg_file | reg_clk | 66 | 238.1 | met | 552 | 461 | 0 | core_waiting -> write_low[3].M |
| core_regs | core_clk | 166 | 186.0 | met | 3879 | 2573 | 1 | counter_ram DOB -> total3.DI |

All 18 clock figures are there. The host port is the only unit with all
three clocks, and its sram_clk side is just the reset synchronizers. The
receive FIFO's crossings in the MAC port came out at 2.05 ns (rx_clk to
core_clk) and 2.23 ns (core_clk to rx_clk).

In all four contexts the worst path is the delay FIFO's block RAM into its
fabric retiming register. 4.26 ns of the 5.2 ns is the DP16KD clock to
output, with no logic after it, so this is the floor for a block RAM read
and nothing needs to change. The constant outputs the script lists are
expected: bit 34 of the ring word, the back-fill port the decapsulating
context never drives, bit 1 of the burst length (bursts are one or four
words), the top bit of the host response, which is always one, and the fixed levels of the TXC
ODDR. No unit lost logic or ports.

## The frame buffer

`gw_fbuf` is short at 161.7 MHz (6.18 ns against 6.02 ns):

    Info:   clk-to-q  0.40  0.40 Source marked_TRELLIS_FF_Q.Q
    Info:    routing  0.67  1.06 Net marked (53,60) -> (54,59)
    Info:    routing  0.57  1.81 Net open_LUT4_C_Z[3] (54,59) -> (53,57)
    Info:    routing  1.01  3.00 Net fb_wr_LUT4_B_Z[0] (53,57) -> (55,61)
    Info:    routing  1.07  4.25 Net ..._LUT4_D_Z_LUT4_Z_2_D[0] (55,61) -> (50,56)
    Info:    routing  0.69  5.12 Net sideband.0.0_WRE[3] (50,56) -> (50,57)
    Info:    routing  0.58  5.89 Net sideband.0.0_WRE_LUT4_D_Z_LUT4_Z_1_C[3] (50,57) -> (50,56)
    Info:                          Sink written_TRELLIS_FF_Q_1.DI
    Info: 1.48 ns logic, 4.71 ns routing

The path runs from `marked` through `frame_live` and `write_ok` into the
index decode `fb_start ? 0 : word_count[3:0]` that sets one bit of
`written` (gw_fbuf.v, lines 148 to 168). It is six LUT levels deep, and the
routing between them (0.6 to 1.1 ns a hop) is 76% of the delay. Three more
seeds run by hand on the same netlist met the target, but only just: 180.7,
178.9 and 180.6 MHz, each again with six levels (`open -> written`,
`write_ptr -> write_full`, `written[15] -> bank_we`). About 0.5 ns of margin
will not survive the full device, so we treat the unit as short.

The fix takes levels out of the write decision. A registered `live` flag
(open and not marked), set and cleared beside `open` and `marked`, removes
one level from `write_ok`. A one-hot word slot, cleared to slot 0 at the
first word and shifted on every accepted write, replaces the 4-bit index
decode, so a bit of `written` and the sideband write enable become
`write_ok` and one slot bit. The back-fill path (`written[fb_bf_offset]`
into `fill_ok` and `bank_we`) has the same depth, and would need the
back-fill offset one cycle earlier so that `fill_ok` can be registered.
These are RTL changes and none was made here.

## Checking the table script

A copy of the host port's report with `sram_clk` removed from its `fmax`
section gave

    ooc_table: FAIL host: no Fmax for clock 'sram_clk' (sram_clk)

and exit code 1. Listing only two host clocks gave `clock 'sram_clk' in the
report is not in the unit's clock list` (exit 1), a 50 MHz target for
reg_clk gave `constrained to 66.00 MHz, not 50 MHz` (exit 1), and a unit
with no run gave `no exit code, nextpnr did not run` (exit 1). The frame
buffer alone exits 0, and 2 with `--require-met`.

## What this run does not cover

- One seed for each unit in the make target. Only the frame buffer got
  three more seeds.
- Out of context, nextpnr promotes no global clock and reports from
  clock-to-output onward, so clock skew and insertion delay are left out.
- Paths that start at an input port are not timed, so logic between a
  neighbouring unit's register and this unit's first register is only seen
  in the full-device run. The same holds for the hop from the IDDR and to
  the ODDR of the MACs, which were cut out.
- No hold figures: nextpnr printed no hold violation, and it prints none
  otherwise.
- Not timed alone: `gw_pipeline` (with `gw_ctx_rx`), `gw_core`,
  `gw_sram_subsys` with its request and response FIFOs, `gw_sram_io`,
  `gw_rgmii_rx` without the FIFO, `gw_spi_slave`, `gw_mdio` and
  `gw_reset_ctrl` apart from the host port, and the shell as a whole.
- The RTL changes in the working tree at the time of the run were not timed.

## After the restructuring

The same target, `make -j2 ooc`, on the RTL of commit `e1c5a87` (the RTL
of the release run), from a clean working tree. Every unit now meets its
target, so the table script reports `18 clock figures, 0 short of target,
0 errors`.

| Unit | Clock | Target MHz | Before (`29d2ff7`) | After (`e1c5a87`) | Worst path after |
|---|---|---|---|---|---|
| mac_port | rx_clk | 166 | 227.7 | 178.4 | rx.missed[3] -> rx_fifo.storage.WRE |
| mac_port | core_clk | 166 | 212.5 | 215.1 | tx.state -> tx.count.DI |
| rgmii_tx | core_clk | 166 | 214.2 | 218.4 | state -> count.DI |
| encap_gre | core_clk | 166 | 193.9 | 186.4 | delay.ram_out[31] -> delay.head.M |
| encap_udp | core_clk | 166 | 189.9 | 173.5 | head[35] -> delay.mem.ADB12 |
| decap_gre | core_clk | 166 | 189.7 | 194.0 | delay.ram_out[23] -> delay.head.M |
| decap_udp | core_clk | 166 | 189.4 | 190.9 | delay.ram_out[30] -> delay.head.M |
| lookup | core_clk | 166 | 245.8 | 242.8 | state[0] -> state[0].DI |
| hash | core_clk | 166 | 313.1 | 329.1 | data[43] -> partial.DI |
| fbuf | core_clk | 166 | **161.7** | 190.6 | bank[3].word[33] -> bank[3].word_q.M |
| egress | core_clk | 166 | 263.9 | 263.9 | source -> rd_en.DI |
| sram_arb | sram_clk | 200 | 245.8 | 245.8 | free[16] -> eligible.DI |
| sram_ctrl | sram_clk | 200 | 285.0 | 285.0 | back[6] -> host_words.LSR |
| host | reg_clk | 66 | 159.3 | 164.5 | bus_address[9] -> registers.local_read.LSR |
| host | core_clk | 166 | 177.7 | 181.5 | counter_ram DOB -> total3.DI |
| host | sram_clk | 200 | 810.4 | 851.8 | resets.sram_stable -> sram_soft_rst.DI |
| reg_file | reg_clk | 66 | 238.1 | 194.2 | core_waiting -> write_low[3].M |
| core_regs | core_clk | 166 | 186.0 | 185.8 | counter_ram DOB -> total3.DI |

The frame buffer was restructured (a registered live flag, per-ring bank
enables from a one-hot open ring, the room check registered in three cases)
and is now at the block RAM floor. The receive MAC lost some margin to the
new count of frames that start while a status entry waits (`missed`), which
now heads its worst path at 178.4 MHz. The UDP encapsulating context's worst
path moved from the block RAM output to the delay FIFO's address, five
levels at 173.5 MHz, which is the thinnest margin in the table. The
pipeline unit as a whole (`gw_pipeline`, not in the make target) was timed
by hand on four seeds before and after the step-strobe change: worst 161.4
and 161.1 MHz before, 177.2 and 176.6 MHz after (GRE and UDP).
