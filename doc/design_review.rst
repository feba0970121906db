=============
Design review
=============

Before design work started, the architecture was reviewed from the
requirements and the plan alone, by working concrete cases through it and
recomputing its budgets. Each fault found is a row below, with the case
that shows it, how serious it is, the fix now in the specification (or why
there is none), and the test or run that covers it. A second reading of the
plan and the work on the specification added rows R-15 onwards. Tests are
named as in ``tests/manifest`` (CI) and ``tests/manifest_full`` (release
runs), runs by their record in ``runs/``, and the Murphi models are run by
``make model``. A row is covered when its test or run exists and passes,
and stays open, with its reason, until then.

Serious means that a requirement fails in normal use or under a single
fault. Minor means a budget or check is wrong without a requirement
failing, or the case needs a rare combination of faults.

The review also rechecked the parts of the plan it found sound: the PLL
ratios, HyperRAM burst efficiency, link capacity, the replay window against
the 16-bit sequence space, the bank pin counts and the trace and multiplier
budgets. The free-list bounds hold and are tighter than the plan stated. A
bank holds at most ``ceil(free / 8)`` pages and a request is refused only
with 3 or fewer pages free (specification, Allocator bounds).

The status of a test is the result of its manifest on commit ``055d4cb``
(``python3 scripts/run_tests.py`` on the core, pool, link, transfer
engine, register and trace, HyperRAM, PHY management, MAC, FPGA and
top-level manifests), and the status of a run is that of its record. The
Murphi models were not run on ``055d4cb``. Their files have not changed
since ``276363b``, and their status is that of ``make model`` as the README
gives it (link 46 s, pool 152 s, banks 6 s, six planted rule changes
caught).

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
     - Murphi link model with frames lost and corrupted while locked,
       ``link_corrupt_frame``, ``top_link_corrupt_frames``,
       ``top_link_corrupt_long`` (release)
     - covered: the Murphi link model, ``link_corrupt_frame`` and
       ``top_link_corrupt_frames`` (three frames corrupted, replayed, no
       retraining) pass, and ``top_link_corrupt_long`` passed on
       ``5a778ea`` with 33 replays for the 33 corrupted frames the
       back-end waited for and every page stored once
       (``runs/2026-12-22-port-runs``)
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
     - Murphi link model with a sender restart, ``link_core_reset``,
       ``link_core_reset_first_cycle``, ``link_case_double_reset``,
       ``link_reset_lvds_l``, ``link_reset_lvds_r``,
       ``link_reset_lrx``, ``top_resets``
     - covered: all pass
   * - R-3
     - Free 513, reserve 512. Four above-floor admissions in one cycle each
       see 1 page of slack and all pass, leaving 509 against 512. Also, a
       release and an allocate for one owner at its floor in one cycle add 1
       to the reserve for good.
     - serious
     - One central check in port order, the k-th admission passing only if
       the slack less the earlier ones covers it. The reserve is recomputed
       every cycle from each owner's net change, at both levels.
     - Murphi pool model (reserve equals the true shortfall),
       ``core_model_pool_release_and_admit``,
       ``core_model_pool_two_above_floor``, ``rebalancer_central``,
       ``core_saturation_full`` (``U >= reserve`` every cycle)
     - covered: all pass; the saturation run had 283,659 cycles in
       which one owner allocated and released, and a least margin of 0
       over the reserve (``runs/2026-12-21-saturation``)
   * - R-4
     - ``hr_clk`` is reset in mid-read. The read FIFO's write pointer drops
       from 45 to 0 while the core's read pointer stays at 40, so the core
       reads 88 mostly stale entries and sends them under a good CRC.
     - serious
     - Every asynchronous FIFO has a paired reset that holds both sides
       until both domains are out of reset. Partial stripes are dropped and
       reads start again after the flush.
     - ``hr_channel_hr_reset``, ``hr_channel_hr_reset_seed2``,
       ``hr_channel_core_reset``, the ``mac_rx_reset``,
       ``mac_tx_reset`` and ``mac_core_reset`` tests,
       ``usb_bridge_usb_reset``, ``link_reset_lvds_l``,
       ``link_reset_lvds_r``, ``link_reset_lrx``, ``top_resets`` (each
       domain alone in mid-traffic)
     - covered: all pass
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
     - ``core_saturation_full`` and ``runs/2026-12-21-saturation``
     - covered: passes with 575,556 cycles of four allocates and two
       releases and no refusal with 16 or more free
   * - R-6
     - Sixteen initiators each stream a 1 MB transfer, 4,096 uncommitted
       pages. Walking them back at one page a cycle takes four rebalancing
       windows.
     - serious
     - Stop declared within 64 cycles, a pass at once, one splice per
       aborted transfer, a walk at two pages a cycle, and a cap on a port's
       uncommitted pages (now 1,280, see R-16 and R-18).
     - ``top_pulled_port`` (release, 512 pages reserved),
       ``top_pulled_cap_1000``, ``top_pulled_cap_100`` and
       ``top_pulled_cap_10`` (release, at the 896-page cap),
       ``page_map_pulled_896`` and ``page_map_pulled_1280`` with their
       ``_busy``, ``_clash`` and ``_slots`` runs,
       ``engine_port_down_slots``
     - covered: with the engine's port-down pass the 896 pages came back
       607, 599 and 574 cycles after the clock stopped at 1000, 100 and 10
       Mb/s, within the 853 cycles of the interface specification
       (``runs/2026-12-22-pulled-port-splices``). ``top_pulled_cap_1000``
       stays a listed miss because the port goes down 69 cycles after the
       stop against 67, and ``top_pulled_cap_100`` for the host model's
       rejection of late query replies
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
     - rate table in the specification, ``top_rate_4k``,
       ``top_rate_64k``, ``top_rate_128k``, ``top_rate_128k_tail`` and
       ``top_rate_mixed`` (release)
     - open: two-turnover runs gave 955.4 to 955.8 Mb/s a port at 4 KB
       and 955.6 to 956.1 at 64 KB (``runs/2026-12-21-rate-runs``), 48
       transfers of 128 KB gave 955.3 to 955.9
       (``runs/2026-12-21-host-send-order``); the three-turnover
       release runs have not been run, ``top_rate_128k`` is a listed
       miss and the mixed stream has no result
   * - R-9
     - 8.5 KB transfers use three pages. Sent as full frames they need
       104% of the link, and with stripe k fixed in channel k channel 0 is
       89% busy.
     - serious
     - A length per page, only filled stripes written, read and sent, and
       stripe k of page p in channel (k + p) mod 8.
     - ``top_rate_8k5`` (release), reporting link and channel load
     - covered by the two-turnover 8.5 KB run of
       ``runs/2026-12-21-rate-runs``: 951.3 to 951.7 Mb/s a port, link
       74.7%, channels 62.0 to 62.4%; the three-turnover run has not
       been run
   * - R-10
     - HyperRAM channel 7's clock pair cannot be SSTL18D in bank 4, which
       supports LVCMOS and LVTTL only.
     - serious
     - Channels 4 to 7 in bank 3, the reference clock on A2, bank 4 keeps
       only the HyperRAM reset.
     - ``pins_check``, ``pins_reject_sstl_in_bank4``, packing (``make
       pack``)
     - covered: ``pins_reject_sstl_in_bank4`` and ``pins_check`` pass
       since the check reads the parameter list of ``wb_top``
   * - R-11
     - An EBR port is at most 36 bits, so a one-EBR buffer moves 1.6 Gb/s
       against 3.76 Gb/s needed. Widening every buffer to 128 bits needs
       about 198 of 208 EBR.
     - serious
     - Four 32-bit ingress lanes moving stripes to different channels, and
       an egress that reads all eight channels at 32 bits with the stripes
       interleaved in the frame.
     - rate runs (R-8, R-9), ``runs/2026-12-21-utilization``
     - covered: 951 to 956 Mb/s a port through the 32-bit lanes over
       two turnovers, and 133 of 208 EBR in the whole design on the RTL
       of ``6140cd9``, before the transfer history added four
   * - R-12
     - 14 link, 13 tag and 7 check bits make 34 bits a page-map entry, and
       24 EBR hold only 27.
     - minor
     - 32 EBR for the page map, 142 of 208 in all.
     - ``runs/2026-12-21-utilization`` (``doc/utilization.rst``)
     - open: the page map uses 34 EBR (RTL of ``6140cd9``)
   * - R-13
     - One 36-bit trace write a cycle loses events when four allocates and
       two releases share a cycle.
     - minor
     - Eight lanes of 2,048 × 54 bits, each with its own write address,
       holding a ring of 16,384 events packed one to an entry.
     - ``core_trace_saturation``, ``trace_source0`` to
       ``trace_source7``, ``trace_catch_saturation``
     - covered: all pass, and ``core_trace_saturation`` compares 16,384
       events of 2,731 cycles of four allocates and two releases entry by
       entry
   * - R-14
     - The pin and crossing checks ran only at release, so a swapped pin or
       a halved frequency constraint passed CI.
     - minor
     - Pin, bank, standard and frequency checks in CI.
     - ``pins_reject_halved_frequency``, ``pins_reject_swapped_lpf``,
       the planted-fault check (``make mutants``, fault 3 in the LPF)
     - covered: both reject tests pass; the planted LPF fault was
       caught in the CI run of ``31f5632`` (README), ``make mutants``
       was not run on ``055d4cb``
   * - R-15
     - Each channel stores 512 bytes of all 16,384 pages, 8 MB, which fills
       a 64 Mb device. Training after an ``hr_clk`` reset, or periodic
       retraining, writes its pattern over a stripe of a committed page,
       which then drains with a good link CRC and wrong data.
     - serious
     - 128 Mb devices (same package, pins and 1.8 V), the pool in the lower
       8 MB, the pattern at 0x80_0000, and neither path able to address the
       other's half. The plan and the bench's 64 Mb devices change.
     - ``hr_channel_training`` (no training access below 0x80_0000),
       ``top_resets`` (``hr_clk`` reset with the back-end's data check)
     - covered: both pass
   * - R-16
     - One initiator fills its port's 896 pages, 64 slots and 8 ahead pages,
       and another below its floor cannot start. With the journal class a
       port has 32 owners whose floors need 1,024 pages, more than 896.
     - serious
     - Within each port limit, 32 pages, one slot and one ahead page are
       kept for every leaf, enabled or not. Limits for 32 leaves: 1,280
       pages, 64 slots, 40 ahead pages. The reclaim still fits one window
       (R-18). The engine as built keeps the parts for 16 initiators within
       896 pages and 24 ahead pages, which covers the first release only.
     - ``engine_owner_limits``, ``engine_ahead``
     - covered for 16 owners a port (passes); 32 owners open until the
       journal class is built
   * - R-17
     - The last data frame of a transfer is dropped for a bad FCS. No later
       frame shows a gap, so the transfer never ends and holds its pages.
       A lost final grant stalls the host the same way.
     - serious
     - The data timeout aborts a granted transfer that gets no data, and
       the host can query a tag for its state, bytes granted and outcome.
     - ``top_timeout``, ``engine_timeout``, ``engine_query``
     - covered: all pass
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
     - ``page_map_pulled_896``, ``page_map_pulled_1280`` and their
       ``_busy`` and ``_clash`` runs, ``top_pulled_port`` (release)
     - covered: all pass
   * - R-19
     - The admission check compares against the free-list count, which
       still holds reserved pages not yet allocated. With 600 free of which
       500 reserved, and a reserve of 512, an above-floor admission sees 88
       pages of slack where there are none.
     - serious
     - The check uses the unreserved count ``U`` (pool less lost less held).
     - Murphi pool model, ``rebalancer_random`` (``unreserved`` checked
       every cycle), ``core_saturation_full``
     - covered: all pass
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
       full load a retraining follows 0.5 ps/µs of drift but not 1, far
       above the 0.00016 ps/µs that the board can cause.
     - ``hr_channel_retrain_board``,
       ``hr_channel_retrain_board_double``,
       ``hr_channel_retrain_slow_drift``,
       ``hr_channel_rejects_fast_drift``; listed misses
       ``hr_channel_retrain_drift``, ``hr_channel_retrain_load`` and
       ``hr_channel_retrain_load_slow_drift``; top-level ``top_hr_retrain``
       at line rate across several retrainings of every channel
     - fixed at the board's drift; faster drift open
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
     - ``page_map_walk_writes``, ``page_map_walk_writes_seed2``,
       ``page_map_splice_walk``, ``page_map_catch_walk_writes``
     - covered: all pass
   * - R-24
     - A double-bit error in a page-map link hides the rest of its list, an
       unknown number of pages.
     - minor
     - The pool stops admitting and flags the error until a ``core_clk``
       reset, since the accounting cannot be repaired in place.
     - top-level ``top_ecc_fatal`` (the admission stop is in the core,
       which only the top-level bench holds); ``page_map_ecc_reclaim``,
       ``page_map_ecc_drain``, ``page_map_ecc_splice`` (flag and lost pages)
     - fixed in the core: after a page-map or replay-window ``ecc_fatal``
       every engine refuses requests with ``port_down`` until a
       ``core_clk`` reset
   * - R-25
     - The FPGA is reconfigured while the back-end holds pages up to 5,000
       in epoch 0. The sender powers up in epoch 0, the back-end ignores its
       training sequence number, keeps expecting 5,001 and the link never
       completes a page.
     - serious
     - Training carries a restart mark after a sender reset until the
       back-end has adopted the new sequence number. The training column
       needs a bit for it.
     - Murphi link model with the restart flag off and on,
       ``link_case_status_across_reset``, ``link_case_double_reset``,
       ``link_catch_restart_across``, ``link_catch_restart_double``
     - covered: all pass
   * - R-26
     - A full frame takes 6.4 µs and status words come every 0.5 µs, so
       the expected number always lags the frame in flight. Going back on
       every lagging status word restarts the window before any frame can
       land.
     - serious
     - A lagging expected number starts a replay only when the frame it
       names ended at least 3 µs before the status word arrived.
     - Murphi link model (replay on a lag is optional there),
       ``link_sparse_no_replay``, ``link_catch_stale_slot_unreached``,
       ``runs/2026-12-21-link-lag-slot``, ``top_rate_4k`` (release)
     - covered: the link tests pass, and the 4 KB rate run of 2,000
       transfers a port has no duplicate (18 before the fix of a stale
       sent mark in the sender); the two-turnover runs have not been
       repeated
   * - R-27
     - 63 slots hold long transfers and tag 7's committed notify is lost.
       The next request takes tag 7's slot, and a query for tag 7 answers
       not known, so the host cannot tell whether its data is safe.
     - minor
     - Each engine keeps a history of 4,096 four-bit outcomes, one for
       every initiator and tag, in one EBR. A commit or abort writes its
       entry, and a query that no slot answers reads it with ``value`` 0.
       The outcome stays until the tag is used again. With the eight
       stripe buffers the engines take 16 EBR against the 8 budgeted.
     - ``top_history``, ``engine_query``
     - covered: ``top_history`` passes (a committed and an aborted
       transfer queried after 90 small transfers took their slots again
       answer 4 and 5 from the history), and ``engine_query`` passes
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
     - covered: ``top_pool_staged_write`` passes, with the staged raise
       applied with 1,400 pages above the reserve
       (``runs/2026-12-22-pool-test``)
