Clocks and resets
=================

Every clock of the prototype comes either from the 25 MHz board oscillator
through one of three PLLs, or from a pin driven by the device at the other end
of an interface. The main PLL makes the fabric and memory clocks, each side
of the LVDS link has its own PLL feeding its edge clock, and the fourth PLL
copies the USB bridge's CLKOUT at two phases. A small
sequencer in the reference clock holds every domain in reset until the PLL
that feeds it has locked, and the core releases each reset in its own clock.

PLLs
----

The reference arrives on A2, the dedicated input of the upper-left PLL. A2 is
not a primary clock pin, so the copy that feeds the other two PLLs and the
reset sequencer goes through fabric routing into a DCCA (``ref_buffer``) and
from there onto the primary network as ``ref_clk_global``. Jitter added on that
short fabric path is filtered by the PLLs.

===========  ======  ===========  ========  =========  ====================================
PLL          Site    Reference    CLKI_DIV  CLKFB_DIV  Outputs
===========  ======  ===========  ========  =========  ====================================
main_pll     PLL_LL  global copy  1         5          CLKOP 4, CLKOS 10, CLKOS2 5, CLKOS3 5
left_pll     PLL_UL  A2 directly  5         56         CLKOP 2
right_pll    PLL_LR  global copy  5         56         CLKOP 2
usb_pll      PLL_UR  usb_clkout   1         1          CLKOP 10, CLKOS 10, CLKOS2 10
===========  ======  ===========  ========  =========  ====================================

All four feed back from CLKOP, so CLKOP runs at the reference times
CLKFB_DIV over CLKI_DIV, and the VCO at CLKOP times its divider.

* Main PLL: CLKOP = 25 MHz x 5 / 1 = 125 MHz and the VCO runs at
  125 MHz x 4 = 500 MHz. CLKOS = 500 / 10 = 50 MHz, CLKOS2 and CLKOS3 =
  500 / 5 = 100 MHz. The phase detector runs at 25 MHz.
* Link PLLs: the phase detector runs at 25 / 5 = 5 MHz, CLKOP = 5 MHz x 56 =
  280 MHz and the VCO at 280 MHz x 2 = 560 MHz. An ECLKSYNCB puts CLKOP on
  the bank's edge clock, and a CLKDIVF divides it by 3.5 to 80 MHz. The
  ODDR71B cells send on both edges of the 280 MHz edge clock, 560 Mb/s a lane,
  seven bits in each 80 MHz cycle. The right PLL sits at PLL_LR and reaches
  the bank 2 edge clock over the dedicated route from the lower right PLL.
* USB PLL: CLKI takes CLKOUT straight from A24 (URC_GPLL1T_IN), and the phase
  detector runs at 60 MHz. CLKOP = 60 MHz and the VCO at 600 MHz. CLKOP is the
  feedback only, and goes through a DCCA (``usb_feedback_buffer``) so that it
  returns over the primary network like the clocks it stands for. CLKOS has
  CPHASE 9 and FPHASE 2, 0.42 ns after CLKOP (``usb_clk``), and CLKOS2 has
  CPHASE 15 and FPHASE 2, 10.42 ns after it (``usb_capture_clk``).

All three VCOs sit inside the 400 to 800 MHz range and every phase detector
above the 3.125 MHz minimum. A divider output is in phase with the feedback when its
CPHASE is its divider less one and FPHASE is 0. Each further CPHASE step delays
it by one VCO period (2 ns) and each FPHASE step by an eighth of one. CLKOS3
has CPHASE 5 and FPHASE 2 against CLKOS2's 4 and 0, a delay of 1.25 VCO periods
or 2.5 ns, which is 90 degrees at 100 MHz.

Clock domains
-------------

===============  ========  ==========================================  ==================================
Clock            MHz       Source                                      Used by
===============  ========  ==========================================  ==================================
ref_clk          25        oscillator on A2 (ULC_GPLL1T_IN)            PLLs, reset sequencer
tx_clk           125       main PLL CLKOP                              RGMII transmit, all ports
core_clk         50        main PLL CLKOS                              core units, registers, trace
hr_clk           100       main PLL CLKOS2                             HyperRAM controllers and I/O cells
hr_clk90         100       main PLL CLKOS3, 90 degrees after hr_clk    HyperRAM CK cells and read capture
rx_clk[0..3]     125       PHY RXC on PCLKT0_1, PCLKT0_0, PCLKT1_1,    RGMII receive
                           PCLKT1_0 (25 or 2.5 at the lower speeds)
eclk_l/eclk_r    280       link PLL CLKOP through ECLKSYNCB            ODDR71B cells only
lvds_clk_l/r     80        CLKDIVF 3.5 on each edge clock              link framer and its halves
lrx_clk          80        back-end return clock on PCLKT7_0 (N6)      status and completion receive
usb_clkout       60        USB bridge CLKOUT on A24 (URC_GPLL1T_IN)    USB PLL only
usb_feedback     60        USB PLL CLKOP, in phase with CLKOUT         USB PLL feedback only
usb_clk          60        USB PLL CLKOS, 0.42 ns after CLKOUT         USB FIFO bridge
usb_capture_clk  60        USB PLL CLKOS2, 10.42 ns after CLKOUT       USB input registers in the I/O cells
===============  ========  ==========================================  ==================================

