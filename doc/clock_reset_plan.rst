Clock and reset plan
====================

The gateway has twelve clocks: the eight receive clocks that the PHYs send,
and four outputs of one PLL. This note gathers where each comes from, how
every crossing between them is made safe, and how every reset is raised,
released and what it clears. The behaviour that a test can see (what a reset
does to frames, lookups and counters) is in the reset section of
``doc/spec.rst``, and the crossing classes and their bounds are in the
clock-crossing section of ``doc/interface.rst``. Both are only referred to
here.

Clocks
------

=============  ==========  ====================  ============================  ===============================
Clock          Rate        Source                Route                         Loads
=============  ==========  ====================  ============================  ===============================
rx_clk[0..7]   125 MHz     PHY RXC, PCLK pin     primary clock, one per port   IDDRX1F, receive MAC, FIFO write
core_clk       125 MHz     PLL CLKOP             primary clock                 pipelines, frame buffers, TX MACs,
                                                                               ODDRX1F of every RGMII output
sram_clk       150 MHz     PLL CLKOS             primary clock                 arbiter, controller, SRAM I/O
                                                                               registers
sram_fwd       150 MHz     PLL CLKOS3            primary clock                 the ODDRX1F of the ``sram_clk`` pin
reg_clk        50 MHz      PLL CLKOS2            primary clock                 SPI slave, register file, MDIO,
                                                                               table staging
clk25          25 MHz      board oscillator      GPLL input pin, PLL only      PLL reference
=============  ==========  ====================  ============================  ===============================

The PLL (``rtl/prim/gw_pll.v``) runs its VCO at 750 MHz from the 25 MHz
reference with CLKOP as its feedback:

==========  =======  =========  ========  ========  ===========================================
Output      Divider  Frequency  CPHASE    FPHASE    Phase behind CLKOP
==========  =======  =========  ========  ========  ===========================================
CLKOP       6        125 MHz    5         0         reference
CLKOS       5        150 MHz    4         0         none intended, CLKOS is a separate domain
CLKOS2      15       50 MHz     14        0         none intended
CLKOS3      5        150 MHz    6         6         2.75 VCO periods (3.67 ns) behind CLKOS
==========  =======  =========  ========  ========  ===========================================

Only the CLKOS3 phase matters, because the forwarded SRAM clock must sit
3.67 ns behind the internal sram_clk (``doc/sram_timing.rst``). Every other
pair of outputs is treated as unrelated. ``scripts/check_clocks.py``
recomputes the four frequencies from the dividers of the synthesized netlist
and compares them, and the constraint file's ``FREQUENCY`` lines, with the
clock table of ``doc/interface.rst`` in CI.

nextpnr times each clock on its own and does not time paths between clocks
on different nets. The constraint file therefore gives only the oscillator
and the eight RXC pins, and the PLL outputs take their constraints from the
PLL's dividers.

Crossings
---------

=====================================  ============================  ==========  ===================================
Crossing                               Made by                       Bound       Routed delay checked
=====================================  ============================  ==========  ===================================
receive FIFO, rx_clk[p] to core_clk    ``gw_async_fifo``, gray        8.0 ns      worst gray, held and reset endpoint
                                       pointers through two flops    (gray),     of each run
                                                                     16.0 ns
                                                                     (held)
receive clock activity                 RXC divided by 8, toggle      8.0 ns      sync endpoint
                                       through two core_clk flops
lookup FIFOs, core_clk and sram_clk    ``gw_async_fifo``, both       8.0 and     gray, held, reset
                                       directions                    6.67 ns
host FIFOs, reg_clk and sram_clk       ``gw_async_fifo``, both       20.0 and    gray, held, reset
                                       directions                    6.67 ns
register bus, reg_clk and core_clk     request and answer toggles,   8.0 and     sync, held
                                       data held while they cross    20.0 ns
soft-reset requests                    toggles in reg_clk, two       8.0 and     sync
                                       flops in core_clk and         6.67 ns
                                       sram_clk
punt interrupt, core_clk to reg_clk    ``gw_sync``, two reg_clk      20.0 ns     sync endpoint, by name
                                       flops, masked while the
                                       register bus is down
SPI and MDIO inputs                    ``gw_sync``, two reg_clk      none        not timed, asynchronous pins
                                       flops
reset_n and PLL lock                   ``gw_reset_sync`` per domain  none        not timed, asynchronous
=====================================  ============================  ==========  ===================================

The bound of each class is one source period for a gray pointer, one
destination period for any other first synchronizer flop, and two
destination periods for data that is held while its control crosses.
``scripts/check_crossings.py`` reads every routed net whose driver and load
are in different clocks from the nextpnr report, classes it by the flop it
reaches and fails on a crossing that fits no class, so a new crossing cannot
pass unnoticed. Each run record in ``runs/`` gives the worst figure of each
class.

Resets
------

Every domain has a full reset and the soft resets of the ``SOFT_RESET``
register. All are made in ``rtl/shell/gw_reset_ctrl.v``.

==========================  ===========================  ==================  ==================================
Reset                       Raised by                    Domains             Released
==========================  ===========================  ==================  ==================================
full                        ``reset_n`` low or PLL lock  all                 on each domain's own clock,
                            lost                                             third edge after both are good
core soft                   ``SOFT_RESET`` bit 0         core_clk            after every TX MAC is idle, held
                                                                             16 cycles
SRAM soft                   ``SOFT_RESET`` bit 1         sram_clk            between bursts, held 4 cycles
register soft               ``SOFT_RESET`` bit 2         reg_clk             held 7 cycles
port soft p                 ``SOFT_RESET`` bit 8+p       rx_clk[p] and the   8 core_clk cycles, then the MAC
                                                         receive side of     waits for the next start of frame
                                                         port p
receive clock loss p        no RXC toggle for 64         as port soft p      after 16,384 cycles of steady
                            core_clk cycles                                  toggles (131 us)
==========================  ===========================  ==================  ==================================

A full reset is asserted at once in every domain through one
``gw_reset_sync`` per clock and released on that clock's third edge. Soft
resets leave the register domain as toggles whose flops only a full reset
clears, so a register soft reset in flight can neither make nor lose one.
The core soft reset quiesces the egress first, because the rings it clears
are what the TX MACs send from. Each crossing FIFO takes the resets of both
its sides and stays not-ready on both until both are released, which fixes
the release order between domains without a sequencer: the later side
decides.

The resets reach control state only: state machines, valid bits, pointers,
counters of the receive-clock monitor and the crossing handshakes. Data
registers and the block RAMs have no reset, and the SRAM I/O registers are
never reset asynchronously. The
reset controller sits with the host port at the bottom edge, so every
distant load group gets a registered copy of its core or full reset
(``gw_reset_copy``, kept primitives so that synthesis does not merge them
back into one flop). A copy delays assertion and release alike by one
cycle, so the durations above stay as they are.

What each reset clears, and what it does to frames in flight, lookups, table
commands and counters, is the table in the reset section of
``doc/spec.rst``.
