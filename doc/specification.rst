==========================
Write buffer specification
==========================

The write buffer takes four gigabit host ports into one pool of 16,384
pages of 4 KB, held in eight HyperRAM channels, and drains the pages over a
ten-lane LVDS link to the back-end board. A host asks its port for a
transfer of up to 128 KB. The port's transfer engine reserves the whole
transfer's pages from the pool, allocates pages a few at a time and grants
the host the bytes they hold, and the data is written through to HyperRAM.
When the last byte of a transfer is in memory the transfer is committed and
its pages are queued for the link. A page goes back to the pool only when
the back-end returns its completion.

The pool is shared by owners at two levels, the four ports and the
initiators within each port. Every owner has a weight and a floor. The
rebalancer lends the share of idle owners to busy ones, but an owner with
demand can always get back to its floor. This document gives the rules
that the RTL and the testbenches both follow, with the arithmetic behind
every size and margin. The pin and bank plan and the clock and reset plan
are separate documents. What is seen at the pins and registers, including
the outcome when requests meet, is in the interface specification.

Rates
=====

Every figure below is for one port at the gigabit line rate unless it says
otherwise. The target is 940 Mb/s of payload a port, 3.76 Gb/s in all.

Host transport
--------------

Transport frames are Ethernet II frames with the standard 1,500-byte
payload. Every frame costs 38 bytes on the wire beyond its Ethernet payload
(preamble 8, MAC header 14, FCS 4, gap 12), and the transport header takes
24 bytes of the payload, so a data frame carries at most 1,476 bytes of
data and costs 62 bytes beyond them. A request rides in the header of a
data frame, or several go in one request frame, so in a steady stream no
transfer costs a frame of its own. Grants and statuses travel the other way
and cost nothing on the receive side.

A transfer of ``L`` bytes therefore takes ``n = ceil(L / 1,476)`` frames
and ``L + 62 n`` bytes of wire time, and its payload rate is
``1 Gb/s · L / (L + 62 n)``.

=================  ======  ========  ==========  ============
Transfer           Frames  Overhead  Wire bytes  Payload rate
=================  ======  ========  ==========  ============
4 KB (4,096)       3       186       4,282       956.6 Mb/s
8.5 KB (8,704)     6       372       9,076       959.0 Mb/s
64 KB (65,536)     45      2,790     68,326      959.2 Mb/s
128 KB (131,072)   89      5,518     136,590     959.6 Mb/s
Mixed              143     8,866     218,274     959.4 Mb/s
=================  ======  ========  ==========  ============

The mixed stream sends one transfer of each of the four sizes in turn
(209,408 bytes of payload). Lengths are multiples of 4 bytes. Every length
from 1,944 bytes up reaches 940 Mb/s, and so does every length from 972 to
1,476 bytes. Lengths of 968 bytes or less, and from 1,480 to 1,940 bytes,
cannot reach it because a frame's 62 bytes weigh too much against the data
it carries. For example, 1,480 bytes need two frames and 124 bytes of
overhead, which gives 922.7 Mb/s.

At 100 and 10 Mb/s a byte on the wire takes 10 or 100 times as long, while
a frame still costs the same 62 bytes, so every payload rate above scales
with the line rate. The target of 940 Mb/s is 94% of the gigabit line, and
the same fraction gives 94 Mb/s a port at 100 Mb/s and 9.4 Mb/s at 10 Mb/s.
The lengths that reach it are the same at every speed. For example, a 4 KB
transfer runs at 95.66 Mb/s at 100 Mb/s and at 9.566 Mb/s at 10 Mb/s, where
its 4,282 wire bytes take 3.43 ms, and a 1,476-byte transfer in one frame
runs at 9.597 Mb/s.

Core paths
----------

The ingress path is four 32-bit lanes at 50 MHz (6.4 Gb/s), and each lane
moves one 512-byte stripe in 128 cycles. At 940 Mb/s a port the path
carries 3.76 Gb/s, a load of 58.8%, or 60.0% at the 960 Mb/s that the
longest transfers reach. The egress path is also 128 bits at 50 MHz. The
link takes 64 bits at 80 MHz (5.12 Gb/s), so the egress path has 25% in
hand over the link and never sets the drain rate.

HyperRAM channels
-----------------

Each channel is 8 bits at 100 MHz DDR, 2 bytes a clock, so a 512-byte
stripe is 256 data clocks. A stripe is one burst. The device runs with
variable latency at an initial latency of 6 clocks, which the refresh
flag on RWDS doubles when a burst collides with the device's own refresh.
We budget every burst as a collision.

=============================================  ======  =========
Part of a burst (hr_clk cycles)                Normal  Collision
=============================================  ======  =========
Command and address (3) and latency, to data   8       14
Data, 512 bytes                                256     256
Read capture pipeline (trained, 1 to 4)        4       4
Chip select high and recovery                  4       4
Controller turnaround                          3       3
Total                                          275     281
=============================================  ======  =========