``fpga/clocks.csv`` holds the same list, and the LPF carries one FREQUENCY
constraint for each entry (on the port for pin clocks, on the net for the
others). The receive clocks are constrained at their highest rate.

Fifteen clocks go on the primary network, and with the core reset (see
Core reset network below) 16 nets fill 16 of the 56 DCCAs, as in every
seed of ``runs/2026-12-22-thirteenth-pnr``. A
quadrant has 16 primary clocks, so a net that reaches every quadrant leaves
no primary clock free, and any further global net must stay out of at least
one quadrant. Every ``wb_clock_gate`` and ``wb_clock_div`` in the core takes
a DCCA and a primary clock of its own on this device, and they should be
kept to whole domains.

The enable of ``wb_clock_gate`` may change only while ``clk`` is high; the
gated clock then passes whole high phases while it is 1. ``wb_clock_div``
holds its output low in reset and toggles it at every ``DIVIDE/2``-th
rising edge counted from the release, so with ``DIVIDE`` 2 at every rising
edge from the first.

Crossings
---------

Every crossing between unrelated clocks uses one of these structures, all
built from the wrappers in ``rtl/lib`` so that their first flop can be found
in the netlist (``sync_meta`` in ``wb_sync2``, ``reset_meta`` in
``wb_reset_sync``):

* a gray-coded asynchronous FIFO with a paired reset (below),
* the MAC's frame FIFO, whose write pointer crosses in gray code and whose
  frame commit crosses by a handshake, so only whole good frames are seen,
* a two-flop synchronizer (``wb_sync2``) on a signal that is quasi-static or
  held by a toggle handshake until it is acknowledged,
* a reset synchronizer (``wb_reset_sync``).

The crossings of the design as built are listed below. The routed-design
crossing check (``scripts/check_crossings.py``) finds them from the netlist,
so this table is for reading, and the check is what holds.

========================  ========================  =============================================  ===================================
From                      To                        Signals                                        Structure
========================  ========================  =============================================  ===================================
rx_clk[p]                 core_clk                  received frames                                frame FIFO: gray write pointer, commit by handshake (``wb_mac_fifo``)
core_clk                  tx_clk                    notify frames                                  frame FIFO, as above
core_clk                  hr_clk                    write stripes, read commands, per channel      asynchronous FIFO
hr_clk                    core_clk                  read stripes, write completions                asynchronous FIFO
core_clk                  hr_clk                    retrain interval                               two-flop, quasi-static
hr_clk                    core_clk                  channel down and trained flags                 two-flop, quasi-static
core_clk                  lvds_clk_l                frame words and frame descriptors              asynchronous FIFOs
lvds_clk_l                core_clk                  frame-end reports                              asynchronous FIFO
core_clk                  lvds_clk_l                training word                                  two-flop, quasi-static
lvds_clk_l                lvds_clk_r                right half's 35-bit column                     asynchronous FIFO
lvds_clk_l, lvds_clk_r    core_clk                  lanes up, FIFO reset flags                     two-flop
lrx_clk                   core_clk                  status words                                   asynchronous FIFO
lrx_clk                   core_clk                  framing lost                                   two-flop
hr_clk                    core_clk                  channel down into the drain                    two-flop
usb_clk                   core_clk                  register requests                              toggle handshake through two-flop synchronizers
core_clk                  usb_clk                   register answers                               toggle handshake through two-flop synchronizers
rx_clk[p]                 core_clk                  receive speed tracking                         two-flop
each watched clock        core_clk                  beacon of the clock-presence monitor           two-flop
PLL LOCK                  ref_clk                   lock                                           reset synchronizer
ref_clk                   every domain              domain resets                                  reset synchronizer in the core
core_clk                  rx_clk[p], lrx_clk        port held down (clock missing, PHY link gate)  reset synchronizer, paired FIFO reset
either side of a pair     the other side            own and pair reset (``wb_reset_pair``)         two-flop
ref_clk                   eclk_l, eclk_r            ECLKSYNCB STOP, CLKDIVF and ODDR71B RST        start sequence (below)
hr_clk (falling edge)     hr_clk90                  hr_ck_enable                                   fixed-phase transfer (below)
hr_clk90 (both edges)     hr_clk                    HyperRAM read samples of phase 1               fixed-phase transfer (below)
usb_capture_clk           usb_clk                   D[7:0], RXF# and TXE# from the I/O cells       fixed-phase transfer (below)
========================  ========================  =============================================  ===================================

PHY management adds no crossing. MDC is a register output in ``core_clk``,
and the PHY's read data on MDIO comes in from a pin through a ``wb_sync2``
in ``core_clk``. The crossing check finds no launching clock for a pin and
so does not list it.

