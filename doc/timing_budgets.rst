Interface timing budgets
========================

Every external interface of the prototype is clocked from one end and
captured at the other, and none of them is timed by the tools. The LPF
carries only FREQUENCY constraints, and nextpnr-ecp5 does not time a path
through a pad. The input and output buffers, the primary clock network and
the I/O registers (IDDRX1F, ODDRX1F, ODDR71B) all lie outside its analysis.
We saw this on a small throwaway design placed and routed with nextpnr
0.11.1 for the LFE5U-85F-7, with an IDDRX1F on a PCLK pin and a fabric flop
behind a GR_PCLK pin. The report gave only the fabric route from the pad
cell to the flop and no path at all into the IDDRX1F. The budgets below are
therefore the only timing check of the pins, and each section says how the
interface would be checked on a board.

Each budget is taken at the register that captures the data and referred
to the pins. A table lists every term that adds to or takes from the setup
and hold margins, in nanoseconds, so a margin is the sum of its column and
a positive margin closes. Figures without a document behind them are
marked assumed.

Sources
-------

===============  ===========================================================  =========================================
Short name       Document                                                     Figures taken
===============  ===========================================================  =========================================
ECP5 data sheet  ECP5 and ECP5-5G Family Data Sheet, External Switching       set-up and hold of 0.52 ns for a centred
                 Characteristics                                              generic DDR X1 receive, data invalid
                                                                              0.30 ns either side of the clock for an
                                                                              aligned generic DDR X1 transmit, and an
                                                                              edge clock of at most 310 MHz for 7:1
                                                                              gearing at speed grade 7
Trellis          Project Trellis timing database, ECP5 speed grade 7, cell    I/O buffer delays, IDDRX1F set-up and
                 timing                                                       hold, slice flop timing
RGMII 2.0        Reduced Gigabit Media Independent Interface specification,   TskewT, TsetupT, TholdT, Duty_G and
                 version 2.0, timing table                                    Duty_T
IEEE 802.3       IEEE 802.3, clause 22.2.2.11 and 22.3.4, MDIO timing         MDC high and low times, MDIO set-up and
                                                                              hold at the PHY, MDIO delay from the PHY
HyperRAM DS      ISSI IS66/67WVH8M8ALL/BLL HyperRAM data sheet, Table 10.3    tIS, tIH, tCKD, tDV, tDSS, tDSH, tCSS
FT232H DS        FT232H Single Channel Hi-Speed USB to Multipurpose           t2 to t15
                 UART/FIFO IC Datasheet, version 2.1, Table 4.1
Lattice model    Lattice Diamond simulation library, DELAYF for ECP5U/M       25 ps a delay tap, MOVE acting on its
                                                                              falling edge
===============  ===========================================================  =========================================

The PHY, the HyperRAM part and the USB bridge device are not chosen yet.
The RGMII figures are those that any compliant PHY meets, the 64 Mb ISSI
part stands in for the 128 Mb, 1.8 V device that the specification asks
for, and the FT232H stands in for the bridge. Trellis gives a minimum and a
maximum delay for each cell at the grade, and we use whichever end is worse
for the margin in question.

Several budgets share these assumed figures.

=====================================================  ==============  ============================================
Assumed figure                                         Value           Reason
=====================================================  ==============  ============================================
Board skew, a pin against its clock in one group       ±0.10 ns        no layout yet, about 15 mm of trace
Primary network, PCLK pin buffer to I/O register       1.5 to 3.0 ns   neither the data sheet figures we have nor
                                                                       Trellis give this path
Primary network, GR_PCLK pin buffer to fabric flop     2.0 to 4.0 ns   adds the fabric route to the DCCA
Two primary clocks from one PLL at one bank            ±0.30 ns        ``hr_clk`` against ``hr_clk90``,
                                                                       ``usb_capture_clk`` against ``usb_clk``
Phase error, jitter and duty cycle of a PLL edge       ±0.20 ns        no data sheet figure taken
USB PLL, pin to flop clock with feedback through the   -0.30 to        0 to 0.5 ns of dedicated input route, and
primary network                                        +0.80 ns        ±0.30 ns between the feedback's network
                                                                       path and that of the loads
DELAYF and DELAYG step                                 25 ps, 128      as in the Lattice model, with
                                                       taps            no spread given
=====================================================  ==============  ============================================

Summary
-------

The first two columns are the margins of the budgets at commit ``6140cd9``,
with the RGMII receive data delayed by 87 taps behind a PHY with its delay
on, the USB inputs taken on the falling edge of a pin clock and CLKOUT on
C13. The next two are those of the design now in ``fpga/wb_top.sv``.