The worst burst is 256 / 281 = 91.1% efficient, against the 70% that the
requirements budget with. Chip select stays low for at most 14 + 256 + 4 =
274 clocks, 2.74 µs, inside the device's 4 µs limit. The channel as built
(HyperRAM channel, below) keeps chip select low for up to 277 clocks on a
read and high for at least 5 between transactions, so its worst read burst
takes 283 clocks, 90.5%, and the figures below fall by less than 1%
(11.58 Gb/s over eight channels, 64.9% busy at 940 Mb/s a port). At 281 clocks a
burst, a channel moves 512 bytes every 2.81 µs, 1.458 Gb/s, and the eight
channels 11.66 Gb/s. The traffic at 940 Mb/s a port is 3.76 Gb/s of writes
and 3.76 Gb/s of reads, 7.52 Gb/s, so an evenly loaded channel is 64.5%
busy (65.9% at 960 Mb/s a port).

A page's stripes are spread over the channels by its page number (see
HyperRAM below). Only the partly filled last page of a transfer can load
one channel more than the others. In the worst case for 8.5 KB transfers,
every third page's single stripe lands in the same channel, which then
carries 3 stripes per transfer instead of 17 / 8 = 2.125, and is 64.5% ×
3 / 2.125 = 91.0% busy. Page numbers come out of the free list in rotation,
so this needs a pathological release order and has not been seen, but it
still fits.

Link
----

The link sends one 70-bit column every 80 MHz cycle, 64 bits of data and 6
of control. A page frame is a start column carrying the header, 64 columns
for each filled stripe, and an end column carrying the CRC. A full page is
2 + 512 = 514 columns, 6.43 µs, so the link carries 80 MHz / 514 = 155,642
full pages a second (5.10 Gb/s of data). At 940 Mb/s a port the pool takes
in 3.76 Gb/s / 32,768 bits = 114,746 pages a second, a link load of 73.7%.

Partly filled pages
-------------------

Each page carries its length, and only its filled stripes
(``ceil(length / 512)``) are written, read and sent. An 8.5 KB transfer is
17 stripes, two full pages and a third page holding one stripe, so it costs
514 + 514 + 66 = 1,094 columns. At 940 Mb/s a port that is 53,998
transfers a second and 59.1 million columns a second, a link load of 73.8%.
Had every page been sent as a full frame, the same stream would need
3 × 514 = 1,542 columns a transfer and 104% of the link.

