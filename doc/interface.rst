=============================
Interface of the write buffer
=============================

The chip meets the outside world through six groups of pins: four RGMII
host ports, eight HyperRAM channels, the LVDS link to the back-end with its
return lane, the USB FIFO bridge, the PHY management and reset pins, and
four LEDs. Pin numbers, banks and I/O standards are in the pin and bank
plan, and clocks and resets in the clock and reset plan. Frame layouts and
the register map are in the formats section of the specification. This
document says what is seen on each group and, wherever two requests can
meet on one address or resource, what the outcome is or that the order is
free.

Pin groups
==========

Host ports
----------

Each port is an RGMII interface to its PHY, receive in its own ``rx_clk``
and transmit in ``tx_clk``. The port accepts frames at 10, 100 and 1,000
Mb/s and transmits at the speed it sees on receive (``port_speed``). It
takes only transport frames (EtherType 0x88B5, version 1) and drops the
rest. It sends notify frames (grants, statuses and query replies) to the
source address of the last valid frame, from ``02:57:42:00:00:0p``, with
the minimum Ethernet frame length and the standard gap. A port sends
nothing until it has received a valid frame.

While the port is not accepting (port, link, path or pool down) every
request is answered with ``port_down`` and no grant is sent, while data for
bytes already granted is still taken. A port whose receive clock stops is
down within 67 core cycles of the last edge, and its uncommitted pages are
back in the pool within 853 core cycles.

PHY management
--------------

``phy_reset_n[p]`` holds PHY ``p`` in reset while ``core_clk`` is in reset
and for ``phy_reset_hold`` core cycles after (500,000 after reset, 10 ms).
It rises once the cycles counted since the core reset ended reach
``phy_reset_hold``, so a write of a smaller value releases the PHYs at once
if that count has passed, and it falls again only at the next core reset.
The count stops at the release. ``mdc`` and ``mdio`` run IEEE 802.3 clause 22
management, and the core uses them only to read the PHYs' link state. The
four PHYs share the pair, and the PHY of port ``p`` must be strapped to
address ``p + 1`` (1 to 4). We keep off address 0 because many PHYs answer
it as a broadcast address by default, and a read of it would then be
driven by all four at once.

Once ``phy_reset_n`` is high, the master (``wb_mdio``) reads the basic
status register (register 1) of PHY 1, 2, 3 and 4 in turn, back to back,
and never writes. Each read is a clause 22 read frame followed by one idle
bit with the line released. The PHY's link status bit (register 1 bit 2)
and whether the PHY answered go to the ``phy_link`` register. While
``phy_reset_n`` is low, MDC is low, MDIO is released and ``phy_link`` reads 0.

=====================  ===================================================
Item                   Value
=====================  ===================================================
MDC                    ``core_clk`` / 24, 2.083 MHz, 240 ns high and low
Frame bits 0 to 31     preamble, 32 ones driven by the master
Frame bits 32 to 45    start 01, opcode 10, PHY address, register 00001
Frame bits 46 to 63    turnaround and 16 data bits, driven by the PHY
Frame bit 64           idle, released by both
One read               65 MDC periods, 31.2 µs
One round of four      124.8 µs
=====================  ===================================================

A divide by 20 would sit exactly at the 2.5 MHz limit of clause 22, so a
``core_clk`` a few ppm fast would exceed it. We divide by 24 instead, which
stays legal for any ``core_clk`` up to 60 MHz.

The master changes MDIO at the falling edge of MDC, 240 ns after and 240 ns
before the rising edges at which the PHY samples it (clause 22 asks for 10
ns either side). It takes the PHY's read data at the rising edge of MDC as
well. The PHY drives each bit 0 to 300 ns after a rising edge and keeps it
until at least the next one, so every bit is stable for the last 180 ns
before the edge that samples it, less the board and pad delays. In the
FPGA the input passes a two-flop synchronizer in ``core_clk``, and the bit
kept is the one its first flop took at the same ``core_clk`` edge that
raises MDC. The delays of the MDC output, the PHY and the MDIO input are
then all hold margin.

A PHY that answers drives the second turnaround bit (frame bit 47) low.
When nothing drives it, because the PHY is missing, still in its own reset
or strapped to another address, the pull-up keeps MDIO high and the master
records the PHY as not answered with its link down, instead of taking the
all-ones word as a link. The pad's pull-up is the only one in the pin and
bank plan. It is weak, but nothing depends on how fast a released line
rises, because the master drives every preamble bit itself.

