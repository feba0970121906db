Page map and transfer table
---------------------------

The page map keeps one entry for each of the 16,384 pages: the number of the
next page on its list and the page's owner tag {port, initiator, class,
slot}. An entry is written once per use of the page, when the page gets a
successor. That is either the next page of its own transfer, written when
that page is linked, or the first page of the next transfer spliced behind
it on a drain queue or reclaim list. The last page of a list therefore has
no valid entry, and every list keeps its length so that nobody needs one.

Each transfer slot keeps its transfer's host tag, initiator, class and
length, and the head, tail and page count of its list. Links, splices and
drain lookups go through one central pipeline, one operation a cycle, so
the page map sees at most one write a cycle. The drain queues and reclaim
lists keep head, tail, tail tag and count in registers, and two read lanes
walk them.

Storage
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Table
     - Entries
     - Word
     - EBR
   * - page map, 8 banks by page bits 2:0
     - 8 × 2,048
     - next page 14, owner tag 13, SECDED 7 (34 bits)
     - 32
   * - transfer fields, one table a port
     - 4 × 64
     - host tag 8, initiator 4, class 1, length / 4 16, SECDED 7 (36 bits)
     - 4
   * - transfer chain, shared
     - 256
     - head 14, tail 14, page count 6, SECDED 7 (41 bits)
     - 2

That is 38 EBR, six more than the 32 that the design review allows the page map
alone. The transfer fields need their own write port per port because an
open is never held off, and the chain word is written only by the central
pipeline. A flag per slot, cleared by the open and set by the first link,
says whether the chain word is valid, so an open does not touch the shared
table.

Central pipeline
~~~~~~~~~~~~~~~~

Every cycle the pipeline takes at most one operation. A waiting drain
lookup goes first, then the ports' link, commit and abort requests in
round-robin order from the port after the last one served. A port with an
operation in the pipeline is not served again until it leaves.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - t
     - operation taken, both tables read
   * - t + 1
     - words registered
   * - t + 2
     - words corrected and registered
   * - t + 3
     - page map write, chain write, list update; ``link_ready`` or
       ``splice_ready`` of the port is high in this cycle only

A request must stay asserted until its ready pulse. ``link_ready`` and
``splice_ready`` therefore come three cycles after the request is taken at
the earliest, and later when other ports are served first (at most three
other operations and one drain lookup ahead of it). Opens are written in
the cycle of ``open_valid`` and never wait.

The operations are:

* **Link** of page ``q`` to slot ``s``. If the slot has pages, the entry of
  its tail is written as {``q``, the transfer's tag} and the chain word
  becomes {head, ``q``, count + 1}. Otherwise the chain word becomes {``q``,
  ``q``, 1} and nothing is written to the page map.
* **Commit** of slot ``s``: its list is spliced onto the port's drain
  queue.
* **Abort** of slot ``s``: its list is spliced onto the reclaim list that
  held the fewest pages one cycle before (the lowest-numbered list on a
  tie). Two aborts in consecutive cycles can therefore go to the same list.

A splice onto an empty list sets the list's head. A splice onto a list
with pages writes the entry of the list's tail as {the transfer's head,
the tail's tag}. In both cases the list's tail, tail tag and count take
the transfer's values. A commit or abort of a slot with no pages splices
nothing, but still answers with ``splice_ready``. The slot's chain word is
left as it is, and the engine frees an aborted slot itself.

Drain queues
~~~~~~~~~~~~

Each port has one drain queue. ``drain_nonempty[p]`` is high when the queue
holds pages, its head's tag is known (the head is the tail, or its entry
has been read), no drain lookup is in progress and no commit splice onto
that queue is in the list update stage. ``drain_pop`` may be raised only
in a cycle in which ``drain_nonempty[drain_port]`` is high, so the
scheduler must use it combinationally.

