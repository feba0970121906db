Reservation rebalancer
----------------------

The rebalancer decides every admission, keeps the held count of every
owner and the floor reserve, and recomputes the shares. An admission
reserves a transfer's whole page count, which stays held until the pages
are released or handed back unused by an abort.

We keep a leaf's held count in three small tables, one for each writer: the
engine table counts pages admitted less pages cancelled, and each release
port has a table of pages released. The counts are 16 bits and wrap, and
the held count is the engine count less both release counts, modulo 2^16.
Each table has one write port, so the events of one cycle never compete
for a write, and a table has one read copy for every place that reads it.
In each cycle only the leaves that the cycle's events touch are read and
written, and the reserve follows the change in each touched leaf's
shortfall. On the ECP5 the tables map to distributed RAM (416
``TRELLIS_DPR16X4``), and nothing is updated per leaf in every cycle.

Owners and registers
~~~~~~~~~~~~~~~~~~~~

The owners are the four ports and, within each port, the leaves: one
initiator in one traffic class. The first release builds held counts and
shares for the 16 class 0 leaves of each port (parameter ``ACTIVE_CLASSES``
is 1). The class 1 floor and weight registers are stored and read back,
their held and share registers read 0, and class 1 admissions are denied.
With ``ACTIVE_CLASSES`` at 2 every register is live, and ``owner_enable``
gives the engines one bit for each of the 32 leaves of a port.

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
belong to the register block. A read of ``owner_held`` or ``port_held`` in
cycle ``c`` returns the held count after the events up to cycle ``c - 2``.
Floor and weight writes that can only lower the reserve take effect at
once. Writes that can raise it are staged and checked, as described under
Staged floor and weight writes below.

The tables are cleared in the 32 cycles after reset. In that time every
admission is denied and cancels, releases and register writes are ignored.
The engines are held off far longer, until the allocator is ready.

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
counts only while its weight is not zero (its enabled floor, 0 otherwise)
and a port's term only while the port is active. With ``s(p)`` the port's
shortfall and ``S(p)`` the sum of its leaves' shortfalls, the reserve is

``reserve = sum over active ports p of max(s(p), S(p))``.

The invariant is ``U >= reserve``. It holds for the pool after the events
of every cycle, as long as no free page is lost to an uncorrectable
free-list error, because a register write that could raise the reserve
is applied only while ``U - reserve`` covers it.

Held counts and the reserve
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The events of cycle ``t`` are the admissions passed in ``t``, the cancels
and releases presented in ``t`` and the allocates granted in ``t`` (seen on
``alloc_ok`` in ``t + 1``). Each port has one engine slot, an admission or
a cancel (an engine never presents both, and a cancel wins if it does),
and there is one slot for each release port. When several slots touch one
leaf in a cycle, the first of the engine slot, release 0 and release 1
carries the leaf's whole change, and the others add nothing to the leaf
sums. So two releases for one owner, or a release and an admission, change
the reserve by exactly the shortfall change of their sum.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - ``t``
     - the events are registered
   * - ``t + 1``
     - each touched leaf's table entries are read and written back in the
       same cycle, so events on one leaf in consecutive cycles need no
       forwarding; ``port_held`` and ``U`` are updated
   * - ``t + 2``
     - the shortfall change of each touched leaf,
       ``max(0, m - d) - max(0, m)``, from its margin ``m`` (enabled floor
       less held count) before the cycle and its change ``d``
   * - ``t + 3``
     - ``S(p)`` adds its leaves' changes, and ``s(p)`` is formed from
       ``port_floor`` and the port's held count
   * - ``t + 4``
     - each port's term, ``max(s(p), S(p))`` while the port is active
   * - ``t + 5``
     - the reserve, ``U`` and ``U - reserve`` are registered

``floor_reserve`` and ``unreserved`` in cycle ``c`` are therefore exact for
the pool after the events up to ``c - 6``, with the ports that were active
in cycle ``c - 2``. ``floor_reserve`` saturates at 16,384.

A floor or weight write in cycle ``w`` changes the leaf's enabled floor
from cycle ``w + 1``. Its shortfall change is computed from the held count
after the events up to ``w - 1`` (the events of ``w - 1`` are still in the
update stage and are added from its registers), so the write counts in the
reserve after the events up to ``w - 1``, and ``floor_reserve`` shows it
from cycle ``w + 5``. A ``port_floor`` write shows from cycle ``w + 4``.