Crossing check
~~~~~~~~~~~~~~

nextpnr does not time paths between different clocks, so the routed design
is checked by ``scripts/check_crossings.py``. It reads the routed netlist and
the SDF that nextpnr writes, follows every register input back through the
logic to the flops that launch it, and lists each path whose launching clock
differs from the capturing one. Every crossing bit must then match one of the
rules below, and its routed delay (clock to output, wires, logic and set-up)
must be under the smaller of the two clock periods, or under the bound given
with the rule. An asynchronous reset assertion (the three reset kinds below)
is bounded by the period of the clock that launches it instead, because it
has no relation to the capturing clock and its release is synchronized where
it lands. Within that bound every domain is in reset before the launching
domain's next edge. The check fails on a crossing that matches no rule, on a cell
type or clock it does not know, and on any SDF line that is not one of the
forms nextpnr writes.

=======================  ===================================================================
Kind                     Rule
=======================  ===================================================================
two-flop                 lands in ``sync_meta`` of a ``wb_sync2``, launched by one flop only
FIFO pointer             the same, in the pointer synchronizer of a FIFO
reset                    reaches the asynchronous reset of a ``wb_reset_sync`` flop
reset into synchronizer  reaches the asynchronous reset of a ``wb_sync2`` bit whose two flops
                         share one reset net and one reset value
FIFO storage             LUT RAM of a FIFO, written in the write clock and read by the RAM's
                         own ``rd_data`` register in the read clock
beacon reset             reaches the asynchronous reset of a clock-monitor beacon flop
fixed phase              ``hr_ck_enable`` from the falling edge of hr_clk, bound 7.5 ns, the
                         HyperRAM read samples from hr_clk90 into rising-edge hr_clk flops,
                         bound 7.2 ns from a rising and 2.2 ns from a falling edge, and the
                         USB inputs from usb_capture_clk to usb_clk, bound 6.37 ns
start sequence           ECLKSYNCB STOP, CLKDIVF RST and ODDR71B RST from ref_clk, bound 640 ns
=======================  ===================================================================

The less obvious rules need a word of explanation.

* A reset synchronizer must assert at once and release in its own clock, so
  any source may reach its reset pin. Its two flops release it.
* ``wb_mac_reset_pair`` with ``SYNC_REMOTE`` clears both flops of its
  ``wb_sync2`` from the raw local reset, which is released without regard to
  the local clock. At that moment the second flop holds its reset value and
  is fed the first flop's reset value, so a late release cannot change it.
  Only the first flop can go metastable, and the second resolves it as in
  any synchronizer. The rule therefore needs both flops of the bit on one
  reset net with one reset value. Yosys merges identical synchronizers of
  different ports, so the two flops are paired by connection, not by name.
* A FIFO entry is written on the same write-clock edge that advances the
  gray write pointer. The read side reads it only after the pointer has
  passed both flops of its synchronizer in the read clock, so the LUT RAM
  output has at least two read-clock periods to settle, and the check still
  holds it to one period of the faster clock. A RAM read counts as FIFO
  storage only when it reaches ``<fifo>.<ram>.rd_data`` and the FIFO's write
  pointer synchronizer (``u_wr_gray_sync`` in ``wb_async_fifo``,
  ``publish_value_sync`` in ``wb_mac_fifo``) runs in the reading clock. EBR
  FIFOs show no such crossing, because each EBR port is clocked in its own
  domain.
* nextpnr writes no delay from the write clock of a LUT RAM to its output,
  because it does not time writes through LUT RAM. The check takes that delay
  from the Trellis speed-grade data instead (SDPRAME, WCK to F, 0.806 to
  0.823 ns at grade 7).
* The clock monitor resets its beacon flops with the core reset, because a
  watched domain can be in reset exactly when its clock is missing. A
  release near a watched-clock edge can only shift the phase of the beacon,
  which is read through ``beacon_sync`` and whose phase carries no meaning.

A two-flop synchronizer fed by logic from more than one flop is rejected,
because a glitch of that logic can be captured. The check found one such
path, the remote reset of the USB bridge's ``handshake_reset``, which was the
raw usb reset ANDed with the usb_clk ``flush`` flop. Both now meet in one
usb_clk flop (``handshake_hold_n``), released by the bridge's synchronized
usb reset.

``tests/cases/crossings_good`` is a hand-made routed design with one crossing
of each rule, and the other ``crossings_*`` cases each break one rule. The
fixed-phase rules of the USB inputs and of the HyperRAM read samples have
cases of their own (``crossings_usb_capture``, ``crossings_read_capture``),
with clocks named as in the design, and a copy of each routed past its bound. A flop in an input cell launches from its INFF pin,
which the check follows like a fabric flop's Q. Before that was added, an
input register read straight into another clock passed unseen, which
``crossings_input_register`` now catches.

HyperRAM clock enable
~~~~~~~~~~~~~~~~~~~~~

