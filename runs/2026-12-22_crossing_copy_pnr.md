# Place and route of the registered crossing status, with region repair

`make -j8 pnr` ran once on a tree whose `rtl/`, `constraints/`, `flow/` and
place-and-route scripts equal those of commit `27441c9`: the registered copy
of `lk_up` in each lookup (`b50bd3c`), the one lookup-queue module of both
contexts, the region repair before routing and the shell-membership check
on every routed netlist (`b1b8b5d`). It took 27 minutes (09:55 to 10:22) with eight
nextpnr runs side by side. This is a trial of `make pnr` only, not a release
run: the long simulations, coverage and the netlist and four-state runs were
not run on it, and its tree was a working copy rather than a clean checkout.

## Timing

Fmax in MHz against 125, 150, 50 and 125. The release 1.2 figures come from
`runs/2026-12-22_release_1_2.md` (commit `56907dc`).

| Image, seed | core_clk | release 1.2 core_clk | sram_clk | reg_clk | rx_clk (worst of 8) | Hold violations |
|---|---|---|---|---|---|---|
| GRE 1 (committed) | 148.2 | 144.2 | 180.7 | 139.7 | 156.8 | none |
| GRE 2 | 148.9 | 130.9 | 174.3 | 151.4 | 156.0 | none |
| GRE 3 | 152.5 | 147.0 | 173.0 | 147.4 | 167.3 | none |
| GRE 4 | 150.0 | 146.5 | 167.7 | 148.3 | 165.7 | none |
| UDP 1 (committed) | 149.8 | 149.0 | 180.7 | 153.9 | 160.7 | none |
| UDP 2 | 158.2 | 150.1 | 180.7 | 155.9 | 161.3 | none |
| UDP 3 | 140.4 | 139.6 | 180.7 | 146.4 | 160.8 | none |
| UDP 4 | 151.8 | 142.6 | 174.8 | 148.0 | 156.8 | none |

Every clock is met on all eight runs. The worst core_clk of the four GRE
seeds rose from 130.9 to 148.2 MHz, and `lk_up` no longer appears in any
critical path. The worst of either image is UDP seed 3 at 140.4 MHz, 0.6 MHz
short of release 1.1's 141. That path is no logic at all. It is the read
port of a frame-buffer block RAM, placed in the RAM row at Y22, driving its
output register, which the placer put 23 rows away:

    Info:   clk-to-q  4.10  4.10 Source core.group[5].fbuf.bank[0].memory.0.0.DOA6
    Info:    routing  3.03  7.12 Net core.group[5].fbuf.bank[0].word[6] (4,22) -> (19,45)
    Info:                          Sink core.group[5].fbuf.bank[0].word_q_TRELLIS_FF_Q_5.M

The committed GRE seed's worst path is the slot register of the egress
side fanning out to another port's reset logic, 5.71 ns of its 6.75 ns in
routing (`core.slot[1]` to `core.port[7].egress.tx_valid`).

## Checks

    timing_summary: PASS
    check_crossings: PASS
    compare_shell: PASS, 24943 shell cells identical in type, parameters and BEL
    shell_members: PASS gre_s1: 24943 cells taken as shell, 24681 of them from the shell netlist
      and 262 pad, I/O and clock buffer cells, ... 24582 shell cells inside their regions, ... 0 errors
    shell_members: selftest PASS, all 8 changes found

`check_copies` and `check_shell_members.py` passed on all eight routed
netlists. The region repair moved 3 of 24,583 constrained cells back into
their regions on GRE seed 2 (one of them by a swap with a flop of no region)
and none on the other seven runs. Before the repair existed, the same check
failed six of the eight release 1.2 netlists, each with one to three lone
shell flops a tile or two outside their strips. The GRE and UDP images use
35,807 and 35,638 TRELLIS_COMB and 73 DP16KD each.

The placement pictures are `figures/2026-12-22_lkcopy_gre_s1.png` and
`figures/2026-12-22_lkcopy_udp_s1.png`.

## Not run

Bitstreams were not packed from these runs, and `make ooc` was run on the
crossing-status change alone, before the lookup-queue module (lookup
216.5 MHz, GRE pipeline 183.6 MHz, UDP pipeline 181.6 MHz, all over their
167 MHz aim). The release run that the README's status table needs is open.
