# Top-level bench

The bench runs the FPGA top (`fpga/wb_top.sv`) with the chip core inside and the behavioural ECP5 cells of `sim/ecp5` in Verilator, and models every device at the pins. Only the 25 MHz reference is driven from the bench, and every other clock comes from the PLL models or from a device model.

| Device | Model | At the pins |
|---|---|---|
| Four hosts | `tb/models/wb_transport_host.sv` on `wb_rgmii_host` | RGMII, receive clocks at +150, -100, +300 and -250 ppm, data edge-aligned to RXC |
| Eight HyperRAMs | `wb_hyperram_model` | `hr_ck_p`, `hr_cs_n`, `hr_dq`, `hr_rwds`, `hr_reset_n` |
| Back-end board | `wb_backend_model` | both link halves and the return lane, return clock 120 ppm slow, return data edge-aligned |
| USB FIFO device and host | `wb_usb_host` | the 245 FIFO pins, `usb_clkout` 80 ppm fast |

The RGMII side of the PHY models ignores `phy_reset_n`, which the core holds low for 10 ms after its reset, because a real PHY would keep the bench idle for that long. Their management side (`wb_mdio_phy_model`, the PHY of port p at address p + 1) sits on `mdc` and `mdio` beside the pad's pull-up and answers only while `phy_reset_n` is high, with every link up unless a test says otherwise. A test that needs the PHYs writes a small `phy_reset_hold`; the others end before 10 ms and expect `phy_link` to read 0 when they configure the chip. Only the true pin of each differential pair exists on the top, so the models take `hr_ck_p` and the `_p` link pins alone.

## How a run is checked

We configure the chip through the USB bridge as a user would. The bench polls `status` until the pool is ready, every receive clock, the return clock and every channel are present and trained, reads `id`, writes `control` to enable the four ports and the link, and waits for link up. The floors and weights stay at their reset values (1,024 pages a port, 32 pages and weight 1 for each of the 16 initiators) except in the pool test.

A transport host asks for its transfers in the header of its data frames or in request frames of up to 16 entries, keeps up to eight transfers open, and sends data only inside the bytes granted so far. It sends granted data in the order it was granted, a whole grant at a time, so no transfer waits behind newer grants of earlier ones until the engine's data timeout. With `in_turn` set it sends one frame of each transfer with granted data in turn instead. With `requests_first` set it sends every request frame it can before any data, with the entry counts taken in order from `request_sizes` (16 once the list is empty). Every byte of a transfer comes from `pattern_word(port, initiator, tag, word)` in `tb/models/wb_transport_pkg.sv`, so every word of every transfer in a run is different. A transfer that hears nothing for 100 us is queried, which recovers a status lost to a transmit reset.