=====================  ======  ======  ======  ======  ==========================================================
Interface              Before          Now             Closes, and what it rests on
---------------------  --------------  --------------  ----------------------------------------------------------
\                      Setup   Hold    Setup   Hold
=====================  ======  ======  ======  ======  ==========================================================
RGMII receive, 1000    -0.03   -0.04   +0.075  +0.055  yes, with the PHY's receive clock delay off and 15 taps
RGMII receive, 100/10  n/a     n/a     +0.075  +12.4   yes, as above
RGMII transmit         +0.10   +0.10   +0.10   +0.10   yes, with the PHY's transmit delay on
HyperRAM write         +0.71   +0.05   +0.71   +0.05   only just, on the assumed skew between two clock nets
HyperRAM read          +0.44   +0.44   +0.19   +0.19   yes for every round-trip phase (+0.14 where the eye is cut), on the routed aperture
LVDS link transmit     +0.24   +0.24   +0.24   +0.24   on paper, with every term but the bit time assumed
Return lane            +0.75   +2.01   +0.75   +2.01   yes, if the back-end launches data edge-aligned
USB read, into FPGA    -0.08   +3.01   +0.34   +4.76   yes, on the assumed USB PLL figures
USB capture to bridge  n/a     n/a     +0.23           yes, on a routed figure that the release run must repeat
USB write, to bridge   -2.28   +6.74   +0.30   +4.66   yes, on the assumed USB PLL figures
MDIO, to the PHYs      n/a     n/a     +224    +224    yes
MDIO, from the PHYs    n/a     n/a     +168    +4.2    yes
=====================  ======  ======  ======  ======  ==========================================================

Every budget now closes on paper, and each rests on assumed figures that a
board measurement or a data sheet must replace. Four of them have a routed
figure in them that the release run must supply again (see Figures from the
release run). The HyperRAM read margin takes its drift from the derivation
in the HyperRAM channel section of the specification.

RGMII receive
-------------

Each PHY drives RXD and RX_CTL with RXC, and the shell captures them in an
IDDRX1F clocked by ``rx_clk[p]`` straight from its PCLK pin (PCLKT0_1,
PCLKT0_0, PCLKT1_1, PCLKT1_0). Q0 takes the rising-edge nibble and Q1 the
falling-edge one.

The clock reaches the IDDRX1F through its input buffer and the whole primary
network, 1.5 to 3.0 ns after its pin. That network is itself a receive clock
delay, so we ask the PHY for plain RGMII, with its own receive clock delay
off, and data edge-aligned to RXC. Most gigabit PHYs take this setting from a
strap pin at reset, and that is what we assume, because ``wb_mdio`` only
reads register 1 and cannot change a PHY's delay registers. A PHY whose
receive delay can only be switched off over MDIO would need the master
extended first. The transmit delay stays on (RGMII transmit below), so the
two straps differ.

With the delay off the PHY's data is valid from TskewT (0.5 ns) after an RXC
edge to TskewT before the next edge. At the 45% duty cycle that Duty_G
allows, the next edge comes 3.6 ns after the first, which leaves a window of
2.6 ns at the pins. With the delay on, RGMII 2.0 promises only TsetupT and
TholdT of 1.2 ns each, a window of 2.4 ns, because the PHY's own delay has a
tolerance too. Every RXD and RX_CTL pin passes a DELAYG of 15 taps
(``RX_DELAY_TAPS`` in ``fpga/wb_top.sv``, 0.375 ns at the assumed 25 ps a tap)
ahead of its IDDRX1F, which centres set-up and hold in what the window leaves.

=====================================================  ======  ======  ==================
Term, 1000 Mb/s                                        Setup   Hold    Source
=====================================================  ======  ======  ==================
PHY data valid from TskewT after RXC to TskewT before  -0.50   +3.10   RGMII 2.0, delay
the next edge at Duty_G 45%                                            off assumed
Board skew                                             -0.10   -0.10   assumed
Input buffers, data against clock (LVCMOS33)           -0.10   -0.10   Trellis
Primary network, clock later than data, 1.5 to 3.0 ns  +1.50   -3.00   assumed
DELAYG on the data, 15 taps of 25 ps                   -0.375  +0.375  Lattice model,
                                                                       step assumed
IDDRX1F set-up and hold                                -0.35   -0.22   Trellis
Margin                                                 +0.075  +0.055
=====================================================  ======  ======  ==================