The last stripe of a transfer is written, read and sent whole, so short
tails cost a full stripe. Among lengths that reach 940 Mb/s, the worst for
the link is 2,052 bytes (five stripes for four stripes' worth of data),
which loads the link to 92.5% and each channel to 80.7% when all four
ports send it at line rate. Lengths from 1,028 to 1,148 bytes would need up
to 111% of the link at line rate, and on those the drain sets the pace
(down to about 848 Mb/s a port at 1,028 bytes) and the pool fills until grants slow down. No
length is lost or mis-stored because of this, it is only slower.

Page pool
=========

.. include:: spec/allocator.rst

Allocator bounds
----------------

The allocator contract gives the rules, and here we derive what they imply.
Think of the whole free list as one queue whose positions are numbered
round the banks, so that position ``j`` lives in bank ``j mod 8``. A
release appends at the tail, and the release pointer is the tail's bank.
We claim that at the start of every cycle, with ``F`` pages free,

* the free pages occupy the ``F`` positions from the allocation pointer
  ``a`` onwards, so bank ``b`` holds ``floor(F / 8)`` pages, plus one if
  ``(b - a) mod 8 < F mod 8``, and
* the release pointer equals ``(a + F) mod 8``.

This holds after initialization (``F = 16,384``, both pointers at 0).
Suppose it holds at the start of a cycle with ``r`` requests (at most 4)
and ``s`` releases. The non-empty banks are the ``min(F, 8)`` banks from
``a`` on, in order, so the eligible list ``L`` is ``a, a + 1, ...`` with no
gap, and the ``g = min(r, F)`` grants take exactly the first ``g`` queue
positions. The allocation pointer moves to ``a + g``, which is the new
head. The releases go to banks ``a + F, a + F + 1, ...``, which are the
next tail positions, and the release pointer moves on by ``s``. The free
pages again run from the new ``a`` for ``F - g + s`` positions, which
proves the claim for the next cycle. A page released in cycle t joins at
the tail and is not counted in ``F`` until cycle t + 1, as the contract
requires.

Two exact bounds follow, and both are tighter than the plan's:

* No bank ever holds more than ``ceil(F / 8)`` pages, at most 2,048 with
  the whole pool free. The 2,048-entry RAM of a bank holds a full bank
  even without its head register, so the head register is one entry of
  margin.
* The eligible banks number ``min(F, 8)``. A request is refused only when
  fewer than ``r`` pages are free, that is with at most 3 pages free. The
  saturation test's rule (no refusal with 16 or more free) is therefore
  met with 13 pages to spare.

Skipping an empty bank never happens in this design except past the end
of the queue, so the skip logic only matters after a lost page. We checked
the claim by an exhaustive search of every reachable state of the counts
and pointers, for every number of requests (0 to 4) and releases (0 to 2)
in every cycle, at pool sizes from 8 to 64 pages: every reachable state
was the queue described above (72 states at 8 pages, ``64N + 8`` at
``8N`` pages).

A double-bit error drops a page at a bank head and breaks the pattern,
because one bank is then a page short. The proof above no longer applies
and we only have search results. With up to ``k`` pages lost the search
found no bank above ``ceil((F + k) / 8)`` and none above its starting count
(2,048 at full size), so a bank still never overflows. No request was
refused with 4 or more pages free for ``k`` up to 4, and with up to 6 free
for ``k`` of 5 and 6. The search covered pool sizes of 16 to 48 pages for
``k`` up to 2, and 16 to 32 pages for larger ``k``. After a lost page the
saturation test's no-refusal rule still holds, since it only looks at 16 or
more free, but the exact figures above no longer do.

Saturation test
---------------

The allocator must take four allocates and two releases in every cycle,
and the core-level test shows it at full size. Such a cycle removes two
pages from the pool, so from a full pool the free count reaches 16 after
(16,384 - 16) / 2 = 8,184 cycles, and a single run cannot stay at
saturation. The test therefore runs in episodes:

1. drain from full to 16 free with four allocates and two releases a
   cycle (8,184 cycles),
2. hold the free count between 16 and 64, alternating cycles of four
   allocates and two releases with cycles of two releases only (a release
   cycle first), for 8,192 cycles, 4,096 of them with four allocates and
   two releases,
3. refill with two releases a cycle (about 8,184 cycles).

Each episode gives 8,184 + 4,096 = 12,280 cycles of four allocates and two
releases in about 24,560 cycles, so the 500,000 cycles that the test
requires take 41 episodes and about 1,007,000 cycles.

A cycle of four allocates moves the allocation pointer by exactly 4, so
one episode sees only two pointer values. Between episodes the test
therefore moves the pointer with a few single allocates, so that the
episodes start from every one of the eight values. The release pointer
cannot be chosen separately, because it always equals the allocation
pointer plus the free count, modulo 8. The test passes when no request is
refused in a cycle with 16 or more pages free. The exact rule, which the
test can check in every cycle, is that a cycle with ``r`` requests and
``F`` pages free refuses exactly ``max(0, r - F)`` of them.

Note that with 8 or more pages free every bank is non-empty, so the hold
phase never skips a bank. Skipping and refusal only show below 8 free, and
a short phase that runs the pool down to empty covers them.

Page states
-----------

Every page is in exactly one state, held by one unit. The pool model tracks
the same states, and at the end of every run every page must be free.

===========  ==============================  =================  ==================
State        Where the page is               Held by            Counted in
===========  ==============================  =================  ==================
free         a free-list bank                allocator          ``free_count``
allocated    its transfer's list, filling    transfer engine    owner's held count
filled       its transfer's list, in memory  transfer engine    owner's held count
committed    its port's drain queue          drain scheduler    owner's held count
sent         the replay window               link sender        owner's held count
reclaim      a reclaim list                  reclaim walk       owner's held count
lost         nowhere                         none               ``lost_pages``
===========  ==============================  =================  ==================

A page joins the tail of its transfer's list in the page map as soon as it
is allocated, with its owner tag. Linking at allocation, rather than at
fill, means an abort finds every page of the transfer on one list.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - From
     - To
     - Event
   * - free
     - allocated
     - allocate granted, page linked to its transfer
   * - allocated
     - filled
     - the page's last filled stripe written to memory
   * - filled
     - committed
     - every page of the transfer filled, list spliced onto the port's drain
       queue
   * - committed
     - sent
     - drain reads the page and sends it with the next sequence number
   * - sent
     - sent
     - replay after a lost frame or a retraining
   * - sent
     - free
     - completion covers its sequence number, release port 0
   * - allocated, filled
     - reclaim
     - transfer aborted, list spliced onto a reclaim list
   * - reclaim
     - free
     - reclaim walk, release port 1 (or 0)
   * - free
     - lost
     - double-bit error found at the bank head
   * - any
     - free
     - ``core_clk`` reset (the pool is rebuilt)

A committed page is never aborted and an uncommitted page is never sent,
so a completion and an abort never meet on one page.

Reclaim rate
------------

An aborted transfer is handed to the reclaim walk with one step, and the
walk reads each page's entry to find the next page
and the owner tag, then hands the page to a release port. The next link of
a list is known only once its entry has been read and corrected, which
takes two or three cycles, so one list gives at most one page every two or
three cycles. To fill both release ports every cycle the walk must
interleave at least four lists (six at three cycles a page), and it must do
so however the aborted pages are spread over the lists. We require the walk
to deliver two pages a cycle whenever the pages of a stopped port wait,
through release port 1, and through release port 0 in every cycle in which
no completion is waiting. Completions arrive at most once every 42 core
cycles (a one-stripe page frame is 66 link cycles), except for a burst of
up to 64 after a retraining, which can hold release port 0 for 64 cycles.

The page map meets this with eight walkers, each following one aborted
transfer's list, and interleaves their reads on two lanes (see its section
below for the exact rules and the remaining bank-clash limit). Both
release ports pass through a register in the core on their way to the
allocator and the rebalancer, because the walk and the link sit far from
the free-list banks on the device. A released page therefore reaches the
free list one cycle later than it leaves the walk or the link.

