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
| `make lint` | Verilator lint of the chip core and of the FPGA top |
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
from the commits they name. CI (`make ci` from an empty build) gave 333
passed, 0 failed on commit `a0e9bd7` in 881 s; later commits change only
run records and this README.

### Met

| Target | Figure | Run |
|---|---|---|
| Allocator takes four allocates and two releases every core cycle with no bubble, at saturation in the core-level bench | 575,556 cycles of 4 + 2 in a 1.2M-cycle run (500,000 needed), no refusal with 16 or more free, free never below the floor reserve | `runs/2026-12-21-saturation`; `core_saturation_full` runs in CI |
| Allocator timed alone at 67 MHz (core 50 MHz plus a third) | 88.1 and 89.8 MHz on seeds 1 and 2 | `runs/2026-12-21-allocator-ooc` |
| Every other unit timed alone with a third to spare | HyperRAM channel 144.4 to 145.9 MHz (133), MAC 167 MHz on rx_clk and tx_clk on three of four seeds, engine 83.1 and 83.6 (67), page map 76.2 and 83.1 (67), rebalancer 69.8 to 73.1 (67), drain 104.3 and 108.0 (67), link 81.0 (67), framer 155.4 (107), status receiver 114.8 (107), USB bridge 179.4 (80) | `runs/*-ooc` |
| End to end through the real FPGA top with every device modelled at the pins, every page's data checked at the back-end and every allocate predicted by the pool model | short, error, timeout and per-domain reset tests pass in CI | `tb/top`, `runs/2026-12-21-top-bench` |
| Link carries full pages back to back | 155,643 pages a second (the link's own rate) | link unit bench, `runs/2026-12-21-link-ooc` |
| Pulled port's pages back within one rebalancing window | 664 cycles at the top level (512 pages reserved), 622 and 825 cycles for 896 + 128 and 1,280 + 128 pages in the page-map bench | `runs/2026-12-21-top-bench`, `tests/manifest/pool.txt` |
| Every top-level port has a pin, bank and legal I/O standard, pairs on legal sites, frequencies match the clock table | checked in CI, nine planted faults rejected | `make pins` |
| Murphi models of the link and the allocator pipeline, each under five minutes | link 46 s, pool 152 s, banks 6 s, six planted rule changes caught | `make model` |
| Whole design synthesizes, packs, places and routes on the LFE5U-85F-7 CABGA554 with the real LPF | about 67,800 of 83,640 LUT cells, 133 EBR, 5 multipliers, 181 I/O, routed in 15 to 18 minutes a seed | `runs/2026-12-21-first-pnr`, `runs/2026-12-21-second-pnr` |
| No unknown control output of the core after reset (Icarus, four-state) | 35 checks pass | `scripts/four_state.sh`, in CI |
| Planted faults caught by CI | 4 of 4 (two in the allocator, one in the LPF frequency constraints, one in the HyperRAM channel) | `tests/mutants.csv` |

### Open

| Target | Where it stands |
|---|---|
| Every clock met on the committed seed and one of three others, no allow-fail option | not met on any seed. Latest (commit `a0e9bd7`, seed 3, allow-fail): core_clk 44.9 MHz against 50, hr_clk 82.7 against 100, tx_clk 117.9 against 125, rx_clk 99.7 to 127.6 against 125; link, USB and return clocks met. Earlier runs on four seeds and with channel regions are in `runs/2026-12-21-first-pnr` and `runs/2026-12-21-second-pnr` |
| LUT estimate (47,700) | 45,034 LUT4 and 6,077 carry cells, about 57,200 LUTs; rebalancer 12,932 placed cells against 5,000, engines about 3,000 LUT4 each against 1,800 |
| Full-length rate runs at 4 KB, 8.5 KB, 64 KB, 128 KB and mixed sizes over several pool turnovers | not run (about six hours each in Verilator); a short 4 KB run gave 945.7 to 946.2 Mb/s a port |
| Crossing check on the routed design | first run on seed 3: 2,186 crossing bits, none over its delay bound, 190 flagged (reset assertion into synchronizer reset pins and LUT-RAM FIFO storage, not yet sorted into script gaps and faults) |
| Coverage of 90% of RTL lines | 85.6% in one run on a changing tree |
| Netlist smoke test | passes in Verilator (two-state); Icarus could not elaborate the 73 MB netlist in 30 minutes |
| Bitstream from a timing-clean run | not made |
| Journal traffic class | provisions only (class bit in tags and registers, owner registers); class 1 requests are refused |

### Known issues

1. Timing: core_clk, hr_clk, tx_clk and some rx_clk domains miss their targets on every seed; every failing path is mostly wire in a device 81% full. Register stages went in on the channel write ports and on the admission path between the engines and the rebalancer; the worst core_clk path is now the drain's read commands to the channels' read FIFOs, which need the same kind of slice.
2. Area: the rebalancer is 2.6 times its estimate, the engines 1.7 times, and the page map uses 34 EBR against 32.
3. The engines keep the port cap at 896 pages and eight pages ahead; the specification sizes the port limits for 32 owners (1,280 pages, 40 ahead), which only the journal class needs.
4. The engine splices about one aborted transfer every 18 cycles; the specification's pulled-port timeline assumes 7. The measured pulled-port runs still fit the window.
5. Listed misses in the benches: `hr_channel_retrain_drift` and `hr_channel_retrain_load` (stepped retraining follows about 1 ps/µs of drift at full load, not the 2 ps/µs the tests use); `page_map_order`, `page_map_random`, `page_map_random_small`, `page_map_reset` (a link is answered after 12 cycles against the 11 the page-map section implies); `page_map_pulled_1280_clash` (with every page of the pulled port in one bank, 1,280 + 128 pages take about 1,380 cycles, over the window); `trace_readout_at_done` (the bench's reference model still raises done in the stop cycle, two cycles before the trace section now does).
6. MDIO management is not built: `mdc` and `mdio` are held idle.
7. A double-bit error drops a free-list entry up to two places behind the head, and a double-bit page-map error drops the rest of its list and leaves the owners' held counts high; both last until a core reset.
8. Floor and weight writes take effect at once and are not checked against the floor rules.
9. The Murphi link model has a window of three pages and two sender resets; the pool model leaves out shares and the port cap; progress is shown possible, not guaranteed under every fair schedule. The pool and bank counterexample files in `tests/cases/` are not replayed by a bench.
10. Hold timing has not been checked in any run, and the start-sequence net to the edge clocks measured 3.59 ns against the 3.57 ns eclk period on the routed shell (the sequence allows 640 ns).
11. Timing budgets for the RGMII, USB FIFO and return-lane interfaces are not written.
12. The rebalancer's claim that stale leaf values never make the above-floor part too small was checked by a random search over small states, not proved.
13. One replay was seen in the short 4 KB rate run with no fault injected.
14. Verilator 5.046 loses writes made in nested loops that wait for the clock unless `-fno-life` is given; every bench Makefile sets it.
15. Whole-design Verilator runs simulate about 20 µs a second, so a pool turnover takes about two hours; the long runs in `tests/manifest_full/` have not been run.
16. The pool model in `tb/common` expects only completions on release port 0, while the core also gives port 0 to the reclaim walk; the top-level bench works round it.