The set-up column takes the clock network at its short end and the data's
input buffer at its slow end (1.06 ns against 0.96 ns for the clock's), and
the hold column takes the opposite ends. The delay enters at its nominal value
in both columns, because no spread of the tap is given, and the delay line's
own insertion delay at tap 0 is not known and is left out. With 15 taps both
sides close for any network delay from 1.43 to 3.06 ns. 14 taps give +0.10
and +0.03, 16 taps +0.05 and +0.08.

We tried four ways of closing this budget. The PHY's receive clock delay on,
with the 87 taps of the earlier shell, missed by a few tens of picoseconds on
each side, and no tap count closes it, because the 2.4 ns window less the
0.97 ns that board skew, the buffers and the IDDRX1F take leaves 1.43 ns for a
clock path that we assume spreads over 1.5 ns.

=====================  ======  ======  ======  ===================================================
PHY receive delay      DELAYG  Setup   Hold    Result
=====================  ======  ======  ======  ===================================================
on                     none    +2.15   -2.22   fails, the clock arrives after the data has changed
on                     87      -0.03   -0.04   fails by the 0.07 ns that the window lacks
off                    none    +0.45   -0.32   fails, the network alone delays the clock too much
off                    15      +0.075  +0.055  closes
=====================  ======  ======  ======  ===================================================

The DELAYG's ``SCLK_CENTERED`` mode was not used, for the reason given
below, and the data sheet's centred-receive figures (0.52 ns set-up and
hold) do not apply to an edge-aligned source anyway.

At 100 and 10 Mb/s the data is edge-aligned in the same way, so the set-up
margin stays at +0.075 ns. The hold side gains the longer half period at
the 40% duty cycle of Duty_T, 16 ns and 160 ns, which gives +12.4 ns and
+156 ns.

A named delay mode cannot be used in this flow. The mode reaches the
bitstream only as a tap count, and the Trellis fuzzers that mapped the delay
bits set only ``USER_DEFINED`` values, so nothing shows which count the vendor
tool writes for this device and edge. nextpnr 0.11.1 writes 39 for
``SCLK_CENTERED``, but only when the cell carries no DEL_VALUE. Our
black-box declaration of DELAYG for the SystemVerilog frontend gives every
instance a DEL_VALUE, 0 by default, and nextpnr takes that over the mode, so
a named mode would silently become tap 0. The shell therefore sets its own
count, and the simulation models stop on any mode but ``USER_DEFINED``.

The Trellis database holds the delay in the top-edge I/O tiles (PICT0 and
PICT1) as a seven-bit ``IOLOGICA.DELAY.DEL_VALUE`` or
``IOLOGICB.DELAY.DEL_VALUE``, next to ``WAIT_FOR_EDGE`` and ``OUTDEL``. We
took small designs with DELAYG and held DELAYF cells ahead of IDDRX1F cells
on E10, D10 and C9, clocked from E11, through Yosys and nextpnr 0.11.1 with
``--textcfg``. With the project's black boxes and the SystemVerilog frontend
the configuration carried ``DEL_VALUE 1010111`` (87) on both
``USER_DEFINED`` cells and ``0000000`` on the ``SCLK_CENTERED`` one. Read
through the Verilog frontend, which passes no DEL_VALUE, the
``SCLK_CENTERED`` cell got ``0100111`` (39). nextpnr ties the LOADN of a
DELAYG low, which holds the line at its value. The change from 87 to 15 taps
has not been through nextpnr yet, and the release run's configuration must
show ``DEL_VALUE 0001111`` on the 20 receive pins.

In simulation ``wb_pin_clock`` in ``fpga/wb_top.sv`` delays each receive clock
by 2.25 ns, the middle of the network range, so the IDDRX1F model samples
1.875 ns after the pin edge. The host model of the top-level bench sends its
data edge-aligned and changes it with each RXC edge, so the bench checks the
capture at that one point, 1.875 ns after the data changes, and not the
margins. The MAC unit bench has no network delay and keeps the host's data
centred between the edges.

On a board we would sweep the DELAYG tap count, one bitstream each, send
frames from the host at each setting and read ``frames_good`` and
``frames_bad`` for the port. The passing range shows the width of the eye and
where the IDDRX1F samples inside it.

RGMII transmit
--------------

TXD, TX_CTL and TXC all leave through ODDRX1F cells on ``tx_clk`` in the
same bank. At 1000 Mb/s the TXC pattern is ``01``, so TXC is high while
``tx_clk`` is high and its edges line up with the data changes. The PHY must
therefore have its transmit clock delay on (by strap, like the receive
delay), which is also what the host model assumes (it samples 2 ns after
each TXC edge). Jitter of ``tx_clk`` reaches TXC and the data alike and
cancels.

=====================================================  ======  ======  ==================
Term, 1000 Mb/s                                        Setup   Hold    Source
=====================================================  ======  ======  ==================
Skew accepted by a PHY with its delay on (TskewT)      +0.50   +0.50   RGMII 2.0, delay
                                                                       on assumed