The pool model (`tb/common/wb_pool_model.sv`) sits on the allocator boundary inside the core (`dut.core.allocator` through the core's wires) and is stepped at every falling edge of `core_clk`. It predicts `alloc_ok` and the page of every allocate, and is compared with `free_count`, every bank count and both pointers in every cycle. The owner of each allocate is taken from the engine's sequencer (`g_engine[p].engine.seq_owner`). Pages are marked committed at the commit splice and sent when the drain pops them. The model also takes every admission the rebalancer passes (`admit_ok`, with the initiator and page count of the request) and every cancel, so its held counts are reserved pages, as the rebalancer counts them, and an allocate for an owner with no page admitted and not yet allocated is an error. In every cycle the unreserved pages (free pages less those admitted and not allocated) must be at or above the model's floor reserve, and the rebalancer's `floor_reserve` and `unreserved` must equal the model's figures for the pool six cycles before, with the ports active three cycles before (a `port_floor` write a cycle sooner), as the rebalancer section of the specification gives them. The bench keeps the floors and weights as the rebalancer should hold them: it watches the rebalancer's register port, takes a write that cannot raise the reserve at once, stages one that can, refuses a second raise while one is staged, and applies the staged write in the cycle the rebalancer applies it; `staging` must follow within two cycles. Release port 0 carries the reclaim walk as well as completions; the bench tells the model which one each release is, from the core's registered `release_completion` beside the registered release ports, and the model checks that a completion names a sent page and a reclaim a held one.

At each commit splice the bench registers the transfer's pages with the back-end, in commit order, with the data its host sent. The back-end checks every frame it stores against them, so a page that is lost, stored twice, out of order or with one wrong byte fails the run.

A run ends when every transfer has its final status, every registered page is stored, the free count is back at 16,384 and the replay window is empty. Then the bench reads the pool and port registers, runs the pool model's end check and the back-end's `final_check`, and prints a table of named checks. A check that a test needs and that never ran counts as failed. The last line is `N passed, N failed`, counting named checks, and the exit status is 1 on any failure or when the time limit is reached.

## Tests

All commands are run from the repository root. `make -s -C tb/top bin` builds `build/top_tb/obj/Vwb_top_tb` with as many compile jobs as the machine has cores (127 s on 15 cores, alone on the machine). The model is built at -O3 with link-time optimization. The C++ file that holds the bench's main initial block, one coroutine of about 177,000 lines with every task inlined, is built at -O0 and outside link-time optimization (`scripts/unoptimized_units.py` picks it, `tb/top/unoptimized.mk` sets its flags): GCC needed about 14 minutes for it at -O3 and 15 at -O1, against 52 s at -O0, and the short and pool runs took the same time within 2% either way. In CI the first manifest line runs every CI simulation, the longest first and as many at once as the machine has cores, into `build/top_tb/NAME.log`, and the other lines judge those logs, running a simulation again only when its log is missing or older than the binary.

| Test | Command | What it covers |
|---|---|---|
| short | `make -s -C tb/top result-short` | 7 transfers a port of 4,096, 1,476, 8,704, 2,052 and 508 bytes on four ports, every channel and the ten lanes, a host pausing 25 us, the back-end holding its completions for 30 us, port counters and pool registers at the end |
| errors | `make -s -C tb/top result-errors` | a bad FCS on the fifth of six frames (abort with `offset_gap` at the sixth), a data frame for an unknown tag, pages returned, `port_fcs_errors` and `port_aborts` |
| timeout | `make -s -C tb/top result-timeout` | the last frame of a transfer lost, `data_timeout` written to 10,000 cycles, abort with `timeout` |
| resets | `make -s -C tb/top result-resets` | each domain reset alone in mid-traffic, in the order `rx_clk[2]`, `tx_clk`, `hr_clk`, `lvds_clk_l`, `lvds_clk_r`, `lrx_clk`, `usb_clk`, `core_clk` |
| planted | `make -s -C tb/top catch LOG=planted CHECK="..." MESSAGE="..."` | one run with every plant below, each manifest line looks for its own failure |
| gearing | `make -s -C tb/top catch-stop LOG=gearing MESSAGE="..."` | the left edge clock's STOP forced low from the start, so the edge clock runs through the gearing reset release, which the shell's start-sequence check (`wb_gearing_check`) must stop |
| rate | `make -s -C tb/top run ARGS="+test=rate +size=4096 +transfers=40"` | all four ports streaming transfers of one size (`+size=0` for the mixed stream), payload rate a port, link load and channel load |
| pulled | `make -s -C tb/top run ARGS="+test=pulled"` | port 2's receive clock stopped with sixteen 128 KB transfers admitted, cycles until its pages are free and port 0's share grows |
| retrain | `make -s -C tb/top run ARGS="+test=retrain"` | the back-end losing lock twice in mid-traffic, no page lost or stored twice |
| port_rates | `make -s -C tb/top pass LOG=port_rates CHECKS="..."` | port 0 at 100 Mb/s (six 4 KB transfers) and port 1 at 10 Mb/s (two of 1,476 bytes) beside two gigabit ports (64 of 4 KB each), `port_speed`, each port's rate against its figure, three single link frames corrupted while the link stays locked |
| management | `make -s -C tb/top pass LOG=management CHECKS="..."` | PHY reset shortened through `phy_reset_hold`, `phy_link` with a PHY down and one silent, link changes, the PHY link gate taking port 2 down and back with its receive clock running, and on port 0 a committed and an aborted transfer whose final status is lost, queried after 90 small transfers have taken their slots again |
| speeds | `make -s -C tb/top run ARGS="+test=speeds +slow_transfers=6 +slow_size=4096 +mid_transfers=60 +fast_transfers=600"` | the long version of the rates at 10, 100 and 1000 Mb/s |
| speed_change | `make -s -C tb/top run ARGS="+test=speed_change"` | port 0's receive clock stopped in mid-traffic and brought back at 100 Mb/s, then at 10 Mb/s, while the other ports stream 4 KB transfers |
| pulled_cap | `make -s -C tb/top run ARGS="+test=pulled_cap +speed=10"` | port 2 filled to its cap of 896 allocated pages at 1000 Mb/s by 28 transfers of 128 KB that each hold back their last stripe, changed to the given speed without a gap, and its clock stopped |
| corrupt | `make -s -C tb/top run ARGS="+test=corrupt"` | 30 corruption events at 60 us intervals on four gigabit ports, among them a frame and its first replay and two frames in a row, and the replays an event takes |
| trace | `make -s -C tb/top pass LOG=trace CHECKS="..."` | two captures read out over USB and compared entry by entry, one triggered by the free count (source 2) and one by port 1 above its share (source 8), see Trace below |
| trace, full | `make -s -C tb/top pass LOG=trace_full CHECKS="..."` | the same with the ring full before each trigger (8,800 events recorded before the trigger is set up, 8,000 after it), all 16,385 entries of each capture read |
| ecc | `make -s -C tb/top pass LOG=ecc CHECKS="..."` | single-bit errors in the free list, a page map entry, a transfer record and both copies of a replay window record in mid-traffic, then a double-bit error in the free list, see Error correction below |
| ecc_fatal | `make -s -C tb/top pass LOG=ecc_fatal CHECKS="..."` | a double-bit page map error through `ecc_inject`, the fatal flag, requests on every port answered with `port_down`, and a core reset that rebuilds the pool |
| hr_retrain | `make -s -C tb/top pass LOG=hr_retrain CHECKS="..."` | every channel's `hr_retrain_interval` cut to 10,000 cycles while four ports stream 4 KB transfers at line rate, at least one whole retraining of every channel under load |
| hr_retrain, full | `make -s -C tb/top pass LOG=hr_retrain_full CHECKS="..."` | the same over 600 transfers a port (about 20 ms) |
| pool | `make -s -C tb/top pass LOG=pool CHECKS="..."` | floors and weights written over the register bus, lending to busy owners, idle owners starting on a busy and an idle port, a staged floor raise in mid-traffic, three ports taken down with their transfers in flight (see below) |
| pool_long | `make -s -C tb/top run ARGS="+test=pool +pool_transfers=12 +pool_phase_us=8000 +pool_two_us=6000 +time_limit_us=40000"` | the pool test with 14 ms of traffic |
| ahead_kept | `make -s -C tb/top pass LOG=ahead_kept CHECKS="..."` | initiator 0 of port 0 asks for 128 KB and sends nothing, 30 us later initiator 1 asks for 4 KB, which must commit within 100 us while initiator 0 still stalls (`data_timeout` 25,000 cycles ends initiator 0) |
| disabled_port | `make -s -C tb/top pass LOG=disabled_port CHECKS="..."` | port 2's enable cleared with the port up, a request of initiator 5, tag 150, 4 KB 20 us later answered with `port_down` within 300 us, then the port enabled again and a 4 KB transfer committed |
| line_rate_four | `make -s -C tb/top pass LOG=line_rate_four CHECKS="..."` | initiators 0 to 3 of port 0 with one 64 KB transfer each, the host sending one 1,476-byte frame of each in turn at line rate, `port_overruns` 0 and all four committed |
| pulled_many | `make -s -C tb/top pass LOG=pulled_many CHECKS="..."` | port 0 with 48 transfers of 64 and 128 KB open at line rate (16 initiators), its receive clock stopped, the allocated pages and the reservation of its uncommitted transfers (less those whose data was all sent) back within 853 core cycles of the last edge |
| pulled_enable | `make -s -C tb/top pass LOG=pulled_enable CHECKS="..."` | the same with port 0's enable cleared instead of its clock stopped (`+pull=enable`), counted from the cycle in which the core's port enable falls; `+open=` sets another number of open transfers |
| request_burst | `make -s -C tb/top pass LOG=request_burst CHECKS="..."` | port 0 at reset values, three request frames of 16 entries back to back (initiator 0 asks for 64 KB, then initiators 1 to 15 for 4 bytes three times each and initiator 0 twice), initiator 0's data in 1,476-byte frames at line rate from its first grant, `port_overruns` 0 and all 48 committed |
| request_burst_uneven | `make -s -C tb/top pass LOG=request_burst_uneven CHECKS="..."` | the same check with 16 initiators opening three transfers of 64 or 128 KB each in request frames of 13, 16, 7 and 12 entries (`+uneven=1`, about 45 ms of traffic), stopped at the first overrun |
| late_leaf | `make -s -C tb/top pass LOG=late_leaf CHECKS="..."` | port 0 with initiator 15's `owner_weight` written 0, initiators 0 to 14 asking for 16 KB each in one request frame and sending nothing, then `owner_weight` 1 (staged) and 30 us after it applies a 4 KB request of initiator 15, which must be granted within 300 us while the others stall; then every transfer sends its data and commits |

Several tests share one run in CI, and `make pass LOG=... CHECKS="a;b"` judges one of them: each named check must read `ok`, and no check that every test shares (pool model, back-end, hosts, registers, devices, time limit) may have failed.

### Pool test

The owners get floors and weights over the register bus: on port 0 initiators 0 and 1 (weights 1 and 2, floors 32 and 40) are busy from the start and initiator 2 (weight 1, floor 32) starts later; on port 1 initiators 0 and 1 (weights 4 and 8, floors 36 and 32) are busy; on port 2 initiators 0 and 1 (weights 1 and 2, floors 32 and 48) start later; port 3 has initiator 0 (floor 32) and stays idle. Every other initiator is disabled with weight 0. The port floors are 104, 68, 7,800 and 7,812 pages (weights 1, 2, 1 and 1), so 600 pages are left to lend, the least the staging rule allows. The raises are written one at a time, each waiting for `staging` bit 0 to clear, and `floor_reserve` must read 15,784 before any transfer.

In phase one (`+pool_phase_us`, 1,000 us) ports 0 and 1 stream 128 KB transfers. Each busy initiator's first transfer commits and the rest hold back their last stripe, so they keep their pages, and an initiator holds 64 pages once its second transfer is admitted, which comes when the first has all its pages (24 pages of its data). Half way through, port 3's floor is raised by 300 pages, which must be staged because the pool keeps less than 812 pages above the reserve: `staging` must read the address and value with bit 0 set and `port_floor` the old value. A raise of initiator 2.0's floor is then refused (bit 1, cleared by writing 1), and a cut of port 2's floor by 800 pages is taken at once, after which the staged raise must be applied within 100 us and with at least 556 pages above the reserve. In phase two (`+pool_two_us`, 1,400 us) initiator 0.2 (two of 128 KB) and port 2's initiators (two of 64 KB, and 64 KB then 128 KB) start, all holding back their last stripe. Then ports 0 to 2 are taken down through `control` for 60 us with their transfers in flight, and come back, and the hosts learn the outcome of those transfers by query.

The bench takes each leaf share as the rebalancer writes it and the port shares from their registers. In every window of 1,024 cycles it checks each owner's held pages against its share and floor (an owner above both may only shrink), and, once demand, floors, weights and active ports have been steady for 1,300 cycles, every share against the rule of the Shares section computed from the floors, weights and demand bits. Every admission with pages above the floor must keep the owner within the larger of its shares of the last four cycles. An owner whose transfer waits for admission (its queue's head not admitted) while its held count plus 32 pages is within its floor must be admitted within 1,024 cycles, the bound of the specification's Time to reach the floor; a port counts while its own shortfall exceeds its leaves' by 32 pages. The test also asks that the busy owners' shares are above their floors and the idle owners' at their floors at the end of phase one, that every busy owner and busy port held pages above its floor, that the three starting owners reach their floors, with the cycles from their first request printed, and that at least one page of the aborted transfers comes back on release port 0.

