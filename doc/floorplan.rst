Floorplan
=========

The floorplan follows the pins. The MPLS ports use banks 6 and 7 on the left
edge, the core ports banks 2 and 3 on the right edge, the SRAM banks 0 and 1
on the top edge, and the host port, SRAM chip enable and reset the bottom
bank 8 (``doc/pinplan.rst``). The shell is placed in four strips along these
edges, and the variant's core fills the middle of the die between them.

Shell regions
-------------

The device grid of the LFE5U-85F has columns 0 to 125 and rows 0 (top edge)
to 94. The regions are committed in ``constraints/floorplan.py`` and given to
nextpnr with ``--pre-place``:

=============  ==============  ==============  ==========================================================
Region         Columns         Rows            Contents
=============  ==============  ==============  ==========================================================
mpls_macs      2 to 15         2 to 92         MACs of ports 0 to 3: RGMII receive and transmit, FCS,
                                               receive and transmit FIFOs
core_macs      110 to 123      2 to 92         MACs of ports 4 to 7, the same
sram           16 to 109       2 to 8          SRAM arbiter, controller, request and response FIFOs
host           16 to 109       80 to 92        SPI slave, register file, counters, MDIO, reset control
=============  ==============  ==============  ==========================================================

Each region holds every cell whose name starts with its units' prefix
(``shell.mac[0].`` and so on), and the cells that the packer makes for a
shell carry chain follow the chain into its region. A lookup table that
feeds a flop through its DI input is packed with that flop, so it takes the
flop's region. The pads, I/O registers, delays, the PLL and the clock buffers
are placed by their pins and are not in any region.

The side strips are 14 columns wide, which holds four MACs and keeps every
receive FIFO within a few columns of its pins.
The SRAM strip is 7 rows deep and spans the width between the side strips, so
the controller's last fabric stage sits above the 60 top-bank pins it drives.
The host strip spans rows 80 to 92, which includes the block RAM row at 82 that
the counter store needs (block RAM rows are 22, 46, 70 and 82). The MAC
FIFOs are small and sit in distributed RAM inside their strips.

nextpnr does not keep every constrained cell inside its region by itself.
The refinement pass that ends each placer swaps a cell into a site of its
own region and moves the cell it displaces to the first cell's old site, but
it tests the region of the first cell only. A shell flop that is not packed
with a lookup table can be pushed a tile or two out of its strip this way,
as on GRE seeds 1, 3 and 4 of release 1.2. Every run therefore gives
``constraints/region_repair.py`` to nextpnr with ``--pre-route``. It moves
each constrained cell that lies outside its region to the nearest site
inside that passes nextpnr's own slice check (clock and set/reset shared by
the tile, clock enable and M inputs by the slice), keeps the cell's binding
strength and prints one line per moved cell and a count. The site is free
or held by a cell without a region that can move alone, a flop packed with
no lookup table or a block RAM, which then takes the old site. Block RAMs
need the swap: the placer's RAM legalisation leaves a held RAM outside its
window when the window's RAM sites are taken by RAMs that have no region,
as on all four GRE seeds of commit ad6d80c. A cell that cannot
be moved fails the run, and so does a locked shell cell of the UDP image
outside its region, because the GRE run it was copied from must be repaired
instead. ``scripts/check_shell_members.py`` then checks every routed
netlist. Note that the ``placed.svg`` of a run is written before the repair.
With ``--selftest`` the script places a small design, moves the flops of one
region out of it, and checks that they come back, into free sites and by
swaps; places a second design and checks that a block RAM moved out of its
region comes back by a swap with the RAM without a region that took its
site; and checks that a region without room fails the run.

Core
----

The core's logic has no region, and its cells may also fill the free sites
of the shell strips. Each pipeline's placement follows from its
connections: its receive FIFOs in the side strips, its lookup crossing in the
SRAM strip and its frame buffer rings, which the TX MACs on both sides read.
Decapsulated-output rings feed the MPLS side and are drawn toward the left,
encapsulated-output rings toward the right.