ECP5 aligned output, data invalid either side of TXC   -0.30   -0.30   ECP5 data sheet
Board skew                                             -0.10   -0.10   assumed
Margin                                                 +0.10   +0.10
=====================================================  ======  ======  ==================

TXC's duty cycle follows ``tx_clk`` and must stay within the 45 to 55% of
Duty_G, which we assume of the PLL output. At 100 and 10 Mb/s TXC rises 12
and 100 ns after each data change, far from any limit.

On a board the PHY's transmit delay or pad skew would be swept while the
host counts frames received with a bad FCS.

HyperRAM write
--------------

DQ[7:0] and RWDS (the write mask) leave through ODDRX1F cells on ``hr_clk``,
the rising-edge byte while ``hr_clk`` is high and the falling-edge byte
while it is low. CK comes from an ODDRX1F on ``hr_clk90`` with D0 as the
enable and D1 at 0, so CK rises 2.5 ns after ``hr_clk`` rises and falls
2.5 ns after it falls, in the middle of each byte. The device samples DQ and
RWDS on both CK edges. CK and CK# use SSTL18D while DQ uses LVCMOS18, and
the slower differential buffer moves CK later than the data.

=====================================================  ======  ======  ==================
Term, each CK edge                                     Setup   Hold    Source
=====================================================  ======  ======  ==================
Quarter period, ``hr_clk90`` after ``hr_clk``          +2.50   +2.50   clocks and resets
Device input set-up and hold (tIS, tIH)                -1.00   -1.00   HyperRAM DS, part
                                                                       assumed
CK buffer (SSTL18) later than DQ buffers (LVCMOS18)    +0.11   -0.55   Trellis
ODDRX1F outputs against an ideal edge                  -0.30   -0.30   ECP5 data sheet
``hr_clk`` against ``hr_clk90``                        -0.30   -0.30   assumed
PLL phase, jitter and duty cycle                       -0.20   -0.20   assumed
Board skew                                             -0.10   -0.10   assumed
Margin                                                 +0.71   +0.05
=====================================================  ======  ======  ==================

The SSTL18 output buffer takes 1.90 to 2.07 ns and the LVCMOS18 one 1.52 to
1.79 ns, so CK trails the data by 0.11 to 0.55 ns. The write budget closes,
but its hold side rests on the assumed skew between the two clock nets.
Moving CLKOS3 one FPHASE step earlier (2.25 ns after ``hr_clk``) would shift
0.25 ns from set-up to hold, giving +0.46 and +0.30. That change should
follow a measurement rather than precede it.

CS# leaves through an ODDRX1F on ``hr_clk`` with D0 equal to D1. It falls a
whole cycle before the first CK edge, 12.5 ns against the 3 ns of tCSS. It
rises 2.5 ns after the last CK falling edge, and the CK terms above leave
1.35 ns of that against the 0 ns that tCSH asks for.

On a board we would compare CK with DQ at a device on an oscilloscope, and
step CLKOS3 through its FPHASE values, one bitstream each, while the
back-end checks every page.

HyperRAM read
-------------

The device drives DQ and RWDS edge-aligned, 1 to 7 ns after each CK edge
(tCKD). The shell does not use RWDS as a strobe. All nine pins of a channel
pass a DELAYF set to one shared tap and are sampled in fabric flops on both
edges of ``hr_clk`` (phase 0) and on both edges of ``hr_clk90`` (phase 1), a
quarter period later (``wb_hr_capture``). Training reads the pattern at
every tap in both phases and settles on the centre of the longest passing
run. Training therefore removes the round trip (``hr_clk90``, the CK buffer,
the board both ways and tCKD) and the offset between the two clocks, and the
budget is the eye that is left and how well the tap is centred in it.

=====================================================  ======  ==================
Term                                                   Eye     Source
=====================================================  ======  ==================
DQ data valid at the device (tDV)                      +2.70   HyperRAM DS, part
                                                               assumed
Board skew inside the channel, ±0.10 ns                -0.20   assumed
Input buffers (LVCMOS18, 1.23 to 1.35 ns)              -0.12   Trellis
Delay mismatch of nine DELAYFs at one tap              -0.10   assumed
``hr_clk`` jitter and duty cycle, ±0.20 ns             -0.40   assumed
Capture aperture of one phase: flop set-up and hold    -1.07   limit of the
and the routed skew of the nine pins                           read-capture
                                                               skew check
Eye at the flops                                       +0.81
=====================================================  ======  ==================