A port's rate in these tests is its committed payload between its first and its last commit, which leaves out the request and grant before the first data and the status after the last. At 10 Mb/s a 1,476-byte transfer takes 1.23 ms, so the first-data-to-last-commit figure of the rate test would need many transfers to reach the figure. Times are counted in core cycles from the last receive clock edge (or from the cycle in which `phy_link` falls, for the gate) to the core's `port_up` falling, to the pool model holding no allocated page of the port's uncommitted transfers, and to the rebalancer's `port_held` of the port reaching 0.

The management test judges a PHY's link change in `phy_link` against one MDIO round (125 us) from the moment the PHY model changes its link, and the gated port's return against one round and one rebalancing window (145.5 us) from the moment its PHY's link comes back. The second bound lies well inside the 1.31 ms clean-clock wait that a stopped clock needs, so a port that waited for it would fail. The corruption tests count, in the back-end model, the corrupted frames that the back-end was waiting for (its expected sequence number). Each of them must start at least one replay. A corrupted frame that the back-end already holds, or one ahead of the expected number, is dropped anyway and needs none, which happens when an event falls while the back-end still waits for the replay of the one before.

The top's reset inputs all come from PLL lock, so the reset test reaches each domain by forcing the matching `*_arst_n` input of `dut.core`. Each reset lasts 2 us and is released on an edge of its own clock. The access in the first cycle after it is a request frame whose preamble starts on the next receive clock edge (port 2 for its own reset, port 0 otherwise), or a read of `id` for `usb_clk`, which must answer 0x5742_0001 with `control` kept. Transfers in flight during a reset may end either way, since the specification lets a reset abort them without a notify, but each must end, and their pages must come back. After each reset one 4 KB transfer on every port must commit. A `core_clk` reset comes last, because it discards the pool and the ports stay down until their receive clocks have been seen for 1.31 ms. For it the bench checks that the pool restarts (model reset at the second `pool_ready`), that the first read after the reset answers with the pool not ready or 0xDEAD_BEEF, that the free list is full, and that the link epoch flips with restart columns on the lanes.

