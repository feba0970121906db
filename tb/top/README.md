# Top-level bench

The bench runs the FPGA top (`fpga/wb_top.sv`) with the chip core inside and the behavioural ECP5 cells of `sim/ecp5` in Verilator, and models every device at the pins. Only the 25 MHz reference is driven from the bench, and every other clock comes from the PLL models or from a device model.

| Device | Model | At the pins |
|---|---|---|
| Four hosts | `tb/models/wb_transport_host.sv` on `wb_rgmii_host` | RGMII, receive clocks at +150, -100, +300 and -250 ppm |
| Eight HyperRAMs | `wb_hyperram_model` | `hr_ck_p`, `hr_cs_n`, `hr_dq`, `hr_rwds`, `hr_reset_n` |
| Back-end board | `wb_backend_model` | both link halves and the return lane, return clock 120 ppm slow |
| USB FIFO device and host | `wb_usb_host` | the 245 FIFO pins, `usb_clkout` 80 ppm fast |

The RGMII side of the PHY models ignores `phy_reset_n`, which the core holds low for 10 ms after its reset, because a real PHY would keep the bench idle for that long. Their management side (`wb_mdio_phy_model`, the PHY of port p at address p + 1) sits on `mdc` and `mdio` beside the pad's pull-up and answers only while `phy_reset_n` is high, with every link up unless a test says otherwise. A test that needs the PHYs writes a small `phy_reset_hold`; the others end before 10 ms and expect `phy_link` to read 0 when they configure the chip. Only the true pin of each differential pair exists on the top, so the models take `hr_ck_p` and the `_p` link pins alone.

## How a run is checked

We configure the chip through the USB bridge as a user would. The bench polls `status` until the pool is ready, every receive clock, the return clock and every channel are present and trained, reads `id`, writes `control` to enable the four ports and the link, and waits for link up. The floors and weights stay at their reset values (1,024 pages a port, 32 pages and weight 1 for each of the 16 initiators) except in the pool test.

A transport host asks for its transfers in the header of its data frames or in request frames of up to 16 entries, keeps up to eight transfers open, and sends data only inside the bytes granted so far. It sends granted data in the order it was granted, a whole grant at a time, so no transfer waits behind newer grants of earlier ones until the engine's data timeout. Every byte of a transfer comes from `pattern_word(port, initiator, tag, word)` in `tb/models/wb_transport_pkg.sv`, so every word of every transfer in a run is different. A transfer that hears nothing for 100 us is queried, which recovers a status lost to a transmit reset.

