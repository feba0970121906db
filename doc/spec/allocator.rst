Allocator contract
------------------

The free list is split over eight banks. Each bank is a first-in first-out
queue of free page numbers. The allocator takes up to four allocate requests
(one from each port's transfer engine) and up to two releases (release port 0
from the drain scheduler's completions, release port 1 from the reclaim walk)
in every core cycle, and never stalls. The rules below are exact, because the
pool model in the testbench repeats them to predict every page number.

State
~~~~~

.. list-table::
   :header-rows: 1

   * - Name
     - Width
     - Meaning
   * - ``count[b]``
     - 12 bits
     - pages held by bank ``b``, queue order kept
   * - ``alloc_ptr``
     - 3 bits
     - first bank that the next allocate looks at
   * - ``release_ptr``
     - 3 bits
     - bank that the next release goes to
   * - ``free_count``
     - 15 bits
     - sum of ``count[b]`` at the start of the cycle

Initialization
~~~~~~~~~~~~~~

After reset the allocator writes page ``8i + b`` into entry ``i`` of bank
``b`` for ``i`` from 0 to ``PAGES/8 - 1``, one entry a bank a cycle, so a
full-size pool takes 2,048 cycles. It then raises ``ready``, with
``alloc_ptr`` and ``release_ptr`` at zero. Bank ``b`` therefore hands out
``b, b + 8, b + 16, ...`` in that order. Requests and releases before
``ready`` are ignored, and the engines are held off until it is set.

Allocation in cycle t
~~~~~~~~~~~~~~~~~~~~~

1. A bank is eligible when ``count[b] > 0`` at the start of cycle t. A page
   released in cycle t is not eligible before cycle t + 1.
2. The eligible banks are listed in the order ``alloc_ptr``,
   ``alloc_ptr + 1``, ... ``alloc_ptr + 7`` (mod 8). Call this list ``L``.
3. The asserted requests are taken in port order 0, 1, 2, 3. The i-th
   asserted request (counting from 0) is granted the head page of bank
   ``L[i]`` if ``i < len(L)``, and is refused otherwise.
4. With ``g`` grants, ``g > 0``, ``alloc_ptr`` becomes ``(L[g-1] + 1) mod 8``.
   With no grant it is unchanged.
5. Grant and page number appear on ``alloc_ok`` and ``alloc_page`` in cycle
   t + 1. A refused request is not queued: the engine asks again.

Release in cycle t
~~~~~~~~~~~~~~~~~~

1. The asserted releases are taken in port order 0, 1. The i-th asserted
   release is appended to bank ``(release_ptr + i) mod 8``.
2. ``release_ptr`` advances by the number of asserted releases (mod 8).
3. No bank is ever full, so a release is never refused (see the bound
   below). A push to a full bank is a design error, which sets the sticky
   ``overflow`` flag and drops the page.

A bank can be popped and pushed in one cycle. ``count[b]`` in cycle t + 1 is
``count[b] - pop[b] + push[b]`` from cycle t.

Bounds
~~~~~~

Pushes go round the banks strictly in turn, and pops go round in turn
skipping only empty banks. As long as no entry has been dropped for an
uncorrectable error, no bank holds more than ``ceil(free_count / 8)`` pages,
and ``n`` requests in a cycle are all granted whenever at least ``n`` pages
are free. Dropped entries upset the rotation's balance, and after up to three
of them the bound is ``ceil(free_count / 8) + 1`` (the Murphi bank model
checks both, at the full eight banks, four allocates and two releases). A
bank of 2,048 RAM entries plus its head register therefore holds the whole
pool, and no request is refused in a cycle with four or more pages free. The
RTL asserts the bound in simulation, and the saturation test checks in every
cycle that no request is refused with 16 or more pages free.

Errors
~~~~~~

Each RAM entry is 14 bits of page number and 6 bits of SECDED check. A
single-bit error is corrected on the read and counted. A double-bit error
makes the page number unknown. Each bank keeps its head, second and fetched
pages in registers in front of the RAM, and the read word is decoded only
into the fetched register, so the entry is dropped there, up to two places
behind the head. ``count[b]`` and ``free_count`` then fall by one,
``lost_pages`` counts it (saturating at 65,535) and the sticky ``ecc_fatal``
flag is set. The pool is one page smaller until a core reset. If the bank is
popped in the same cycle and holds no second page, it has pages but no head
for one cycle and is skipped, so the rotation leaves the rules above only
after a page has been lost. ``ecc_corrected`` and ``ecc_uncorrected`` give
one pulse an event, queued at one a cycle, so a pulse can trail its event.

``inject_error`` is for tests only. Any non-zero value arms it for one use:
the next release, in port order, into a bank that held four or more pages at
the start of that cycle is corrupted (``01`` flips data bit 0, ``10`` or
``11`` flips bits 0 and 1). Such a release always goes through the RAM,
because a release bypasses the RAM only when the bank's RAM and read stage
are both empty.

Sizes
~~~~~

A bank holds at least 2,051 pages (2,048 RAM entries and three registers).
The reduced configurations used by unit tests set ``NPAGES`` to a power of
two of at least 16.

Every reachable state without a lost page has the free pages spread evenly
over the banks starting at ``alloc_ptr``: bank ``b`` holds
``floor(F / 8)`` pages, plus one if it lies fewer than ``F mod 8`` places
past ``alloc_ptr``, and ``release_ptr = alloc_ptr + F`` (mod 8). This was
found by an exhaustive search over pools of 8 to 48 pages, and the RTL
asserts it in simulation. It gives the bound ``ceil(F / 8)`` above, and at
least ``min(8, F)`` eligible banks, so no bank is skipped until a page is
lost.