hr_clk and hr_clk90 come from one PLL with a fixed 2.5 ns offset, so
``hr_ck_enable`` crosses without a synchronizer. The shell first retimes it on
the falling edge of hr_clk (``ck_enable_fall``), 5 ns after the core launched
it, and the CK cell (an ODDRX1F with D0 = enable and D1 = 0) takes it on the
next hr_clk90 rising edge, 7.5 ns later. Hold is safe by 2.5 ns plus the path
delay, because the preceding hr_clk90 edge comes 2.5 ns before the launch.
Going straight from an hr_clk rising edge would leave 2.5 ns. The CK output
then copies hr_clk90 while enabled, so CK edges fall in the middle of the
DQ bits that the ODDRX1F cells launch from hr_clk.

HyperRAM read capture
~~~~~~~~~~~~~~~~~~~~~

``wb_hr_capture`` samples each read pin behind its DELAYF on both edges of
hr_clk (phase 0) and of hr_clk90 (phase 1), and on every hr_clk rising edge
the chosen phase's two samples go into one pair of output flops. Phase 0
stays within hr_clk. The phase 1 samples cross into hr_clk without a
synchronizer, because the two clocks keep their 2.5 ns offset. A sample taken
on the hr_clk90 rising edge (2.5 ns) has until the hr_clk edge at 10 ns, and
one taken on the falling edge (7.5 ns) only 2.5 ns. Less 0.30 ns of assumed
skew between the two primary clocks, the crossing check holds these paths to
7.2 ns and 2.2 ns. Hold is safe by 2.5 ns and 7.5 ns plus the path delay,
because the hr_clk edge before the launch comes that much earlier, and the
hold check counts those gaps.

The margin of the read itself now depends on where the 36 sample flops of a
channel sit. Training sets one tap and one phase for all nine pins, so the
flops of one phase must sample within one window.
``scripts/check_read_skew.py`` takes, for each flop, the routed delay from
the pin's INDD output, the clock arrival and the flop's set-up and hold, and
from them the interval over which the pin must be stable, each fall flop
referred to its own falling edge. The span of the 18 intervals of a phase is
its aperture, and it must stay within 1.07 ns. That is the 0.57 ns of set-up
and hold that the read budget took for the IDDRX1F plus the 0.50 ns of
routing for which ``scripts/hr_read_reach.py`` still keeps a positive worst
margin. A pin whose falling-edge hr_clk flop lands 40 columns from its I/O
cell (``read_skew_reject_far_flop``) widens phase 0 of the channel to
2.310 ns. ``scripts/full.sh`` runs the check on every routed seed.

The routed one-channel design in ``tests/cases/read_skew`` puts nine pins on
the sites of channel 0 behind the main PLL, and shows that placement decides
the result. With the static placer on seeds 1 to 8, phase 0 spans
(``runs/2026-12-23-read-skew-cases``):

=========================================  =================  ============
Sample flops                               Phase 0            Within limit
=========================================  =================  ============
placed freely                              1.296 to 1.544 ns  no seed
in the channel 0 region of the floorplan   1.107 to 1.362 ns  no seed
in columns 2 to 4 beside their I/O cell    1.043 to 1.331 ns  seed 1 only
=========================================  =================  ============

Phase 1 spans 0.94 to 1.11 ns beside the pins, 1.14 to 1.34 ns in the
region and 1.24 to 1.67 ns placed freely. Even next to its I/O cell, a flop's route from INDD takes 0.38 to
1.43 ns depending on the wires it gets, so a region alone does not hold the
channel within 1.07 ns. The release checks keep seed 1 beside the pins as the
passing case and seed 1 placed freely as a listed miss.
``fpga/floorplan.py`` keeps the sample flops only inside the channel region.
On three routed seeds of the whole design (same record) two to four of the 16 channel
phases a seed were over the limit, all of them phase 0, at up to 1.250 ns.

USB input capture
~~~~~~~~~~~~~~~~~

usb_capture_clk and usb_clk come from the USB PLL with a fixed offset, so the
USB inputs cross without a synchronizer. Each is taken in its I/O cell on
usb_capture_clk, 10.42 ns after CLKOUT, and the bridge takes it at the next
usb_clk edge, 16.67 + 0.42 - 10.42 = 6.67 ns later. Less 0.30 ns of assumed
skew between the two primary clocks, the path has 6.37 ns, which the crossing
check holds it to. Hold is safe by the 10.0 ns from the preceding usb_clk
edge to the capture edge. Why the capture sits at 10.42 ns is worked out in
the USB section of the interface timing budgets.

Start sequence
~~~~~~~~~~~~~~