RWDS changes within 0.8 ns of the DQ changes (tDSS, tDSH), inside the DQ
transition, so the DQ eye is also the common eye. The capture aperture is
what the nine pins of one phase take out of the eye between them: each
flop's set-up and hold, and the spread of the routed delay from the DELAYF
to the flop less the clock's arrival there. The floorplan keeps each pin's
capture flops in the three columns beside it, and
``scripts/check_read_skew.py`` measures the aperture of every channel and
phase in the routed design and fails above 1.07 ns. That limit is the
0.57 ns of set-up and hold that an IDDRX1F takes plus 0.50 ns for routing.
With the capture cells on the fixed sites of ``fpga/floorplan.py`` the
widest aperture was 0.971 ns on the committed seed 3 of the nineteenth run,
while seeds 1, 2 and 4 of that run reached 1.076 to 1.144 ns, each with one
capture net routed the long way, and fail the check
(``runs/2026-12-23-nineteenth-pnr``). A fabric flop's set-up
and hold there are 0 and 0.268 ns, and the rest is routing, which nextpnr
does not time, so the figure must be taken again from every routed seed.
The budget keeps the limit, not the routed figure, and
``scripts/hr_read_reach.py`` finds that a margin remains in every phase up
to an aperture of 1.41 ns.

Centred on the eye, each side keeps 0.41 ns. The HyperRAM channel section of
the specification derives what moves the eye after training (Drift between
retrainings).

=====================================================  ======  ==================
Term, each side of the working tap                     Margin  Source
=====================================================  ======  ==================
Half the eye at the flops                              +0.41
Rounding of the centre to a whole tap                  -0.03   Lattice model,
                                                               step assumed
Temperature drift over a 100 ms interval and a         -0.02   derived, assumed
retraining, 16 ps                                              figures marked there
Supply noise on the round trip, ±0.17 ns               -0.17   derived, assumed
                                                               figures marked there
Margin                                                 +0.19
=====================================================  ======  ==================

The eye repeats every 5 ns of sampling phase, while 127 steps of 25 ps
cover only 3.18 ns, so one capture phase would need a reach of one bit time
plus the eye. The second phase starts 2.5 ns later, and the two ranges
together cover 5.68 ns, so every eye is seen by at least one phase, whole or
cut by the end of a range. ``scripts/hr_read_reach.py`` sweeps the eye start
over the 5 ns with the terms above, sets the tap at the centre of the
longest run of 4 or more passing taps in either phase, as training does, and
gives the margin left at that tap:

=============================================  =======  ==========  ==========  ======
Capture scheme                                 No run   Whole eye   Margin < 0  Worst
=============================================  =======  ==========  ==========  ======
``hr_clk`` and ``hr_clk90`` in fabric (built)  0%       94.6%       0%          +0.14
Same, with an IDDRX1F's 0.57 ns aperture       0%       74.6%       0%          +0.27
IDDRX1F on ``hr_clk`` alone                    13.3%    37.3%       14.1%       -0.20
=============================================  =======  ==========  ==========  ======

In the 5.4% of phases where neither range sees the whole eye, the cut run is
still centred with at least 0.14 ns a side. The read budget closes for every
round-trip phase, on the assumed figures marked above and the routed
aperture.

The capture on a single phase cannot be mended on this device in any other
way. A second phase from an inverted ``hr_clk`` is one bit time away and
changes nothing, and moving CK with an output DELAYF moves it against the
write data, whose hold allows 0.05 ns. nextpnr lets a DELAYF output feed
either the pin's input register cells or the fabric, never both. The IDDRX2F
gearing on a 200 MHz edge clock would sample at the same two phases inside
the I/O cell, but the main PLL runs its VCO at 500 MHz for the 125 MHz
``tx_clk`` and cannot make 200 MHz. RWDS as a strobe through DQSBUFM needs
each channel in one DQS group, and the 1.8 V banks 3 and 6 have six groups
for eight channels.

Phase 1's falling-edge sample reaches its ``hr_clk`` flop 2.5 ns after the
``hr_clk90`` edge that took it, a fixed-phase transfer bounded by the
crossing check (Clocks and resets, HyperRAM read capture).

On a board the check is the training result of each channel over
temperature. Only the chosen phase and tap are visible (``hr_status[c]``
bits 15:8), so the start and length of the passing run would have to be
exported, or the training reads captured with a logic analyser, before the
margin can be read off.

LVDS link transmit
------------------

Each half sends five lanes and a forwarded clock from ODDR71B cells on one
edge clock. The word for a lane is taken on ``lvds_clk_l`` or
``lvds_clk_r`` (80 MHz) and shifted out on both edges of ``eclk_l`` or
``eclk_r`` (280 MHz), 560 Mb/s a lane, and the forwarded clock carries the
pattern ``1100011``. Data and clock of one half share the edge clock, so PLL
jitter reaches both. The 280 MHz edge clock is inside the data sheet's
310 MHz for 7:1 gearing at speed grade 7. The two halves have their own PLLs
and are aligned by the back-end on the frame start, so no bit-level budget
runs between them.