A pop takes the head page and its tag at once and starts a drain lookup
of the page's slot. ``drain_valid`` is high for one cycle exactly five
cycles after the pop, with the page, tag, host tag, page index, last flag
and length. ``drain_nonempty`` is low on every port from the pop until
that cycle. The page index counts the pages popped since the port's last
``drain_last``, and with ``L`` the transfer length in bytes and ``i`` the
index,

* ``drain_last`` is set when ``L - 4,096 i <= 4,096``,
* ``drain_length`` is ``L - 4,096 i`` on the last page and 4,096 on the
  others.

With ``drain_last`` set, ``slot_free_valid[p]`` pulses in the same cycle
with the slot. The pages of one transfer are consecutive on a queue,
because a transfer is spliced whole, and they come out in link order.

Reclaim lists and walk
~~~~~~~~~~~~~~~~~~~~~~

There are eight reclaim lists shared by all ports. Two read lanes walk the
lists, one page map read each a cycle. Lane 0 serves drain queues 0 and 1
and reclaim lists 0 to 3, lane 1 serves drain queues 2 and 3 and reclaim
lists 4 to 7. A lane serves a drain queue whose head entry is still to be
read first, and otherwise the next reclaim list in turn after the last one
it served. When both lanes would read the same bank, lane 1 waits a cycle.

A reclaim list with more than one page is walked by reading its head's
entry. Two cycles later the decoded entry gives the head's tag and the next
page. The head page and tag go into the release queue and the next page
becomes the head, so the list can be read again in the third cycle. A list
with one page needs no read. The page and the list's tail tag pass down
the lane and reach the release queue in the same way.

The release queue holds eight pages. A lane starts a reclaim walk step only
when the queue has room for it and for every step still in the lanes.
Release port 1 takes the oldest page whenever ``reclaim_ready`` is high
(the core ties it high). Release port 0 is offered the second oldest
(``reclaim0_valid``) only while release port 1 takes the oldest in the
same cycle, so the core gives it to the walk in cycles in which no
completion is waiting. ``reclaim_busy`` is high while any reclaim list,
lane or the queue holds a page.

Same-cycle cases
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - requests from several ports
     - one is taken, drain lookup first, then round-robin
   * - an open and a link, commit or abort of another port
     - both proceed, the open is written at once
   * - commit splice onto a queue while the drain could pop it
     - ``drain_nonempty`` of that queue is low for that cycle
   * - pop of a queue's last page and a splice onto it
     - cannot happen (row above)
   * - walk of a list's last page and an abort splice onto it
     - the walk waits a cycle
   * - walk step of a list and a splice onto it
     - both, the splice only changes the tail and count
   * - page map read and write of one entry
     - cannot happen, an entry is read only while its page is not a tail
       and written only while it is
   * - both lanes on one bank
     - lane 1 waits

Pulled port
~~~~~~~~~~~

The design case is a port pulled with 896 uncommitted pages in 28
transfers of 32 pages, while another port has just aborted 4 transfers
of 32 pages. The clock-presence monitor declares the stop after at most 67
cycles, and the engine then closes its transfers one at a time, about one
every seven cycles. The walk starts with the first abort. Once three lists
of a lane hold pages, that lane reads one entry every cycle, and the two
lanes together move two pages a cycle whenever their banks differ.

.. list-table::
   :header-rows: 1

   * - Cycles from the stop
     - Step
   * - 0
     - other port's 128 pages on four reclaim lists, walk running
   * - 67
     - stop declared, port down, aborts start
   * - about 263
     - 28th abort spliced
   * - about 680 to 695
     - last page through a release port (measured, see below)

The first abort comes a few cycles after the port goes down. With release
port 0 free, the 1,024 pages came back 611 to 621 cycles after the first
abort in our own run of the page map with three seeds, with the engine's
aborts modelled one every seven cycles and all 32 aborts starting
together, which is harsher than the case. The whole case then takes about
695 cycles of the 1,024-cycle window. With release port 0 busy for the
first 64 cycles, the same run took 621 cycles.
The rate has two floors that a random run may not reach. A list gives at
most one page every three cycles, and fewest-pages placement leaves at
most 1,024 / 8 + 2 × 32 = 192 pages on one list, so the fullest list needs
up to 576 cycles after its first page. If every read of lane 1 met a bank
clash, the walk would fall to one page a cycle, and 1,024 pages would take
about 1,090 cycles, which misses the window. The single pulled port alone
(896 pages) still fits at one page a cycle, in about 970 cycles.

