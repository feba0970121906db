Pinout
======

The prototype sits in an LFE5U-85F in the CABGA554 package, which bonds 259
user I/O. We use 203 of them. The PHYs and the USB bridge line the top edge,
the LVDS link leaves from the upper halves of the left and right sides next to
the back-end connectors, and the eight HyperRAMs sit on the lower halves of the
sides. The pin table ``fpga/pins.csv`` is the source. ``scripts/gen_lpf.py``
writes ``fpga/wb_top.lpf`` from it and from the clock table, and
``scripts/check_pins.py`` checks all three in CI (``make pins``).

Banks
-----

Every bank has a single VCCIO, and every standard placed in a bank must run
at that VCCIO.

====  ============  =====  ====  ====  ==============================================
Bank  Side          VCCIO  Pins  Used  Use
====  ============  =====  ====  ====  ==============================================
0     top left      3.3 V    32    31  reference clock, RGMII 0 and 1, MDC, MDIO, PHY resets
1     top right     3.3 V    40    39  RGMII 2 and 3, USB FIFO bridge
7     upper left    2.5 V    32    18  link lanes 0 to 4 and clock, return lane and clock, sideband in
2     upper right   2.5 V    32    18  link lanes 5 to 9 and clock, sideband out, LEDs
6     lower left    1.8 V    48    48  HyperRAM channels 0 to 3
3     lower right   1.8 V    48    48  HyperRAM channels 4 to 7
4     bottom right  1.8 V    14     1  HyperRAM reset
8     bottom left   n/a      13     0  configuration
====  ============  =====  ====  ====  ==============================================

The bottom edge bonds only bank 4 and the configuration bank 8, 27 balls in
all, so the HyperRAMs take the lower side banks instead. Bank 4 offers only
LVCMOS and LVTTL, which is why no HyperRAM clock pair can go there.

I/O standards and buffer settings
---------------------------------

======================  ==========  =========  ================================
Pins                    Standard    Slew       Other settings
======================  ==========  =========  ================================
RGMII TX, USB D[7:0],   LVCMOS33    fast       8 mA
RD#, WR#, OE#
MDC, MDIO, PHY resets,  LVCMOS33    slow       4 mA, pull-up on MDIO
SIWU#
RXF#, TXE#              LVCMOS33    n/a        pull-up, so a missing bridge reads as not ready
other 3.3 V inputs      LVCMOS33    n/a        no pull
link lanes and clocks   LVDS        n/a        true differential output
return lane and clock   LVDS        n/a        100 ohm on-die termination
sideband, LEDs          LVCMOS25    slow       pull-down on sideband inputs
HyperRAM CK/CK#         SSTL18D_I   fast       n/a
HyperRAM RWDS, DQ       LVCMOS18    fast       no pull
HyperRAM CS#            LVCMOS18    fast       pull left at the device default
HyperRAM reset          LVCMOS18    slow       n/a
======================  ==========  =========  ================================

Drive strength is set only on the 3.3 V pins. Trellis ignores DRIVE on any
other VCCIO (nextpnr warns and the default is used), so the 2.5 V and 1.8 V
rows leave it empty, and the check rejects it there.

A differential port names its true pin only (``hr_ck_p``, ``link_left_data_p``
and so on). nextpnr places the complement on the B or D pin of the same PIO
pair, and the table lists that ball in its ``complement`` column so the check
can see it is not used twice.

Top edge
--------

Each PHY's receive clock is on one of the four primary clock pins in the
middle of the top edge, in left-to-right order (port 0 on PCLKT0_1, port 1 on
PCLKT0_0, port 2 on PCLKT1_1, port 3 on PCLKT1_0). Their complement pins
carry ordinary single-ended signals. The transmit groups sit further out
because TXC is forwarded from an ODDRX1F and needs no clock pin. Each RXD and
RX_CTL pin passes a DELAYG of 15 taps in its I/O cell ahead of the IDDRX1F,
which centres the capture in the window that an edge-aligned PHY leaves after
the receive clock's path through the primary network.

======  ======  ======  ======  ======
Signal  Port 0  Port 1  Port 2  Port 3
======  ======  ======  ======  ======
RXC     E11     A12     E13     D13
RX_CTL  C9      A10     E14     D14
RXD0    E10     A11     C14     A15
RXD1    D10     C11     B13     D16
RXD2    C10     B11     B14     E16
RXD3    B10     D11     A14     B16
TXC     D6      A9      A19     E21
TX_CTL  C6      B8      A21     C22
TXD0    B6      C8      A22     D22
TXD1    A5      E8      B21     A23
TXD2    A6      D8      C21     B23
TXD3    A8      D9      D21     A25
======  ======  ======  ======  ======

