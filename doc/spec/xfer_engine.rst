Transfer engine and ingress crossbar
------------------------------------

Each host port has its own transfer engine in ``core_clk``. It reads the
MAC's stream of good receive frames, turns write requests into transfers
held in one of its 64 slots, reserves each transfer's whole page count with
the rebalancer, allocates pages a few at a time and grants them to the host,
and writes the host's data through 512-byte stripe buffers to the HyperRAM
channels. When every stripe of a transfer is in memory the engine commits it
with one page map splice. Anything wrong with a transfer aborts it with one
abort splice, so its pages go back to the pool through the reclaim list.
The ingress crossbar carries the stripes of all four engines to the eight
channels. Frame, entry and error formats are those of the host transport
(see *Frame and register formats*).

The engine works at frame rate, so we do its control work one step at a
time. The receive parser handles the byte stream and the payload. One
sequencer owns everything else and does one task at a time: a command from
the parser (a request, a query, the start or the end of a data frame),
closing the oldest ready transfer, counting a freed slot back to its
initiator, serving one initiator's admission queue, or visiting the next
slot of a sweep. A slot's record (key, length, state, pages granted, words
received, current page, last activity) sits in one RAM that only the
sequencer reads and writes, and a task reads one slot's record, decides,
and writes it back. The sweep visits the 64 slots in turn and finds
timeouts, failed stripes and transfers ready to close. When the port goes
down, the sequencer runs port-down passes instead of the sweep (see
*Aborts*). Keys are found by a search of the 64 keys, eight a cycle, which
ends within 10 cycles.

Waiting parser commands take two tasks in every three, and the other tasks
take their turns in the order listed above, with the sweep last, so the
sweep gets at least every twelfth task. The parser reads and searches the
next entry of a request or query frame while the sequencer works on the
one before. A request that takes a slot writes its key meanwhile, so the
search result is corrected with the key writes made since the search began
when the entry is handed to the sequencer.

After reset the engine spends 4,096 cycles clearing its tables, a time set
by the history of ended transfers (see *Queries*), which is cleared one
entry a cycle. A frame that arrives meanwhile waits with ``rx_ready`` low at
its first command.

Receive frames
~~~~~~~~~~~~~~

A frame is taken as valid when its EtherType is 0x88B5 and the version in
``version_type`` is 1. Every other frame, and every frame that ends before
transport byte 23, is dropped without a notify. The source address of each
valid frame becomes the destination of the port's later notify frames.

Work in a valid frame is done in this order:

1. The request in header bytes 16 to 23, when ``req_flags`` bit 7 is set,
   whatever the frame type.
2. For a data frame, the payload (see *Data frames*).
3. For a request or query frame, the first ``min(count, 16)`` entries in
   order. An entry cut short by the end of the frame is ignored.

Types other than 1, 2 and 3 are ignored after the header request. Bytes
after the payload or the last entry (Ethernet padding) are ignored.

Requests
~~~~~~~~

A request is checked in the order below and the first failing check answers
with an error notify (kind 3) whose ``value`` is the requested length. A
request that passes takes a slot and sends nothing yet.

.. list-table::
   :header-rows: 1

   * - Check
     - Code
   * - port, link and path up and the pool ready
     - 7 ``port_down``
   * - length is 4 to 131,072 and a multiple of 4, class is 0 (or 1 in a
       journal class build), initiator is enabled in that class
     - 1 ``bad_request``
   * - no open transfer has the same initiator and tag
     - 2 ``tag_busy``
   * - a slot is free and the slot floor allows it
     - 8 ``no_slot``