| Plusarg | Meaning | Default |
|---|---|---|
| `+test=` | `short`, `errors`, `timeout`, `resets`, `rate`, `pulled`, `retrain`, `port_rates`, `management`, `speeds`, `speed_change`, `pulled_cap`, `corrupt`, `pool`, `trace`, `ecc`, `ecc_fatal`, `hr_retrain`, `ahead_kept`, `disabled_port`, `line_rate_four`, `pulled_many` | none, which fails |
| `+time_limit_us=` | the run fails when it reaches this simulated time | 3,000 |
| `+plant=` | one plant of the table below by name, `pool_all` (every `pool_` plant) or `all`; `trace_pop`, `gearing_order`, `trace_entry`, `ecc_checks`, `ecc_fatal_single` and `retrain_interval` only alone | none |
| `+pool_transfers=`, `+pool_phase_us=`, `+pool_two_us=` | transfers of each busy initiator and the length of the two phases of the pool test | 6, 1,000 and 1,400 |
| `+size=`, `+transfers=` | rate test transfer size and transfers a port, and for the pulled test the 128 KB transfers of each other port | 4,096 and 40, 16 |
| `+host_verbose`, `+backend_verbose` | log every frame of the hosts or the back-end | off |
| `+slow_transfers=`, `+slow_size=`, `+mid_transfers=`, `+fast_transfers=` | transfers at 10, 100 and 1000 Mb/s in the speed tests | 2 of 1,476 bytes, 6, 64 |
| `+speed=` | speed at which `pulled_cap` stops the clock | 1000 |
| `+events=` | corruption events of `corrupt` | 30 |
| `+events=`, `+post=` | trace events recorded after the arm before the trigger is set up, and `post_events` | 96, 32 |
| `+interval=` | `hr_retrain_interval` of every channel in `hr_retrain` | 10,000 |
| `+progress_us=` | interval of the progress line of the trace, ecc and retraining tests | 250 |