The gearing reset of a side leaves ``wb_gearing_start`` in ref_clk and reaches
CLKDIVF RST and every ODDR71B RST of the side over fabric routing, which took
3.59 ns on a routed run of the shell against the 3.57 ns of an eclk period.
The edge clock cannot clock a fabric flop, so the reset cannot be retimed in
eclk. It does not need to be, because the sequence releases it only while the
edge clock is stopped. STOP has been held since before lock, and it falls 16
reference cycles (640 ns, 179 eclk periods) after the release, so no edge
clock edge comes near the release in either direction. On a loss of lock
the reset is asserted while the PLL's output is unusable anyway, and the
sequence starts again from the top once lock returns. STOP itself is taken by the
ECLKSYNCB through its own synchronizer, so only the order of the two
matters, and the crossing check allows each of them 640 ns.

The shell checks this in simulation (``wb_gearing_check`` in
``fpga/wb_top.sv``, compiled only outside synthesis). At every release of
either side's gearing reset it stops the run if an edge of that side's edge
clock came less than 160 eclk periods (571 ns) before the release or comes
less than 160 periods after it. Every top-level run carries the check, and
``top_catch_gearing_release`` forces the left STOP low from the start, which
the check stops at the first release (0.1 periods after an edge).

Hold
----

nextpnr 0.11 checks hold after routing, but it prints the result only when
something fails (``N Hold/min time violations`` followed by one report per
path). Without ``--timing-allow-fail`` such a violation ends the run with an
error, and with it the report is only a warning. A clean run prints no hold
figure at all. ``tests/cases/hold_divided`` shows this on a 256-flop shift
register whose divided clock is kept on fabric routing: nextpnr reports one
violation (slack -0.36 ns) and exits with status 1. ``scripts/full.sh`` runs
the crossing and hold checks on every routed seed.

``scripts/check_hold.py`` fails on any violation that nextpnr reports in its
log after ``Routing complete.``, and it computes the worst hold slack of every
clock from the routed netlist and the SDF, which nextpnr does not print. For
each clock and edge it finds the earliest arrival at every register input:

* the launch clock's arrival at the launching pin, from the SDF's wire and
  buffer delays back to the clock's net in ``fpga/clocks.csv``, minimum
  values,
* the clock-to-output delay, and every wire and cell arc on the way, minimum
  values,

and compares it with the capture clock's arrival (maximum values) plus the
largest hold figure of the pin's SETUPHOLD entries. The part of the two clock
paths that both share cannot differ between them, so its spread between
minimum and maximum is given back. A path between the two edges of one clock
gains half a period. hr_clk90 runs 2.5 ns after hr_clk (CLKOS3 against
CLKOS2, see PLLs), so the ``hr_ck_enable`` transfer from the falling edge of
hr_clk gains 2.5 ns, and the read samples from hr_clk90 into hr_clk gain
2.5 ns from a rising and 7.5 ns from a falling edge. Every other pair of
clocks is left to the crossing check.

The hand-made case ``tests/cases/hold_good`` works out as follows, with the
global buffer at 0.10 to 0.20 ns and no further clock delay:

===========================  ==========  ========  ===================  =====  =====
Path                         Launch and  Edge gap  Capture clock less   Hold   Slack
                             data, min             shared spread, max
===========================  ==========  ========  ===================  =====  =====
core_clk, flop to LUT RAM    0.579       0         0.200 - 0.100        0.260  0.219
hr_clk rise to hr_clk fall   0.679       5.0       0.200 - 0.100        0.268  5.311
hr_clk fall to hr_clk90      0.979       2.5       0.200                0      3.279
===========================  ==========  ========  ===================  =====  =====

All figures are in ns. In ``hold_violation`` the capture clock of one flop
arrives 1.5 ns late, which gives -1.009 ns. The read-capture case
(``crossings_read_capture``) has its worst hold path from the hr_clk90
rising-edge sample: 0.959 ns of data after the 0.100 ns buffer, a 2.5 ns edge
gap, the hr_clk buffer at 0.200 ns and 0.268 ns of hold give 3.091 ns, and
with that output flop's clock 3.5 ns late it falls to -0.409 ns.

The check models less than a sign-off timer, and these are the gaps:

* nextpnr writes 0 ps from each global buffer to every clock pin, so the
  skew of the global clock network is in neither nextpnr's analysis nor the
  check. The worst slack of each clock is therefore the skew it can take.
  Clocks on fabric routing do get their wire delays.
* The check takes the minimum of launch and the maximum of capture on the
  clock segments the two paths do not share. Where a clock runs on fabric
  routing those segments share most of their wires, so the check is more
  pessimistic than nextpnr there (five violations against nextpnr's one in
  ``hold_divided``, the worst on the same flop).
* nextpnr gives every IOLOGIC and SIOLOGIC input a fixed 0.1 ns set-up and
  0 ns hold, and every output a fixed 0.5 ns clock to output. These are not
  device figures. The check launches the input cells' data at 0.318 ns
  instead (IDDRX1F in the Trellis speed-grade data), but the DDR output
  cells' inputs are checked only against the fixed 0 ns hold.
* Paths from input pads and to output pads need the board's timing and
  belong to the interface timing budgets. Paths inside the gearing cells on
  the edge clocks are not in the SDF.