A change of a PHY's link shows in ``phy_link`` within one round (125 µs).
Register 1 bit 2 latches low in the PHY, so a link that drops and comes
back between two reads still reads as down once.

Many PHYs keep their receive clock running while the link is down, so the
clock alone does not show a lost link. With ``control`` bit 10 (PHY link
gate) set, a port whose ``phy_link`` bit is 0 is down exactly as if its
receive clock had stopped: its transfers abort, requests are answered with
``port_down`` and its reservation returns within the same bounds, counted
from the cycle in which ``phy_link`` changes. Its receive domain is held
in reset as well, so a frame arriving at that moment is dropped. The port
comes back as soon as ``phy_link`` shows the link again and the rebalancer
activates it, without the clean-clock wait that follows a stopped clock.
The bit is 0 after reset, so software sets it once the PHYs are out of
reset and have been read, and a board without management wiring keeps the
clock-only behaviour. While the PHYs are held in reset ``phy_link`` reads
0, so setting the bit then takes every port down.

HyperRAM channels
-----------------

Each channel drives one 128 Mb HyperRAM: ``CK`` and ``CK#`` as a
differential pair, ``CS#``, ``RWDS`` and ``DQ[7:0]``. The shared
``hr_reset_n`` is low for the first 200 µs after configuration and high
after that, and no domain reset pulls it low again, so an ``hr_clk`` reset
keeps the devices' contents. The bus shows these transactions only:

* a write of configuration register 0 (fixed latency after each channel
  start, then variable latency with an initial latency of 6 clocks),
* a write and reads of the 64-byte training pattern at byte address
  0x80_0000,
* linear bursts of exactly 512 bytes at byte address ``512 p`` for page
  ``p`` (0 to 16,383), never crossing 0x80_0000.

Chip select is never low for longer than 274 clocks (2.74 µs) and stays
high for at least 4 clocks between transactions. Reads come before writes
when both are waiting. A channel that fails a read capture check flushes
its FIFOs and trains again, and while it is down it takes no stripe.

LVDS link
---------

The link transmits one 70-bit column every 80 MHz cycle, five lanes and a
forwarded clock on each side, 7 bits a lane a cycle. Each side runs from
its own PLL, so the two halves are the same frequency with a phase that the
back-end removes by aligning on the frame start. The left side also takes
the return lane and its forwarded 80 MHz clock. The column, page frame,
training column and status word formats are in the formats section. What
the link does with them is in the specification's Drain and link section.
On the pins, the back-end can expect:

* training columns from configuration until it reports lock with the
  sender's epoch,
* page frames with consecutive sequence numbers, each page once, except
  that after a replay or retraining the window (at most 64 pages) is sent
  again from its oldest page,
* idle columns between frames whenever no page is ready.

The back-end must send a status word every 40 return clock cycles, and the
sender declares the link down after 8 status periods without a valid one.
``link_sideband_out`` is driven low and ``link_sideband_in`` is not used in
this release.

USB bridge
----------

The bridge is a synchronous 245 FIFO interface in ``usb_clk`` (60 MHz, from
the bridge device). Commands and answers are in the formats section. A read
is answered in command order. A command cut by a ``usb_clk`` reset is
dropped without an answer, and a read whose register access does not
complete within 1,024 ``usb_clk`` cycles (a ``core_clk`` reset, for
example) answers 0xDEAD_BEEF.

LEDs
----

=======  =================================
LED      Lit while
=======  =================================
0        pool ready
1        link up
2        every enabled port up
3        any bit of ``errors`` set
=======  =================================

Registers
=========

Every register is in ``core_clk``, and each access is acknowledged in the
next cycle. Writes take effect in the cycle after the acknowledge unless
the table below says otherwise. Reads return the value at the end of the
cycle before the acknowledge. Counters wrap.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register
     - When a write takes effect
   * - ``control``
     - port enable bits at the next rebalancing pass, link enable and force
       retrain at once
   * - ``window``
     - at the start of the next window
   * - ``data_timeout``
     - for every transfer at its next timeout check
   * - ``ecc_inject``
     - on the next entry written, then the field clears
   * - ``phy_reset_hold``
     - at once (see PHY management)
   * - ``hr_retrain_interval``
     - once the value has crossed into ``hr_clk`` (a few cycles), counted
       from the last training
   * - ``port_floor``, ``port_weight``, ``owner_floor``, ``owner_weight``
     - a write that cannot raise the reserve at once in the reserve and
       the admission checks, and in the shares at the next rebalancing
       pass; one that can raise it is staged and applied by the
       rebalancer once ``U - reserve`` covers the increase, and a second
       such write to another register while one is staged is refused
       (specification, Reservation rebalancer, Staged floor and weight
       writes)
   * - ``trace_control``
     - at once (a rising edge of bit 0 clears the buffer and arms it)