## Checking the checkers

| Plant | Bad input | Check that must fail |
|---|---|---|
| `host_byte` | host 2 flips one payload byte in the third frame of its 8.5 KB transfer | back-end data (`words differ`) |
| `skip_expect` | one committed page of port 1 is not registered with the back-end | back-end order (`stored but not expected`) |
| `pool_page` | the pool model's 11th predicted page has bit 0 flipped | allocates and pages match the pool model |
| `leak` | the bench drops one completion before the pool model sees it | pool model end check (`leaked in state`) |
| `expect_wrong` | host 3 expects `offset_gap` for a clean transfer | host final status |
| `release_source` | one completion on release port 0 is handed to the model as a reclaim | releases (`reclaimed on release port 0 in state 3`) |
| `+time_limit_us=200` | the short test cannot finish in 200 us | test ran to its end within the time limit |
| `slow_host` | host 1 (10 Mb/s) holds its second transfer's frame for 2 ms | payload rate of every port at or above the figure for its speed |
| `speed_expect` | port 0's PHY runs at 1,000 Mb/s where the test expects 100 | `port_speed` shows the speed of each port |
| `retrain` | a forced retraining in the middle of the corruption events | corrupted link frames replayed, no retraining |
| `early_reference` | the stopped-port times are judged 1,000 cycles late | stopped port down within 67 core cycles, and pages back within 853 |
| `resume_abort` | the first frame of the last transfer at 100 Mb/s after the speed change has a bad FCS | port takes transfers again after a speed change |
| `phy_read` | port 0's PHY has no link either when `phy_link` is first read | `phy_link` shows the link and answer of every PHY |
| `late_change` | PHY 2 drops its link 150 us after the time the bench takes as the change | PHY link change in `phy_link` within one round |
| `late_link` | PHY 2's link comes back 200 us after the time the bench takes as its return | PHY link gate takes a port down and back |
| `phy_early` | PHY 1 drives its turnaround zero one bit early, over the master's last bit | clause 22 frames and timing at the PHYs (`master and PHY both drive MDIO`) |
| `history_slot` | the two transfers whose status was lost are queried as soon as they end, while their slots still hold them, so the reply carries the length | ended transfers answered from the history |
| `+test=none` | no test selected | every needed check reports NOT RUN |
| `trace_entry` | the free count in the expected trigger state has bit 0 flipped before the compare | trace: every entry read over USB as the bench saw it |
| `ecc_checks` | the first free-list flip left out, and the double-bit flip made a single one | ECC: single-bit error in every protected table corrected and counted; ECC: free-list double-bit error drops one page |
| `ecc_fatal_single` | `ecc_inject` written with a single-bit page map error instead of a double one | ECC: page-map double-bit error flags ECC fatal |
| `retrain_interval` | `hr_retrain_interval` left at its reset value | HyperRAM: every channel retrained whole at full write load |
| `pool_reserve` | the model's reserve seen 16,384 pages higher in one cycle, and its `floor_reserve` one page higher in another | unreserved pages at or above the floor reserve; floor_reserve and unreserved as the pool model has them |
| `pool_staging` | the fourth write that should be staged is taken at once by the bench | floor and weight writes at once or staged (`applied a staged write where none is staged`) |
| `pool_share` | owner 1.1's expected share one page high | shares as the specification computes them (`owner 1.1 share`) |
| `pool_held` | owner 0.0's share taken as its floor less one | held pages within share or floor |
| `pool_bound` | the wait bound taken as 8 cycles | owner with demand admitted to its floor less one transfer (`for over 8 cycles`) |
| `pool_staged` | `port_floor` of port 3 expected to read the raised value while it is staged | staged write held (`port 3 port_floor reads`) |
| `pool_reclaim` | the first reclaim on release port 0 handed to the model as a completion | releases (`completed on release port 0 in state 1`) |

