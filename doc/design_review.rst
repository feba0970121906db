=============
Design review
=============

Before design work started, the architecture was reviewed from the
requirements and the plan alone, by working concrete cases through it and
recomputing its budgets. Each fault found is a row below, with the case
that shows it, how serious it is, the fix now in the specification (or why
there is none), and the test or run that covers it. A second reading of the
plan and the work on the specification added rows R-15 onwards. A row is
covered when its test or run exists and passes. Until then its status is
planned, and the status names the test once it is written.

Serious means that a requirement fails in normal use or under a single
fault. Minor means a budget or check is wrong without a requirement
failing, or the case needs a rare combination of faults.

The review also rechecked the parts of the plan it found sound: the PLL
ratios, HyperRAM burst efficiency, link capacity, the replay window against
the 16-bit sequence space, the bank pin counts and the trace and multiplier
budgets. The free-list bounds hold and are tighter than the plan stated. A
bank holds at most ``ceil(free / 8)`` pages and a request is refused only
with 3 or fewer pages free (specification, Allocator bounds).

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 18 10

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R-1
     - A bit error corrupts the frame with sequence 100 while the link stays
       locked. The back-end drops it and every later frame, status keeps
       arriving, no link-down trigger fires, and the drain and then the pool
       stop for good.
     - serious
     - The status word carries the expected sequence number under a CRC.
       The sender goes back to its oldest page when the expected number
       lags, or when the completion stalls for three frame times.
     - link model with frames lost and corrupted while locked, top-level
       test corrupting single frames in mid-traffic
     - link model and ``link_corrupt_frame`` pass; top-level test
       planned
   * - R-2
     - The back-end holds pages 0 to 5,000, ``core_clk`` is reset and the
       sender starts again at 0. The back-end discards 0 as held and reports
       5,000, which the sender takes as completing its new pages, so it
       frees pages that were never stored.
     - serious
     - The sequence counter and window live in ``core_clk``. Training
       carries the next sequence number and an epoch that flips when the
       sender loses its state. The back-end adopts the number on a new
       epoch, and completions outside the window or of another epoch are
       ignored.
     - link model with a sender restart, top-level ``core_clk`` reset and
       each link domain's reset in mid-traffic
     - link model, ``link_core_reset`` and ``top_resets`` pass
   * - R-3
     - Free 513, reserve 512. Four above-floor admissions in one cycle each
       see 1 page of slack and all pass, leaving 509 against 512. Also, a
       release and an allocate for one owner at its floor in one cycle add 1
       to the reserve for good.
     - serious
     - One central check in port order, the k-th admission passing only if
       the slack less the earlier ones covers it. The reserve is recomputed
       every cycle from each owner's net change, at both levels.
     - pipeline model (reserve equals the true shortfall), pool model
       checking ``U >= reserve`` every cycle in the saturation test
     - pool model and ``core_saturation_full`` pass
   * - R-4
     - ``hr_clk`` is reset in mid-read. The read FIFO's write pointer drops
       from 45 to 0 while the core's read pointer stays at 40, so the core
       reads 88 mostly stale entries and sends them under a good CRC.
     - serious
     - Every asynchronous FIFO has a paired reset that holds both sides
       until both domains are out of reset. Partial stripes are dropped and
       reads start again after the flush.
     - top-level test of each domain's reset alone in mid-traffic, with an
       access in the first cycle after the reset ends
     - ``hr_channel_hr_reset`` and ``top_resets`` pass
   * - R-5
     - With four allocates and two releases a cycle the pool falls from
       16,384 to 16 free in 8,184 cycles, so a long run proves nothing
       about saturation after that. Through the real engines the load never
       arises.
     - serious
     - Agents drive the allocator ports directly, in episodes (down to 16
       free, hold between 16 and 64, refill), each from a new pointer phase.
       Pass: 500,000 cycles with four allocates and two releases, and no
       refusal with 16 or more free.
     - core-level saturation test and its run record
     - ``core_saturation_full`` passes (575,556 cycles of four and two)
   * - R-6
     - Sixteen initiators each stream a 1 MB transfer, 4,096 uncommitted
       pages. Walking them back at one page a cycle takes four rebalancing
       windows.
     - serious
     - Stop declared within 64 cycles, a pass at once, one splice per
       aborted transfer, a walk at two pages a cycle, and a cap on a port's
       uncommitted pages (now 1,280, see R-16 and R-18).
     - top-level test stopping one receive clock at each link speed with
       the port at its cap, measuring cycles until its pages are free
     - ``top`` pulled-port run passes with 512 pages reserved, not at
       the cap
   * - R-7
     - 64 initiators busy, initiator 0 with weight 1 gets 107 pages and its
       1 MB transfer never commits. Two 1 MB transfers an initiator hold all
       16,384 pages with none complete.
     - serious
     - Whole-transfer admission, a largest transfer of 128 KB (32 pages),
       and a floor of at least one largest transfer for every enabled owner.
     - core-level test with unequal weights and minimum floors
       (``core_r7_busy_owners``), pipeline model check that no state blocks
       all owners
     - covered: the pool model passes, and in the core-level test all 64
       owners commit, every admitted transfer gets its pages and commits,
       and no owner waits over 1,024 cycles below its floor
   * - R-8
     - A request frame per transfer and a 36-byte header give 930.5 Mb/s at
       4 KB, below 940.
     - serious
     - A 24-byte header, requests in data-frame headers or several to a
       frame, giving 956.6 Mb/s at 4 KB.
     - rate table in the specification, full-length runs at 4 KB, 64 KB,
       128 KB and mixed sizes
     - short 4 KB run at 945.7 to 946.2 Mb/s; full-length runs planned
   * - R-9
     - 8.5 KB transfers use three pages. Sent as full frames they need
       104% of the link, and with stripe k fixed in channel k channel 0 is
       89% busy.
     - serious
     - A length per page, only filled stripes written, read and sent, and
       stripe k of page p in channel (k + p) mod 8.
     - full-length run with odd sizes reporting link and channel load
     - planned
   * - R-10
     - HyperRAM channel 7's clock pair cannot be SSTL18D in bank 4, which
       supports LVCMOS and LVTTL only.
     - serious
     - Channels 4 to 7 in bank 3, the reference clock on A2, bank 4 keeps
       only the HyperRAM reset.
     - ``pins_check`` and ``pins_reject_sstl_in_bank4``, packing
     - ``pins_reject_sstl_in_bank4`` passes
   * - R-11
     - An EBR port is at most 36 bits, so a one-EBR buffer moves 1.6 Gb/s
       against 3.76 Gb/s needed. Widening every buffer to 128 bits needs
       about 198 of 208 EBR.
     - serious
     - Four 32-bit ingress lanes moving stripes to different channels, and
       an egress that reads all eight channels at 32 bits with the stripes
       interleaved in the frame.
     - full-length rate runs, utilization of the first placed design
     - planned
   * - R-12
     - 14 link, 13 tag and 7 check bits make 34 bits a page-map entry, and
       24 EBR hold only 27.
     - minor
     - 32 EBR for the page map, 142 of 208 in all.
     - utilization report
     - open: the page map uses 34 EBR
   * - R-13
     - One 36-bit trace write a cycle loses events when four allocates and
       two releases share a cycle.
     - minor
     - Eight lanes of 2,048 × 36 bits written together.
     - trace test at saturation checked against the pool model
     - ``trace_source*`` tests pass at four allocates and two releases
   * - R-14
     - The pin and crossing checks ran only at release, so a swapped pin or
       a halved frequency constraint passed CI.
     - minor
     - Pin, bank, standard and frequency checks in CI.
     - ``pins_reject_halved_frequency`` and the planted-fault check
     - ``pins_reject_halved_frequency`` and planted fault 3 caught
   * - R-15
     - Each channel stores 512 bytes of all 16,384 pages, 8 MB, which fills
       a 64 Mb device. Training after an ``hr_clk`` reset, or periodic
       retraining, writes its pattern over a stripe of a committed page,
       which then drains with a good link CRC and wrong data.
     - serious
     - 128 Mb devices (same package, pins and 1.8 V), the pool in the lower
       8 MB, the pattern at 0x80_0000, and neither path able to address the
       other's half. The plan and the bench's 64 Mb devices change.
     - HyperRAM unit test checking that no training access falls below
       0x80_0000, top-level ``hr_clk`` reset with the back-end's data check
     - ``hr_channel_training`` checks every write address; passes
   * - R-16
     - One initiator fills its port's 896 pages, 64 slots and 8 ahead pages,
       and another below its floor cannot start. With the journal class a
       port has 32 owners whose floors need 1,024 pages, more than 896.
     - serious
     - Within each port limit, 32 pages, one slot and one ahead page are
       kept for every enabled leaf. Limits for 32 leaves: 1,280 pages, 64
       slots, 40 ahead pages. The reclaim still fits one window (R-18). The
       engine as built keeps the parts for 16 initiators within 896 pages
       and 8 ahead pages, which covers the first release only.
     - core-level test with one initiator saturating its port while another
       starts from nothing
     - fixed for 16 owners a port (``engine_owner_limits`` passes); 32
       owners open
   * - R-17
     - The last data frame of a transfer is dropped for a bad FCS. No later
       frame shows a gap, so the transfer never ends and holds its pages.
       A lost final grant stalls the host the same way.
     - serious
     - The data timeout aborts a granted transfer that gets no data, and
       the host can query a tag for its state, bytes granted and outcome.
     - top-level test dropping the last frame and a grant
     - ``top_timeout`` and the engine timeout test pass
   * - R-18
     - The reclaim list is one linked list, and its next link is known only
       after a read and a registered SECDED correction, two cycles a page.
       Detection 64 + another port's 128 aborted pages + 896 pages takes
       more than 1,024 cycles.
     - serious
     - Several reclaim lists, each transfer spliced onto the emptiest, and
       walks interleaved so that both release ports take a page every cycle.
       With four lists at two cycles a page, 1,280 pages plus 128 are back
       821 cycles after the stop (853 with a burst of completions). The page
       map as built, eight lists at three cycles a page on two lanes, each
       lane on its own port of the dual-port banks, takes 781 cycles for
       1,280 + 128 pages, with random pages and with every page in one bank.
     - top-level pulled-port test (R-6), page-map unit runs
       (``page_map_pulled_1280_clash``)
     - fixed
   * - R-19
     - The admission check compares against the free-list count, which
       still holds reserved pages not yet allocated. With 600 free of which
       500 reserved, and a reserve of 512, an above-floor admission sees 88
       pages of slack where there are none.
     - serious
     - The check uses the unreserved count ``U`` (pool less lost less held).
     - pipeline model, pool model in the core-level bench
     - pool model passes
   * - R-20
     - A free page is lost to a double-bit error while ``U`` equals the
       reserve. An owner then admits its floor, which needs one page more
       than exists, and its transfer waits for that page for as long as the
       others hold theirs.
     - minor
     - Every admission also needs its page count to be at most ``U``.
     - core-level test of an admission at the floor after a page is lost
       (``core_r20_floor_after_loss``)
     - covered: with ``unreserved`` one below ``floor_reserve`` after the
       loss, the floor request is refused 40 times and passes after one
       completion
   * - R-21
     - A full retraining sweep holds a channel for about 80 µs. A port whose
       next stripe goes there stops taking data, and its 4 KB receive FIFO
       overflows after 32.8 µs at line rate, so frames drop and transfers
       abort at every retraining under load.
     - serious
     - Retraining in steps of at most 16 taps and 2,000 ``hr_clk`` cycles,
       restoring the working delay and passing queued stripes between
       steps, and a due step waits at most 8,192 cycles for idle time. At
       full load a retraining follows about 1 ps/µs of drift, not 2.
     - ``hr_channel_retrain_load_slow_drift``, ``hr_channel_retrain_slow_drift``;
       listed misses ``hr_channel_retrain_load`` and
       ``hr_channel_retrain_drift`` at 2 ps/µs; top-level run at full load
       across a retraining
     - fixed, faster drift open
   * - R-22
     - Two ports lose their receive clocks in the same window. Their 2,560
       pages share the walk's two pages a cycle and take about 1,410 cycles.
     - minor
     - None. The requirement concerns one port, and two ports return within
       two windows.
     - none
     - accepted
   * - R-23
     - A reclaim list holds one page, h. The walk reads h in the cycle
       that a splice writes h's link, gets the old link, and either loses
       the spliced pages or follows a stale link.
     - serious
     - The end of a list comes from its count, and the walk of a list's
       last page waits a cycle for a splice onto that list.
     - page-map unit test splicing in every cycle of a walk
     - planned
   * - R-24
     - A double-bit error in a page-map link hides the rest of its list, an
       unknown number of pages.
     - minor
     - The pool stops admitting and flags the error until a ``core_clk``
       reset, since the accounting cannot be repaired in place.
     - core-level page-map ECC test
     - planned
   * - R-25
     - The FPGA is reconfigured while the back-end holds pages up to 5,000
       in epoch 0. The sender powers up in epoch 0, the back-end ignores its
       training sequence number, keeps expecting 5,001 and the link never
       completes a page.
     - serious
     - Training carries a restart mark after a sender reset until the
       back-end has adopted the new sequence number. The training column
       needs a bit for it.
     - link model with the restart flag off and on
     - link model and ``link_case_status_across_reset`` pass
   * - R-26
     - A full frame takes 6.4 µs and status words come every 0.5 µs, so
       the expected number always lags the frame in flight. Going back on
       every lagging status word restarts the window before any frame can
       land.
     - serious
     - A lagging expected number starts a replay only when the frame it
       names ended at least 3 µs before the status word arrived.
     - link model (replay on a lag is optional there),
       ``link_sparse_no_replay``, top-level 4 KB rate run at line rate
       with no faults and no replays
     - covered: ``link_sparse_no_replay`` passes, and the 4 KB rate run
       of 2,000 transfers a port has no duplicate (18 before the fix of a
       stale sent mark in the sender). The two-turnover runs have not been
       repeated
   * - R-27
     - 63 slots hold long transfers and tag 7's committed notify is lost.
       The next request takes tag 7's slot, and a query for tag 7 answers
       not known, so the host cannot tell whether its data is safe.
     - minor
     - Each engine keeps a history of 4,096 four-bit outcomes, one for
       every initiator and tag, in one EBR. A commit or abort writes its
       entry, and a query that no slot answers reads it with ``value`` 0.
       The outcome stays until the tag is used again. The engines then take
       12 EBR against the 8 budgeted.
     - engine unit test of a query after the slot is reused; simulation
       assertion that every entry read is 0, 4 or 5
     - built; the assertion was seen to fire on a planted bad outcome, and
       a query after 70 reused slots answered 4 and 5 from the history in a
       trial run of the engine bench. No manifest test covers it yet
   * - R-28
     - Floor and weight writes take effect at once and the hardware does not
       check the floor rules. Raising a floor by 64 pages while ``U`` is
       only 32 above the reserve leaves ``U`` below the reserve, so some
       owner can no longer reach its floor.
     - minor
     - A write that can raise the reserve is staged and applied only once
       ``U - reserve`` covers its increase with 512 pages to spare
       (rebalancer section, staged floor and weight writes).
     - top-level pool test: a raise staged in mid-traffic, a second raise
       refused, a cut taken at once, the staged raise then applied
       (``top_pool_staged_write``); every floor and weight write of every
       top-level run followed against the staging rule
     - see the pool test in the top-level bench README