=====================================================  ======  ==================
Term, one half                                         Eye     Source
=====================================================  ======  ==================
Bit time, 12.5 ns / 7                                  +1.79
ODDR71B data against forwarded clock, ±0.20 ns         -0.40   assumed
Board, connector and cable skew, ±0.15 ns              -0.30   assumed
Back-end sampling window and clock jitter              -0.60   assumed
Eye left for set-up and hold together                  +0.49
=====================================================  ======  ==================

That leaves 0.24 ns a side if the back-end samples each lane at the centre
of its bit. No data sheet figure for the ECP5's 7:1 output skew was taken,
and the back-end receiver is not designed, so this budget shows only that
a receiver window of 0.6 ns fits.

On a board the back-end would step its sampling phase on each lane and
count CRC errors in page frames and mismatches in training columns.

Return lane
-----------

The back-end sends two bits a cycle on ``link_return_data_p`` with its
80 MHz clock on ``link_return_clk_p`` (PCLKT7_0). An IDDRX1F captures the
data on ``lrx_clk`` straight from the pin, with no delay cell, so the sample
falls up to 3 ns after the pin edge, as it would on RGMII receive without its
DELAYG cells. That suits a
back-end that launches data and clock from one register edge (edge-aligned),
which we assume and which the back-end must be built to. The back-end model
of the top-level bench launches this way. It writes each bit before the clock
edge in the same time step, so the capture takes the bit of its own edge, as
it would behind the network's delay.

=====================================================  ======  ======  ==================
Term                                                   Setup   Hold    Source
=====================================================  ======  ======  ==================
Half period at 45% duty cycle                                  +5.63   assumed
Back-end data against its clock, ±0.30 ns              -0.30   -0.30   assumed
Board skew                                             -0.10   -0.10   assumed
LVDS input buffers, data against clock                 0.00    0.00    Trellis
Primary network, clock later than data                 +1.50   -3.00   assumed
IDDRX1F set-up and hold                                -0.35   -0.22   Trellis
Margin                                                 +0.75   +2.01
=====================================================  ======  ======  ==================

A centre-aligned launch would move 3.13 ns from hold to set-up and leave a
hold margin of -1.12 ns, so the launch relation belongs in the interface
specification. On a board the back-end would step its launch phase while
the core counts ``link_status_errors``.

USB FIFO bridge
---------------

The bridge device drives the 60 MHz CLKOUT into A24, the dedicated input
(URC_GPLL1T_IN) of PLL_UR, and launches and samples on CLKOUT's rising edge.
The USB PLL runs its VCO at 600 MHz and feeds back from CLKOP through a DCCA
and the primary network, so its outputs reach the flops about when CLKOUT
reaches the PLL, and the 2 to 4 ns of a pin clock's network path drops out.
Two further outputs, each behind its own DCCA, clock the shell:

* ``usb_clk`` (CLKOS, 0.42 ns after the feedback) runs the bridge, whose
  outputs leave from flops in the fabric,
* ``usb_capture_clk`` (CLKOS2, 10.42 ns after the feedback) takes D[7:0],
  RXF# and TXE# into their I/O cells, from where the bridge takes them at its
  next edge.

The bridge therefore takes each input at the same ``usb_clk`` edge as it
would take the pin, and its logic is unchanged.

The device may change its outputs as soon as CLKOUT rises (t4, t5 and t11
start at 0 ns) and as late as 9 ns after, and it needs its inputs 7.5 ns
before the next rising edge. The read capture, the bridge's own edge and the
write launch share what is left of the 16.67 ns cycle, and the phases of
CLKOS and CLKOS2 balance the three margins.

=====================================================  ======  ======  ==================
Term, D[7:0], RXF# and TXE# into the FPGA              Setup   Hold    Source
=====================================================  ======  ======  ==================
Capture edge 10.42 ns after CLKOUT, next CLKOUT edge   +10.42  +6.25   clocks and resets
6.25 ns after it
Device clock to output, 0 to 9 ns (t4, t5, t11)        -9.00   0.00    FT232H DS, part
                                                                       assumed
Board skew                                             -0.10   -0.10   assumed
Input buffers, data against clock                      -0.10   -0.10   Trellis
USB PLL, pin to flop clock, -0.30 to +0.80 ns          -0.30   -0.80   assumed
PLL phase error and jitter                             -0.20   -0.20   assumed
Input flop in the I/O cell (IREG) set-up and hold      -0.38   -0.29   Trellis
Margin                                                 +0.34   +4.76
=====================================================  ======  ======  ==================

