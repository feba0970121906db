Protocol models
---------------

The replay rules of the drain link and the allocator pipeline are
model-checked in Murphi before their RTL is written. Three models live in
``model/``:

.. list-table::
   :header-rows: 1

   * - Model
     - Contents
     - Size
   * - ``link.m``
     - sender with its sequence counter, replay window and epoch, lossy lanes
       in both directions, back-end, loss of lock, sender restart
     - window of 3 pages, sequence numbers modulo 7, 2 frames and 2 status
       words in flight, 2 sender resets
   * - ``pool.m``
     - free-list banks, admission against the floor reserve, two allocate and
       two release ports, drain, two reclaim lists, held counts at both owner
       levels, one rule per core cycle
     - 4 banks of 2 pages, 2 ports, 3 initiators, transfers of 1 or 2 pages
   * - ``banks.m``
     - free-list banks alone, page numbers reduced to counts, uncorrectable
       errors dropping entries
     - 8 banks, 4 allocates, 2 releases, 32 pages, up to 3 dropped entries

They run outside CI with ``make -f mk/model.mk model`` (rumur generates C
into ``build/model/``, which is compiled with ``cc -O2 -mcx16`` and run on
three threads). A verifier that finds an error, crashes or runs past five
minutes fails the target. ``make -f mk/model.mk model-mutants`` builds six
copies of the models with one rule changed each and fails unless every copy
is caught with its expected message.

Every counterexample is kept as a test case in ``tests/cases/model_*.txt``
for the unit, core-level and top-level benches to replay.

Test case format
~~~~~~~~~~~~~~~~

A case file is plain text with one item a line. A line starting with ``#``
is a comment, and the first line names the case. The other lines are:

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``model NAME``
     - the model that found the case (``link``, ``pool`` or ``banks``)
   * - ``config KEY=VALUE ...``
     - sizes the case assumes. A bench at another size maps them
   * - ``config floor port=P [initiator=I] pages=N``
     - a floor the case assumes, which a bench at full size scales by its
       maximum transfer
   * - ``STEP EVENT KEY=VALUE ...``
     - one stimulus. ``STEP`` is a non-decreasing integer
   * - ``STEP expect NAME=VALUE ...``
     - values the bench must observe

For ``pool`` and ``banks`` a step is a core cycle, and every event with the
same step happens in that cycle. An ``expect`` at step N is checked at the
start of cycle N, on the registers written by cycle N-1. For ``link`` a step
is an order only: each event completes before the next starts, and the
bench may put any delay between them.

Link events are ``train`` (the sender sends one training pattern),
``send`` (one data frame), ``deliver`` (the oldest frame on the lanes
reaches the back-end), ``status`` (the back-end sends a status word),
``receive`` (the oldest status word reaches the sender), ``core_reset`` and
``reset_end`` (core_clk reset asserted and released), and ``lose_frame``,
``corrupt_frame``, ``lose_status`` and ``lose_lock``. Page names such as
``A`` stand for distinct committed pages. ``stored`` lists the pages the
back-end has stored, in order, and ``completed=none`` means the sender has
released nothing through release port 0. ``sender.mode`` is ``training``
while the framer sends the training pattern and ``running`` otherwise, and
``backend.expected`` is the expected number in the back-end's status.

Pool events are ``admit``, ``allocate``, ``commit`` and ``abort`` on an
engine port, ``complete`` (a completion on release port 0 for the named
owner), ``requests`` and ``releases`` (counts for ``banks``) and
``ecc_drop`` (a bank head entry with an uncorrectable error). Names in
``expect`` lines follow the allocator contract and the reservation
registers (``held.port0.initiator0``, ``reserve``, ``unreserved``,
``bank_count``).

Link model
~~~~~~~~~~

The sender keeps the oldest sequence number in its window, the number of
pages held (sent and not completed), the number resent in the current
pass, a stall counter in frame times and its epoch. A frame time either
sends a page (a replay while the pass is behind, otherwise a new page if the
window has room) or, with every held page sent, is idle. The lanes are
first-in first-out in both directions with two entries each. Any frame or
status word can be lost, a data frame can be corrupted, and the back-end can
lose lock at any time. The back-end keeps its lock state, expected sequence
number and the sender's epoch as last seen. It stores a data frame only when
locked, with a good CRC, and when its number equals the expected one.

Each page carries a hidden identity in the model, so the checks are made on
pages and not on sequence numbers:

.. list-table::
   :header-rows: 1

   * - Check
     - Form
   * - Pages stored in order, each once
     - a stored page is the next page after the last one stored, or the first
       page the sender took after a reset
   * - No page completed before it is stored
     - every page released by a completion has been stored
   * - No unexpected message
     - a status word of the sender's own epoch never reports an expected
       number beyond what was sent, and a data frame is never further than one
       window ahead of or behind the expected number
   * - Progress
     - from every reachable state, once faults stop, the newest held page can
       still be completed (a probe freezes faults and waits for the page)
   * - No dead end
     - every state has an enabled rule