* Multipliers with their registers in use are rejected, since their timing
  arcs are not written.

Resets
------

Every domain has its own reset, asserted asynchronously and released in its
own clock. The shell produces the asynchronous resets and the core
synchronizes their release. The core needs the raw resets, not ones already
released in each clock, because a paired FIFO reset has to combine the resets
of both of its sides before releasing each side.

======================  ==========================================
Core input              Asserted while
======================  ==========================================
core_arst_n             main PLL not yet locked for 256 ref cycles
tx_arst_n               as core_arst_n
rx_arst_n[3:0]          as core_arst_n
hr_arst_n               as core_arst_n
lrx_arst_n              as core_arst_n
usb_arst_n              as core_arst_n, or USB PLL not yet locked for 256 ref cycles
lvds_l_arst_n           as core_arst_n, or left start sequence not done
lvds_r_arst_n           as core_arst_n, or right start sequence not done
======================  ==========================================

The sequencer runs in ref_clk_global, which runs from configuration onwards.
Each PLL's LOCK goes through a reset synchronizer, so a loss of lock clears the
sequencer at once. Lock can chatter while a PLL settles, so ``main_ready``
rises only after 256 reference cycles (10.2 us) of steady lock
(``wb_lock_wait``), and it drives five of the domain resets above directly.
The USB PLL has its own ``wb_lock_wait``, and usb_arst_n is released one
reference cycle after both are ready and asserted at once when either
falls. A ready signal falls between reference clock edges when a PLL loses
lock, so it reaches the reset flop's asynchronous reset, never its D
input. The bridge device sends CLKOUT only once it is in its synchronous
FIFO mode, so the usb_clk domain stays in reset until then, and
goes back into reset when CLKOUT stops and the PLL loses lock.

A 7:1 side must start with its divider and all its serializers in step, so
``wb_gearing_start`` holds ECLKSYNCB STOP and the gearing reset (CLKDIVF RST
and every ODDR71B RST of the side) after its PLL locks, drops the reset with
the edge clock still stopped, restarts the edge clock, and reports ready. Each
step is 16 reference cycles, so a side is ready 1.9 us (48 cycles plus two of
synchronization) after lock. The link domain reset follows one reference cycle
later, and is asserted at once when the side's PLL or the main PLL loses
lock.

Inside the core, each ``rx_arst_n[p]`` is also held while the clock-presence
monitor reports the port's receive clock missing, or while the PHY link gate
takes the port down, and ``lrx_arst_n`` while lrx_clk is missing. Both
conditions come from ``core_clk`` flops and enter the paired resets like any
other asynchronous reset.

Core reset network
~~~~~~~~~~~~~~~~~~

The core reset has about 15,000 flops to reach. Routed in the fabric, its
LSR arcs kept router1 ripping up its own routes on seed 3
(``runs/2026-12-22-thirteenth-pnr``), so the FPGA version of
``wb_reset_sync`` (``fpga/lib``) puts it on a primary clock network when
``HIGH_FANOUT`` is set, which ``wb_core`` does for the core reset only.
After the usual two flops (``reset_meta`` and ``reset_hold``) a third flop
(``reset_on``, asynchronously set by ``core_arst_n`` and clocked on the
falling edge) drives a DCCA (``core.core_reset.g_global.reset_buffer``)
with CE tied high. The loads take the DCCA's output as an active-high
reset, so Yosys folds the inversion into the flops and no LUT sits between
the DCCA and the LSR pins.

=====================  ==============================================
Event                  Core reset
=====================  ==============================================
core_arst_n falls      asserted at once, through ``reset_on`` and the DCCA
core_arst_n rises      released at the falling edge after the second rising core_clk edge
=====================  ==============================================

