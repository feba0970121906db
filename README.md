# livorno-wb: shared-pool write buffer prototype

A pre-silicon prototype of a storage front-end chip's shared-pool write
buffer on an ECP5 LFE5U-85F (speed grade 7, CABGA554). Four RGMII host
ports at line rate write into 16,384 pages of 4 KB striped over eight
HyperRAM channels, and the pages drain over a ten-lane LVDS link to the
back-end board. A banked free-list allocator, a page map, a reservation
rebalancer, a register bus behind a USB FIFO bridge and a trace buffer sit
in the core. Everything is SystemVerilog: chip RTL, models and testbenches.

## Test command

```
make ci
```

`.ci/run` installs what the checks need and runs exactly this. It lints the
RTL, checks the pin plan against the Trellis database, runs every test in
`tests/manifest/`, synthesizes the whole design, checks its reset crossings
(`scripts/check_reset_crossings.py`), packs it for the device,
builds the documents and runs the planted-fault check.

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of the chip core and of the FPGA top, and elaboration of the top by slang |
| `make pins` | pin, bank, I/O standard, pair and frequency check of `fpga/wb_top.lpf` |
| `make test` | every test listed in `tests/manifest/*.txt` |
| `make synth` | Yosys `synth_ecp5` of `wb_top` |
| `make pack` | nextpnr packing with the real LPF |
| `make doc` | the documents in `doc/` to HTML, failing on any warning |
| `make mutants` | planted faults of `tests/mutants.csv`, each must be caught |
| `make model` | the Murphi models (outside CI, needs Debian's rumur) |
| `make full` | release runs: long benches, place and route on four seeds, the crossing, coverage, netlist and four-state checks, the bitstream |

Build products go to `build/`, which may be a link to a cache folder. Each
stage is keyed on the content of its inputs (`scripts/stage.py`).

## Layout

| Folder | Contents |
|---|---|
| `rtl/core` | chip RTL, no FPGA primitive |
| `rtl/lib` | behavioural SRAM, synchronizer, clock-gate and divider wrappers |
| `fpga` | FPGA top, ECP5 versions of the wrappers, pin and clock tables, generated LPF |
| `sim/ecp5` | behavioural models of the ECP5 primitives the top uses |
| `tb` | testbenches and models (`common` pool model, `core` core-level bench, `unit` unit benches, `models` device and host models) |
| `model` | Murphi models of the link and the allocator pipeline |
| `doc` | specification, interface specification, design review, pinout, clocks and resets |
| `runs` | records of runs that decided something |
| `tests` | test manifests, test inputs (`cases`), planted-fault table |

## Status

Figures come from the run records named with them, made on 2026-12-21 to
2026-12-23 from the commits they name. Release 1.0 has not been made: the
release runs (`make full`) have not been run as one target from a clean
checkout, and the full-length rate runs do not fit in its five hours (Open,
below).

CI (`.ci/run` from a clean clone with an empty HOME) passed on `6b4c2c6` in
895 s, within the twenty-minute aim: 545 tests passed, none failed, and the
six listed misses (five HyperRAM retraining runs and
`read_skew_placed_freely`) failed as listed. Synthesis, the reset-crossing
check, packing and the planted faults passed in the same run. The manifests
run six side by side, each one's tests in order; the top-level bench took
168 s to build and 567 s for its 27 CI simulations, which run longest first
on every core (`tb/top/README.md`). The machine had 15 cores and nothing else
to run.

Place and route for a release uses HeAP with the regions and the fixed
read-capture sites of `fpga/floorplan.py` and router1 (`scripts/full.sh`),
about 60 to 80 minutes a seed:

```
make synth
PLACER=heap scripts/pnr.sh SEED --pre-place fpga/floorplan.py --router router1
python3 scripts/pnr_summary.py --committed 3 1 2 3 4
python3 scripts/report_setup.py build/pnr/seedSEED/routed.json
python3 scripts/check_read_skew.py build/pnr/seedSEED/routed.json
```

`scripts/report_setup.py` lists the worst setup paths of every clock from
the routed SDF and groups the failing ones by hierarchy, because nextpnr's
log gives one path a clock.

### Met

| Target | Figure | Run |
|---|---|---|
| Allocator takes four allocates and two releases every core cycle with no bubble, at saturation in the core-level bench | 575,556 cycles of 4 + 2 in a 1.2M-cycle run (500,000 needed), no refusal with 16 or more free, free never below the floor reserve | `runs/2026-12-21-saturation`; `core_saturation_full` runs in CI |
| Allocator timed alone at 67 MHz (core 50 MHz plus a third) | 88.1 and 89.8 MHz on seeds 1 and 2 | `runs/2026-12-21-allocator-ooc` |
| Every other unit timed alone with a third to spare | engine 91.71 and 95.44 MHz (67) and ingress crossbar 95.33 (67, seed 1) on `4e2af1e`, HyperRAM channel 164.77 and 160.88 MHz (133) with the two-phase read capture, trace 85.26 (67) with the packed ring, MAC 167 MHz on rx_clk and tx_clk on three of four seeds, page map 83.1 and 78.6 (67), rebalancer 69.8 to 73.1 (67), drain 104.3 and 108.0 (67), link 81.5 and 80.3 (67), framer 155.4 (107), status receiver 114.8 (107), USB bridge 179.4 (80), MDIO master 200.6 and 198.3 (67) | `runs/2026-12-23-request-bursts`, `runs/2026-12-23-hr-read-reach`, `runs/2026-12-22-trace-capacity`, `runs/*-ooc`, `runs/2026-12-22-area`, `runs/2026-12-21-link-lag-slot` |
| Every clock met in the whole design on the committed seed (3) and on at least one of three others, all four reported, no `--timing-allow-fail` | on the netlist of `4e2af1e` (request bursts, leaf parts of the port limits, crossbar padding) with the floorplan of `73e8ac9`, all four seeds meet every clock: core_clk 52.50 to 55.42 MHz (50), hr_clk 106.17 to 115.55 (100), rx_clk 135.67 to 155.57 (125), tx_clk 141.64 to 158.18 (125), lvds_clk 80.59 to 284.74 (80), lrx_clk 111.58 to 118.65 (80), usb_clk 130.92 to 146.31 (60); 76,137 of 83,640 LUT cells (91%); the crossing, hold and reset network checks pass on all four, the read-capture skew check on seed 3 only (Open, below); seeds 1 and 3 pack into bitstreams | `runs/2026-12-23-nineteenth-pnr` |
| End to end through the real FPGA top with every device modelled at the pins, every page's data checked at the back-end and every allocate predicted by the pool model | short, error, timeout, per-domain reset, pool, port-speed, management, trace, ECC, retraining, kept-ahead, disabled-port, line-rate and pulled-port runs and their planted faults pass in CI | `tb/top`, `tests/manifest/top.txt` |
| Every leaf keeps its part of the three port limits, also when it is enabled late | an initiator's 4 KB transfer is granted and commits while another stalls with its pages ahead; with four stalled, all 12 idle initiators are granted (none on `130f68f`); a leaf enabled while the others hold 23 ahead pages, 63 slots or 864 pages of the cap is granted 46, 44 and 65 cycles after its request, and at the top level after a staged `owner_weight` write 4.0 µs after it (never on `9a1fd9a`) | `engine_ahead_kept*`, `engine_late_leaf_*`, `top_ahead_kept`, `top_late_leaf`, `runs/2026-12-23-request-bursts` |
| Request and query entries ahead of line-rate data | 48 and 64 request entries in 16-entry frames taken 896 and 1,196 cycles after the first frame, 64 query entries in 1,234, FIFO peak at most 620 of 1,023 words, no overrun, every transfer committed (1,927 and 2,389 cycles and overruns on `9a1fd9a`); at the top level the 48-entry burst with `port_overruns` 0 and 48 committed (1 overrun and an `offset_gap` abort on `9a1fd9a`) | `engine_request_burst_*`, `engine_query_burst`, `top_request_burst`, `runs/2026-12-23-request-bursts`, `runs/2026-12-23-request-burst-late-leaf` |
| Four transfers of a port in turn at line rate | FIFO peak 381 of 1,023 words, no overrun, all four committed; `port_overruns` 0 at the top level | `engine_line_rate_four`, `top_line_rate_four` |
| Lending and floors at the top level: unequal floors and weights over the register bus, idle share lent, idle owners reaching their floors within the specified bound, a staged floor raise and a refused one in mid-traffic, reclaims on release port 0 checked by the pool model | `top_pool_*` pass in CI; on `38d4b97` the longest wait below the floor was 19 cycles against 1,024 and owners reached their floors 12, 24,514 and 51,587 cycles after their first request, paced by their own data | `runs/2026-12-22-pool-test` |
| Unequal weights and minimum floors with 64 busy owners, none starved (review R-7), and admission at the floor after a lost page (R-20) | core level: 3,564 transfers admitted and committed in 100,000 cycles, longest wait 121 cycles; the floor request refused 40 times with `unreserved` one under `floor_reserve`, then admitted | `core_r7_busy_owners`, `core_r20_floor_after_loss` |
| Ports at 10 and 100 Mb/s beside two at 1000, each at its own line rate | 95.620, 9.565, 955.540 and 956.131 Mb/s in the long run (`5a778ea`), and the CI version every run | `runs/2026-12-22-port-runs`, `top_port_speeds` |
| Pulled port: uncommitted pages back within 853 core cycles of the last edge and within one rebalancing window | at the 896-page cap 600, 599 and 576 core cycles at 1000, 100 and 10 Mb/s on the RTL of `47653d3` (916 to 927 on `130f68f`); 48 transfers open, back after 149 cycles with the clock stopped and 82 with the enable cleared; in the unit bench 64 open transfers spliced within 265 cycles of `port_up` falling | `runs/2026-12-23-fault-repairs`, `runs/2026-12-22-pulled-port-splices`, `top_pulled_many`, `top_pulled_enable`, `engine_pulled_64` |
| A request to a port that is not accepting is answered with `port_down` | refused with value 4,096 after the port's enable is cleared, in the unit and top benches | `engine_port_down_answer`, `top_disabled_port` |
| HyperRAM read capture trains and keeps its margin at every round-trip phase | on a 1.31 ns eye, clock-to-data 4.0 to 9.0 ns in 0.25 ns steps all train and run 0.22 ns either side without a capture fault (5 of 21 steps failed on `edd80ae`); at the top level eight channels at 6.75 to 8.5 ns all train in phase 1 and `path_up` rises at 273 us (three never trained on `edd80ae`) | `hr_channel_read_reach`, `top_hr_read_reach`, `runs/2026-12-23-hr-read-reach` |
| Every external interface has a timing budget that closes | yes, on assumed figures marked as such. The HyperRAM read closes for every round-trip phase with +0.19 ns a side, +0.14 where neither capture phase sees the whole eye, on a 1.07 ns capture aperture; the routed aperture was 0.971 ns at most on the committed seed 3 of `4e2af1e` (`scripts/check_read_skew.py`), and the other three seeds exceed it (Open, below) | `doc/timing_budgets.rst`, `scripts/hr_read_reach.py`, `runs/2026-12-23-nineteenth-pnr` |
| PHY management at the top level: link state of every PHY over MDIO, the PHY link gate, the ended-transfer history answering a lost notify (R-27) | `top_phy_management`, `top_phy_link_gate`, `top_history` pass in CI with ten planted faults caught | `runs/2026-12-22-port-runs` |
| Single link frames corrupted in mid-traffic with the link locked: every page stored once (R-1) | 33 replays for 33 corrupted expected frames, no retraining, every page stored once in the 30-event run | `runs/2026-12-22-port-runs` |
| Trace capture holds 16K events around a trigger on allocator and quota state | 16,384 distinct events read around the trigger at one event every 217 cycles and in bursts of seven a cycle (2,050 and 14,330 on `130f68f`); at saturation 16,384 events over 2,731 cycles, every entry matched | `trace_capacity_sparse`, `trace_capacity_burst`, `core_trace_saturation`, `runs/2026-12-22-trace-capacity` |
| Trace armed over USB on allocator state (free count) and on quota state (port above its share), every entry read back and checked against the bench | both captures match entry by entry, with cycle stamps and the trigger state entry | `top_trace_free_count` |
| SECDED at the top level: single-bit errors in the free list, page map, transfer record and replay window corrected and counted with every page intact; a free-list double-bit error drops one page; a page-map double-bit error refuses new requests with `port_down` until a core reset (R-24) | `top_ecc_*` pass in CI | `runs/2026-12-22-fault-tests` |
| HyperRAM retraining under full write load at the top level, no abort and every page intact (R-21) | 624 to 707 pattern reads a channel in 1.37 ms, about two and a half retrainings of both capture phases, ports at 941.6 to 943.4 Mb/s (bench of `a41927a`) | `top_hr_retrain_load`, `runs/2026-12-23-hr-read-reach` |
| Two pool turnovers with all four ports at line rate, no page leaked or held twice against the pool model | 4 KB, 8.5 KB and 64 KB at 951.3 to 956.1 Mb/s a port (`b1ce507`); 128 KB ran at 955.7 to 956.4 Mb/s with every check passing but the host model's starved last transfer (known issue 11). Not repeated on the repaired RTL | `runs/2026-12-21-rate-runs`, `runs/2026-12-21-host-send-order` |
| Every clock crossing listed, synchronized and bounded in the routed delays | 3,069 crossing bits in 865 groups on the four seeds of `4e2af1e`, the hr_clk90 read samples into hr_clk within their fixed-phase bounds | `runs/2026-12-23-nineteenth-pnr`, `runs/2026-12-23-sixteenth-pnr` |
| No asynchronous reset reaches running logic of another clock between its edges | no path on the synthesized netlist (11,973 paths in 1,727 groups on `130f68f`); checked in CI after synthesis, with a delay line's controls not followed to its output (`7699f6b`) | `scripts/check_reset_crossings.py`, `runs/2026-12-22-reset-crossings` |
| Hold on every clock | no violation on any routed seed of `4e2af1e`; worst slack 0.228 ns from the SDF, clock skew not included | `runs/2026-12-23-nineteenth-pnr` |
| HyperRAM drift that the board can produce, followed at full load | derived as 0.00016 ps/µs; the retrainer follows 0.25 ps/µs at full load, and no longer 0.5, since a retraining now reads both capture phases (about 1.5 ms at full load) | `doc/specification.rst` (HyperRAM channel), `hr_channel_retrain_board*`, `runs/2026-12-23-hr-read-reach` |
| Every top-level port has a pin, bank and legal I/O standard, pairs on legal sites, frequencies match the clock table | checked in CI, nine planted faults rejected | `make pins` |
| Murphi models of the link and the allocator pipeline, each under five minutes | link 46 s, pool 152 s, banks 6 s, six planted rule changes caught | `make model` (not rerun since 2026-12-21; needs rumur, which this machine does not have) |
| Coverage of 90% of RTL lines | 96.4% of `rtl/core` (2,582 of 2,678 line and branch points) on the RTL of `4e2af1e` (tree of `6f368ed`), 285 tests of which the five listed misses failed; the transfer engine lowest at 91.3% | `scripts/coverage.sh`, `runs/2026-12-23-coverage-netlist-smoke` |
| No unknown control output of the core after reset (Icarus, four-state) | 35 checks pass | `scripts/four_state.sh`, in CI |
| Netlist smoke test: the synthesized `wb_core` answers the ID register read through the USB pins and runs every clock | 36 checks pass in Verilator (two-state) on the netlist of the RTL of `4e2af1e`; Icarus could not elaborate the 73 MB netlist in 30 minutes, so the unknown-value checks cannot fail there | `scripts/netlist_smoke.sh`, `runs/2026-12-23-coverage-netlist-smoke` |

### Open

| Target | Where it stands |
|---|---|
| Release runs (`make full`) from a clean checkout within five hours | not run as one target. Its parts ran separately on the commits named in this README |
| Full-length rate runs, three pool turnovers at each size and the mixed stream | not run: at the 12 us a second that the bench reaches with five runs side by side on this machine they take 6.9 to 9.7 hours each, against 23.6 us a second needed for five hours; profiling put 70% of the time in Verilator's per-time-step evaluation, and cutting the models' time steps gained about 8% (`runs/2026-12-22-bench-speed`) |
| Read-capture aperture within 1.07 ns on every routed seed | seed 3 of `4e2af1e` passes at 0.971 ns; seeds 1, 2 and 4 reach 1.076, 1.080 and 1.144 ns, each from one phase 0 capture net routed the long way on the 91% full device, so seed 3 is committed (`runs/2026-12-23-nineteenth-pnr`) |
| LUT estimate (47,700) | not met: 76,137 of 83,640 LUT cells placed (91%) on `4e2af1e` (68,645 LUTs flat on the RTL before it). The engines (3.18 times their estimate, with the 24-entry ahead table and the port-down pass) and the rebalancer (2.32) carry the excess; `doc/utilization.rst` gives the causes |
| Journal traffic class within the device | not met: with its leaves and the 32-owner port limits the design packed into 85,686 LUT cells, 102% of the device, on `2a2d324` (`runs/2026-12-22-journal-trial`); the repairs since add about 7,000 LUT cells to the normal build, and the journal build has not been tried again |
| Speed change in mid-traffic at the top level | `top_speed_change` fails: the speed is measured only once the port's receive domain leaves reset after the 1.31 ms clean-clock wait, so the port comes back with its old speed and loses its first frames (known issue 3) |

### Known issues

1. Timing: the device is 91% full. router1 meets every clock on all four seeds of the nineteenth run in 96 to 123 minutes a seed, four side by side and partly beside a CI run (`runs/2026-12-23-nineteenth-pnr`); core_clk kept 2.50 to 5.42 MHz and lvds_clk_l 0.59 to 6.21 MHz. lvds_clk_l, which seed 2 of the fifteenth run missed on the left reset's 12.1 ns route to the right FIFO's write-side reset synchronizers, kept 4.42 to 22.62 MHz on the seventeenth run. router2 diverged on four of six seeds of an earlier netlist (`runs/2026-12-21-twelfth-pnr`). The channel regions of `fpga/floorplan.py` hold the hr_clk flops other than the reset synchronizers and the read capture, the block RAMs and their private LUT cones, and the read-capture cells are fixed on their sites.
2. The core reset leaves `wb_reset_sync` on a primary network, which nextpnr neither delays nor times. `scripts/check_reset_global.py` bounds its release at half a period with 3.0 ns assumed for the network, and the FPGA build leaves reset half a cycle after the behavioural one.
3. Two RTL faults found by the long port runs and not fixed: a port whose receive clock comes back at another speed keeps its old `port_speed` until two speed windows after the clean-clock wait and loses its first frames (`top_speed_change`); and `port_up` fell 69 core cycles after the last receive clock edge at 1000 Mb/s against the interface specification's 67 on `a1719c9` (`top_pulled_cap_1000`, a listed miss of the full-length manifest). On the RTL of `47653d3` the same run went down after 67, so the latency depends on where the stop falls against the monitor's sampling and the cause is not removed.
4. The host model rejects a late query reply for a transfer it has given up, which failed `top_pulled_cap_100` on `a1719c9` (full-length manifest); on `47653d3` no reply came late and the run passed, so the model is not mended.
5. A pulled port's transfer whose full stripes still wait in the engine's eight stripe buffers is spliced only once they have gone, up to about 1,024 cycles later and longer behind a retraining channel, so its pages can come back after the window. This is derived, not measured (`engine_port_down_queued` shows the order, not the worst time).
6. Listed misses in the benches: `hr_channel_retrain_drift`, `hr_channel_retrain_load`, `hr_channel_retrain_load_slow_drift`, `hr_channel_retrain_board_double` and the 3 ms run of `hr_channel_retrain_slow_drift`. A retraining reads both capture phases, about 1.5 ms at full load, so the stepped retrainer follows 0.25 ps/µs at full load but not the 0.5 to 2 ps/µs these tests use, and a 3 ms run at two-thirds load holds four retrainings against the six it asks (the same drift over 6 ms passes). The drift the board can produce is far lower, and the tests of that drift pass.
7. A port that went down comes back only once every reclaim list is empty, not only its own, so a port taken down by the PHY link gate can wait for another port's walk (`doc/interface.rst`, Differences in the RTL).
8. The trace's cycle stamp has 16 bits, so entries 65,536 or more cycles apart (1.31 ms) cannot be told from ones 65,536 cycles closer, and only the lowest port's admission answer of a cycle is recorded. The top-level trace sees one event every few hundred core cycles and its CI captures held 134 and 34 events, so a full ring at the top level was not run; the unit and core benches fill it. The free list's `ecc_inject` is not used at the top level, because the corrupted page is read only after the whole free list has gone round; the tests flip the stored word instead.
9. Only five reclaims reach release port 0 in the CI pool run; the page map uses it only when both read lanes hold a page, so a change in the walk's timing could leave none and fail the check. Borrowers are never short of room in the top-level pool test, so giving share back as transfers end is not exercised there.
10. `errors` bit 5 is set at every start while the channels train.
11. No two-turnover 128 KB run has finished with the host model that sends in grant order (`1d62548`); the earlier runs timed out each port's last transfer because the host starved it. No two-turnover run was repeated on the repaired RTL, and the link replays without a fault seen in `runs/2026-12-21-rate-runs` have been checked only by 4 KB runs of 400 and 2,000 transfers a port since their fix (review R-26).
12. The engine bench does not check that an aborted transfer's ahead entries are freed, nor the sequencer's turn order (two commands at most ahead of each other task, so the sweep gets every twelfth task); no test makes a failure report arrive between a pulled port's splice and the slot's reuse. A class 1 grant, status or reply cannot arise in this build (class 1 requests are refused), so the notify class bit of those kinds is tested only on refusals.
13. The reset-crossing check does not look at block RAM ports and assumes resets are combined as an AND of active-low signals. In the FPGA build the core, hr, tx, rx and lrx resets are one net, so it cannot see a path that only one of those resets would take; a synthesis of `wb_core` alone with each reset its own port showed none but 280 paths from `tx_arst_n` into the MAC transmit FIFO's storage, read only by logic held in the same reset. The MAC's reset pair has no hold handshake, so a far-side pulse shorter than about two local cycles could be missed. A DELAYF passes only its data input to Z in the check, so a reset that reaches a delay line's LOADN, MOVE or DIRECTION is not followed into the capture flops; the HyperRAM channels' resets load tap 0 that way, which moves the pad data in time but is sampled like pad data.
14. Interface budgets rest on assumed figures: the HyperRAM write closes only on the assumed skew between two clock nets, the HyperRAM read on the assumed tDV, board skew, DELAYF mismatch and clock jitter with the capture aperture at its 1.07 ns limit, and the USB budgets on assumed USB PLL figures (`doc/timing_budgets.rst`).
15. Verilator 5.046 loses writes made in nested loops that wait for the clock unless `-fno-life` is given; every bench Makefile sets it. Verilator threads make the top bench slower.
16. The rebalancer's claim that stale leaf values never make the above-floor part too small was checked by a random search over small states, not proved. The Murphi pool model leaves out shares and the port cap.
17. The crossing check's rules rely on instance and register names (`sync_meta`, `sync_hold`, `rd_data`, `u_wr_gray_sync`, `g_beacon`, `reset_buffer`); a rename makes it fail, not pass.
18. A double-bit error drops a free-list entry up to two places behind the head; once `ecc_fatal` is set the allocator turns its bank-bound assertion off.
19. The path from the USB input cells to the next `usb_clk` flops has 6.37 ns, which nextpnr does not time because it sees two unrelated clocks; only the crossing check measures it. With the USB region of `fpga/floorplan.py` it took 5.15 to 5.90 ns on the four seeds of `47653d3`.
20. The PHY model fixes its answer 16 MDC periods before the master samples the link bit, and the management test saw 124.2 us against its 125 us bound.
21. The HyperRAM read margin rests on the routed spread of each channel's 36 sample flops, which nextpnr does not time (the paths start at input pads). `scripts/check_read_skew.py` holds it to 1.07 ns a phase, and only the fixed sites of `fpga/floorplan.py`, chosen from a sweep of the one-channel test design, keep it there: the seventeenth run's seeds 1, 2 and 4 reached at most 0.974 ns, while one pattern for every PIO letter gave up to 1.250 ns on the sixteenth run's seeds 2 to 4, a region beside each pin 1.04 to 1.33 ns on the test design and free placement 1.30 to 1.54 ns (`read_skew_placed_freely`, a listed miss of the release checks, `runs/2026-12-23-read-skew-cases`). On the nineteenth run (`4e2af1e`) seeds 1, 2 and 4 failed the check at 1.076, 1.080 and 1.144 ns, each from one capture net routed the long way, and seed 3 passed at 0.971 ns and is committed. The check must pass on the committed seed, and a new layout can need several seeds to find one. The check takes each route's minimum and maximum delay as independent, which is pessimistic, and it does not model clock skew on the global network (nextpnr writes 0 ps).
22. The channel bench's capture flops are ideal, with no set-up, hold or routed skew, so `hr_channel_read_reach` tests the eye, the phase choice and the centring, not the routing; the device model also widens its eye when clock-to-data is below its output skew, so the reach tests stay above 3.69 ns.
23. A retraining reads 256 taps, both capture phases, whatever the eye, so it holds the channel for twice the steps it took with one phase (about 0.2% of the bandwidth at the 100 ms interval) even when phase 0 already sees the whole eye.
24. A port takes about 0.38 µs an entry, so the specification allows 64 request or query entries in any 32 µs ahead of line-rate data. The window is derived from the FIFO's 32.7 µs. The engine bench sent 64 requests and, 32 µs after their last frame, 64 queries, both ahead of line-rate data, with at most 573 of 1,023 FIFO words in use (`engine_request_then_query_burst`); the same 128 entries with no gap (`+query_gap_cycles=0`) used 829 words, so the stated window is not the engine's limit, and no run looked for that limit. The top-level bench sent one burst. Small transfers are no longer limited by the port's lane, but each stripe still costs a channel 128 words, so 4-byte transfers on every port at once at line rate ask the eight channels for more stripes than they write.
25. The engine bench's check that an initiator's admitted but unallocated pages stay within one transfer fires for a while after a mid-transfer abort when the next transfer is admitted before the cancel arrives; it was seen in a burst run on `9a1fd9a` that lost a frame, and on the RTL of `4e2af1e` in the planted run of `engine_catch_two_bursts_overrun`, whose FIFO model of 400 words drops a frame: initiator 2 held 46 admitted but unallocated pages, 14 of the aborted transfer and 32 of the next, for 261 cycles until the cancel of the 14 arrived. Counted as admitted meanwhile, those pages can only delay other admissions, not over-allocate the pool (derived, not measured); no check bounds the delay.
