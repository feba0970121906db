=========
Floorplan
=========

The floorplan holds each HyperRAM channel's hr_clk logic beside its own
pins and leaves everything else to the placer. The channels are the only
units with a region. Their hr_clk paths have 10 ns, the pins of channels 0
to 3 run down bank 6 on the lower left and those of channels 4 to 7 down
bank 3 on the lower right, and a channel whose logic drifts towards the
middle of a device that is 80% full loses its paths to wire. Without
regions the first whole-design place and route reached 70.9 MHz on hr_clk
against 100, and with them the ninth reached 108.8 MHz. The MACs, the
core units and the link need no region: HeAP puts the MACs along the top
edge next to their pins, and the register slices between the channels and
the core let the two sit far apart.

Regions
=======

``fpga/floorplan.py`` is read by nextpnr through ``--pre-place`` and
creates one rectangular region a channel with ``createRectangularRegion``.
Coordinates are nextpnr tile columns (X, 0 to 126) and rows (Y, 0 to 95,
counted from the top edge). Logic slices lie in columns 2 to 124, and rows
46, 58, 70, 82 and 94 hold block RAM instead. Channels 0 to 3 take the 30
columns next to the left edge and channels 4 to 7 the 30 next to the right
edge. The row bands follow each channel's twelve balls down its bank and
overlap, so a channel can spill into its neighbour's rows:

=========  =======  =======  ========
Channels   Left     Right    Rows
=========  =======  =======  ========
0 and 4    1-30     96-125   40 to 62
1 and 5    1-30     96-125   50 to 80
2 and 6    1-30     96-125   68 to 94
3 and 7    1-30     96-125   78 to 94
=========  =======  =======  ========

Columns 31 to 95 and rows 0 to 39 carry no region. For example, channel 2
(pins V4, U5, U6 and the rest in bank 6) may use any tile from (1, 68) to
(30, 94), which it shares with channels 1 and 3.

What a region holds
===================

A region takes a cell only when the cell can be shown to belong to one
channel:

#. every flop clocked by hr_clk whose name lies under ``g_channel[n]``
   in the core or under the shell's ``hyperram[n]`` block, and the
   channel's block RAMs (its write and read stripe FIFOs),
#. then, in up to four passes, every LUT whose outputs reach cells of that
   one region and nothing else,
#. then, for every flop, the LUT that drives its data input joins the
   flop's region, or the flop joins the LUT's. A flop fed by a slice that
   is not in logic mode (a carry chain or LUT RAM) is taken out of its
   region instead.

The last step is needed because nextpnr packs a flop with the LUT that
feeds it into one slice. A region that held the flop but not its LUT left
the legalizer without a legal site (``Unable to find legal placement for
cell 'core.ingress.pop_LUT4_Z_6'`` in the tenth place and route), and a
carry chain or LUT RAM cannot follow a flop into a region. On the netlist of the
eleventh place and route the script put 11,356 cells into the eight
regions. It prints its own count on every run (``floorplan: N cells in
regions``).

We do not place by name beyond the hr_clk flops and block RAMs. Yosys
names a LUT after the net it drives, and many nets of the drain and the
crossbar are channel ports (``u_read_command.u_ram.wr_en``,
``u_trained_sync.sync_hold``). The floorplan of the ninth and tenth place
and route took every cell named under ``core.g_channel[n]``, which pinned
parts of the drain's gather loop into the two lower corners and left
core_clk at 40.6 to 45.9 MHz. The present rule gave 52.40 MHz on the
eleventh run and 58.78 MHz on the committed seed of the twelfth.

The read capture
================

The 72 HyperRAM read pins have their capture cells fixed beside them, in
the same pattern for every pin, so that the nine pins of a channel see
about the same routed delay. Training chooses one tap for all nine, so what
counts is that the routes look alike, and ``scripts/check_read_skew.py``
measures the spread after routing (Interface timing budgets, HyperRAM
read). nextpnr allows one clock and one clock polarity in a logic tile, so
each kind of cell takes tiles of its own. With near, middle and far the
slice columns 2, 3 and 4 on the left (124, 123 and 122 on the right), the
k-th capture pin of I/O row Y, counted in PIO order, takes slice k of these
tiles:

==================  ========================================  ====================
Tile                Cells                                     Clock
==================  ========================================  ====================
(near, Y)           both phase multiplexers and output flops  hr_clk, rising
(middle, Y)         phase 0 rising-edge sample                hr_clk, rising
(far, Y)            phase 0 falling-edge sample               hr_clk, falling
(near, Y + 1)       phase 1 rising-edge sample                hr_clk90, rising
(middle, Y + 1)     phase 1 falling-edge sample               hr_clk90, falling
==================  ========================================  ====================

That is 576 cells. The script finds them through each pin's DELAYF output
and the nets that follow, because the output flops carry the shell's
``rise_in`` and ``fall_in`` names, and it stops with an error if a pin does
not have the four samples, two multiplexers and two output flops, or if an
I/O row holds more than four capture pins. Regions of a few tiles per pin
did not work: HeAP filled those tiles with other clocks first and then
found no legal site for a capture flop (``Unable to find legal placement
for cell 'hyperram[7].capture.rise_1_TRELLIS_FF_Q_8'``).

The USB inputs
==============

A ninth region, ``usb``, covers X 76 to 104 and Y 1 to 12, beside the USB
pins on the top edge (X 83 to 96). The USB inputs are taken in their I/O
cells on ``usb_capture_clk``, and the logic from there to the next
``usb_clk`` flops has 6.37 ns (Interface timing budgets, USB FIFO bridge).
nextpnr treats the two PLL outputs as unrelated clocks and does not time
that path, so only the crossing check measures it. The script follows the
nets out of every I/O cell clocked by ``usb_capture_clk`` through up to two
levels of LUTs and takes those LUTs and the flops they reach, 160 cells on
the netlist of ``e0c59fa``. Left free, the ``usb_wr_n`` flop landed twenty
columns from its input cell on one seed and the path took 6.62 ns; with the
region the four seeds of ``runs/2026-12-22-fourteenth-pnr`` took 5.16 to
6.07 ns.

Left to the placer
==================

Everything outside the regions is placed freely: the core_clk half of each
channel (the FIFO write side, the read output registers and the status
synchronizers), the register slices, the crossbar, the engines, allocator,
page map and rebalancer, the drain and the link, the MACs, the registers,
trace and USB bridge. The I/O cells, PLLs, edge clocks and gearing cells
are fixed by the pin plan. The regions work only with HeAP. The static
placer left channel 0's cells as far out as X = 64 in the second place and
route, so the release flow runs

::

    PLACER=heap scripts/pnr.sh SEED --pre-place fpga/floorplan.py --router router1

The placement picture in the run record of the fourteenth place and route
(``runs/2026-12-22-fourteenth-pnr/placement.png``) shows where every unit
landed on seed 1, one colour a unit.

Limits
======

The regions follow the netlist only through hr_clk and the block RAMs, so
any logic moved into or out of hr_clk inside a channel changes what they
hold. A rename of the ``g_channel`` generate block in ``wb_core`` empties
them, and the script's count then reads 0. The row bands were drawn from
the pin plan and have not been tuned, and the whole-design runs with them
are the ninth to twelfth place and route, the last on the netlist of
``1d62548``. The USB PLL, the move of the right link PLL to PLL_LR, the
15-tap RGMII receive delays and the core reset's DCCA came later, and no
whole-design place and route has run with them and the regions yet.