.. include:: spec/page_map.rst

Reservations
============

Owners
------

The owners form two levels: the four ports, and the leaves within each
port. A leaf is one initiator (16 a port) in one traffic class. In the
first release only class 0 exists, so a port has up to 16 leaves, and with
the journal class it has up to 32. Each owner has a weight (1 to 255) and a
floor in pages. A leaf with weight 0 is disabled. The floors obey these
rules, checked whenever they change:

* every enabled owner's floor is at least one maximum transfer, 32 pages,
* the floors of a port's enabled leaves add up to at most the port's floor,
* the enabled ports' floors add up to at most the pool (16,384 pages less
  any lost).

An owner's held count is the pages it has reserved and not yet released,
whether allocated or not. An owner has demand while it has a request that
is not yet admitted.

Unreserved count and floor reserve
----------------------------------

The rebalancer keeps the unreserved count ``U``, the pages of the pool that
no owner holds (16,384 less lost pages less the sum of the held counts).
Note that this is not ``free_count``, because the free list still holds
pages that are reserved but not yet allocated. An admission check against
``free_count`` would count those pages twice.

An owner's shortfall is ``max(0, floor - held)``. The floor reserve is the
pages still needed to lift every owner to its floor,

``reserve = sum over ports p of max(shortfall(p), sum of shortfall(l) over the leaves l of p)``.

The rebalancer keeps ``U >= reserve`` in every cycle. Both are registers.
Every cycle, each owner's held count changes by its net amount (admitted
pages, less released pages, less unallocated pages handed back by an
abort), and the reserve term of every port whose owners changed is
recomputed from the new held counts, not adjusted event by event. This
avoids the drift that two releases, or a release and an admission, for one
owner in one cycle would otherwise leave.

Admission
---------

A transfer is admitted only as a whole: its page count ``n`` (1 to 32) is
reserved at once and stays held until the pages are released, so an
admitted transfer can always finish. Each engine asks for at most one
admission a cycle, and the rebalancer answers all four in the next cycle.
For an admission of ``n`` pages by leaf ``l`` of port ``p``, the
above-floor part is

``a = n - (term(p) before - term(p) after)``,

where ``term(p)`` is the port's reserve term, computed with ``l`` and ``p``
holding ``n`` more pages. The part of the admission that lifts an owner
towards its floor is ``n - a`` and needs no further check. The admission
passes when all of the following hold, judged against the pool after every
earlier admission (the rebalancer section below shows how its pipeline
counts the admissions still in flight):

1. ``n <= U``, so no admission ever holds a page that does not exist,
2. the central check: taking the cycle's admissions in port order, the
   k-th passes only if its ``a`` is at most
   ``U - reserve - (sum of a over the admissions passed before it this cycle)``,
3. if ``a > 0``, the leaf's held count after admission is within
   ``max(share(l), floor(l))`` and the port's within
   ``max(share(p), floor(p))``,
4. the port limits below allow it.

Releases in the same cycle, and any the pipeline has not yet counted,
are left out of the check. They can only raise ``U - reserve``, so the
check stays safe and the release helps a cycle or two later.

An owner with nothing held always has ``a = 0`` for a transfer of up to 32
pages, because its own shortfall is at least 32 and the port's term falls
by exactly ``n``. So an owner with demand is never refused by the pool
checks once its earlier transfers have drained.

Port limits
-----------

Each port has three limits, and inside each of them every leaf has a part
kept for it alone, so that one initiator cannot use up the port and hold
the others below their floors. A disabled leaf keeps its part too, because
pages and slots lent to others cannot be taken back when it is enabled:

=================================  ======  ==============  ======
Limit                              Total   Kept per leaf   Shared
=================================  ======  ==============  ======
Pages reserved, uncommitted        1,280   32              256
Transfer slots                     64      1               32
Pages allocated ahead of the data  40      1               8
=================================  ======  ==============  ======

