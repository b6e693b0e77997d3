RGMII, host port and PHY management timing
==========================================

nextpnr times none of the paths in this note. The RGMII receive registers are
clocked by the PHY's own RXC, the transmit registers launch data and clock
together, and the SPI and MDIO pins are sampled by reg_clk through
synchronizers. Each interface is therefore closed by a budget against the
figures of the parts at both ends. The SRAM bus has its own budget in
``doc/sram_timing.rst``.

Every figure marked *assumed* must be replaced by the figure of the chosen
PHY, control processor and board, and checked against the ECP5 data sheet,
before sign-off. Figures that come from the RGMII or IEEE 802.3 texts are
limits that every compliant part meets, and they are not marked.

RGMII receive
-------------

The PHYs run in RGMII-ID mode. The PHY delays RXC inside itself, so RXC
arrives at our pin with its edges near the middle of each 4 ns data
half-cycle. RXC enters on a PCLK pin and drives the IDDRX1F of its port's
RXD and RX_CTL over an edge clock or primary clock route. Each data pin
passes a DELAYG in ``SCLK_CENTERED`` mode before its IDDRX1F, which adds the
factory delay that matches the clock's insertion delay for a centred input.
Both the delay and the input register are in the I/O cell, so no fabric
route enters the window (``scripts/check_iologic.py`` checks the placement of
every RGMII input register in CI).

=====================================================  ======  =====================================================
Figure                                                 ns      Source
=====================================================  ======  =====================================================
RXC period                                             8.0     125 MHz, both edges carry data
Data setup to RXC at the receiver, TsetupR             1.0     RGMII Version 2.0, section 3.3, timing with internal
                                                               delay, minimum
Data hold after RXC at the receiver, TholdR            1.0     same table, minimum
RXC to RXD skew added by the board within one port     0.1     assumed, traces matched to 15 mm
IDDRX1F setup, centred input on a PCLK pin             0.52    assumed; ECP5 and ECP5-5G Family Data Sheet, External
                                                               Switching Characteristics, generic DDRX1 inputs with
                                                               clock and data centred at the pin
IDDRX1F hold, same                                     0.52    assumed; same table
=====================================================  ======  =====================================================

TsetupR and TholdR are specified at the receiver's pins, so they already
contain the PHY's own skew and jitter and leave only our board mismatch and
the input register:

* setup margin = TsetupR - board skew - tSU = 1.0 - 0.1 - 0.52 = 0.38 ns
* hold margin = TholdR - board skew - tH = 1.0 - 0.1 - 0.52 = 0.38 ns

Both edges see the same margins, because the PHY specifies both halves of
the cycle alike. The data sheet's generic DDRX1 input is rated to 250 Mb/s
per pin, which is exactly the RGMII rate at 1 Gb/s, so there is no reserve
in rate either. A PHY that can add a programmable RXC delay (most RGMII-ID
parts can) gives a way to re-centre the window on the board. The DELAYG is
left at its factory setting because ``USER_DEFINED`` steps are not
characterized in the data sheet.

RGMII transmit
--------------

TXC leaves through an ODDRX1F that sends 1 on the rising and 0 on the
falling edge of core_clk, and TXD and TX_CTL leave through ODDRX1F cells on
the same core_clk route in the same bank. Clock and data edges therefore
leave the pins together, and the PHY, in RGMII-ID mode, delays TXC inside
itself to sample in the middle of each half-cycle. What the PHY needs at its
pins is that data and clock are aligned within TskewT.

=====================================================  ======  =====================================================
Figure                                                 ns      Source
=====================================================  ======  =====================================================
Clock to data skew allowed at the PHY, TskewT          +-0.5   RGMII Version 2.0, section 3.3, data to clock output
                                                               skew at the transmitter
ODDRX1F data valid before and after the forwarded      +-0.2   assumed; ECP5 and ECP5-5G Family Data Sheet, External
clock edge, aligned output                                     Switching Characteristics, generic DDRX1 outputs with
                                                               clock and data aligned at the pin
TXC to TXD skew added by the board within one port     0.1     assumed, traces matched to 15 mm
=====================================================  ======  =====================================================

* skew at the PHY = 0.2 + 0.1 = 0.3 ns, margin 0.2 ns on each side

The eight ports send from one core_clk, so every TXC runs at exactly
125 MHz. The PHY's own transmit FIFO absorbs the difference to its local
clock. The TX MAC repeats the frame's byte stream on both ODDR inputs without
gaps inside a frame, so a late TX FIFO can never stretch a frame on the
wire (the FIFO is prefetched during the preamble).

SPI host port
-------------

The control processor is the SPI master in mode 0 at up to 9 MHz. SCK, CS_N
and MOSI pass a two-flop synchronizer in reg_clk (20 ns), and the slave acts
in the reg_clk cycle after it sees SCK high for the first time: it takes
MOSI from the same synchronizer stage and shifts the next MISO bit out at the
following reg_clk edge. MISO is driven from a fabric register and is
released while CS_N is high.

=====================================================  ======  =====================================================
Figure                                                 ns      Source
=====================================================  ======  =====================================================
SCK period, minimum                                    111.1   specification, 9 MHz
SCK high and low, minimum                              50      assumed, master duty cycle 45 to 55%
MOSI valid from one falling SCK edge to the next       50      assumed, the master changes MOSI on the falling edge
                                                               and holds it until the next one