================  ==================  ====  ====  ========
Signal            Port                Ball  Bank  Standard
================  ==================  ====  ====  ========
25 MHz reference  ``ref_clk``         A2    0     LVCMOS33
MDC               ``mdc``             A3    0     LVCMOS33
MDIO              ``mdio``            B4    0     LVCMOS33
PHY 0 reset       ``phy_reset_n[0]``  A4    0     LVCMOS33
PHY 1 reset       ``phy_reset_n[1]``  D5    0     LVCMOS33
PHY 2 reset       ``phy_reset_n[2]``  C5    0     LVCMOS33
PHY 3 reset       ``phy_reset_n[3]``  E6    0     LVCMOS33
USB CLKOUT        ``usb_clkout``      A24   1     LVCMOS33
RXF#              ``usb_rxf_n``       C16   1     LVCMOS33
TXE#              ``usb_txe_n``       A16   1     LVCMOS33
RD#               ``usb_rd_n``        A17   1     LVCMOS33
WR#               ``usb_wr_n``        B17   1     LVCMOS33
OE#               ``usb_oe_n``        C17   1     LVCMOS33
SIWU#             ``usb_siwu_n``      D17   1     LVCMOS33
USB D0            ``usb_data[0]``     E17   1     LVCMOS33
USB D1            ``usb_data[1]``     C18   1     LVCMOS33
USB D2            ``usb_data[2]``     D18   1     LVCMOS33
USB D3            ``usb_data[3]``     E19   1     LVCMOS33
USB D4            ``usb_data[4]``     D19   1     LVCMOS33
USB D5            ``usb_data[5]``     C19   1     LVCMOS33
USB D6            ``usb_data[6]``     B19   1     LVCMOS33
USB D7            ``usb_data[7]``     A18   1     LVCMOS33
================  ==================  ====  ====  ========

The USB bridge's 60 MHz CLKOUT enters on A24 (URC_GPLL1T_IN), the
dedicated input of PLL_UR, which the USB PLL takes. The free lower-right PLL
has its inputs only in the 1.8 V bank 3, which a 3.3 V CLKOUT cannot use, so
the right link PLL moved there. The USB PLL copies CLKOUT at two phases, and
D[7:0], RXF# and TXE# are registered in their I/O cells on the later one
(``usb_capture_clk``). The bridge's outputs leave from flops in the fabric on
``usb_clk``. TXD3 of port 3 sits next to CLKOUT on A25 (URC_GPLL1C_IN). The
reference clock is on A2 (ULC_GPLL1T_IN), the dedicated input of the
upper-left PLL. Two balls stay free, A13 in bank 0 and C13 in bank 1.

Link
----

True LVDS outputs exist only on the A pin of a PIO pair in the side banks, so
every transmit lane and both forwarded clocks use the A/B pairs of the upper
eight PIO groups of banks 7 and 2, and the serializers (ODDR71B, which
nextpnr also restricts to A or C pins) sit on the A pins. The return lane and
its clock are inputs, which the side banks accept on C/D pairs too, so they
take C/D pairs and leave the remaining A/B pairs free. The return clock uses
PCLKT7_0 (N6).

========================  =======  ====  ========  =========
Port                      Ball     Bank  Standard  Direction
========================  =======  ====  ========  =========
``link_left_data_p[0]``   C2/C1    7     LVDS      out
``link_left_data_p[1]``   D4/D3    7     LVDS      out
``link_left_data_p[2]``   D2/E1    7     LVDS      out
``link_left_data_p[3]``   F5/F4    7     LVDS      out
``link_left_data_p[4]``   J6/K6    7     LVDS      out
``link_left_clk_p``       F2/F1    7     LVDS      out
``link_return_data_p``    M6/M4    7     LVDS      in
``link_return_clk_p``     N6/N5    7     LVDS      in
``link_sideband_in[0]``   H4       7     LVCMOS25  in
``link_sideband_in[1]``   L5       7     LVCMOS25  in
``link_right_data_p[0]``  C25/C26  2     LVDS      out
``link_right_data_p[1]``  D23/D24  2     LVDS      out
``link_right_data_p[2]``  D25/E26  2     LVDS      out
``link_right_data_p[3]``  F22/F23  2     LVDS      out
``link_right_data_p[4]``  J21/K21  2     LVDS      out
``link_right_clk_p``      F25/F26  2     LVDS      out
``link_sideband_out[0]``  H23      2     LVCMOS25  out
``link_sideband_out[1]``  L22      2     LVCMOS25  out
``led[0]``                C23      2     LVCMOS25  out
``led[1]``                C24      2     LVCMOS25  out
``led[2]``                B26      2     LVCMOS25  out
``led[3]``                B24      2     LVCMOS25  out
========================  =======  ====  ========  =========

HyperRAM
--------

Each channel takes three consecutive PIO groups of its bank, twelve balls, with
CK/CK# on the first A/B pair. Channels 0 to 3 run down bank 6 from the top and
channels 4 to 7 down bank 3. The HyperRAM reset is on AA22 in bank 4.