A sender reset can lose only the pages that were held or still queued for
the drain when core_clk reset was asserted. Each of them is stored at most
once and in order, or not at all. Every page taken after the reset is stored
after all of them, and none of those is lost or stored twice.

Decisions
^^^^^^^^^

These points were left open by the architecture and are fixed here.

1. The training pattern carries a restart flag next to the epoch and the
   sender's next sequence number (a bit of the training column's left word,
   which the frame formats must add). The sender sets the flag at a core reset
   and keeps sending training until a status word shows lock, its own epoch
   and an expected number equal to its next sequence number. The back-end
   takes the pattern's sequence number as its expected number whenever the
   epoch differs from the one it last saw or the restart flag is set. With
   the epoch alone, two core resets in quick succession bring the epoch back
   to its old value, and the back-end keeps its old expected number (case
   ``model_link_double_reset``).
2. After a core reset the sender ignores status words until the frames that
   were on the lanes have landed and one status round trip has passed. In
   the model the reset ends only when the forward lanes are empty, and status
   words that arrive during the reset are dropped. Without this, a status
   word from before the second of two resets can pass the restart check and
   a later one completes a page that was never sent (case
   ``model_link_status_across_reset``).
3. The status word's completion is one below its expected number, so the
   model keeps a single back-end counter. A back-end that completes pages
   later than it accepts them stays within these rules.
4. Going back when the expected number lags what was sent is optional in the
   model, so any allowance the RTL makes for the link round trip is covered.
   The three-frame stall timer is the rule that guarantees recovery.
5. The model's data frames carry no epoch, because the lanes keep order: a
   frame sent before a reset reaches the back-end ahead of the new training
   pattern and is judged against the old expected number. The epoch bit in
   the page header is therefore a cross-check only, and the back-end must
   compare it with the epoch it last saw, never with a newer one.
6. The back-end treats a frame whose number is 1 to 63 ahead of the expected
   number as following a loss, and 1 to 64 behind as a duplicate. Both are
   discarded. Any other distance is counted as a protocol error.
7. A completion of the sender's epoch for a page it never sent is an error in
   the model. The RTL ignores it, as the architecture states, and counts it.

Sequence space
^^^^^^^^^^^^^^

A data frame reaching the back-end is at most one window behind its
expected number and at most one window less one page ahead, because the
lanes keep order. Deciding whether to store needs only distances that are
not multiples of the modulus, so a modulus one above the window is enough:
with a window of 3 the model fails at modulus 3 (a page is stored twice) and
passes at 4. Telling a loss from a duplicate needs twice the window, and the
model uses twice the window plus one so that the one distance that should
never occur is checked. A 16-bit counter with a 64-page window needs 129
values, so 65,536 leave a wide margin.

Left out
^^^^^^^^

The model has no timing beyond the stall counter. The link is one channel,
so the two LVDS halves, their deskew and the frame marker are not modelled.
A corrupted status word is treated as a lost one, and every corrupted frame
is assumed to fail its CRC. Only two sender resets are allowed in one run,
and the window is 3 pages instead of 64. Completion release at one page a
cycle and the pool itself are left to the pipeline model.

Pipeline model
~~~~~~~~~~~~~~

Each rule firing is one core cycle. Its parameters are what each engine does
(idle, admit a transfer for one of its initiators, allocate, commit or
abort) and which owner's page, if any, completes on release port 0. Every
decision reads the registers as they stand at the start of the cycle and
every register is written at its end. The owners are three initiators, two
on port 0 and one on port 1, each with a floor of one maximum transfer (2
pages). Port 0 has a floor of 4 and port 1 of 3, so both terms of the port
reserve come into play. The pool has 8 pages, so 1 page is above the floors.

Pages in the drain and the reclaim lists are counted per owner. One page,
chosen at the start, is followed by identity through every structure. Since
the allocator treats all pages alike, a page held twice or lost would show up
on the marked page in some run. The model also asserts that no bank is popped
twice in one cycle, which is how two ports would get the same head page.

.. list-table::
   :header-rows: 1

   * - Check
     - Form
   * - No page held twice or lost
     - page counts over banks, engines, drain and reclaim lists sum to the
       pool, and the marked page is always in exactly one valid place
   * - No bank overflow
     - a push into a full bank is an error
   * - Bank balance
     - see the bounds below
   * - No bubble
     - with ``n`` requests and at least ``n`` pages free, every request is
       granted
   * - Held counts
     - each owner's held count equals its admitted transfer plus its pages in
       the drain and the reclaim lists, and each port's count is the sum over
       its initiators
   * - Reserve
     - the reserve register equals the shortfall computed afresh, and
       ``unreserved >= reserve`` in every cycle
   * - No owner blocked
     - from every reachable state the pool can drain to idle, where every
       owner is below its floor and is admitted at once