=====================================================  ======  ==================
Term, capture register to the bridge's flops           Setup   Source
=====================================================  ======  ==================
``usb_clk`` edge after the capture edge,               +6.67   clocks and resets
16.67 + 0.42 - 10.42 ns
``usb_capture_clk`` against ``usb_clk``                -0.30   assumed
IREG clock to output, routing, logic and set-up,       -6.14   routed, to be
longest path                                                   repeated
Margin                                                 +0.23
=====================================================  ======  ==================

The 6.14 ns path is the longest that the SDF of the routed run named under
What was not checked gave from the USB input registers into the bridge (RXF#
to the RD# flop, 5.72 ns of routing, logic and set-up and 0.42 ns clock to
output). That run captured on the falling edge of a pin clock, with CLKOUT
on C13, so the path must be measured again on the release run. The crossing
check holds it to 6.37 ns (a fixed-phase rule, Clocks and resets), because
nextpnr does not time paths between two clocks.

=====================================================  ======  ======  ==================
Term, D[7:0], WR#, RD# and OE# into the device         Setup   Hold    Source
=====================================================  ======  ======  ==================
CLKOUT period                                          +16.67          FT232H DS
Device set-up 7.5 ns and hold 0 ns (t7 to t15)         -7.50   0.00    FT232H DS, part
                                                                       assumed
Board, CLKOUT in and data out, 0.5 ns each             -1.00   +1.00   assumed
Clock input buffer (LVCMOS33)                          -1.06   +0.96   Trellis
USB PLL, pin to flop clock, -0.30 to +0.80 ns          -0.80   -0.30   assumed
PLL phase error and jitter                             -0.20   -0.20   assumed
``usb_clk`` after the feedback (CLKOS)                 -0.42   +0.42   clocks and resets
Flop clock to output                                   -0.46   +0.38   Trellis
Route from flop to pad, 0.5 to 2.5 ns                  -2.50   +0.50   assumed
Output buffer (LVCMOS33, 8 mA, fast)                   -2.43   +1.90   Trellis
Margin                                                 +0.30   +4.66
=====================================================  ======  ======  ==================

The route from the bridge's output flops to their pads is assumed, and the
release run must show it under 2.5 ns for RD#, WR#, OE#, D[7:0] and the
data enable.

We tried three ways of closing the USB budgets. Moving the bridge's output
flops into the I/O cells (1.11 ns clock to output, no route) left the write
at -0.43 ns, because the clock still carried the network spread, and it
needed a change to the bridge. A PLL fed from the old GR_PCLK pin through the
primary network gives any phase, but its input carries the same 2 to 4 ns,
and the read set-up, the write set-up and the bridge's half-cycle path then
add up to -0.63 ns before any margin is shared out, so no phase closes all
three. Only the PLL on a dedicated input removes the spread. PLL_LR, the
free lower PLL, has its inputs in the 1.8 V bank 3, which a 3.3 V CLKOUT
cannot use, so the right link PLL moved from PLL_UR to PLL_LR (which still
reaches the bank 2 edge clock over its dedicated route) and the USB PLL took
PLL_UR and its input A24. TXD3 of port 3 moved from A24 to A25.

The bridge's domain now leaves reset only when the USB PLL has held lock for
256 reference cycles (``usb_arst_n``), and goes back into reset when it loses
lock. A bridge device that has not been switched to its synchronous FIFO
mode sends no CLKOUT, so the domain stays in reset until it is.

In simulation ``wb_pin_clock`` delays CLKOUT by 0.25 ns on its way to the PLL
model, the middle of the assumed pin-to-flop range, and the PLL model follows
the USB host model's CLKOUT, which runs 80 ppm fast. The host model changes
its outputs 1 ns after CLKOUT and samples the FPGA's at CLKOUT's rising
edge, so the bench checks that the capture edge and the bridge edge sit on
the right side of the device's edges, and not the margins.

On a board we would measure CLKOUT against D[7:0] and RXF# at the device and
at the FPGA balls, then run long read-repeat commands on ``id`` (expected
0x5742_0001) at both temperature extremes and compare every word. The
CLKOS and CLKOS2 phases can be stepped by 0.21 ns (one FPHASE step) between
bitstreams to find the edges of each window.

MDIO
----

