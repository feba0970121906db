Reservation rebalancer
----------------------

The rebalancer decides every admission, keeps the held count of every
owner and the floor reserve, and recomputes the shares. An admission
reserves a transfer's whole page count, which stays held until the pages
are released or handed back unused by an abort. Held counts, shortfalls and
the reserve follow every owner's net change in a four-stage pipeline, and
the admission check makes up for the pipeline by subtracting what the
admissions of the last five cycles have taken.

Owners and registers
~~~~~~~~~~~~~~~~~~~~

The owners are the four ports and, within each port, the leaves: one
initiator in one traffic class. The first release builds held counts and
shares for the 16 class 0 leaves of each port (parameter ``ACTIVE_CLASSES``
is 1). The class 1 floor and weight registers exist and read back, their
held and share registers read 0, and class 1 admissions are denied. With
``ACTIVE_CLASSES`` at 2 every register is live.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Reset
   * - 0x1000 + 0x400p
     - ``port_floor`` (RW)
     - 1,024
   * - 0x1004 + 0x400p
     - ``port_weight`` (RW)
     - 1
   * - 0x1008 + 0x400p
     - ``port_held`` (RO)
     - 0
   * - 0x100C + 0x400p
     - ``port_share`` (RO)
     - 1,024
   * - 0x1100 + 0x400p + 0x20i + 0x10k
     - ``owner_floor`` (RW)
     - 32 for class 0, 0 for class 1
   * - 0x1104 + 0x400p + 0x20i + 0x10k
     - ``owner_weight`` (RW), 0 disables the leaf
     - 1 for class 0, 0 for class 1
   * - 0x1108 + 0x400p + 0x20i + 0x10k
     - ``owner_held`` (RO)
     - 0
   * - 0x110C + 0x400p + 0x20i + 0x10k
     - ``owner_share`` (RO)
     - 32 for class 0, 0 for class 1

Floors hold 15 bits and weights 8 bits, and the upper bits of a write are
dropped. ``reg_hit`` is high, and ``reg_read_data`` valid, in the same
cycle for these addresses only. The other registers of the 0x1000 range
belong to the register block. Floor and weight writes take effect at once,
and the hardware does not check the floor rules of the specification.

Free, unreserved and the reserve
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reserved page stays in the free list until the engine allocates it, so
the free count overstates what can still be promised. The rebalancer
counts the pages admitted and not yet allocated,

``RU = admitted pages - allocates granted (alloc_ok) - pages cancelled``,

and the unreserved count is ``U = free_count - RU``: free pages that no
admission has claimed. Note that an allocate not covered by an admission
(a test agent driving the allocator directly) makes ``U`` too high.

An owner's shortfall is ``max(0, floor - held)``, where a leaf's floor
counts only while its weight is not zero and its port is active, and a
port's floor only while the port is active. The reserve is

``reserve = sum over ports of max(port shortfall, sum of its leaves' shortfalls)``.

The invariant is ``U >= reserve`` at the start of every cycle. It holds as
long as no free page is lost to an uncorrectable free-list error and no
register write raises a floor or enables a leaf while ``U - reserve`` is
short of the reserve it adds.

Update pipeline
~~~~~~~~~~~~~~~

The events of cycle ``t`` are the admissions decided in ``t``, the cancels
and releases presented in ``t`` and the allocates granted in ``t`` (seen on
``alloc_ok`` in ``t + 1``). An engine never asks for an admission and
cancels in the same cycle.

.. list-table::
   :header-rows: 1

   * - Registered at the end of
     - Contents
   * - ``t``
     - the events
   * - ``t + 1``
     - held counts (``port_held``, ``owner_held``), shortfalls, ``U``
   * - ``t + 2``
     - leaf shortfalls summed by quarters of each port
   * - ``t + 3``
     - each port's term, and the check's copies of the shortfalls
   * - ``t + 4``
     - ``floor_reserve`` and ``unreserved``

So ``floor_reserve`` and ``unreserved`` in cycle ``c`` describe the pool at
the start of cycle ``c - 4``, after the events up to ``c - 5``. Each stage
recomputes its values from the stage before, not from event counts, so a
release and an admission of one owner in one cycle, or two releases at
floor + 1, leave no drift.

Admission
~~~~~~~~~

Each port asks for at most one admission a cycle (``admit_req``, pages
``n`` from 1 to 32), and the answer (``admit_ok`` or ``admit_deny``) is
registered in the next cycle. The owner's values are looked up in the
cycle before the request, so ``admit_initiator``, ``admit_class`` and
``admit_pages`` must already show the request in that cycle, as the
engine drives them. For a request in cycle ``c`` of leaf ``l`` of port
``p``, let ``s_l`` and ``s_p`` be the leaf's and the port's shortfalls,
``S_l`` the sum of the port's leaf shortfalls and ``T = max(s_p, S_l)``
its term, all from the check's copies in cycle ``c - 1`` (the pool after
the events up to ``c - 5``).
The part that lifts owners towards their floors is

* ``min(n, s_l)`` when ``s_p < S_l``,
* ``min(n, s_p, s_p - S_l + min(n, s_l))`` otherwise,

and the above-floor part ``a`` is ``n`` less that. It is exactly the
reserve's fall subtracted from ``n``, ``a = n - (T - T after)``. A request
is eligible when all of these hold:

1. the port is active, the leaf's weight is not zero, ``n`` is not zero,
   the class is 0 in the first release, and the initiator, class and page
   count are those of cycle ``c - 1``,
2. no admission of the same port passed in the four previous cycles (the
   check's copies would not include it yet, so such a request is denied and
   asked again),
3. if ``a > 0``: the leaf's held count plus ``n`` is at most
   ``max(owner_share, owner_floor)``, the port's held count plus ``n`` is
   at most ``max(port_share, port_floor)``, and no port was activated in
   the six previous cycles.

The held counts in rule 3 are those of cycle ``c - 1`` (events up to
``c - 3``).

Let ``Sp`` be ``U - reserve`` less the ``a`` of every admission passed in
the five previous cycles, and ``Up`` be ``U`` less their ``n``, where ``U``
and the reserve are the values of ``unreserved`` and ``floor_reserve`` in
the previous cycle. Let ``S4`` and ``U4`` be the same without the
admissions of the previous cycle. When ``S4`` and ``U4`` are both at least
256, every eligible request passes, because the previous cycle's
admissions and this cycle's take at most 128 pages each. Otherwise only
the eligible request of the lowest-numbered port is considered, and it
passes when ``a <= Sp`` and ``n <= Up``. Every request that does not pass
is denied, and the engine asks again later. This is stricter than checking
the requests one by one in port order, and it costs nothing while 256 pages
are to spare.

An owner with nothing held asks with ``s_l >= 32 >= n`` and gets ``a = 0``,
so it is only refused by rules 1 and 2 or when fewer than ``n`` pages are
unreserved.

Held counts lagging the true pool only by releases and cancels keep the
check safe: a release raises ``U`` by one and the reserve by at most one,
and a lower held count never makes an admission's true ``a`` larger than
the one computed. We checked this, and that the invariant holds and
``floor_reserve`` equals a model's reserve, in our own run of the unit
against a held-count model (100,000 cycles of random admissions,
allocates, cancels and releases, with a port going down and up).

Active ports
~~~~~~~~~~~~

A port becomes inactive in the cycle after ``port_up`` falls. Its floors
leave the reserve and a rebalancing pass starts, so its share returns to
the pool. While ``port_up`` is high and the port is inactive, it becomes
active in the first cycle in which ``S4`` less 256 covers
``port_floor`` and no port became active in
the six previous cycles. One port at most is activated a cycle, the
lowest-numbered first. Above-floor admissions
of every port are refused for six cycles after an activation, until the
reserve shows the new floor. ``port_active`` shows the state.

Shares
~~~~~~

A pass runs when ``window`` cycles have passed since the last window mark
(``window`` 0 stops the timer) or when a port becomes active or inactive,
and starts as soon as no pass is running. It takes 120 cycles.

.. list-table::
   :header-rows: 1

   * - Cycles
     - Step
   * - 1
     - pool size ``P = U + sum of port_held``, sum of the members' weights
       and of the active ports' floors
   * - 16
     - per port, sums of its members' weights and enabled leaves' floors
   * - 25
     - ``R = floor(2^24 / W)`` for the ports and for each port's leaves, 0
       when ``W`` is 0
   * - 9
     - port shares, one a cycle
   * - 69
     - leaf shares, one a cycle

The members of a level are its enabled owners with demand, or all its
enabled owners when none has demand. A port has demand when any of its
enabled leaves has its ``demand`` bit set. For a parent with ``E`` pages
above its enabled children's floors (never below 0),

``share = floor + floor(E · weight · R / 2^24)``

for a member, the floor for an enabled owner that is not a member, and 0
for a disabled owner. For the ports ``E = P -`` the active ports' floors,
and for the leaves of port ``p``, ``E = share(p) -`` its enabled leaves'
floors, using the share just computed. Each share register changes in the
cycle its result is ready, so the shares of one pass appear over 73
cycles. The ECP5 mapping uses five multipliers (one for ``E · weight``, four for the
product with ``R``).

For example, with four active ports of floor 1,024, ports 0 and 2 with
demand and weights 3 and 1, ``E = 12,288``, ``R = 4,194,304`` and the
port shares are 10,240 and 4,096, while ports 1 and 3 keep 1,024.

Port cap
~~~~~~~~

The transfer engine enforces the cap on pages reserved for uncommitted
transfers, because only it sees commits. A cap that keeps one largest
transfer for every leaf needs 32 pages a leaf: 512 pages for the first
release's 16 leaves, within the engine's 896, and 1,024 pages for 32
leaves with the journal class. With 1,280 pages pulled (the
specification's figure) and 128 more just aborted, the page map returned
all 1,408 pages 782 cycles after the first abort in our own run, about 855
cycles after the stop.

Same-cycle cases
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - admissions of several ports
     - all pass when 256 pages are to spare, otherwise only the lowest port's
       is checked
   * - admission, releases and a cancel of one owner
     - all enter the held count together, the reserve is recomputed
   * - two releases for one owner
     - both counted
   * - admission and cancel of one port
     - not allowed
   * - register write and an admission
     - the write takes effect in the next cycle
   * - port down during a pass
     - the pass finishes and another follows
