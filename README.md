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
`tests/manifest/`, synthesizes the whole design, packs it for the device,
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

Figures come from the run records named with them, made on 2026-12-21
from the commits they name. CI (`.ci/run` from a clean clone, empty
HOME) gave 398 passed, 0 failed on commit `31f5632` in 1,131 s; later
commits change only run records, this README, `tests/manifest_full`,
`scripts/full.sh` and `fpga/seed`.

Place and route for a release uses HeAP with the channel regions of
`fpga/floorplan.py` and router1 (`scripts/full.sh`), about an hour a seed:

```
make synth
PLACER=heap scripts/pnr.sh SEED --pre-place fpga/floorplan.py --router router1
python3 scripts/report_setup.py build/pnr/seedSEED/routed.json
```

`scripts/report_setup.py` lists the worst setup paths of every clock from
the routed SDF and groups the failing ones by hierarchy, because nextpnr's
log gives one path a clock.

### Met

| Target | Figure | Run |
|---|---|---|
| Allocator takes four allocates and two releases every core cycle with no bubble, at saturation in the core-level bench | 575,556 cycles of 4 + 2 in a 1.2M-cycle run (500,000 needed), no refusal with 16 or more free, free never below the floor reserve | `runs/2026-12-21-saturation`; `core_saturation_full` runs in CI |
| Allocator timed alone at 67 MHz (core 50 MHz plus a third) | 88.1 and 89.8 MHz on seeds 1 and 2 | `runs/2026-12-21-allocator-ooc` |
| Every other unit timed alone with a third to spare | HyperRAM channel 158.4 to 165.0 MHz (133) after `0f02e27`, MAC 167 MHz on rx_clk and tx_clk on three of four seeds, engine 83.1 and 83.6 (67), page map 83.1 and 78.6 (67) after `7f9f520`, rebalancer 69.8 to 73.1 (67), drain 104.3 and 108.0 (67), link 81.5 and 80.3 (67) after `6492f0e`, framer 155.4 (107), status receiver 114.8 (107), USB bridge 179.4 (80), MDIO master 200.6 and 198.3 (67) | `runs/*-ooc`, `runs/2026-12-21-link-lag-slot`, commit messages of `0f02e27` and `7f9f520` |
| Every clock met in the whole design, hold too, on the committed seed (1, `fpga/seed`) | HeAP seed 1 with router1 on the netlist of `1d62548`: core_clk 58.78 MHz (50), hr_clk 122.14 (100), tx_clk 168.04 (125), rx_clk 140.39 to 158.93 (125), lvds_clk_l 92.45 and lvds_clk_r 295.68 (80), lrx_clk 139.16 (80), usb_clk 127.24 (60); no setup or hold violation, crossing check passed, the bitstream packs. With router2, seed 3 met every clock on the same netlist and seed 1 on the netlist of `894c082` | `runs/2026-12-21-twelfth-pnr`, `runs/2026-12-21-eleventh-pnr` |
| Every clock met on the committed seed and on one of three others | on the final netlist (`1d62548`) with router1, seeds 2 and 4 meet every clock too (core_clk 62.52 and 59.94 MHz, hr_clk 120.99 and 117.99, rx_clk 138.24 to 159.52); both pass the hold and crossing checks; seed 3 did not finish routing in the session. The figures come from runs with `--timing-allow-fail`, which only lets nextpnr write its results and changes no placement or routing | `runs/2026-12-21-twelfth-pnr` |
| End to end through the real FPGA top with every device modelled at the pins, every page's data checked at the back-end and every allocate predicted by the pool model | short, error, timeout, per-domain reset and planted-fault runs pass in CI | `tb/top`, `runs/2026-12-21-top-bench` |
| Two pool turnovers with all four ports at line rate, no page leaked or held twice against the pool model | two turnovers at 4 KB, 8.5 KB and 64 KB pass (`b1ce507`: 951.3 to 956.1 Mb/s a port, link 74.6 to 74.9%, channels 62.0 to 62.5%); at 128 KB the two-turnover runs of `b1ce507` and `d316b94` ran at 955.7 to 956.4 Mb/s a port with no page leaked, every page stored once and every check passing but one: each port's last transfer timed out because the host model starved it (known issue 20). A 48-transfer 128 KB run passes every check with the corrected host model (`1d62548`, 955.3 to 955.9 Mb/s) | `runs/2026-12-21-rate-runs`, `runs/2026-12-21-host-send-order` |
| Pulled port and retrained link at full length, checked against the pool model | pulled port's pages free 664 core cycles after its clock stopped while the other ports ran at 957.9 Mb/s; the back-end losing lock twice with every one of 80 pages stored once; 24 checks passed each (`b1ce507`) | `runs/2026-12-21-rate-runs` |
| No page sent twice on a clean link | 4 KB rate runs of 400 and 2,000 transfers a port: 8 and 18 duplicates before `6492f0e`, none after; the rate test now fails on any | `runs/2026-12-21-link-lag-slot` |
| Link carries full pages back to back | 155,643 pages a second (the link's own rate) | link unit bench, `runs/2026-12-21-link-ooc` |
| Pulled port's pages back within one rebalancing window | 664 cycles at the top level (512 pages reserved); 598 and 781 cycles for 896 + 128 and 1,280 + 128 pages in the page-map bench, also with every page in one bank | `runs/2026-12-21-top-bench`, `tests/manifest/pool.txt` |
| Every page-map link and commit answered within the central pipeline's bound | 3 to 11 cycles in every page-map test | `tests/manifest/pool.txt` |
| Every clock crossing listed, synchronized and bounded in the routed delays | 2,181 crossing bits in 318 groups, none without a rule, none over its bound, on every routed run checked since `fc1ee00`, the last on HeAP seed 3 of `1d62548` | `runs/2026-12-21-sixth-pnr` to `runs/2026-12-21-twelfth-pnr` |
| Hold on every clock | no violation reported by nextpnr on any routed seed since `b1ce507`; worst slack 0.228 ns from the SDF, clock skew not included | `runs/2026-12-21-third-pnr` to `runs/2026-12-21-twelfth-pnr` |
| Every top-level port has a pin, bank and legal I/O standard, pairs on legal sites, frequencies match the clock table | checked in CI, nine planted faults rejected | `make pins` |
| Murphi models of the link and the allocator pipeline, each under five minutes | link 46 s, pool 152 s, banks 6 s, six planted rule changes caught; every counterexample replayed by a bench | `make model`, `tests/manifest/core.txt`, `tests/manifest/link.txt` |
| Each external interface has a timing budget with its assumed figures marked | written for all eight interfaces; three do not close on paper (below) | `doc/timing_budgets.rst` |
| Coverage of 90% of RTL lines | 96.9% of the line and branch points of Verilator's `--coverage-line` in `rtl/core` (2,346 of 2,421), lowest file the transfer engine at 92.1%; every manifest test passed but the three listed misses. Not yet repeated by `make full` from a clean checkout | `scripts/coverage.sh` on `894c082` with the changes of `runs/2026-12-21-coverage` |
| No unknown control output of the core after reset (Icarus, four-state) | 35 checks pass | `scripts/four_state.sh`, in CI |
| Planted faults caught by CI | 4 of 4 (two in the allocator, one in the LPF frequency constraints, one in the HyperRAM channel) | `tests/mutants.csv` |

### Open

| Target | Where it stands |
|---|---|
| LUT estimate (47,700) | not met: 45,736 LUT4 and 6,048 carry cells at `1d62548`, about 57,800 LUTs, and 67,710 of 83,640 LUT cells placed (80%) |
| Full-length rate runs of three pool turnovers at each size and the mixed stream (`tests/manifest_full/top.txt`) | not done. Runs of `d316b94` were stopped at the first or second turnover with no check error (4 KB, 64 KB and 128 KB at one turnover, 8.5 KB at two), and a two-turnover 128 KB run with the corrected host model (`1d62548`) reached its first turnover with no check error and was ended with the session (`runs/2026-12-21-host-send-order`) |
| Release runs (`make full`) from a clean checkout | not run as one target: its parts ran separately on the commits named in this table and in the run records, and the place and route flow changed to router1 in `4d7a8c0` |
| Netlist smoke test | passes in Verilator (two-state); Icarus could not elaborate the 73 MB netlist in 30 minutes |
| Journal traffic class | provisions only (class bit in tags and registers, owner registers); class 1 requests are refused |

### Known issues

1. Timing: the device is 80% full, and router2 does not always converge. On the final netlist (`1d62548`) router2 met every clock on seed 3, missed core_clk by 0.73 ns and rx_clk[1] by 0.27 ns on seed 4, and diverged on seeds 1, 2, 5 and 6, each time after coming down to a few hundred overused wires. router1 met every clock on seeds 1, 2 and 4 with 3 to 4 ns to spare on core_clk, in 33 to 41 minutes of routing against router2's 15 to 20, and made almost no progress on seed 3; the release flow now uses router1 (`runs/2026-12-21-twelfth-pnr`). `make full` has not been run from a clean checkout with it. The channel regions of `fpga/floorplan.py` hold only hr_clk flops, block RAMs and their private LUT cones, because Yosys names a LUT after the net it drives and names cannot place core logic reliably.
2. Area: the rebalancer is about 2.6 times its estimate and the engines about 1.7 times; the page map uses 34 EBR against 32.
3. The engines keep the port cap at 896 pages and eight pages ahead; the specification sizes the port limits for 32 owners (1,280 pages, 40 ahead), which only the journal class needs.
4. The engine splices about one aborted transfer every 18 cycles; the specification's pulled-port timeline assumes 7. The measured pulled-port runs still fit the window.
5. Listed misses in the benches: `hr_channel_retrain_drift`, `hr_channel_retrain_load` and, since the DELAYF model passes every edge (item 19), `hr_channel_retrain_load_slow_drift`. Stepped retraining follows about 1 ps/µs of drift at two-thirds load, not the 2 ps/µs the tests use, and at full load it now loses the window once in 3 ms at 1 ps/µs as well. A tracking retrainer that follows 2 to 3 ps/µs was built and run on a copy of the bench, but it adds about 470 LUT cells a channel (31%) in a device that is already 81% full, and the bench's training checker expects full sweeps, so it was not taken.
6. The PHY management master (`wb_mdio`) reads the link bit of each PHY's register 1 and nothing else, and only its unit bench (`tests/manifest/mdio.txt`) exercises it with PHYs on the line. The top bench has only a pull-up on `mdio` and no PHY model on it, and its CI runs end before the 10 ms PHY reset does, so it checks only that `phy_link` reads 0. The master has been timed alone (`runs/2026-12-21-mdio-ooc`) and is in every whole-design place and route since `runs/2026-12-21-tenth-pnr`.
7. A double-bit error drops a free-list entry up to two places behind the head, and a double-bit page-map error drops the rest of its list and leaves the owners' held counts high; both last until a core reset. Once `ecc_fatal` is set the allocator turns its bank-bound assertion off, where the protocol-models section relaxes it to `ceil(free/8) + 1`; the core-level bench checks the relaxed bound itself.
8. Floor and weight writes take effect at once and are not checked against the floor rules; the pool counterexample replays rely on that.
9. The Murphi link model has a window of three pages and two sender resets; the pool model leaves out shares and the port cap; progress is shown possible, not guaranteed under every fair schedule. The bank counterexample cannot be replayed literally, because a bank of four holds at most one entry waiting to be dropped; the replay moves two drops and adjusts the expected counts.
10. Hold slacks leave out global clock skew, which nextpnr writes as zero; the worst, 0.228 ns, is all the margin there is for it. The start-sequence net to the edge clocks measured 3.59 ns against the 3.57 ns eclk period on the routed shell (the sequence allows 640 ns).
11. Interface budgets that do not close on paper (`doc/timing_budgets.rst`). RGMII receive misses by 0.04 ns (set-up -0.03, hold -0.04, from hold -2.22) now that RXD and RX_CTL pass a DELAYG of 87 taps ahead of the IDDRX1F. It closes for any clock network delay from 1.53 to 2.96 ns, against the assumed 1.5 to 3.0 ns, and no tap count closes the whole range. A named mode such as `SCLK_CENTERED` cannot be used, because nextpnr writes a mode only as a tap count and our DELAYG black box always passes a DEL_VALUE, so the mode would become tap 0. USB read misses set-up by 0.08 ns (hold +3.01, from -3.97) now that D, RXF# and TXE# are registered in the I/O cells on the falling edge of `usb_clk`; it misses only at the FT232H's shortest CLKOUT high time. USB write set-up is still -2.28 ns at the slow end: output flops in the I/O cells would leave -0.43 ns and need a change to the bridge, and only an earlier clock, such as a PLL copy of CLKOUT, closes it. HyperRAM read closes only where training sees the whole data eye. One routed run of the whole design with these cells (`make synth`, `scripts/pnr.sh 2 --router router2 --timing-allow-fail`) carries DEL_VALUE 87 on the 20 RGMII receive pins and an inverted clock on the 10 USB input registers; its crossing and hold checks pass, and the longest half-cycle path from those registers into the bridge is 5.72 ns plus 0.42 ns against at least 7.5 ns, read from its SDF because nextpnr does not report it. In simulation `wb_pin_clock` delays the receive clocks by 2.25 ns and `usb_clk` by 3.0 ns, and the top-level bench runs at that one point; with the delay cells taken out, or with the USB inputs taken on the rising edge, its short test fails.
12. The rebalancer's claim that stale leaf values never make the above-floor part too small was checked by a random search over small states, not proved.
13. The two-turnover rate runs of `runs/2026-12-21-rate-runs` saw the link replay pages with no fault injected (138 duplicates at 4 KB, 87 at 8.5 KB, 8 at 64 KB, 2 at 128 KB, every page still stored once). The cause was a stale sent mark in the sender: a page taken in the cycle in which a status word expecting it arrived was judged by the frame of the page 64 numbers before it. This is fixed, and `link_sparse_no_replay` covers it. The 4 KB rate runs of 400 and 2,000 transfers a port went from 8 and 18 duplicates to none (`runs/2026-12-21-link-lag-slot`), but the two-turnover runs have not been repeated with the fix (review R-26).
14. Verilator 5.046 loses writes made in nested loops that wait for the clock unless `-fno-life` is given; every bench Makefile sets it.
15. Whole-design Verilator runs are slow: the profile-guided build simulated 18 to 27 µs a second with five to seven long runs beside place and route (the two-turnover 128 KB run of `d316b94`, 282 ms, took 2 h 53 min), so a pool turnover takes one and a half to two and a half hours and the three-turnover runs did not fit in one session.
16. No top-level run has been seen to put a reclaim on release port 0 (0 of 178 releases in the resets test); that case is exercised only by the core-level bench.
17. The page map asks that a port not raise `open_valid` while it holds a request; the engine keeps this by construction and a simulation assertion checks it. The drain hold that keeps the 11-cycle bound was shown necessary by a search over input sequences outside the repository, not by a bench test.
18. The crossing check's rules rely on instance and register names (`sync_meta`, `sync_hold`, `rd_data`, `u_wr_gray_sync`, `g_beacon`); a rename makes it fail, not pass.
19. The DELAYF model now passes every edge after the delay of its tap count at that moment, however short the pulse, and steps its tap as MOVE falls, as the HyperRAM channel section of the specification and the Lattice simulation library have it. `tb/unit/delay_cells` checks this and fails on the old model. With every edge through, the HyperRAM model's 2 ns of noise before each byte keeps the eye at its 3 ns at high taps too, and `hr_channel_retrain_load_slow_drift` now fails on seeds 1 to 3 with one capture fault in its third retraining under full load; it is listed as a miss (item 5).
20. The two-turnover 128 KB rate runs of `b1ce507` and `d316b94` failed one check: each port's last transfer ended in `timeout`. The host model sent data strictly in request order, and near the end of the stream the last transfer waited 11.6 ms behind newer grants of earlier ones until the engine's data timeout aborted it, as specified. The host model now sends in grant order (`1d62548`); a 48-transfer 128 KB run fails the old way before the change and passes after it (`runs/2026-12-21-host-send-order`), but no two-turnover 128 KB run has finished with the change: the one started on `1d62548` passed its first turnover with no check error and was ended with the session. A real host that holds back a granted transfer for longer than `data_timeout` loses it in the same way.