``owner_share`` and ``port_share`` show the result of the last pass.

Requests that meet
==================

Within one ``core_clk`` cycle, the units take their inputs as registered at
the start of the cycle and write their results at the end, so two requests
in one cycle see each other only through the rules below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Four allocates and two releases in one cycle
     - All six are served. Allocates take the eligible banks in port order
       from the allocation pointer, releases go to the release pointer's
       bank and the next. A page released in the cycle is not eligible
       before the next one, so it cannot be handed out in the same cycle.
       Allocate answers appear in the next cycle.
   * - Allocate and release on one bank in one cycle
     - Both happen. The bank's count changes by the push less the pop. The
       released page goes to the tail and the allocate takes the head.
   * - More allocates than eligible banks
     - The first ones in port order are granted, the rest are refused and
       ask again. This happens only with 3 pages free or fewer (no page
       lost).
   * - Two admissions above the floors in one cycle
     - Checked centrally in port order. The k-th passes only if its
       above-floor part fits in the slack left by the ones before it, so two
       ports can never both take the last pages above the reserve.
   * - Allocate and release for one owner in one cycle
     - Independent. The held count changes by the net amount and the
       reserve is recomputed from it, so the reserve never drifts.
   * - Admission and release for one owner in one cycle
     - The admission is checked against the held count, ``U`` and the
       reserve as they stood at the start of the cycle. The release counts
       from the next cycle, so it cannot make the admission fail.
   * - Two releases for one owner in one cycle
     - Both are taken, the held count falls by two.
   * - Completion and abort
     - They never meet on one page. A completion covers only sent pages,
       which belong to committed transfers, and an abort covers only pages
       of uncommitted transfers. Both can arrive in one cycle for different
       pages, and then go to the two release ports.
   * - Completions and the reclaim walk
     - Completions have release port 0. The walk has release port 1, and
       release port 0 in every cycle in which no completion is waiting.
   * - Splice onto a list while its last page is being taken
     - The walk of a reclaim list's last page waits a cycle for an abort
       splice onto the list. A commit splice onto a drain queue hides the
       queue from the drain for that cycle.
   * - Register write during a rebalancing pass
     - The write takes effect in the next cycle, and the pass uses whatever
       value it reads. A later pass uses the new value throughout.
   * - Port goes down during a pass
     - A new pass starts as soon as the current one ends.
   * - Port goes down while a transfer commits
     - A transfer that has all its data commits and its pages drain. A
       transfer still receiving data aborts. The port's state is taken at
       the end of the cycle, so a transfer whose last stripe completes in
       the cycle the port goes down commits.
   * - Port goes down during an admission
     - An admission answered in the cycle the port goes down is cancelled
       with its transfer.
   * - Status and grant for one tag
     - A tag's grants always go out before its final status, in one notify
       frame or in earlier ones. No grant follows an error status for that
       tag.
   * - Query and grant for one tag
     - Both go through the port's notify queue in the order they are made,
       and a reply made after a grant shows that grant's bytes.
   * - Two frames for one transfer
     - A port receives one frame at a time, so there is no tie. Frames are
       taken in arrival order.
   * - Data and data timeout for one transfer
     - A frame accepted in the cycle of the timeout check wins, and the
       transfer carries on.
   * - Trigger during trace readout
     - Ignored. Capture stops at ``done`` and only a new rising edge of the
       arm bit starts it again, which also discards what was not read.
   * - Register read of the trace while it captures
     - ``trace_data`` reads 0 until ``done``.
   * - Error injection and a release in one cycle
     - The injection applies to the first entry written from the cycle after
       the ``ecc_inject`` write.
   * - Link retraining and a completion
     - A completion received during training is taken if it is of the
       sender's epoch and in the window. Others are ignored.
   * - Force retrain while training
     - Training starts again. Nothing else changes.
   * - A reset ending and an access in the next cycle
     - A unit is ready only when its own ready output says so (pool ready
       after 2,048 cycles of initialization, a transfer engine after 4,096,
       a channel when trained, the link when up), and an access before that
       is refused or waits as the unit's section says. A receive frame is taken only if it started
       after the port's reset ended.
   * - Two USB commands
     - Taken in order, one register access at a time.