======  =====  =====  =====  =====  =======  =======  =======  =======
Signal  Ch 0   Ch 1   Ch 2   Ch 3   Ch 4     Ch 5     Ch 6     Ch 7
======  =====  =====  =====  =====  =======  =======  =======  =======
CK/CK#  H3/J3  N1/N2  V4/U5  P2/P1  H24/J24  N26/N25  V23/U22  P25/P26
CS#     H2     N3     U6     T2     H25      N24      U21      T25
RWDS    H1     M3     U4     R1     H26      M24      U23      R26
DQ0     K2     P4     W4     V1     K25      P23      W23      V26
DQ1     J1     P5     V6     U2     J26      P22      V21      U25
DQ2     K3     P6     W5     U1     K24      P21      W22      U26
DQ3     L3     N4     W6     T1     L24      N23      W21      T26
DQ4     L2     R4     T3     V3     L25      R23      T24      V24
DQ5     M1     T5     U3     W1     M26      T22      U24      W26
DQ6     K1     R6     R3     W2     K26      R21      R24      W25
DQ7     L1     T4     P3     W3     L26      T23      P24      W24
======  =====  =====  =====  =====  =======  =======  =======  =======

The read path uses a DELAYF in each pin's I/O cell and fabric flops on two
clock phases behind it rather than a DQS group. A DQS group would need one
group per channel, and each lower side bank has only three, so RWDS is
sampled as data and the controllers train the delay and the phase
themselves. Each DQ and RWDS pin combines the ODDRX1F, the tristate register
and the DELAYF in one IOLOGIC, and the DELAYF output leaves the cell for the
fabric (Interface timing budgets, HyperRAM read).

How the plan was checked
------------------------

Every fact about the package comes from the Trellis database for the
LFE5U-85F (``iodb.json`` for balls, banks and pin functions, ``tilegrid.json``
and the tile bit databases for the I/O standards that each PIO accepts). The
check reads them on every run and rejects:

* a top-level port bit of ``fpga/wb_top.sv`` without a pin, or a pin for a
  port or bit that does not exist, or a direction that differs,
* a ball that is not bonded in CABGA554, or a bank that differs from the
  database,
* a standard that the PIO does not offer in that direction (for example
  ``OUTPUT_SSTL18D_I`` in bank 4, or ``OUTPUT_LVDS`` on a C pin),
* a standard whose VCCIO differs from its bank, or a bank with two VCCIOs,
* a differential pin that is not the A or C pin of a pair, a wrong
  complement, or a true LVDS output outside an A/B pair of a side bank,
* a ball used twice, counting complements,
* DRIVE off the 3.3 V outputs, or DIFFRESISTOR off the LVDS inputs,
* a clock input off the pin function that the clock table names for it, or a
  function that is not a clock input,
* an LPF whose LOCATE, IOBUF or FREQUENCY lines differ from the tables, or
  that differs from what ``scripts/gen_lpf.py`` writes.

Every error is printed with its kind, and the run exits non-zero. The
expected-failure tests in ``tests/manifest/fpga.txt`` feed it a duplicated
ball, a receive clock swapped with a data pin, an SSTL pair in bank 4, a 3.3 V
pin in a 1.8 V bank, an LVDS output on a C/D pair, a missing DQ bit, an
unbonded ball, a halved core clock and a swapped LOCATE pair, and pass only
when the check rejects each with the intended kind of error.

The plan's statements about the package all held: the bank sizes, the 27
bottom balls, LVCMOS and LVTTL only in bank 4, true LVDS outputs only on side
A/B pairs, A2 as ULC_GPLL1T_IN in bank 0, and the four PCLK pins and the
GR_PCLK pins on the top edge. One detail the plan leaves open matters for the
clocking: A2 is a PLL input but not a primary clock pin. It reaches PLL_UL
over the dedicated path (the routed design shows REFCLK0 and PLLREFCS into
CLKI), but the copy for the other PLLs leaves through fabric routing to a
DCCA before it enters the primary network.

The pin plan was also carried through nextpnr with the real top level, a
stand-in core that loops inputs to outputs, and this LPF. It placed, routed
and packed, with every I/O cell, PLL, edge clock and clock route legal.
Since then CLKOUT moved from C13 to A24 and TXD3 of port 3 from A24 to A25
(commit ``79146fb``). The whole-design runs up to
``runs/2026-12-21-twelfth-pnr`` (netlist of ``1d62548``) used the earlier
plan, and the present one has been routed only in a throwaway design of the
USB and right link PLLs (clock and reset plan, What was built).

Floorplan
---------

Each HyperRAM channel's hr_clk logic is placed in a region beside its own
pins, channels 0 to 3 on the left of the lower half and channels 4 to 7 on
the right. The regions, what they hold and what is left to the placer are
given in the floorplan document.