## Trace

The bench keeps its own copy of the trace from the cycle after `trace_control` bit 0 rises. At every falling edge of `core_clk` it builds the events that the trace section of the specification gives for the cycle, in the order the trace takes them: the allocate answers with the requests of the cycle before, the two release ports with each page's owner tag as the bench saw it linked, and the lowest port's admission answer with the fields of its request. When the bench's own reading of the trigger fires (`free_count` under `trace_trigger_value` for source 2, or `port_held` above `port_share` of the selected port in the cycle before for source 8), it keeps the free count as the trigger state after that cycle's events. The entries are compared with what `read repeat` of `trace_data` returns, two words an entry, with the open bits masked as in the core-level bench (the page of a refused allocate, release bits 30 and 15:13, admission bits 22 and 15), the kind checked, and each cycle stamp taken relative to the trigger entry. Every capture is read in one `read repeat` of all its words and eight more, which must read 0.

The first capture fires on the free count. The trace is armed with a value of 0, which cannot fire, and once the bench has `+events=` events the value is written 3 pages under the free count, and the back-end holds its completions for 80 us so that the count falls through it. The second capture fires on port 1 above its share. Port 1's floor is written to 0 and its host left idle, so after a rebalancing pass its share is 0, and its next admission takes it above the share. The ports stream transfers of 4, 8.5 and 16 KB throughout.

## Error correction

Single-bit errors are made one at a time in mid-traffic, and after each one `ecc_corrected` must rise:

| Table | How the error is made | Rise expected |
|---|---|---|
| free list | bit 0 of the next word to be read from a bank's RAM, flipped in the simulation | exactly 1 |
| page map entry | `ecc_inject` bits 3:2 written with 01 | exactly 1 |
| transfer record | bit 0 of the record of an open 32 KB transfer, flipped in the simulation | at least 1 |
| replay window | bit 0 of both copies of the oldest record, while the back-end holds its completions and one link frame is corrupted so the window is sent again | at least 2 |