nextpnr gives a net on the primary network no delay and times nothing
through it, so the release is not in its report. Launching on the falling
edge gives the release half a period, 10 ns, to reach every LSR pin,
whatever the skew between the reset's network and core_clk's.
``scripts/check_reset_global.py`` checks this on every routed seed. It
adds the routed delay from ``reset_on`` to the DCCA, the flop's clock to Q,
the LSR set-up and 3.0 ns for the network itself (the top of the 1.5 to
3.0 ns assumed for a clock network in the interface budgets, with the
capture clock's own insertion not subtracted), and fails if the sum is
over half a period, if the release could arrive before the previous rising
edge's hold, if the launching flop runs on the rising edge, or if the
network reaches anything but a core_clk flop's LSR. On the posedge netlist
of the thirteenth run the sum was 5.3 to 6.1 ns.

The behavioural wrapper (``rtl/lib``) ignores ``HIGH_FANOUT`` and releases
at the second rising edge, so the FPGA build and the unit benches differ by
half a cycle in when the core leaves reset. Nothing in the core counts
from the release to the cycle, because every unit reports its own ready.

Paired FIFO resets
~~~~~~~~~~~~~~~~~~

An asynchronous FIFO between domains A and B, and the HyperRAM channel
around its FIFOs, has a paired reset built from two ``wb_reset_pair`` cells,
one in each clock. Each side enters its pair reset at once on its own
domain's reset, but sees the other domain's reset only through a
``wb_sync2`` in its own clock, so logic of A that keeps running sees A's
flags, levels and ready signals change on A's clock edges only, whatever B
does. Each side hands the other its own reset as one flop (``own_rst_n``),
so no logic sits in front of the other side's synchronizer. A reset that the core makes itself, such as a port held in
reset while its receive clock is missing, is ANDed into that domain's raw
reset.

Take a reset of B while A keeps running, for example an ``hr_clk`` reset
or a capture fault under a running core side:

=====  =====================================================================
Step   What happens
=====  =====================================================================
1      B's reset asserts. B's side of the FIFO and B's logic are reset at
       once, B's pointers go to zero and B's ``own_rst_n`` falls. B holds
       ``own_rst_n`` low, however short its reset, until step 3.
2      Two or three A cycles later ``own_rst_n`` has passed A's
       synchronizer and A's pair reset asserts on an A clock edge. From
       then on A reads full (or empty) and its level as zero, and the units
       that read them see the change at that edge. Until then A runs on
       with the values from before the reset, and what it pushes in those
       cycles is lost with the rest of the FIFO.
3      B sees A's pair reset through its own synchronizer and stops holding
       ``own_rst_n``, which rises once B's reset has also been released.
4      A sees ``own_rst_n`` high and leaves its pair reset two A cycles
       later. B leaves its pair reset two B cycles after ``own_rst_n``
       rises, independently of A.
=====  =====================================================================

A reads B's gray pointer one register after its synchronizer, so the
pointer that B cleared in step 1 reaches A's flags at least one A cycle
after A's pair reset in step 2, even when the two synchronizers resolve a
cycle apart. A therefore stops using the FIFO before it can see B's pointer
jump. Both sides are in reset together between steps 2 and 3, so both
pointers are zero before either side uses the FIFO again, and neither side
leaves reset until the other's pointer has been cleared.

Step 3 needs B's clock to run, so a domain whose clock stops must have its
reset asserted for as long as the clock is missing, which every domain of
the prototype does (Resets above and Clock-presence monitor). Only B's own
reset is seen by B's logic between clock edges, and all of it is held in
that reset. The HyperRAM channel's core side, for example, lowers
``wr_ready`` and raises ``down`` two or three ``core_clk`` cycles after an
``hr_clk`` reset, on a clock edge, in the same cycle in which its FIFOs
read full and empty.

Reset crossing check
~~~~~~~~~~~~~~~~~~~~

``scripts/check_reset_crossings.py`` finds every path on which an
asynchronously asserted reset reaches logic of another clock between its
edges. It reads the netlist of ``make synth`` (``build/synth/wb_top.json``),
so CI runs it after synthesis, in about 5 s. A reset source is a flop, an
input port or a hard cell output (PLL LOCK) that reaches the asynchronous
reset of some flop through logic. A flop with an asynchronous reset passes
the sources of its reset on to its output, because its output changes the
moment that reset asserts. The sources are carried through all logic,
including the asynchronous reset pins of further flops, to every D, CE and
synchronous reset pin.

A path is reported when a source of one clock (or of no clock) reaches such
a pin of a flop of another clock, unless the flop is the first flop of a
``wb_sync2`` (a D input only), or the flop is held in reset by the same
source, or the source resets every asynchronously reset flop of the flop's
clock. The last rule passes the chip-wide resets, such as the main PLL's
lock, under which a whole domain restarts. Each report names the source
and its clock, the flop and pin, the flops through whose resets the source
passed, and the net that enters the flop's logic, for example::

  ERROR [unsynchronized] input far_arst_n (none) -> near_count.CE (near_clk), 4 bits, by pair_rst_n -> enable

The check takes the carry chain, the multipliers and the LUT RAM read as
reaching every output from every input, which can only add paths, and it
does not look at block RAM ports. It treats an active-low and an
active-high reset alike, so a reset combined in any other way than an AND
of active-low resets could hide a path. A DELAYF passes only its data input
to Z. A HyperRAM channel's reset loads tap 0 through LOADN, which moves the
pad data in time but changes nothing the capture flops would not see from
the pad anyway, so that is not taken as a path into the hr_clk90 samples.
``tests/cases/reset_crossing_case.sv`` is its own two-clock design,
synthesized by ``tests/manifest/reset_crossings.txt`` in a good version
(with a delay line loaded from the pair reset) and with each of four
faults.

Clock-presence monitor
~~~~~~~~~~~~~~~~~~~~~~

The monitor (``wb_clock_monitor``) in core_clk watches rx_clk[0..3], usb_clk
and lrx_clk. Each watched clock drives a beacon flop that changes every second
cycle, the beacon is synchronized into core_clk, and the clock is declared
stopped when the beacon has not changed for ``STOP_CYCLES`` core cycles
(64). The slowest watched clock is rx_clk at 10 Mb/s (2.5 MHz), whose beacon
changes every 800 ns or 40 core cycles, so a running clock never reaches the
limit.

A clock is declared present again once its beacon has changed without a
gap for ``CLEAN_CYCLES`` core cycles (65,536, 1.31 ms). Every clock reads as
missing after a core reset until then, so after a core reset every port and
the return lane stay down for at least 1.31 ms, and the ``status`` bits of
the watched clocks read 0.

Note that a change needs up to three core cycles to arrive through the
synchronizer. With ``STOP_CYCLES`` at 64 the stop is declared up to 67 core
cycles after the watched clock's last edge, so the architecture's 64 cycles
hold only when counted from the last change seen in core_clk. A limit of 60
would hold from the edge itself and still leave 20 cycles over the beacon
interval.

Simulation models
-----------------

``sim/ecp5`` holds behavioural models of the primitives that the shell
instantiates, written from their documented behaviour. The models use time
literals and real delays, so a simulation must run with a time precision of
1 ps or finer (for example ``timescale 1ps/1ps`` at the head of the testbench
with Icarus, or ``--timescale 1ps/1ps`` with Verilator).

==========  ====================================================================
Model       Behaviour and assumptions
==========  ====================================================================
EHXPLLL     measures the CLKI period and runs the outputs from the dividers and
            phases above; LOCK after 32 reference edges, dropped at once by RST;
            every output moves with the feedback's phase error at each phase
            detector edge, so the outputs follow a reference that wanders.
            LOCK does not drop when CLKI stops
ECLKSYNCB   STOP taken on a falling edge, so the edge clock stops low
CLKDIVF     DIV "2.0" or "3.5"; counts input edges from the end of RST
ODDR71B     word taken on SCLK, sent D0 first on both ECLK edges, word-aligned
            with a CLKDIVF released from reset together with it
ODDRX1F     D0 and D1 taken on the rising edge, D0 out while SCLK is high
IDDRX1F     Q0 (rising edge) and Q1 (following falling edge) out on the next
            rising edge
DELAYF      128 taps of an assumed 25 ps, LOADN low reloads DEL_VALUE, MOVE
            steps once as it falls, up while DIRECTION is low, CFLAG at the end
            of the range; every edge passes, however short the pulse
DELAYG      DEL_VALUE taps of 25 ps, every edge passes; only ``USER_DEFINED``
DCCA        CE passes while CLKI is low (a latch), so a gated clock has no
            runt pulse and a buffer with CE tied high passes a level, such as
            the core reset, as well as a clock
BB          T high for input
==========  ====================================================================

The models fix a latency for each DDR and gearing cell. The device's own
latencies have not been measured here, so a controller must not depend on an
exact cycle count of these cells.

The receive clocks reach their registers through the primary network with no
PLL feedback to take its delay out, and the RGMII receive delay cells are
placed against that delay. The USB PLL's outputs reach their flops a little
after CLKOUT reaches its pin. ``wb_pin_clock`` in the shell adds both in
simulation, 2.25 ns for each rx_clk and 0.25 ns for CLKOUT on its way to the
USB PLL, the middle of the ranges that the interface budgets assume. In
synthesis it is a plain wire. lrx_clk and the other PLL clocks arrive without
delay.

What was built
--------------

The shell was synthesized (Yosys, ``synth_ecp5``) with a stand-in core that
loops every input to an output, placed with the static placer and routed by
nextpnr 0.11 with the generated LPF, and packed with ecppack. No real core was
in the design, so the figures below only show that the clocking and I/O are
legal. That build predates the USB PLL, the move of the right link PLL to
PLL_LR and the move of CLKOUT to A24. A throwaway design with the right link
PLL at PLL_LR driving a bank 2 ODDR71B and the USB PLL at PLL_UR fed from A24
placed and routed in nextpnr 0.11.1, with the edge clock on the dedicated
route from PLL_LR and all three USB clocks on the primary network.

=====================================  =========================================
Item                                   Result
=====================================  =========================================
PLLs                                   3 of 4, at PLL_LL, PLL_UL and PLL_UR
Edge clocks                            eclk_l on bank 7 ECLK0, eclk_r on bank 2
Primary clocks (DCCA)                  13 of 56
I/O (TRELLIS_IO), IOLOGIC, SIOLOGIC    181, 101, 44
Bank VCCIO in the bitstream            3.3 V x 2, 2.5 V x 2, 1.8 V x 3
hr_ck_enable transfer, routed          5.22 ns of 7.5 ns
Warnings                               none after DRIVE was dropped off the
                                       2.5 V and 1.8 V pins
=====================================  =========================================

A short Icarus run of the shell with the models showed the PLL outputs at 8,
20 and 10 ns, hr_clk90 2.5 ns after hr_clk, both link halves out of reset, and
the forwarded clock sending four ones and three zeros per word. That run used a
throwaway testbench and is not part of CI.
