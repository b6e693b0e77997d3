# Third full-size run: closure changes, pre-pack ties and a UDP routing failure

Two runs on the closure RTL decided the last flow change before the release
run. Both used nextpnr-ecp5 0.11.1, `--threads 1`, the real constraint file
and shell regions, and no allow-fail or allow-unconstrained option.

## GRE image after the timing changes (RTL `aa7d650`, no ties)

A clean clone at `aa7d650`, which holds the step-strobe copies, the frame
buffer restructuring, the registered register reads and the first receive
MAC fix, was routed on four seeds with the flow of the second run
(`runs/2026-12-21_full_size_2.md`). Every clock met on every seed:

| Seed | core_clk | sram_clk | reg_clk | rx_clk (worst of 8) | Hold violations |
|---|---|---|---|---|---|
| 1 | 143.2 | 173.0 | 150.3 | 165.2 | none |
| 2 | 145.0 | 178.9 | 145.2 | 160.3 | none |
| 3 | 153.7 | 171.6 | 142.7 | 166.7 | none |
| 4 | 146.6 | 169.1 | 150.7 | 143.6 | none |

Against the second run on `96cc43f` (core_clk 123.1 to 129.6 MHz, reg_clk
52.3 to 54.3 MHz) the worst core_clk seed gained 20 MHz and reg_clk nearly
tripled. The image grew to 34,860 TRELLIS_COMB and 25,776 flops.

## Both images with the pre-pack ties (`e88cc3b`)

`make -j8 pnr` from a clean clone at `e88cc3b`, the first commit with the
ties and the whole-cluster lock (`scripts/shell_lock.py`).

| Image, seed | core_clk | sram_clk | reg_clk | rx_clk (worst of 8) | Result |
|---|---|---|---|---|---|
| GRE 1 | 149.3 | 172.6 | 148.0 | 156.0 | met |
| GRE 2 | 145.3 | 175.6 | 141.8 | 158.9 | met |
| GRE 3 | 149.4 | 169.5 | 147.9 | 159.8 | met |
| GRE 4 | 152.1 | 176.6 | 141.7 | 159.4 | met |
| UDP 1, 3, 4 | | | | | routing failed |
| UDP 2 | | | | | stopped while routing |

GRE seed 1 uses 35,095 TRELLIS_COMB, 25,776 flops and 73 block RAMs. The
worst core_clk path of seed 2 is the lookup crossing's `lk_up` through the
next-hop clock enables of pipeline 2, 0.94 ns of logic and 5.95 ns of
routing.

Three UDP seeds stopped in the router at the same arc:

    Warning: Failed to find a route for arc 3 of net shell.mac[7].mac_port.tx.head[34].
    ERROR: Routing design failed.

router2 stopped on the same arc at once (`from X113/Y64/F2_SLICE to
X115/Y67/DI4_SLICE`). A dump of the packed cells before placement showed
the cause. The net is a distributed RAM read port that drives one flop and
three lookup tables. In the GRE image the packer left the flop
(`tx.word_last`) unpaired, reading its D through M (`SD=0`). In the UDP
image it paired the flop with the RAM output, reading D through DI
(`SD=1`). The lock then put the flop at its GRE BEL, where DI can only come
from the lookup table in its own slice, so no route existed. The earlier
trial of the lock had not met such a flop because the pairing depends on the
order of the core's cells.

The fix (`21b5394`) gives each of the eight shell flops that read a RAM port
with other loads a buffer lookup table of its own (INIT 0xAAAA), which the
packer always pairs with the flop. A dump of every shell cell after packing
then matched between the images in type, parameters and connected shell
nets, except the tie of the `variant` pin, which is meant to differ and is
not a shell cell. The release run uses this flow.

## Not run or not checked here

The UDP image was not routed on this flow, so neither the shell comparison
nor the UDP timing came from it. The GRE runs without ties were not checked
for crossings. Both sets of results stay in the machine's build cache and
are not committed.