The shared column is for the 32 leaves of a port with the journal class. A
limit is checked like the floors: after the admission, the port's total
plus the kept parts that other leaves have not yet used must not exceed the
limit. A leaf with nothing in use
can therefore always take one slot, one allocated-ahead page and a 32-page
transfer. The page limit must be at least 32 × 32 = 1,024 to keep a
maximum transfer for every leaf. We add 256 shared pages so a busy leaf can
have a second 128 KB transfer admitted while its first one finishes, and
the pulled-port timeline below shows that 1,280 pages still come back
within one rebalancing window. The ahead limit is a page for every leaf
and 8 to share. The first release has 16 leaves a port and builds the
engines with 896 pages and 24 ahead pages (16 kept and 8 shared), and a
journal class build takes the figures of this table (see the transfer
engine's journal class build).

Shares
------

Every rebalancing window (the ``window`` register, 1,024 core cycles,
20.48 µs at 50 MHz) the rebalancer recomputes every share. A port going
down or up starts a pass at once, and a pass ends within 160 cycles. A
floor or weight write that can raise the reserve is staged by the
rebalancer and applied only once ``U - reserve`` covers its increase with
512 pages to spare (see Staged floor and weight writes in the rebalancer
section), so ``U >= reserve`` holds whatever software writes. The other
floor rules are not checked by the hardware, and software must keep them.

The shares are computed from the top level down. At each level, for a
parent with ``E`` pages above its children's floors, the children that get
a part of ``E`` are the enabled children with demand, or all enabled
children when none has demand. With ``W`` the sum of their weights and
``R = floor(2^24 / W)``, computed once per parent,

``share(child) = floor(child) + floor(E · weight(child) · R / 2^24)``

for each of those children. Every other enabled child gets its floor, and a
disabled child gets 0, and an inactive port and each of its leaves 0. For the ports, ``E`` is the pool (16,384 less lost
pages) less the enabled ports' floors. For the leaves of port ``p``, ``E``
is ``share(p)`` less the floors of the port's enabled leaves. Because
``R <= 2^24 / W``, the shares of one parent never add up to more than it
has, and a page or two may be left over.

For example, take four ports with floors of 1,024 pages, of which ports 0
and 1 have demand with weights 3 and 1. Then ``E = 16,384 - 4,096 =
12,288``, ``W = 4``, ``R = 4,194,304``, and the shares are 1,024 + 9,216 =
10,240 for port 0, 1,024 + 3,072 = 4,096 for port 1, and 1,024 for ports 2
and 3. Had the weights been 2 and 1, ``R = 5,592,405`` and the shares would
be 1,024 + 8,191 and 1,024 + 4,095, one page short of an exact split.

Pulled port
-----------

When a port's receive clock stops, its uncommitted pages must be back in
the free list, and its share lent, within one rebalancing window. Its
committed pages stay on the drain queue and are freed by their completions
as usual. The worst case is a port with all 64 of its slots open and 1,280
uncommitted pages (the port cap of the journal class build, 896 in the
first release), while another port has just aborted 128 pages. When
``port_up`` falls, the engine's port-down pass offers the page map one abort
every 4 cycles for as long as a reclaim walker is free (see the transfer
engine section), so the walk sets the pace and not the number of transfers.

==========================================================  ===========
Step                                                        Core cycles
==========================================================  ===========
Clock-presence monitor declares the stop                    67
Port inactive, its floors leave the reserve, pass starts    68
Pass ends, the port's share is lent                         by 228
First abort offered by the engine's port-down pass          74
First abort spliced, its walk starts                        77
Last of 64 aborts spliced, as walkers come free             by 701
Last page through a release port, 77 + 1,408 / 2            by 781
With a burst of 64 completions on release port 0, + 32      by 813
Release register ahead of the free list, + 1                by 814
==========================================================  ===========

The walk starts with the first splice and takes two pages a cycle, and the
eight walkers are kept loaded because the engine offers the next abort as
soon as the page map has taken one. The margin is 39 cycles against the
853 of the interface and 210 against the 1,024-cycle window. The stop is
measured from the last receive clock edge, and the monitor's 64-cycle limit
takes up to three more cycles to see it through its synchronizer (see the
clock and reset plan).

In the engine bench (``engine_port_down_slots``), 64 open transfers
holding the 896-page cap were spliced from 11 to 385 cycles after
``port_up`` fell, one every 6
cycles against a page map stand-in that answers 3 to 5 cycles after the
request. The page map bench offers the aborts from cycle 74 at most one
every 4 cycles, as the pass does, and with 64 transfers the last page came
back 781 cycles after the stop for 1,280 + 128 pages
(``page_map_pulled_1280_slots``), 795 with release port 0 busy for 64
cycles from cycle 400, and 589 for 896 + 128 pages
(``page_map_pulled_896_slots``). The page map loads each aborted transfer
into one of eight reclaim walkers and reads with two lanes, one on each
port of the dual-port bank memories, so the figures are the same whether
the pages are random or all in one bank. With 40 transfers of 32 pages
aborted one every 7 cycles from cycle 67 the same 1,408 pages also took
781 cycles. At the top level a port holding its 896-page cap in 28
transfers had its pages back 607, 599 and 574 cycles after its last
receive clock edge at 1000, 100 and 10 Mb/s (``top_pulled_cap_*``).

Two cases can push the last page later. The pass starts when the sequencer
has finished the task it is on when ``port_up`` falls, which is one record
read and write, about 10 to 20 cycles. A transfer whose full stripes still
wait in the engine's stripe buffers keeps its pages until the stripes
have gone to their channels, because a page must not be reused while a
stripe for it is still on its way. The transfer is spliced by a later pass
(``engine_port_down_queued``). At 128 cycles a stripe, the eight buffers
take up to about 1,024 cycles to empty when the crossbar takes one stripe
after another, and longer behind a channel that is retraining, so the
pages of such transfers can come back after the window.

Two ports pulled in one window share the walk's two pages a cycle, and
their 2,560 pages take about 1,410 cycles, which is more than one window.
The requirement concerns one port, and this case is recorded in the design
review as well.

A pulled port is enabled again once its clock has run without a gap for
65,536 core cycles (1.31 ms), its reclaim lists are empty and the pool can
honour its floors, that is ``U - reserve`` covers the reserve its floors
add. The enable takes effect at a pass.

.. include:: spec/rebalancer.rst

Host transport
==============

The frame layouts, error codes and register map are in the formats section
at the end of this document, and the transfer engine's rules are in its own
section below. In outline, a host sends a write request naming an
initiator, a class, a tag and a length of 4 bytes to 128 KB, either in the
header of a data frame or in a request frame. The request takes a transfer
slot and waits, with demand, until the rebalancer admits its whole page
count. The engine then allocates pages a few at a time and, after each
page, sends a grant whose value is the cumulative number of bytes granted.
The host sends data in order within the granted bytes. When the last byte
is in HyperRAM the engine commits the transfer and sends a committed
status. Any fault in a transfer aborts it, returns its pages through a
reclaim list and sends an error status.

A port takes up to 64 request or query entries in any 32 µs ahead of data
at line rate, as many requests as it has slots. The engine needs about
0.38 µs an entry, so longer bursts can overrun the receive FIFO (see the
transfer engine's requests).

Lost frames
-----------

Ethernet gives no delivery guarantee, so every frame can be lost, and the
transport has to recover from each loss on its own:

* A data frame with a bad FCS is dropped and counted. If a later frame of
  the same transfer arrives, its offset shows the gap and the transfer
  aborts with ``offset_gap``.
* If the lost frame was the transfer's last one, no later frame shows it.
  The data timeout then aborts the transfer with ``timeout`` when at
  least ``data_timeout`` core cycles (reset value 500,000, 10 ms) have
  passed without a data frame or a grant for it, and releases its pages.
  The transfer engine section gives the exact window.
* A lost grant is made good by the next grant, because grants are
  cumulative. If it was the last grant of the transfer, the host sees no
  progress and sends a query, whose reply for an open transfer gives the
  bytes granted so far. If the host sends nothing, the data timeout ends the
  transfer.
* A lost committed or error status is recovered by a query, which reports
  the outcome of the tag's last transfer for as long as its slot has not
  been taken again.

A host should therefore query a tag when it has had no grant or status for
it within a time of its own choosing, well below ``data_timeout``, and
should not reuse a tag before it has the tag's final status.

.. include:: spec/mac.rst

.. include:: spec/xfer_engine.rst

Drain and link
==============

Drain
-----

The drain scheduler takes committed pages round-robin over the four ports'
drain queues. For each page it reads the filled stripes from their channels
in parallel, one 32-bit word from each in turn, and the framer sends them
interleaved, word ``w`` of stripe ``s`` as body word ``w · fill + s``. Each
sent page is given the next 16-bit sequence number and enters the replay
window, which holds up to 64 sent, uncompleted pages with their page
numbers and owner tags. A full window stops new pages until a completion
frees an entry.

Link framing
------------

Each column is 70 bits, 35 on the five left lanes and 35 on the five right
lanes, each half a 3-bit control field and a 32-bit word. Both halves carry
the same control value, and the back-end aligns the halves on the frame
start. The right half crosses from ``lvds_clk_l`` to ``lvds_clk_r``
through a small asynchronous FIFO. The page frame carries the header, the
filled stripes and a CRC-32 over header and payload, and repeats the
sequence number in its end column.

The return lane carries a status word every 40 ``lrx_clk`` cycles
(0.5 µs): lock, the epoch last seen, the completion (highest sequence
number stored in order), the expected sequence number, and a CRC-16. A
status word with a bad sync or CRC is dropped and counted.

Sequence numbers, window and completions
----------------------------------------

Sequence numbers are 16 bits and wrap. The window holds at most 64 pages,
far less than half of the 65,536 numbers, so a number ``c`` is in the
window exactly when ``(c - oldest) mod 65,536`` is less than the number of
pages held. A completion for a number in the window, from a status word of
the sender's own epoch, releases every page up to it through release port
0, one page a cycle. A completion outside the window or of another epoch is
ignored.

Replay
------

The sender goes back to the oldest page in the window and sends the window
again in order when either

* a valid status word shows an expected number ``E`` in the window while
  the frame with sequence ``E`` ended at least 150 core cycles (3 µs)
  before the status word arrived, or
* the window holds pages and three full-page frame times (1,542 link
  cycles, 19.3 µs) have passed since the later of the last advance of the
  completion and the end of the oldest page's frame in the current pass.
  Timing from the frame's end keeps one lost frame to one replay, because a
  replayed page can wait behind up to six frames already queued.

The 3 µs allowance covers the end of the frame to the back-end's CRC
check, the wait for the next status slot (0.5 µs), the status word itself
(0.5 µs) and its capture and crossing into ``core_clk``. We assume the
back-end takes at most 1 µs from a frame's end column to updating its
expected number. Without the allowance every frame still in flight would
look lost and start a replay. A frame lost or corrupted while the link
stays locked therefore costs one replay.

Link down and retraining
------------------------

The link is down when a status word reports no lock, when 8 status periods
(4 µs) pass without a valid status word, or when ``force_retrain`` is
written. While it is down, grants stop on every port, new requests are
refused with ``port_down``, and data already granted still lands. The
framer sends training columns, which carry the sender's next sequence
number and epoch, until a valid status word of the sender's epoch reports
lock. Then the sender resends the window from its oldest page and carries
on. The back-end stores pages only in sequence order and discards a
sequence number it already holds, so no page is lost or stored twice.

The epoch flips when the sender loses its state, which is only at a
``core_clk`` reset. The epoch bit sits in a register that the core reset
does not clear. After a core reset the training columns also carry a
restart mark, until a status word shows that the back-end has taken the
new sequence number as the one it expects. The back-end takes the sequence
number from training whenever the epoch differs from the one it last saw
or the restart mark is set. The mark is needed because a sender that is
reconfigured from power-up may start in the epoch that the back-end last
saw, and the epoch alone would then be ignored.

.. include:: spec/link.rst

HyperRAM
========

Devices and stripe map
----------------------

Each channel has one 1.8 V, 128 Mb HyperRAM. Stripe ``k`` of page ``p``
lives in channel ``(k + p) mod 8`` at byte address ``512 p``, so each
channel holds 512 bytes of every page, 16,384 × 512 bytes = 8 MB, in the
lower half of the device. For example, page 5 has stripe 0 in channel 5 and
stripe 3 in channel 0, both at byte address 2,560. The rotation spreads the
partly filled last pages of transfers over all channels.

A 64 Mb device holds exactly 8 MB, so it has no room for the read-capture
training pattern, and training would overwrite a stripe of a buffered page
and send it later with a good link CRC and wrong data. We therefore use 128
Mb devices, which have the same package, pins and voltage. The training
pattern sits at byte address 0x80_0000, just above the pool, and the
training logic cannot address the lower 8 MB, while pool accesses cannot
address the upper 8 MB.

Commands, latency and refresh
-----------------------------

Every pool access is one linear burst of one 512-byte stripe: three clocks
of command and address, the latency, 256 data clocks, then chip select
high for the recovery time. After power-up the channel waits 150 µs, writes
configuration register 0 for fixed latency (always doubled), writes the
64-byte training pattern and trains, then switches to variable latency with
an initial latency of 6 clocks. In variable mode the device drives RWDS
high during the command if the access collides with its refresh, and the
controller then waits the doubled latency. The device refreshes itself, and
the 2.74 µs longest chip-select low time leaves it room to do so. The
device figures used here (6-clock latency at 100 MHz, 40 ns recovery, 4 µs
chip-select limit, 150 µs power-up) are assumed from typical 1.8 V
HyperRAM data sheets and must be checked against the part fitted.

Read capture and retraining
---------------------------

Read data and RWDS are sampled in ``hr_clk`` after a 128-tap delay line.
Training reads the pattern at every tap, takes the centre of the widest run
of passing taps (at least 4 taps), and checks it with one more read. A
training that finds no such run starts again. RWDS is sampled as data to
find the first valid word of a read.

The channel trains again in idle time every ``hr_retrain_interval``
``hr_clk`` cycles (reset value 10,000,000, 100 ms). A full sweep of 128
taps at about 60 cycles a tap takes about 8,000 cycles (80 µs). A port
whose next stripe goes to a busy channel waits for it and stops taking
receive data, and its MAC receive FIFO (4 KB, 32.8 µs at line rate) must
cover the wait, or frames are dropped and transfers abort. A retraining
therefore holds the channel for at most 2,000 ``hr_clk`` cycles (20 µs) at
a time: it sweeps at most 16 taps, sets the delay back to the working tap,
and lets queued stripes through before the next step. A step of 16 taps
takes about 16 × 60 = 960 cycles, and returning the delay line over at most
127 taps at 5 cycles a move takes at most 635 more. The drain waits for the
channel's reads during a step, which delays the link by up to 20 µs and
costs nothing else. A step that falls due waits at most 8,192 cycles for
the channel to go idle. At full write load a whole retraining, 128 taps
in each of the two capture phases, then takes about 1.5 ms. The board can
move the eye by at most about 0.16 ps a millisecond, and in the unit bench
the retrainer follows 0.25 ps a microsecond at full load but not 0.5 ps
(HyperRAM channel, Drift between retrainings).

A read that fails its capture checks (no valid first word in time, a gap
in RWDS, or a pattern mismatch during training) restarts the channel. Both
sides of its FIFOs are flushed and it trains again, and the effect on the
pool is that of an ``hr_clk`` reset confined to that channel.

.. include:: spec/hr_channel.rst

Resets
======

Each clock domain has its own reset, asserted asynchronously and released
in its own clock. Every asynchronous FIFO has a paired reset: when either
side's domain enters reset, both sides are reset and neither uses the FIFO
again until both pointers have been cleared, so neither side ever sees the
other's pointer jump. A side enters reset at once on its own domain's reset
and on the other domain's only through a synchronizer in its own clock, so
logic that keeps running never sees a remote domain's reset change between
its clock edges.
No port accepts a request while any domain behind it (its receive domain,
``tx_clk``, ``core_clk``, ``hr_clk`` or the link) is in reset or not yet
ready.

=================  ==============================================================
Domain reset       Effect
=================  ==============================================================
``rx_clk[p]``      Port ``p`` is down. Its transfers still waiting or receiving
                   data abort without a notify, those with all their data
                   commit, and its reservation returns as in Pulled port. The
                   other ports run on. A frame cut by the reset is dropped.
``tx_clk``         No port can send grants or statuses, so no port admits. Open
                   transfers keep receiving already granted data and commit, and
                   their statuses are lost with the transmit FIFOs. The host
                   recovers them by query.
``core_clk``       The pool is rebuilt (2,048 cycles) and every buffered page is
                   discarded. This is the one reset that loses buffered data.
                   The link epoch flips and the sender restarts with the restart
                   mark.
``hr_clk``         Every channel restarts and trains. A transfer with a stripe in
                   flight to a channel, or with data arriving before every channel
                   is trained again, aborts with ``port_down``. The frame being
                   sent is ended with a bad CRC and its page, like every other
                   page in the window, is sent again by the ordinary replay.
                   Committed pages in the devices are kept.
link halves        The link goes down and retrains, as in Link down. This
                   holds for a reset of ``lvds_clk_l`` or ``lvds_clk_r``.
``lrx_clk``        Status words stop, the link goes down after 4 µs and retrains.
``usb_clk``        The register access in flight is abandoned. Registers, counters
                   and the trace buffer are in ``core_clk`` and keep their values.
=================  ==============================================================

A port takes requests again as soon as every domain behind it is out of
reset and ready (pool ready, channels trained, link up). A port that was
down because its receive clock stopped also waits as in Pulled port. In
the first cycle after any reset ends, an arriving frame is accepted only
if it started after the reset ended.

Error protection
================

The free list, the page map, the engines' transfer tables and the replay
window carry SECDED on every entry. A single-bit error is corrected on the
read, the corrected value is used and ``ecc_corrected`` counts it. An
entry is not written back, because every entry is written again when its
page or slot is next used. A double-bit error is handled by table:

==============  ===================================================  ==========================================
Table           Double-bit error                                     Pool accounting
==============  ===================================================  ==========================================
Free list       The page number is unknown, so the entry is dropped  ``free_count`` and the pool fall by one,
                at the bank head, ``lost_pages`` counts it and the   ``U`` falls by one. If ``U`` drops below
                ECC fatal flag is set.                               the reserve, above-floor admissions wait
                                                                     until releases restore it.
Page map        A link or owner tag is unknown, so the rest of the   The pool can no longer be accounted for.
                list beyond it cannot be found. The page map ECC     Every port stops admitting (``port_down``)
                fatal flag is set.                                   until a ``core_clk`` reset.
Transfer table  The transfer's list head or length is unknown.       As for the page map.
                Handled as a page map error.
Replay window   The page number of a sent page is unknown.           As for the page map.
                Handled as a page map error.
==============  ===================================================  ==========================================

A broken link could hide any number of pages, and a pool that stays up with
an unknown number of pages missing would break the floors, so we stop and
make it visible instead of carrying on. The free list is the exception,
because a lost free page is exactly one page and the pool can run one page
smaller. Note that a lost page lowers every later figure by one: the pool
size used for shares, ``U``, and the floor sum that the pool can honour.

Control and trace
=================

.. include:: spec/usb_bridge.rst

.. include:: spec/trace.rst

At saturation a row carries six events (four allocates and two releases),
so the buffer holds 2,048 busy cycles. Trigger source 1 fires on an
allocate refused with 16 or more pages free, which the allocator bounds
above show never happens while no page has been lost.

Journal class
=============

A second traffic class per initiator, for journal writes, is planned from
the start and is off in the first release. The owner tag, the page map
entry, the page frame header and both release ports carry the class bit.
The rebalancer's owner table has a floor, a weight, a held count and a
share for each of the 32 leaves of every port, and the register map has
their addresses. The port limits above are sized for 32 leaves a port. A
request with class 1 is refused with ``bad_request`` in the first release.
Turning the class on grows the transfer engines and the rebalancer and
keeps every pin and clock.

Protocol models
===============

.. include:: spec/models.rst

Frames and registers
====================

.. include:: spec/formats.rst