The pool model (`tb/common/wb_pool_model.sv`) sits on the allocator boundary inside the core (`dut.core.allocator` through the core's wires) and is stepped at every falling edge of `core_clk`. It predicts `alloc_ok` and the page of every allocate, and is compared with `free_count`, every bank count and both pointers in every cycle. The owner of each allocate is taken from the engine's sequencer (`g_engine[p].engine.seq_owner`). Pages are marked committed at the commit splice and sent when the drain pops them. The model also takes every admission the rebalancer passes (`admit_ok`, with the initiator and page count of the request) and every cancel, so its held counts are reserved pages, as the rebalancer counts them, and an allocate for an owner with no page admitted and not yet allocated is an error. In every cycle the unreserved pages (free pages less those admitted and not allocated) must be at or above the model's floor reserve, and the rebalancer's `floor_reserve` and `unreserved` must equal the model's figures for the pool six cycles before, with the ports active three cycles before (a `port_floor` write a cycle sooner), as the rebalancer section of the specification gives them. The bench keeps the floors and weights as the rebalancer should hold them: it watches the rebalancer's register port, takes a write that cannot raise the reserve at once, stages one that can, refuses a second raise while one is staged, and applies the staged write in the cycle the rebalancer applies it; `staging` must follow within two cycles. Release port 0 carries the reclaim walk as well as completions; the bench tells the model which one each release is, from the core's registered `release_completion` beside the registered release ports, and the model checks that a completion names a sent page and a reclaim a held one.

At each commit splice the bench registers the transfer's pages with the back-end, in commit order, with the data its host sent. The back-end checks every frame it stores against them, so a page that is lost, stored twice, out of order or with one wrong byte fails the run.

A run ends when every transfer has its final status, every registered page is stored, the free count is back at 16,384 and the replay window is empty. Then the bench reads the pool and port registers, runs the pool model's end check and the back-end's `final_check`, and prints a table of named checks. A check that a test needs and that never ran counts as failed. The last line is `N passed, N failed`, counting named checks, and the exit status is 1 on any failure or when the time limit is reached.

## Tests

All commands are run from the repository root. `make -s -C tb/top bin` builds `build/top_tb/obj/Vwb_top_tb` (about two minutes with three jobs). In CI the first manifest line runs every CI simulation three at a time into `build/top_tb/NAME.log`, and the other lines judge those logs, running a simulation again only when its log is missing or older than the binary.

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
| speed_change | `make -s -C tb/top run ARGS="+test=speed_change"` | port 0's receive clock stopped in mid-traffic and brought back at 100 Mb/s, then at 10 Mb/s, while the other ports stream 64 KB transfers |
| pulled_cap | `make -s -C tb/top run ARGS="+test=pulled_cap +speed=10"` | port 2 filled to its cap of 896 allocated pages at 1000 Mb/s, changed to the given speed without a gap, and its clock stopped |
| corrupt | `make -s -C tb/top run ARGS="+test=corrupt"` | 30 corruption events at 60 us intervals on four gigabit ports, among them a frame and its first replay and two frames in a row |
| pool | `make -s -C tb/top pass LOG=pool CHECKS="..."` | floors and weights written over the register bus, lending to busy owners, idle owners starting on a busy and an idle port, a staged floor raise in mid-traffic, three ports taken down with their transfers in flight (see below) |
| pool_long | `make -s -C tb/top run ARGS="+test=pool +pool_transfers=12 +pool_phase_us=8000 +pool_two_us=6000 +time_limit_us=40000"` | the pool test with 14 ms of traffic |

Several tests share one run in CI, and `make pass LOG=... CHECKS="a;b"` judges one of them: each named check must read `ok`, and no check that every test shares (pool model, back-end, hosts, registers, devices, time limit) may have failed.

### Pool test

The owners get floors and weights over the register bus: on port 0 initiators 0 and 1 (weights 1 and 2, floors 32 and 40) are busy from the start and initiator 2 (weight 1, floor 32) starts later; on port 1 initiators 0 and 1 (weights 4 and 8, floors 36 and 32) are busy; on port 2 initiators 0 and 1 (weights 1 and 2, floors 32 and 48) start later; port 3 has initiator 0 (floor 32) and stays idle. Every other initiator is disabled with weight 0. The port floors are 104, 68, 7,800 and 7,812 pages (weights 1, 2, 1 and 1), so 600 pages are left to lend, the least the staging rule allows. The raises are written one at a time, each waiting for `staging` bit 0 to clear, and `floor_reserve` must read 15,784 before any transfer.

In phase one (`+pool_phase_us`, 1,000 us) ports 0 and 1 stream 128 KB transfers. Each busy initiator's first transfer commits and the rest hold back their last stripe, so they keep their pages, and an initiator holds 64 pages once its second transfer is admitted, which comes when the first has all its pages (24 pages of its data). Half way through, port 3's floor is raised by 300 pages, which must be staged because the pool keeps less than 812 pages above the reserve: `staging` must read the address and value with bit 0 set and `port_floor` the old value. A raise of initiator 2.0's floor is then refused (bit 1, cleared by writing 1), and a cut of port 2's floor by 800 pages is taken at once, after which the staged raise must be applied within 100 us and with at least 556 pages above the reserve. In phase two (`+pool_two_us`, 1,400 us) initiator 0.2 (two of 128 KB) and port 2's initiators (two of 64 KB, and 64 KB then 128 KB) start, all holding back their last stripe. Then ports 0 to 2 are taken down through `control` for 60 us with their transfers in flight, and come back, and the hosts learn the outcome of those transfers by query.

The bench takes each leaf share as the rebalancer writes it and the port shares from their registers. In every window of 1,024 cycles it checks each owner's held pages against its share and floor (an owner above both may only shrink), and, once demand, floors, weights and active ports have been steady for 1,300 cycles, every share against the rule of the Shares section computed from the floors, weights and demand bits. Every admission with pages above the floor must keep the owner within the larger of its shares of the last four cycles. An owner whose transfer waits for admission (its queue's head not admitted) while its held count plus 32 pages is within its floor must be admitted within 1,024 cycles, the bound of the specification's Time to reach the floor; a port counts while its own shortfall exceeds its leaves' by 32 pages. The test also asks that the busy owners' shares are above their floors and the idle owners' at their floors at the end of phase one, that every busy owner and busy port held pages above its floor, that the three starting owners reach their floors, with the cycles from their first request printed, and that at least one page of the aborted transfers comes back on release port 0.