``wb_mdio`` runs MDC at core_clk divided by 24, 2.08 MHz (480 ns, high and
low for 240 ns each, against the 400 ns and 160 ns minimums of clause 22).
MDC and MDIO leave from fabric flops in ``core_clk``. Our MDIO bits change
with the falling edge of MDC, and the PHY samples them on the rising edge.
The PHY drives read data 0 to 300 ns after a rising edge, and we sample it
through ``wb_sync2`` at the core_clk edge that launches the next rising edge.

=====================================================  ======  ======  ==================
Term, MDIO to the PHY                                  Setup   Hold    Source
=====================================================  ======  ======  ==================
Half an MDC period                                     +240    +240    ``wb_mdio``
PHY set-up and hold, 10 ns each                        -10.0   -10.0   IEEE 802.3
MDC against MDIO at the pins, two fabric flops,        -5.0    -5.0    assumed
routes and slow 4 mA buffers
Board skew                                             -1.0    -1.0    assumed
Margin                                                 +224    +224
=====================================================  ======  ======  ==================

=====================================================  ======  ======  ==================
Term, MDIO from the PHY                                Setup   Hold    Source
=====================================================  ======  ======  ==================
MDC period from the launching edge to the sample       +480            ``wb_mdio``
MDC flop to the PHY's pin, 2.8 to 6.4 ns               -6.4    +2.8    Trellis, routes
                                                                       assumed
PHY delay after MDC rising, 0 to 300 ns                -300    0       IEEE 802.3
MDIO pin to the synchronizer flop, 1.5 to 3.6 ns       -3.6    +1.5    Trellis, routes
                                                                       assumed
Board, both ways, up to 1 ns each                      -2.0    0       assumed
Slice flop set-up and hold                             -0.1    -0.1    assumed
Margin                                                 +168    +4.2
=====================================================  ======  ======  ==================

The hold side of the read is small only because the PHY may change its data
as soon as it sees the next rising edge, and we sample at the very core_clk
edge that launches that edge. The MDC and MDIO routes and the slow buffers
keep it positive. The master has run only against the PHY model of its unit
bench.

Figures from the release run
----------------------------

The budgets take these figures from a routed run or assume them, and the
release run (``make full`` on the committed seed) must supply them. The last
routed runs (``runs/2026-12-21-twelfth-pnr``) predate the USB PLL, the pin
move and the 15-tap receive delay. ``scripts/report_setup.py`` and the routed
SDF give the path delays.

=====================================  ===============================================  ==================
Figure                                 Where it comes from                              Budget
=====================================  ===============================================  ==================
USB capture register to bridge flop,   crossing check report, fixed-phase rule          +0.23 setup
at most 6.14 ns                        (``usb_capture_clk`` to ``usb_clk``)
Bridge output flops to their pads,     SDF, wire and cell delays from the flop to the   USB write
at most 2.5 ns                         TRELLIS_IO
DEL_VALUE 15 on the 20 RGMII receive   ``--textcfg`` of the routed run                  RGMII receive
pins
USB PLL at PLL_UR with its input from  routed design, PLL cell placement and the        USB, both ways
A24, right link PLL at PLL_LR          CLKI route
USB feedback, ``usb_clk`` and          nextpnr log, global routing                      USB, both ways
``usb_capture_clk`` on the primary
network
hr_ck_enable transfer under 7.5 ns     crossing check report, fixed-phase rule          HyperRAM write
Read-capture aperture of every         ``scripts/check_read_skew.py`` on the routed     HyperRAM read
channel and phase, at most 1.07 ns     design
Phase 1 falling-edge sample to its     crossing check report, fixed-phase rule          HyperRAM read
``hr_clk`` flop under 2.2 ns
=====================================  ===============================================  ==================

What was not checked
--------------------

No figure here comes from a run of the real design, and none has been
measured. The ECP5 data sheet figures were taken from quotations of its
External Switching Characteristics table and have not been compared with the
current revision. The primary network delay, the USB PLL's input route and
feedback mismatch, the delay tap step and the PLL figures are assumed, and
the RGMII receive and both USB budgets turn on them. The earlier DELAYG and
USB input register changes were checked in nextpnr's output on small test
designs and on one placed and routed run of the whole design (``make synth``,
then ``scripts/pnr.sh 2 --router router2 --timing-allow-fail``), whose SDF
gave the 6.14 ns USB path above. The USB PLL placement, the right link PLL at
PLL_LR driving the bank 2 edge clock, the dedicated input route from A24 and
the feedback on the primary network were checked only on a small throwaway
design through Yosys and nextpnr 0.11.1 (``E2_JECLKI0`` from
``G_JLRCPLL0CLKOP`` in its configuration, and all three USB clocks promoted
to globals). The whole design with these changes was synthesized and packed
but not placed and routed. Signal integrity, simultaneous switching and the
data sheets of the PHY and bridge that will be fitted are not covered.
