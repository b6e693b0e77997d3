# Lookup unit size and timing with equal-cost groups

The growth target for groups is measured on the lookup unit alone (`gw_lookup`
with its `gw_hash`), synthesized out of context with the flow's settings
(Yosys 0.69, `synth_ecp5 -nowidelut`, no `-nodsp`). A CCU2C carry cell holds
two LUT4s, so it counts as two LUTs. The target is growth under a tenth of the
release 1.0 figure, with no block RAM and no multiplier added.

## Baseline

We froze the release 1.0 RTL (commit `e1c5a87`) with `git archive` into a
clean folder before any change and ran

    yosys -p "read_verilog -DSYNTH <all rtl>; synth_ecp5 -nowidelut -top gw_lookup; stat"

| Cells | LUT4 | CCU2C | LUTs counted | TRELLIS_FF | DP16KD | MULT18X18D | ALU54B |
|---|---|---|---|---|---|---|---|
| release 1.0 | 581 | 0 | 581 | 678 | 0 | 0 | 0 |

The same netlist through `make ooc OOC_UNITS=lookup OOC_SRC=<archive>/rtl`
(nextpnr-ecp5 0.11.1, `--out-of-context --placer static`, 166 MHz) packs into
582 TRELLIS_COMB and reaches 242.8 MHz.

## Attempts

The allowance is 58 LUTs. Three forms of the product were synthesized in the
full unit before the one that was kept.

| Form | LUT4 | CCU2C | LUTs counted | Growth |
|---|---|---|---|---|
| 3h, 5h and 7h formed per context when the hash is ready, member picked by count at the label response | 619 | 15 | 649 | +68 (11.7%) |
| one adder at the next-address step, h plus h shifted right by one, two or three | 661 | 5 | 671 | +90 (15.5%) |
| the same with the hash byte and count registered at the response | 647 | 5 | 657 | +76 (13.1%) |
| h plus h shifted right by two or three, inverted for 3, 6 and 7, member a window of the sum | 627 | 5 | 637 | +56 (9.6%) |
| as above with the two entry-type compares shared by both contexts | 624 | 5 | 634 | +53 (9.1%) |
| kept: as above with the add and the window in two cycles (member step) | 626 | 5 | 636 | +55 (9.5%) |

The three precomputed multiples cost three 8-bit adders (30 LUTs) before any
selection, which alone is half the allowance. One adder needs its addend chosen
from three shifts, and Yosys maps that three-way choice and the eight-way
member choice into two or three LUTs a bit. The kept form needs only a two-way
shift, because 3h / 4 = h - ceil(h / 4) serves counts 3 and 6, 5h / 4 = h +
floor(h / 4) serves 5 and 7h / 8 = h - ceil(h / 8) serves 7. The inversion is
one XOR with the shift in the same LUT, and the carry that turns floor into
ceil is set when the bits shifted out are all zero. An exhaustive check of all
256 hash bytes and eight counts against (h x count) >> 8 found no difference.

## Timing and the member step

The form with the add and the window in the next-address cycle met 166 MHz
out of context once (178.7 MHz) and missed it in two later runs of the same
netlist with other placements (162.4 MHz for the lookup, 158.1 MHz for the
GRE pipeline assembly). Every failing path ran from the registered hash byte
through the addend, the nine-bit carry chain, three LUT levels of window and
unicast choice, into the next-hop address:

    lookup       addend[6] -> address[0].DI       6.16 ns, 6 logic levels, 8 carry steps
    pipeline_gre lookup.addend[6] -> lookup.address[1].DI   6.32 ns (2.29 logic, 4.03 routing)

The fix registers the top four bits of the sum in a member step of one core
cycle, and the window and the next-hop address follow in the next-address
cycle. Every lookup passes the step, which costs one core cycle (8 ns) and
two LUTs. The state machine now uses all eight codes of its three bits. We
gave the new state code 7 so that the release 1.0 states keep their codes.

## Result

`make ooc OOC_UNITS="lookup pipeline_gre pipeline_udp"` on the working tree
with the member step:

| Unit | Target MHz | Fmax MHz | TRELLIS_COMB | FF | DP16KD | MULT18X18D | ALU54B | Worst path |
|---|---|---|---|---|---|---|---|---|
| lookup | 166 | 263.4 | 642 | 699 | 0 | 0 | 0 | sel_hash[2] -> scaled.DI |
| pipeline_gre | 166 | 184.6 | 3132 | 3169 | 2 | 0 | 0 | encap.head[35] -> encap.fb_data.LSR |
| pipeline_udp | 166 | 189.8 | 3076 | 3121 | 2 | 0 | 0 | decap.delay.ram_out[24] -> decap.delay.head.M |

Before and after, from `stat` after `synth_ecp5 -nowidelut -top gw_lookup`:

| Lookup unit | LUT4 | CCU2C | LUTs counted | TRELLIS_FF | DP16KD | MULT18X18D | ALU54B |
|---|---|---|---|---|---|---|---|
| release 1.0 (`e1c5a87`) | 581 | 0 | 581 | 678 | 0 | 0 | 0 |
| with groups | 626 | 5 | 636 | 699 | 0 | 0 | 0 |
| growth | +45 | +5 | +55 (9.5%) | +21 | 0 | 0 | 0 |

The growth target (under a tenth, 58 LUTs) is met on the synthesis figure,
with no block RAM and no multiplier. The packed figure that nextpnr reports
grows more, from 582 to 642 TRELLIS_COMB (+60, 10.3%). Of the 642, 14 are
carry cells where synthesis made 10, because the packer adds a cell at each
end of the chain to bring the carry in from a LUT and take the top bit out,
and 2 are the constant drivers that the packer adds to every design (1 in the
release 1.0 netlist). The target was set on the synthesized unit, so the
table above is the one it is judged on.