Admission
~~~~~~~~~

Each port asks for at most one admission a cycle (``admit_req``, pages
``n``), and the answer (``admit_ok`` or ``admit_deny``) is registered in
the next cycle. The leaf's values are looked up in the cycle before the
request, so ``admit_initiator``, ``admit_class`` and ``admit_pages`` must
already show the request in that cycle, as the engine drives them.

For a request in cycle ``c`` from port ``p`` for leaf ``l``, let ``m`` be
the leaf's enabled floor less its held count after the events up to
``c - 3``, and let ``s`` and ``S`` be the port's shortfall and leaf sum
after the events up to ``c - 6``. With ``g = S - s`` clipped to -64 .. 63,

* ``x = min(n, s)``, ``M = min(n, x + g)`` and ``K = n + min(g, 0)``,
* ``v = M`` when ``M <= 0``, else ``v = min(max(m, 0), M)``,

and the above-floor part is ``a = K - v``, from 0 to ``n``. It equals
``n - (T - T')``, where ``T`` and ``T'`` are the port's term before and
after the leaf and the port hold ``n`` more pages. The clip of ``g``
changes nothing, because ``x`` and ``min(n, m)`` are at most 32. For
example, an idle leaf with floor 32 on a port whose floor is not yet met
asks for 20 pages: ``m = 32``, ``s`` is large and ``g`` is -64, so
``M = min(20, 20 - 64) = -44``, ``v = -44``, ``K = -44`` and ``a = 0``.

A request is eligible when all of these hold:

1. at least 32 cycles have passed since reset, the port is active, the
   leaf's weight is not zero, ``n`` is 1 to 32, the class is 0 in the
   first release, and the initiator, class and page count in ``c`` are
   those of ``c - 1``,
2. no admission of the port passed in ``c - 5`` to ``c - 1``, because the
   port's values in the lookup do not show it yet,
3. no ``port_floor``, ``port_weight``, ``owner_floor`` or ``owner_weight``
   register of any port or class was written in ``c - 6`` to ``c``, and no
   port became active in ``c - 5`` to ``c``,
4. if ``a > 0``: the leaf's held count (after the events up to ``c - 3``)
   plus ``n`` is at most ``owner_share`` or ``m >= n``, and the port's held
   count plus ``n`` is at most ``port_share`` or ``port_floor``, with the
   share registers as they are in ``c - 1``.

Let ``R`` be the reserve after the events up to ``c - 8`` with the ports
active in ``c - 4``, and ``clip(x)`` be -1 for ``x < 0``, 511 for
``x > 511`` and ``x`` otherwise. The check allows

``A = clip(U - R - (a of the admissions passed in c - 7 .. c - 3)) - (a of those passed in c - 2 and c - 1)``,

``B = clip(U - (n of the admissions passed in c - 7 .. c - 3)) - (n of those passed in c - 2 and c - 1)``,

with ``U`` after the events up to ``c - 8``. The eligible requests are
taken in port order, and each passes when its ``a`` plus the ``a`` of the
earlier ports' requests that passed in ``c`` is at most ``A``, and its
``n`` plus theirs is at most ``B``. This is exact at every pool level. The
clip changes no answer, because one cycle's requests and the two cycles
taken off afterwards come to at most 384 pages. In hardware every set of
earlier ports is checked at once and the pass bits pick the result.

The check keeps ``U >= reserve``. Every admission since the horizon of
``U`` and ``R`` is taken off. The leaf and port values lag the pool, but
rule 2 keeps the port's own admissions out of the lag and rule 3 keeps
out floor changes and activations, so only releases and cancels are
missed. Those raise ``U - reserve`` and never make the true ``a`` larger
than the one computed. We found no counterexample to this in a random
search over about 300,000 small port states, but it is not proved here.

An owner with nothing held asks with ``m >= 32 >= n`` and gets ``a = 0``,
so it is only refused by rules 1 to 3 or when fewer than ``n`` pages are
unreserved.

Time to reach the floor
~~~~~~~~~~~~~~~~~~~~~~~

The same holds for any owner whose held count is at least one largest
transfer (32 pages) below its enabled floor. Every request it makes has
``m >= n`` and ``a = 0``, and its shortfall is part of the reserve, so
``U >= n`` as long as no page is lost. For a port the condition is that its
own shortfall exceeds its leaves' by 32 pages, which gives ``a = 0`` to a
request of any of its leaves. Only rules 1 to 3 can refuse such a request,
and each of them clears within seven cycles of the last register write,
activation or admission of the port. The engine keeps one largest transfer
inside its port cap for every leaf and takes its waiting initiators
in turn, one task each.

We bound this with one rebalancing window. An owner whose transfer waits for
admission while its held count plus 32 is at most its floor is admitted
within 1,024 cycles. The engine's turns over 16 initiators and a burst of
register writes take a small part of that.

The last step to the floor is different. A request that crosses the floor
has ``a > 0`` and needs room above the reserve and a share that covers it.
The next pass makes the owner a member, so its share is its floor plus its
part of what is lent, and borrowers above their new shares are refused
pages above their floors. The room then comes back only as the borrowers'
transfers end, as for a staged write, so this step is not bounded here. The
engine adds its own pacing too. An initiator's next transfer is admitted
only when the one before has all its pages, which needs the data of all but
8 of them. For example, an initiator with a floor of 64 pages and 128 KB
transfers holds 32 pages at once and reaches 64 only when 24 pages of its
first transfer have arrived, about 0.84 ms at line rate with the port to
itself.

Active ports
~~~~~~~~~~~~

A port becomes inactive in the cycle after ``port_up`` falls. Its floors
leave the reserve and a rebalancing pass starts, so its share returns to
the pool. The ports are considered for activation in turn, one a cycle
(0, 1, 2, 3, 0, ...). Port ``p``, considered in cycle ``c``, becomes
active in ``c + 1`` when ``port_up`` is high, at least 32 cycles have
passed since reset, no floor or weight register was written in ``c - 6``
to ``c - 1``, no port became active in ``c - 5`` to ``c``, and both
``port_floor`` and ``S(p)`` (after the events up to ``c - 4``) are at most
``E - 512``, where

``E = U - R - (a of the admissions passed in c - 6 .. c - 2)``

with ``U`` and ``R`` after the events up to ``c - 7`` and the ports
active in ``c - 3``. The 512 pages cover the admissions of ``c - 1`` and
``c`` (256) and, with room to spare, the shortfall that cancels and
releases of the port can add before the reserve counts its term.
``port_active`` shows the state.

Shares
~~~~~~

A pass runs when ``window`` cycles have passed since the last window mark
(``window`` 0 stops the timer) or when a port becomes active or inactive,
and starts as soon as no pass is running and the tables are cleared. It
takes 120 cycles.

.. list-table::
   :header-rows: 1

   * - Cycles
     - Step
   * - 1
     - pool size ``P = U + sum of port_held`` (after the events up to two
       cycles before), sum of the member ports' weights and of the active
       ports' floors
   * - 16
     - per port, sums of its members' weights and enabled leaves' floors,
       one leaf of every port a cycle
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
for a disabled owner, and an inactive port and each of its leaves 0. For the ports ``E = P -`` the active ports' floors,
and for the leaves of port ``p``, ``E = share(p) -`` its enabled leaves'
floors, using the share just computed. Each share register changes in the
cycle its result is ready, so the shares of one pass appear over 73
cycles, and an admission checked meanwhile may see some old and some new
shares. The ECP5 mapping uses five multipliers (one for
``E · weight``, four for the product with ``R``).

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

Staged floor and weight writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write can raise the reserve by at most its increase ``D`` of an enabled
floor: the new floor less the old one for ``port_floor`` and for
``owner_floor`` of an enabled leaf, and the leaf's floor for an
``owner_weight`` write that enables a leaf (old weight 0, new weight not
0). ``D`` counts for a port whether it is active or not. Every other write
has ``D <= 0``, including a write to a class 1 register in the first
release and a floor write to a disabled leaf, and takes effect at once. A
write with ``D > 0`` would break ``U >= reserve`` whenever ``U - reserve``
is short of ``D``, so it is staged instead.

The rebalancer holds one staged write, its register address and value, and
``staging`` shows it. The register keeps its old value, and reads return
the old value, until the write is applied. The staged write is tried in a
cycle ``c`` in which all of these hold:

1. no floor or weight register was written in ``c - 6`` to ``c - 1``, no
   port became active in ``c - 5`` to ``c``, and no register of the
   rebalancer's range (0x1000 to 0x1FFF) is written in ``c``,
2. the port that activation considers in ``c`` is not waiting to become
   active (up and inactive),
3. no rebalancing pass is running, and none is waiting to start,
4. ``D <= E - 512`` with ``E`` as for activation, where ``D`` is computed
   again from the registers as they are and counts as 0 if a later write
   has made it negative.

The write is then applied in ``c + 1``, as a register write of that cycle,
unless a register of the rebalancer's range is written in ``c + 1`` or the
staged write's port had an admission pass or a cancel in ``c``. In those
cases it stays staged and is tried again. The apply reads the leaf's held
count through the port of the cycle's admission or cancel, which is why
such an event puts it off. A try in cycle ``c`` counts as a floor or weight
write in ``c`` for the activation rule and for rule 3 of the admission
check from ``c + 1`` on, so no admission passes in ``c + 1`` to ``c + 6``
and none in ``c + 2`` to ``c + 7`` once the write is applied.

While a write is staged, every rebalancing pass computes the shares as if
it had been applied. Because a try waits for the end of a pass, a pass
always sees the write either staged or applied, never both. A borrower
whose share falls below its held count is then refused admissions above
its floor (rule 4), so its held count falls as its transfers end,
``U - reserve`` grows, and the write is applied. An owner whose floor a
staged write raises therefore reaches it after the next pass and the end
of the borrowers' transfers in flight, and never later than one window
plus the time to drain the pool's uncommitted transfers. The 512 pages of
margin are the activation rule's own.

For example, with four active ports of floor 1,024 and every leaf at its
reset floor, the reserve is 4,096. With ``U`` at 4,696 a write of 1,200 to
``port_floor`` of port 0 (``D = 176``) is staged, because ``E - 512`` is
88. It is applied within a few cycles once ``U`` rises to 4,784 or more,
and ``floor_reserve`` then reads 4,272.

A second floor or weight write that arrives while a write is staged is
handled by its own ``D`` against the register's current value:

* with ``D <= 0`` it takes effect at once, and if it names the staged
  register, the staged write is dropped, so the register holds the value
  written last,
* with ``D > 0`` and the same register, it replaces the staged write,
* with ``D > 0`` and another register, it is refused. It leaves every
  register unchanged and sets ``staging`` bit 1, which stays set until
  software writes 1 to it.

A write to the staged owner's other register (its weight while its floor
is staged, or its floor while its enable is staged) changes ``D`` at the
next try. Software that raises several floors waits for ``staging`` bit 0
to clear between the writes.