Only the block RAMs of the eight frame-buffer groups are held, each group's
eight in a window of one block RAM row, 24 columns wide (about eleven
sites). A group's banks share one write address and data bus and one read
select. After the release 1.4 timing fixes the static placer spread five
groups of GRE seed 1 over 47 to 79 columns of row 46, against 9 to 56 on
the other seeds, and that placement did not route
(``runs/2026-12-23_core_clk_paths.md``). The windows are where the placer
put the groups on its own in the release 1.4 GRE runs: each pipeline's two
groups share a row, the even group (encapsulated output, read by the core
ports) on the right and the odd group on the left.

=====  =====  =============  ======  ==========================================
Group  Row    Columns        Image   Read by
=====  =====  =============  ======  ==========================================
0, 1   70     87-110, 15-38  both    core ports, MPLS ports (pipeline 0)
2, 3   46     89-112, 4-27   both    core ports, MPLS ports (pipeline 1)
4, 5   46     65-88, 28-51   both    core ports, MPLS ports (pipeline 2)
6, 7   22     80-103, 17-40  both    core ports, MPLS ports (pipeline 3)
=====  =====  =============  ======  ==========================================

The windows are in ``constraints/floorplan.py``, so the UDP image, whose
lock script carries the floorplan, holds them too, and
``constraints/region_repair.py`` and ``scripts/check_shell_members.py`` treat
them as they treat the shell regions.

Both images
-----------

The shell is synthesized once into its own netlist (``build/synth/gw_shell.json``)
and put back unchanged into each image, so both images hold the same shell
cells under the same names. That alone does not make nextpnr pack the shell
the same way in both images. A shell pin that the core ties to a constant
(the ``variant`` input) is folded into the shell's lookup tables, and a shell
flop with a constant D can share the packer's constant driver in one image
and not in the other. Before packing, ``scripts/shell_lock.py ties`` therefore
gives each tied-off shell pin, each shell flop with a constant D and each
shell flop that shares its D lookup table a lookup table of its own. The same
ties go into both images and into the CI pack, and they cost about 235
lookup tables.

The full-size run places and routes the GRE image first, on four seeds. The
shell placement of GRE seed 1, the committed seed, is then locked for every
seed of the UDP image by ``scripts/shell_lock.py lock``. It binds every shell
cluster whole, at the GRE positions of its root and of every member. Binding
single cells is not enough, because every carry chain of the shell starts
with a cell that the packer makes and names itself, and the analytic placer
moves a cluster by its root and unbinds locked members with it. The UDP image
is placed around the locked shell with the static placer, as the GRE image.
Before the frame-buffer RAM windows the static placer never spread the UDP
image's block RAMs around the locked shell, and the UDP image used the
analytic placer (``--placer heap``) up to release 1.4's first run. With
the windows the static placer placed all four UDP seeds of commit 188c2d5
at 144.9 to 152.3 MHz on core_clk, against 126.5 to 138.9 MHz with the
analytic placer (``runs/2026-12-23_release_1_4_rerun.md``).

``scripts/compare_shell.py`` then compares the two routed shells cell by cell
(type, parameters and BEL). A packer-made carry cell is compared under the
name of the first named cell of its chain and its offset in the chain, and a
cell found in one image only is a difference. No placement result is
committed, because it goes stale with the first shell change.

In the release run (``runs/2026-12-21_release_full.md``) all 25,094 shell
cells compare identical. The pictures show seed 1 of each image, one colour
a unit: the MACs in blue on both sides, the SRAM unit in red at the top, the
host port in purple at the bottom, the four pipelines in greens and yellows
and the frame buffers and egress in orange.

.. image:: ../runs/figures/2026-12-21_release_gre_s1.png
   :alt: placement of the GRE image, seed 1

.. image:: ../runs/figures/2026-12-21_release_udp_s1.png
   :alt: placement of the UDP image, seed 1

The GRE image, placed first with the static placer, keeps the core between
the strips. In release 1.0 the UDP image, placed around the locked shell by
the analytic placer, pushed part of its core into the free sites of the MPLS
strip, which the regions allow because they bind shell cells only.