MISO setup needed by the master                        10      assumed
MISO hold needed by the master                         0       assumed
reg_clk period                                         20      clock table
Extra reg_clk cycle when the first flop is metastable  20      design rule, counted once
SCK input delay to the first synchronizer flop         5       assumed, slow corner; the pad, the input buffer and
                                                               the route, to be read from the routed design
Fabric register to MISO pad, slow corner               8       assumed; the route to the bottom bank and the output
                                                               buffer, to be read from the routed design
Board flight, each way                                 1       assumed
=====================================================  ======  =====================================================

MOSI is sampled by its first synchronizer flop on the reg_clk edge at which
the SCK flop first sees SCK high, between 0 and 20 ns after the rising SCK
edge reaches that flop, 40 ns if the SCK flop goes metastable. MOSI passes
an identical pad and input buffer, but its route may be shorter than that of
SCK, so the budget takes the MOSI input delay as anything from 0 to 5 ns
and counts the whole SCK input delay against hold. The master holds MOSI
until its falling edge at least 50 ns after the rising one, so the hold
margin is 50 - 40 - 2 x 1 - 5 = 3 ns at the slowest first-flop resolution
and 23 ns without it. The setup side is the whole low half of SCK.

The rising SCK edge reaches the first synchronizer flop 1 + 5 ns after it
leaves the master. The next MISO bit leaves the fabric register at most
60 ns after that (one cycle to sample, one to synchronize, one to shift),
80 ns with a metastable first flop. It reaches the master's pin 8 + 1 ns
later, and the master samples it on the next rising edge, 111.1 ns after
the last one:

* MISO setup margin = 111.1 - 1 - 5 - 80 - 8 - 1 - 10 = 6.1 ns (26.1 ns
  without metastability)
* MISO hold margin = 40 - 0 = 40 ns at least, since MISO changes no earlier
  than two reg_clk cycles after the edge that samples SCK, and every delay
  on the way only adds to that

At 10 MHz the same sums give -5 ns for MISO setup and -2 ns for MOSI hold,
so the port is rated at 9 MHz, the highest whole megahertz at which every
margin is positive. A slower SCK, or a master that samples MISO late in the
cycle, adds the difference to the MISO setup margin one to one. A register
read crosses to its unit during the dummy byte (8 SCK periods, 889 ns),
which is far more than the register bus needs (see ``doc/interface.rst``).

MDIO
----

Each side has its own Clause 22 MDIO master in reg_clk. MDC is reg_clk
divided by 20 (2.5 MHz, 400 ns period, 200 ns high and low), which is the
fastest MDC that IEEE 802.3 allows. The master changes MDIO at the falling
MDC edge and the PHY samples it at the rising edge, and for reads the PHY
drives MDIO after the rising edge.

=====================================================  ======  =====================================================
Figure                                                 ns      Source
=====================================================  ======  =====================================================
MDC period and high, low time, minimum                 400,    IEEE 802.3, clause 22, MDC signal description
                                                       160
MDIO setup and hold at the PHY, minimum                10, 10  IEEE 802.3, clause 22.3.4
MDIO valid from the PHY after the rising MDC edge      0-300   IEEE 802.3, clause 22.3.4
MDC and MDIO register to pad, either order             0-8     assumed, both from fabric registers in reg_clk
MDIO input delay to the first synchronizer flop        5       assumed, as the SCK input delay of the SPI port
Board flight, each way                                 1       assumed
=====================================================  ======  =====================================================

Writes: MDIO changes with the falling MDC edge and stays for a whole MDC
period, so the PHY sees 200 - 8 = 192 ns of setup and 200 - 8 = 192 ns of
hold around the rising edge.

Reads: the master takes the bit in the reg_clk cycle in which it raises MDC,
through a two-flop synchronizer, so it sees the pin as it was 40 to 60 ns
before that rising edge. The PHY drove that bit after the previous rising
edge, at most 300 ns into the 400 ns period. With MDC one flight out and
the bit one flight back and through its input path, the sample comes at
least 400 - 60 - 300 - 8 - 2 x 1 - 5 = 25 ns after the data is valid at the
first flop. During the turnaround
the master releases MDIO a whole MDC period before the PHY drives it.

Static pins
-----------

=================  =========  ========================================================================
Pin                Direction  Timing
=================  =========  ========================================================================
reset_n            in         asserts every domain asynchronously, released on each domain's own clock
                              through ``gw_reset_sync``. Any low level that reaches the input resets,
                              so the board must keep it free of glitches. There is no minimum width
                              beyond the time for the release to pass two flops of each clock.
mpls_phy_rst_n,    out        level from ``PHY_RESET`` in reg_clk. The PHYs' reset time is the control
core_phy_rst_n                processor's to keep (set, wait the PHY's minimum, clear).
host_irq_n         out        level from a reg_clk register, asynchronous to the control processor,
                              which samples it as a level
=================  =========  ========================================================================

None of these pins has a timing relation to any clock outside the FPGA, so
they carry no constraint. Their only internal requirement is the one in
``doc/interface.rst`` for asynchronous inputs (two synchronizer flops, or a
reset synchronizer for ``reset_n``).