Before each of them the trace is armed on any ECC event (source 5) with no events after the trigger, and `trace_status` must show it triggered once the rise is seen. A register injection into the free list only corrupts a released page, which then waits behind the whole free list (about 140 ms at line rate), so the bench flips the stored word instead. A word that is read more than once before it is written again may be counted more than once, so the forced flips of records only need a rise. Then two bits of a free-list word are flipped, and `lost_pages` must read 1 while the pool model drops the same page, after which the pool runs one page smaller to the end. The `errors` bits are cleared after the channels' start-up (bit 5 is set while they train) and are checked after each step. The runs behind these figures are recorded in `runs/2026-12-22-fault-tests`.

The fatal test writes `ecc_inject` with a double-bit page map error in mid-traffic. The ECC fatal bit (bit 3 of `errors`) and `lost_pages` must show it, and one new request on every port must end with `port_down`. A core reset must then clear the flag and rebuild the full pool.

## HyperRAM retraining

`hr_retrain_interval` of every channel is written to `+interval=` cycles before the ports start. The bench counts the reads and writes of the training pattern (byte address 0x80_0000 and up) at each device while every host still has transfers waiting. A whole retraining is 129 pattern reads, and a failed one would restart the channel and write the pattern again, so at least 258 reads and no write in that time mean at least one whole retraining under load. The `status` channel bits are read every 10 us during the load, and at the end every transfer must have committed with no abort or overrun, and the HyperRAM error bit of `errors` must be clear.

The port plants run in `port_rates_planted` and `management_planted`, which
CI runs beside the other logs, and `resume_abort` in `speed_change_planted`
(`tests/manifest_full/top.txt`), because only the long speed-change test
evaluates that check.

## Speed

The whole top runs one core of the shared machine. Every distinct simulated time at which a clock, pin or model changes is a time step, and Verilator evaluates every trigger and the whole act region (clock, pad and pin logic) about twice in each step, whatever changed. On commit `055d4cb` that was 70% of the time, the registered logic of the core 10% and the models 4%, so the speed follows the number of time steps, about 5,300 a simulated microsecond at line rate. The models therefore add as few steps of their own as they can: the hosts send edge-aligned receive data and read the transmit pins from the value held since their last change, and the back-end sends edge-aligned return data and closes each link word at the forwarded clock's falling edge from a record of the lane changes. What is left comes from the PLL outputs, the receive clocks with their 2.25 ns network delay and DELAYG cells, the HyperRAM devices and DELAYF cells, and the USB clocks, all of which the chip sees. `runs/2026-12-22-bench-speed` has the profile and the figures.

On the 4 KB rate run with 200 transfers a port (8.26 ms simulated) the CI build went from 9.8 to 10.6 us a second, run beside the build of `055d4cb` on the loaded machine, and the profile-guided build that `make run` uses (`make bin-pgo`, trained on the short test) ran four shortened rate runs side by side at 12.2 to 14.7 us a second. On a quieter machine the profiled build of an earlier commit reached about 40 us a second. Verilator's threads do not help (`--threads 2` ran the short test 1.26 times slower on 2.5 times the CPU), because only the registered logic is split over them. Before any transfer the channels wait 150 us and train for about 65 us, and the clock-presence monitor needs 1.31 ms of clean running before it lets a port or the return lane out of reset, so every run spends its first 1.34 ms bringing the chip up. A pool turnover (64 MB) at line rate takes about 143 ms of simulated time.

Each clock model takes a whole number of picoseconds a cycle, chosen so that its edges follow the ideal clock with its ppm offset. Before commit `c318875` each quarter period was rounded on its own, which dropped the offsets: ports 0, 1 and 3 ran at exactly 125 MHz, port 2 at +500 ppm and the return clock at exactly 80 MHz.

## Known issues