Decisions
^^^^^^^^^

1. The free count in the admission check is the unreserved count, the pool
   less every owner's held count. The free-list count also includes pages
   already reserved and not yet allocated, which must not be lent twice.
2. The above-floor part of an admission is its page count less the drop it
   causes in its port's reserve. The k-th admission of a cycle, in port
   order, passes only if the above-floor parts of it and of the admissions
   already passed in that cycle fit in ``unreserved - reserve`` as
   registered. Each engine admits at most one transfer a cycle, so the
   admissions of one cycle belong to different ports and their reserve drops
   add.
3. A held count rises by the whole transfer at admission and falls by one at
   each release, by the owner tag on the release port. At an abort the part
   of the reservation not yet allocated is dropped in the same cycle.
4. The reserve is updated once a cycle. Each port keeps the sum of its
   initiators' shortfalls, updated from every initiator's net change, and the
   reserve changes by the difference of the port's ``max(port shortfall,
   initiator sum)`` before and after.
5. There are two reclaim lists, and aborted transfers are spliced onto them
   in turn. A list gives at most one page a cycle, because its next link is
   known only once the entry has been read. Release port 1 walks one list,
   and release port 0 walks the other in a cycle without a completion. One
   list cannot give the two pages a cycle that the architecture counts on for a
   pulled port (about 450 cycles for 896 pages instead of about 900).
6. A grant is modelled as reaching its engine at the end of the cycle.
7. A completion may release a page of any owner with pages in the drain,
   which covers every drain order. Within a reclaim list the walk takes the
   lowest owner first, which is one order out of many.

Bank bounds
^^^^^^^^^^^

Pushes go round the banks strictly in turn and pops go round in turn from
``alloc_ptr``, so with ``F`` pages free the counts are ``floor(F/B)`` or one
more, and the fuller banks are exactly the ``F mod B`` banks from
``alloc_ptr`` up to ``release_ptr``. Both ``pool.m`` and ``banks.m`` check
this invariant in every state. It gives two exact rules:

- no bank holds more than ``ceil(F/B)`` pages, which at full size is 2,048
  for a full pool, one below the 2,049 entries of RAM plus head register;
- ``min(F, B)`` banks are eligible, so ``n`` requests are all granted
  whenever at least ``n`` pages are free. At full size that is 4 pages for
  4 requests, well inside the 16 of the saturation test.

An entry dropped for an uncorrectable error breaks the balance. With up to
three dropped entries, ``banks.m`` shows that no bank exceeds
``ceil(F/8) + 1``, that requests are still all granted whenever at least as
many pages are free, and that a full pool less its dropped pages still fits
every bank. The allocator contract's ``free_count / 8 + 1`` does not hold
after three drops (case ``model_banks_ecc_bound``), so the RTL assertion of
that bound must allow ``ceil(free_count / 8) + 1`` once ``lost_pages`` is
non-zero. The same model with 4 banks, 2 allocates and 16 pages breaks
``ceil(F/B) + 1`` after five drops, so the bound is known only for the drop
counts checked.

Left out
^^^^^^^^

The rebalancer is not modelled: shares are unlimited, so only the floor
reserve limits an admission, and the port cap of 896 pages is absent. Each
engine has one transfer slot instead of 64. Page-map reads, SECDED and the
allocation pointer's one-cycle loop timing are left out, as are the journal
class and ports 2 and 3.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Time on 3 threads
     - Result
   * - ``link.m``
     - 5,578,606
     - 44 s
     - no error, progress holds
   * - ``pool.m``
     - 194,064
     - 146 s, of which about 80 s for the progress check
     - no error, the pool always drains
   * - ``banks.m``
     - 42,464
     - 6 s
     - no error

.. list-table::
   :header-rows: 1

   * - Case
     - Found by
     - Outcome
   * - ``model_link_double_reset``
     - ``link.m`` with the epoch rule alone
     - the sender accepts an expected number from before its reset. With a
       16-bit space the back-end then stores the sender's page with that
       number and the completion frees the pages before it, unstored, or the
       link stops for good. Fixed by decision 1
   * - ``model_link_status_across_reset``
     - ``link.m`` with status words surviving a reset
     - a stale status word passes the restart check and the next one
       completes a page never sent. Fixed by decision 2
   * - ``model_pool_release_and_admit``
     - ``pool.m`` with the reserve updated per event
     - a completion and an admission for one owner in one cycle leave the
       reserve one page high for good. The per-owner net update holds
   * - ``model_pool_two_above_floor``
     - ``pool.m`` with each admission checked alone
     - two above-floor admissions with room for one leave
       ``unreserved < reserve``. The central check refuses the second
   * - ``model_banks_ecc_bound``
     - ``banks.m`` against the contract's bound
     - three dropped entries put 4 pages in a bank with 23 free