A port's rate in these tests is its committed payload between its first and its last commit, which leaves out the request and grant before the first data and the status after the last. At 10 Mb/s a 1,476-byte transfer takes 1.23 ms, so the first-data-to-last-commit figure of the rate test would need many transfers to reach the figure. Times are counted in core cycles from the last receive clock edge (or from the cycle in which `phy_link` falls, for the gate) to the core's `port_up` falling, to the pool model holding no allocated page of the port's uncommitted transfers, and to the rebalancer's `port_held` of the port reaching 0.

The top's reset inputs all come from PLL lock, so the reset test reaches each domain by forcing the matching `*_arst_n` input of `dut.core`. Each reset lasts 2 us and is released on an edge of its own clock. The access in the first cycle after it is a request frame whose preamble starts on the next receive clock edge (port 2 for its own reset, port 0 otherwise), or a read of `id` for `usb_clk`, which must answer 0x5742_0001 with `control` kept. Transfers in flight during a reset may end either way, since the specification lets a reset abort them without a notify, but each must end, and their pages must come back. After each reset one 4 KB transfer on every port must commit. A `core_clk` reset comes last, because it discards the pool and the ports stay down until their receive clocks have been seen for 1.31 ms. For it the bench checks that the pool restarts (model reset at the second `pool_ready`), that the first read after the reset answers with the pool not ready or 0xDEAD_BEEF, that the free list is full, and that the link epoch flips with restart columns on the lanes.

| Plusarg | Meaning | Default |
|---|---|---|
| `+test=` | `short`, `errors`, `timeout`, `resets`, `rate`, `pulled`, `retrain`, `port_rates`, `management`, `speeds`, `speed_change`, `pulled_cap`, `corrupt`, `pool` | none, which fails |
| `+time_limit_us=` | the run fails when it reaches this simulated time | 3,000 |
| `+plant=` | `host_byte`, `skip_expect`, `pool_page`, `leak`, `expect_wrong`, `release_source`, `pool_reserve`, `pool_staging`, `pool_share`, `pool_held`, `pool_bound`, `pool_staged`, `pool_reclaim`, `pool_all` (every `pool_` plant) or `all`; `trace_pop` and `gearing_order` only alone | none |
| `+pool_transfers=`, `+pool_phase_us=`, `+pool_two_us=` | transfers of each busy initiator and the length of the two phases of the pool test | 6, 1,000 and 1,400 |
| `+size=`, `+transfers=` | rate test transfer size and transfers a port, and for the pulled test the 128 KB transfers of each other port | 4,096 and 40, 16 |
| `+host_verbose`, `+backend_verbose` | log every frame of the hosts or the back-end | off |
| `+slow_transfers=`, `+slow_size=`, `+mid_transfers=`, `+fast_transfers=` | transfers at 10, 100 and 1000 Mb/s in the speed tests | 2 of 1,476 bytes, 6, 64 |
| `+speed=` | speed at which `pulled_cap` stops the clock | 1000 |
| `+events=` | corruption events of `corrupt` | 30 |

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
| `slow_host` | host 1 (10 Mb/s) pauses 1 ms between its transfers | payload rate of every port at or above the figure for its speed |
| `retrain` | a forced retraining in the middle of the corruption events | corrupted link frames replayed, no retraining |
| `early_reference` | the stopped-port times are judged 1,000 cycles late | stopped port down within 67 core cycles |
| `+test=none` | no test selected | every needed check reports NOT RUN |
| `pool_reserve` | the model's reserve seen 16,384 pages higher in one cycle, and its `floor_reserve` one page higher in another | unreserved pages at or above the floor reserve; floor_reserve and unreserved as the pool model has them |
| `pool_staging` | the fourth write that should be staged is taken at once by the bench | floor and weight writes at once or staged (`applied a staged write where none is staged`) |
| `pool_share` | owner 1.1's expected share one page high | shares as the specification computes them (`owner 1.1 share`) |
| `pool_held` | owner 0.0's share taken as its floor less one | held pages within share or floor |
| `pool_bound` | the wait bound taken as 8 cycles | owner with demand admitted to its floor less one transfer (`for over 8 cycles`) |
| `pool_staged` | `port_floor` of port 3 expected to read the raised value while it is staged | staged write held (`port 3 port_floor reads`) |
| `pool_reclaim` | the first reclaim on release port 0 handed to the model as a completion | releases (`completed on release port 0 in state 1`) |