Note that no write can lift the reserve above ``U`` less 512 pages, so the
16,384-page limit of ``floor_reserve`` is no longer reached in operation.

Same-cycle cases
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - admissions of several ports
     - checked in port order against ``A`` and ``B``, each with the earlier
       passes of the cycle taken off
   * - admission, releases and a cancel of one owner
     - combined into one change of the leaf, the reserve changes by its
       shortfall change
   * - two releases for one owner
     - both counted, one shortfall change for the two
   * - admission and cancel of one port
     - not allowed; the cancel is taken
   * - floor or weight write and an admission
     - every admission of the cycle and the next six is denied
   * - staged write applied and an admission
     - as for a register write in the cycle of the apply, and no admission
       passes in the cycle of the apply
   * - staged write and a port activation
     - activation is considered first, the staged write is tried only in
       a cycle that activation does not use
   * - staged write and a register write in the cycle of its apply
     - the register write is taken and the apply is put off to a later try
   * - staged write and an admission or cancel of its port in the cycle
       before its apply
     - the apply is put off to a later try
   * - staged write and a rebalancing pass
     - the write is not tried while a pass runs or waits to start
   * - register write and the events of the same cycle
     - the write is ordered after the events of the cycle before and before
       those of its own cycle
   * - port down during a pass
     - the pass finishes and another follows