* Reclaims on release port 0 come only when both read lanes of the page map's walk have a page waiting, which needs several aborted lists walked at once, with walkers on both lanes. The pool test gets 5 of them when three ports go down together (run of `ce2dc9f`); the resets, errors and pulled tests get none. A change in the walk's timing could leave the pool test with none, and its check would then fail.
* The CI version of the pool test cannot show the busy owners' held counts growing up to their shares. Held pages follow the data, about 29 pages a millisecond a port, and the staging rule keeps at least 512 pages above the reserve, so in 4 ms no busy owner comes near its share (the lowest is 123 pages against a peak of 64 held). The shares themselves are checked against the rule in every steady window, and every admission above a floor against the share it had. In the long run of `ce2dc9f`, which failed for a bench fault since corrected (`runs/2026-12-22-pool-test`), owner 0.0 held 384 pages against a share of 398, and the core-level R-7 test shows owners limited by their shares.
* In the pool test borrowers are never short of room, so an owner's last step to its floor (a request crossing it) waits only for its own data; the wait for borrowers' transfers to end is not exercised at the top level.
* A transfer in flight at a domain reset may end with any status, as the specification allows, so for those transfers the bench only checks that they end and that their pages come back. The same holds for the access in the first cycle after a reset of a port's domain.
* The full-length rate runs of `tests/manifest_full/top.txt` (three pool turnovers, 301 to 424 ms simulated) need 23.6 us a second each to end within five hours. Five of them side by side on the shared machine got about 12 us a second each in shortened runs, which is 6.9 to 9.7 hours a run (`runs/2026-12-22-bench-speed`), so they fit only on a machine with a free core for each run. Runs of two turnovers are recorded in `runs/2026-12-21-rate-runs`.
* The trace at the top level sees the traffic of four gigabit ports, one event every few hundred core cycles, so the top-level captures check the readout path and the entry contents, not a full ring or the allocator at saturation. Four allocates and two releases a cycle are shown only by the core-level trace test.
* The free list's `ecc_inject` is not used at the top level, because the corrupted entry is a released page that is read only after the whole free list has gone round (about 140 ms at line rate). The free list, transfer record and replay window errors are made by flipping the stored word in the simulation, and only the page map is injected through its register.
* `errors` bit 5 (HyperRAM error) is set at every start while the channels train, so a test that judges it clears `errors` after configuring.
* The full-size trace run and the 600-transfer retraining run of `tests/manifest_full/top.txt` have not been run to their end. The full trace run fills the 16,384-event ring at the top level's event rate, which takes some 3.6 million core cycles (73 ms) a capture.
* A receive clock that stops at 1000 Mb/s takes `port_up` down 69 core cycles after its last edge, against the 67 of the interface specification (host ports). The monitor declares the stop up to 67 cycles after the edge, and `port_up` follows it through further registers. At 100 and 10 Mb/s the last edge comes later after the last beacon change, and the port was down after 66 and 59 cycles (`runs/2026-12-22-port-runs`).
* The link speed is measured in the receive domain, which is held in reset while the port's clock is missing and through the 1.31 ms clean-clock wait. A port whose clock comes back at another speed is therefore up with its old `port_speed` for two to three speed windows, and frames in that time are lost. The specification has the speed follow 10 to 15 us after the clock changes (`top_speed_change`).
* The PHY model fixes its answer when the register address ends (frame bit 45) and the master takes the link bit 16 MDC periods later, so a link change in between shows in `phy_link` up to 7.7 us after one round. The management test saw 93.0, 122.1 and 124.2 us against its 125 us bound, so a shift of the test's timing can make it fail without any change in the RTL.
* At 1000 Mb/s port 2 goes down 69 core cycles after its last receive clock edge, against the 67 of the interface specification (`top_pulled_cap_1000`, `runs/2026-12-22-pulled-port-splices`). Its 896 pages are back after 607.
* The host model rejects a query reply with a state other than committed, aborted or not known for a transfer that the bench has given up with `lose_all`, so replies queued before a stop and sent slowly at 100 Mb/s fail the run (`top_pulled_cap_100`). It should accept any state for such a transfer.
* The management test does not check that requests to a gated port are answered with `port_down`, nor that a frame arriving as the gate closes is dropped. The history is checked on port 0 for one committed and one aborted transfer, not for a tag reused while its old outcome is in the history.
* The host model picks the transfer whose data became ready first, and a transfer that is granted more before it runs dry keeps its place, so it sends to its end before any transfer granted later. With 48 transfers of 64 and 128 KB open on one port (`request_burst_uneven`), initiator 13's second transfer was granted its first 4 KB at 9.0 ms, sent nothing, and ended with `timeout` at 20.0 ms, as did four more (`runs/2026-12-23-request-burst-late-leaf`). The request frames themselves caused no overrun in that run, on the engine before or after `744ade0`.