## Speed

The whole top runs one core of the shared machine. On the 40-transfer 4 KB rate run (2.78 ms simulated) the CI build (-O3, link-time optimisation) simulates about 28 us a second, and the profile-guided build that `make run` uses (`make bin-pgo`, trained on the short test, 5 to 6 minutes to build) about 40 us a second, against about 20 us a second for the -O2 build of commit `b1ce507`. Most of the time goes into evaluating the core at every time step of the pin models (RGMII receive clocks in quarter periods, the 7:1 serializers on both edges of 280 MHz, the back-end's sampling). Before any transfer the channels wait 150 us and train for about 65 us, and the clock-presence monitor needs 1.31 ms of clean running before it lets a port or the return lane out of reset, so every run spends its first 1.34 ms bringing the chip up. A pool turnover (64 MB) at line rate takes about 143 ms of simulated time.

Each clock model takes a whole number of picoseconds a cycle, chosen so that its edges follow the ideal clock with its ppm offset. Before commit `c318875` each quarter period was rounded on its own, which dropped the offsets: ports 0, 1 and 3 ran at exactly 125 MHz, port 2 at +500 ppm and the return clock at exactly 80 MHz.

## Known issues

* Reclaims on release port 0 come only when both read lanes of the page map's walk have a page waiting, which needs several aborted lists walked at once, with walkers on both lanes. The pool test gets 5 of them when three ports go down together (run of `ce2dc9f`); the resets, errors and pulled tests get none. A change in the walk's timing could leave the pool test with none, and its check would then fail.
* The CI version of the pool test cannot show the busy owners' held counts growing up to their shares. Held pages follow the data, about 29 pages a millisecond a port, and the staging rule keeps at least 512 pages above the reserve, so in 4 ms no busy owner comes near its share (the lowest is 123 pages against a peak of 64 held). The shares themselves are checked against the rule in every steady window, and every admission above a floor against the share it had. In the long run of `ce2dc9f`, which failed for a bench fault since corrected (`runs/2026-12-22-pool-test`), owner 0.0 held 384 pages against a share of 398, and the core-level R-7 test shows owners limited by their shares.
* In the pool test borrowers are never short of room, so an owner's last step to its floor (a request crossing it) waits only for its own data; the wait for borrowers' transfers to end is not exercised at the top level.
* A transfer in flight at a domain reset may end with any status, as the specification allows, so for those transfers the bench only checks that they end and that their pages come back. The same holds for the access in the first cycle after a reset of a port's domain.
* The full-length rate runs of `tests/manifest_full/top.txt` (three pool turnovers) take about six hours each; runs of two turnovers are recorded in `runs/2026-12-21-rate-runs`.