Errors
~~~~~~

Every read is corrected. A corrected error pulses ``ecc_corrected``. The
corrected word is used, and the entry is not written back, because it is
written again when its page next gets a successor. ``inject_error`` (``01``
one bit, ``10`` two bits) corrupts the next page map write and then
clears. ``inject_used`` pulses when it has been applied.

An uncorrectable word pulses ``ecc_uncorrected`` and sets ``ecc_fatal``,
which stays set until reset.

.. list-table::
   :header-rows: 1

   * - Word
     - Pages
     - Accounting
   * - page map entry read by a lane
     - The entry's page and every page behind it on its list are dropped.
       The list is emptied, and none of its pages is released or sent.
     - ``lost_pages`` rises by the list's count, a cycle later. The owners'
       held counts keep those pages.
   * - chain word, link
     - The new page and the transfer's linked pages are dropped, the link is
       answered.
     - ``lost_pages`` rises by the pages whose count is known: the new page
       only, since the count is in the bad word.
   * - chain word, commit or abort
     - The transfer's pages are dropped, the splice is answered.
     - The pages are lost and not counted.
   * - transfer fields, link, commit or abort
     - As for the chain word, since the tag is unknown.
     - ``lost_pages`` rises by the transfer's page count.
   * - transfer fields, drain lookup
     - The page is sent with host tag 0, length 4,096 and ``drain_last`` set,
       and the slot is freed.
     - None.

A dropped page is never released, so it can never be handed out twice.
Its owner's held count still includes it, so the pool accounting no longer
adds up. Aborted transfers on a dropped reclaim list keep their
reservation, and committed transfers on a dropped drain queue keep their
slot. The core must stop every port from admitting on ``ecc_fatal`` until
a ``core_clk`` reset, as the error handling of the specification requires.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Meaning
   * - ``open_*``
     - write slot ``open_slot`` of the port's transfer fields, one cycle,
       never held off
   * - ``link_valid``, ``link_slot``, ``link_page``, ``link_ready``
     - link a page to the tail of its transfer, held until ready
   * - ``commit_valid``, ``abort_valid``, ``*_slot``, ``splice_ready``
     - splice a transfer's list, held until ready
   * - ``drain_pop``, ``drain_port``, ``drain_nonempty``
     - pop one page, only when ``drain_nonempty[drain_port]`` is high
   * - ``drain_valid`` and ``drain_*``
     - popped page, five cycles after the pop
   * - ``slot_free_valid``, ``slot_free_slot``
     - a slot whose transfer's last page has been popped, per port
   * - ``reclaim_valid``, ``reclaim_page``, ``reclaim_tag``, ``reclaim_ready``
     - oldest queued page, for release port 1
   * - ``reclaim0_valid``, ``reclaim0_page``, ``reclaim0_tag``,
       ``reclaim0_ready``
     - second oldest page, for release port 0, offered only while release
       port 1 takes the oldest
   * - ``reclaim_busy``
     - a reclaim list, lane or the release queue holds a page
   * - ``inject_error``, ``inject_used``
     - corrupt the next page map write
   * - ``ecc_corrected``, ``ecc_uncorrected``
     - one pulse per cycle with a corrected or uncorrectable word
   * - ``ecc_fatal``, ``lost_pages``
     - sticky flag and saturating count of dropped pages

The parameters ``NPAGES`` (power of two, at least 64) and
``RECLAIM_LISTS`` (even, at least 4) are for reduced test configurations.
The product uses 16,384 pages and eight lists.