A transfer counts as open for ``tag_busy`` from its request until it is
committed or aborted. The slot floor keeps one slot for every initiator,
enabled or not, so an initiator enabled later finds its slot. An initiator
that holds no slot may take any free slot, and one that already holds slots
may take another only if at least one free slot then remains for every
other initiator holding none. A slot stays held
until its transfer is aborted and its abort splice done, or committed and
fully drained (the page map's ``slot_free``), and then until the sequencer
has counted it back to its initiator, which takes one task. Free slots are
taken in the order they became free, so the first 64 requests after reset
take slots 0 to 63 and a closed transfer stays queryable as long as
possible.

A taken request opens the transfer in the page map's transfer table
(``open_*``, one cycle) and joins its initiator's admission queue.

Each entry costs the sequencer one task of its own and, in a burst, half a
task of the others, so the engine takes about one entry every 19 cycles
(0.38 µs), while a frame of 16 entries takes 1.5 µs on the line. Entries
therefore wait in the receive FIFO, and so do the frames behind them. In
the engine bench, 48 and 64 request entries in 16-entry frames were taken
896 and 1,196 cycles after the first request frame, and 64 query entries
1,234 cycles, with line-rate data frames behind them and at most 620 of the
FIFO's 1,023 words in use. Those 64 requests followed, 32 µs after their
last frame, by 64 query entries, with data frames behind both, used at most
573 words. A host may send up to 64 entries, as many
requests as a port has slots, in any 32 µs at line rate. More entries than
that ahead of line-rate data can overrun the receive FIFO, because the
engine needs about 0.38 µs an entry to catch up.

Admission
~~~~~~~~~

Each initiator has one queue of its transfers in request order. The head
is admitted first and then allocated, and it leaves the queue once it has
all its pages, so an initiator's next transfer is admitted only when the
previous one has all its pages. The initiator's ``demand`` bit ``2i`` is set
while its queue holds anything other than a single admitted head (bit
``2i + 1`` is the journal class, 0 unless it is built in). The sequencer serves one
initiator at a time, taking in turn those whose head waits for admission
and those whose head can take a page. The head asks the rebalancer for its
whole page count, ``ceil(length / 4096)``. A denied head stays at the head
and is asked again on the initiator's next turn. An aborted transfer stays
in its queue until it reaches the head, and it is closed only after it has
left the queue.

Before asking, the head must also fit the port cap. Let ``R`` be the pages
of the port's admitted transfers that are not yet committed or aborted,
``r`` the same count for one initiator, and ``s = max(0, 32 - r)`` the
shortfall of each initiator, enabled or not, below its floor of 32 pages inside the
cap, with ``S`` their sum. A head of ``n`` pages from an initiator with
shortfall ``s`` may be asked for only if ``R + n <= 896`` and either
``n <= s`` or ``R + S - s + n <= 896``. Every initiator can therefore
always get one largest transfer admitted inside the cap, also when it is
enabled while the others are busy.

Allocation and grants
~~~~~~~~~~~~~~~~~~~~~

Pages are allocated one at a time against the admitted head of an
initiator's queue, taking initiators in turn. A page is *ahead* from its
allocation until the first data word is written into it. The port holds at
most 24 ahead pages, one kept for each initiator, enabled or not, and 8
shared, and the limit is checked like the port cap. An initiator holding no
ahead page takes one at its next turn whenever the port holds fewer than 24.
One already holding ahead pages may take another only while the port's
ahead pages, with this one, plus one for every other initiator holding
none, stay within 24. So every initiator finds its kept page free, also one
enabled while the others are busy. A lone busy initiator therefore runs 9
pages ahead, and an initiator that starts while another one has stopped
sending still gets its first grant at once. Busy initiators share the 8
shared places in turn. No page is allocated while the port, link or path is
down or the pool is not ready. A refused allocate is tried again on a later
turn.

For example, initiator 0 holds 9 ahead pages
of a 128 KB transfer and sends nothing. Initiator 1's request is admitted,
and at its next turn it takes its kept page and gets a grant of 4,096
bytes. The port then holds 10 ahead pages and 14 idle initiators keep one
each, so neither busy initiator takes another page until one of them
writes into a page.

Each allocated page is linked to its transfer in the page map at once, so an
abort splice always returns every page the transfer holds. Then a grant
notify (kind 1) is sent with ``value`` the bytes granted so far,
``min(4096 × pages allocated, length)``. For example a 10,000-byte transfer
gets grants of 4,096, 8,192 and 10,000. A lost grant is made good by the
next one, or by a query.

Journal class build
~~~~~~~~~~~~~~~~~~~

The parameter ``ACTIVE_CLASSES`` of ``wb_top`` and ``wb_core`` goes to the
rebalancer and to all four engines. At 1, the first release's value, the
engine works as described above. At 2 each initiator has a class 0 and a
class 1 leaf, and every rule above that names an initiator applies to a
leaf instead: the slot floor, the admission queue and its turn, the 32-page
floor inside the cap and the ahead rule. A class 1 request passes the
request checks when its leaf is enabled, and the leaf's ``demand`` bit is
``2i + 1``. Keys, ``tag_busy`` and the history stay per initiator and tag.
The port limits become those of the specification's port limits table:

=============================  ==============  ==============
Limit                          16 leaves (1)   32 leaves (2)
=============================  ==============  ==============
Port cap, pages                896             1,280
Pages ahead of the data        24              40
Slots kept by the slot floor   one a leaf      one a leaf
=============================  ==============  ==============

The floors of the 32 leaves inside the cap take 1,024 pages, which leaves
256 to share. The ahead rule keeps its form with one page kept a leaf and 8
shared, so a lone busy leaf runs 9 pages ahead.

Data frames
~~~~~~~~~~~

A data frame names its transfer by initiator (byte 3) and tag. The checks
run in this order and the first failing one decides.

.. list-table::
   :header-rows: 1

   * - Condition
     - Result
   * - no open transfer with this initiator and tag
     - error notify, code 3 ``unknown_tag``, value 0
   * - the transfer has all its data already
     - error notify, code 4 ``out_of_range``, transfer unchanged
   * - the transfer is not admitted yet, or ``length`` is 0, above 1,476 or
       not a multiple of 4
     - abort, code 4 ``out_of_range``
   * - ``offset`` differs from the bytes received so far
     - abort, code 5 ``offset_gap``
   * - ``offset + length`` is beyond the bytes granted
     - abort, code 4 ``out_of_range``
   * - the data starts a stripe and four stripe buffers hold other
       transfers' partly filled stripes
     - abort, code 9 ``no_buffer``
   * - otherwise
     - the payload is written

The key search and these checks hold ``rx_ready`` low for at most 20 cycles
after the header (10 for the search, then the record read and the decision),
and the end of the frame costs about 8 more, while the sequencer writes
back the words received. A frame's checks wait for the sequencer's current
task, so a frame can wait one task longer.

The error notify of an abort carries the transfer length as ``value``. A
frame that ends before ``length`` bytes keeps the words that did arrive, and
the next frame then shows a gap.

The payload goes into the port's eight stripe buffers, one buffer per stripe.
Byte ``b`` of a transfer belongs to page ``b / 4096`` of the transfer and to
stripe ``k = (b mod 4096) / 512`` of that page. A stripe is handed to the
crossbar when it is full, or when the transfer's last word is written. It
goes to channel ``(k + p) mod 8``, where ``p`` is the page number. Only the
filled words go over the port's lane, and the crossbar writes the rest of a
short stripe to the channel as zeros while the lane goes on with the next
stripe. A 4-byte transfer therefore holds the lane for one word, not 128,
and a burst of small transfers is limited by the channels, each of which
still writes 128 words a stripe. When a frame ends inside a stripe the buffer stays with its transfer
until the next frame of that transfer fills it. The ``no_buffer`` check
keeps at most four transfers of a port part way through a stripe. The
engine takes a receive word every cycle while a buffer is free, and holds
``rx_ready`` low while it waits for one.

Stripe buffers
~~~~~~~~~~~~~~

The buffer count comes from the worst case that the data frame rules
allow, four transfers of one port sent in turn at line rate with every
frame ending inside a stripe. At 1000 Mb/s the 512 bytes of a stripe take
4,096 ns on the line, 205 core cycles, and longer once headers and gaps
are counted. The engine fills a buffer at one word a cycle (128 cycles a
stripe), and the crossbar sends a stripe in 128 cycles once its channel
takes it. While one of the four transfers is received, the other three
hold a part-filled buffer each, so the transfer being received has the
rest of the buffers.

.. list-table::
   :header-rows: 1

   * - Buffers
     - Left for the transfer being received
     - Core cycles a stripe
   * - 4
     - 1, filled only after it has been sent
     - 128 + 128 = 256, against 205 on the line
   * - 5 or more
     - 2 or more, one filled while another is sent
     - 128, plus any wait for a channel that the spare buffers cover

With eight buffers the transfer being received has five, one being filled
and up to four full ones waiting to go. The crossbar serves the ports in
turn, so a stripe whose channel the other three ports want as well waits
for at most three of their stripes (384 cycles), while four waiting
stripes hold 512 words, about 820 cycles of line time. Five to eight buffers
take the same two EBR (1,024 words of 32 bits), so the engine has eight.

Closing a transfer
~~~~~~~~~~~~~~~~~~

A transfer is ready to close when all its data is written and its last
stripe has gone to the crossbar, or when it has been aborted, has left its
admission queue and none of its stripes waits to go. The sweep finds a ready
transfer on its next visit to the slot and puts it in a close queue of 16.
Stripes carry a per-port sequence number, and the crossbar reports each one
done or failed. When the sweep queues the transfer the engine notes the
next sequence number, and it closes the transfer once every stripe before
that number has been reported. Transfers close in the order they were
queued, so a transfer can wait for an earlier transfer's stripes.

A transfer with all its data and no failed stripe is committed: commit
splice, committed notify (kind 2, value the length), and its pages leave the
port cap. Otherwise it is aborted: abort splice, its unallocated pages are
cancelled with the rebalancer (``cancel_pages`` is the admitted count less
the pages allocated, and nothing is sent when that is zero or the transfer
was never admitted), its pages leave the port cap, and the slot is freed.
A splice waits for ``splice_ready``. ``committed`` and ``aborted``
pulse once per closed transfer for the port counters.

Aborts
~~~~~~

Besides the data frame checks, these abort an open transfer. The sweep
finds the first two on its visit to the slot. The error notify goes out
when the abort is decided, and the splice follows when the transfer closes.

.. list-table::
   :header-rows: 1

   * - Cause
     - Code
   * - no data frame accepted and no grant issued for a granted transfer for
       at least ``data_timeout`` cycles (0 turns the timeout off)
     - 6 ``timeout``
   * - the crossbar reports a stripe of the transfer failed
     - 7 ``port_down``
   * - ``port_up`` falls
     - none sent

A time epoch advances every ``ceil(data_timeout / 2)`` cycles, and each
slot records the epoch of its last data frame (start and end) or grant. The
sweep aborts a granted open transfer whose record is three or more epochs
old, so an abort comes between ``data_timeout`` and
``1.5 × data_timeout + T`` cycles after the last data frame or grant, where
``T`` is the time the sweep takes to come back to the slot. A sweep visit
takes about 8 cycles and the sweep gets at least every twelfth task, so ``T``
is 64 visits, about 520 cycles with nothing else to do and a few thousand
cycles under full load. The epoch has 8 bits, so a slot left unvisited for
253 epochs is caught a few epochs late, which matters only for a
``data_timeout`` of a few cycles.

When ``port_up`` falls the admission queues are emptied and the sequencer
runs a port-down pass over the 64 slots. It aborts, without an error
notify, every transfer not yet admitted or still receiving data, and closes
every aborted transfer not yet in the close queue. The pass reads a slot's
state row and, for a transfer to abort, its key row in the next cycle,
drops the transfer's partly filled stripes and ahead pages, and hands it to
the splice side. The splice side holds the abort splice on the page map
while the pass reads the following slots, and in the cycle of
``splice_ready`` it does the close work of an abort: the cancel, the port
and initiator reservations, the history entry, the record and the freed
slot. A transfer costs the pass 4 cycles and an empty slot 2, and the page
map answers a splice 3 cycles after it is asked, so the page map is offered
one abort every 4 cycles and takes them as its reclaim walkers come free. For
example, with all 64 slots open the unit bench (``engine_port_down_slots``)
saw the first splice 11 cycles and the last 385 cycles after ``port_up``
fell, against a page map stand-in that answers 3 to 5 cycles after the
request.

A transfer with full stripes still queued in the stripe buffers is left
aborted, because its pages must not come back while a stripe for them has
yet to go to its channel. Later passes read only such slots, take the
sweep's turns, and splice each transfer once its stripes have gone. A pass
also stops between two slots for a waiting parser command and goes on from
there at the sweep's next turn. Slots freed by the passes are counted back
to their initiators only after every stripe sent before the last of their
splices has been reported, so that a late failure report cannot mark a
slot's next transfer. Requests are refused with ``port_down``, and the
engine's ``clearing`` output stays high, until the last aborted transfer is
spliced, even if the port is up again. The receive parser drops the rest
of the frame it was in, and the notify queue is emptied and cuts the frame
it was sending. Transfers that have all their data are left to the sweep
and still commit. Stripes already handed to the crossbar are still sent.

While the port is down the parser still reads every frame but skips data
payloads. Its requests are refused with ``port_down``, and these refusals
are sent as usual, while every other notify (grants, statuses and query
replies) is dropped, so none of them is sent until the port is up again.
A cleared ``control`` enable leaves the MAC running, so the refusals reach
the host. If the transmit side is in reset instead, a refusal that finds
the queue full is dropped, so the queue never holds back the sequencer
while the port is down.

Queries
~~~~~~~

A query entry is answered with a query reply (kind 4) in the order queries
arrive. An open transfer is answered from its slot. A slot also keeps the
initiator, tag and outcome of its last transfer until the slot is taken
again or a new request uses the same initiator and tag, and a closed
transfer still in its slot is answered from there with its length.

A lost committed or error notify must stay answerable after the slot has
gone to another transfer, so each port also keeps a history of ended
transfers. It has one 4-bit entry for every initiator and tag (4,096
entries, one block RAM a port), indexed by ``{initiator, tag}``. When a
transfer is committed or aborted, its outcome (4 or 5 below) is written to
its entry. A query for an initiator and tag that no slot holds is answered
from the history with ``value`` 0, so a host gets the outcome of the last
transfer that it ran under that initiator and tag, however long ago, until
it reuses the tag. An entry that was never written answers 0 (not known).
The history is cleared in the 4,096 cycles after a core reset, and the
port is not accepting until that is done. A host checking a reply for an
ended transfer must therefore accept either the length or 0 in ``value``.

The entry is written in the cycle of the commit or abort splice, and a new
request under the same initiator and tag leaves it alone. So while a tag's new transfer is open,
its queries are answered from the slot, and once that slot has gone the
history holds the new transfer's outcome. The key is the initiator and tag
only, so with the journal class on, a class 0 and a class 1 transfer under
one initiator and tag share an entry, as they share ``tag_busy``.

.. list-table::
   :header-rows: 1

   * - ``code``
     - Transfer state
     - ``value``
   * - 0
     - not known
     - 0
   * - 1
     - waiting for admission
     - length
   * - 2
     - admitted and receiving data
     - bytes granted so far
   * - 3
     - all data received, not yet committed
     - length
   * - 4
     - committed
     - length
   * - 5
     - aborted
     - length

Notify frames
~~~~~~~~~~~~~

Notifies wait in a queue of 16 entries. Whenever the transmitter is idle and
the queue holds entries, the engine sends all of them (up to 16) in one
notify frame: destination the last valid source address, source
``02:57:42:00:00:0p``, EtherType 0x88B5, ``version_type`` 0x18, ``count``
the number of entries, the other header bytes 0. Frames shorter than 60
bytes are padded with zeros to 60. While the port is up, a full queue holds
back the engine's control work, and through it the receive stream, until
the frame goes out. Byte 1 of an entry names the initiator and class of the
request, frame or transfer it answers.

Port, link and path state
~~~~~~~~~~~~~~~~~~~~~~~~~

``accepting`` is ``port_up`` and ``link_up`` and ``path_up`` and
``pool_ready``, once the engine has cleared its tables after reset and no
port-down pass is running. Without it the engine refuses requests with
``port_down`` and neither admits nor allocates. Data for pages already granted is still
written, and transfers still commit. ``path_up`` is low while any clock
domain that the port's data passes through is in reset.

Ingress crossbar
~~~~~~~~~~~~~~~~

Each engine offers one stripe at a time with its channel number, page and
stripe id (slot and sequence number). A free channel picks, round-robin,
one of the ports whose stripe goes to it and keeps that port up to the
stripe's last word, so up to four stripes move at once to different
channels. A stripe that ends short is padded with zeros to 128 words by the
crossbar, and the channel takes no other port's stripe until the padding is
done.
A channel is not given a new stripe while eight of its stripes wait for
their write completion. ``wr_done_valid`` completes a channel's stripes in
the order they were taken. Each port receives at most one report a cycle,
taking channels in turn.

While a channel is ``down`` it takes stripes and drops them. A stripe that
was dropped, or was taken but not completed when the channel went down, is
reported failed. A grant is held for exactly one stripe, so a stalled
channel delays only the ports whose next stripe goes to it.

Ports
~~~~~

.. list-table:: Engine ports beyond the MAC streams
   :header-rows: 1

   * - Port
     - Meaning
   * - ``port_up``, ``link_up``, ``path_up``, ``pool_ready``
     - state inputs, see above
   * - ``owner_enable``
     - leaves with a non-zero ``owner_weight``, 16 bits for class 0, or 32
       bits with bit ``2i + c`` for initiator ``i`` in class ``c``
   * - ``data_timeout``
     - the register of that name
   * - ``alloc_req``, ``alloc_ok``, ``alloc_page``
     - one allocate at a time, answered in the next cycle
   * - ``admit_*``, ``demand``, ``cancel_*``
     - rebalancer admission, demand and unused reservations
   * - ``open_*``, ``link_*``, ``commit_*``, ``abort_*``, ``splice_ready``,
       ``slot_free_*``
     - page map transfer table, page links and splices
   * - ``stripe_*``
     - stripe lane to the crossbar, ``stripe_id`` is {slot, sequence [6:0]}
   * - ``done_valid``, ``done_id``, ``done_fail``
     - one stripe report a cycle from the crossbar
   * - ``committed``, ``aborted``
     - counter pulses
