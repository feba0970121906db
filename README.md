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

Figures below come from commit `49a0dd6` and the run records named with
them, unless a row names another run.

### Met

| Target | Figure | Run |
|---|---|---|
| Allocator takes four allocates and two releases every core cycle with no bubble, at saturation in the core-level bench | 575,556 cycles of 4 + 2 in a 1.2M-cycle run (500,000 needed), no refusal with 16 or more free, free never below the floor reserve | `runs/2026-12-21-saturation`, `make -C tb/core full` (also in CI) |
| Allocator timed alone at 67 MHz (core 50 MHz plus a third) | 88.1 and 89.8 MHz on seeds 1 and 2 | `runs/2026-12-21-allocator-ooc` |
| HyperRAM channel alone at 133 MHz | 134.7 to 136.8 MHz on three seeds | `runs/2026-12-21-hr-channel-ooc` |
| MAC alone at 167 MHz (rx_clk, tx_clk) and 67 MHz (core_clk), USB bridge at 80 MHz | met on three seeds | `runs/2026-12-21-mac-usb-ooc` |
| Transfer engine alone at 67 MHz | 83.6 and 83.1 MHz | `runs/2026-12-21-xfer-engine-ooc` |
| Drain, link, framer and status receiver alone at 67, 67, 107 and 107 MHz | 102.8, 81.0, 155.4 and 114.8 MHz | `runs/2026-12-21-link-ooc` |
| Page map alone at 67 MHz | 70.2 and 70.9 MHz | `runs/2026-12-21-pool-ooc` |
| Link carries full pages back to back | 155,643 pages a second (the link's own rate, 155,600) | `runs/2026-12-21-link-ooc`, link unit bench |
| Every top-level port has a pin, bank and legal I/O standard, pairs on legal sites, frequencies match the clock table | checked in CI, nine planted faults rejected | `make pins`, `tests/manifest/fpga.txt` |
| Murphi models of the link and the allocator pipeline, each under five minutes | link 46 s, pool 152 s, banks 6 s, six planted rule changes caught | `make model` |
| Whole design synthesizes and packs for the LFE5U-85F | 137 of 208 EBR, 5 multipliers, 181 I/O | CI |

### Open

| Target | Where it stands |
|---|---|
| Top-level end-to-end bench (four RGMII hosts, eight HyperRAMs, back-end, USB host, pool model) | not written yet; every unit has its own bench |
| Whole-design place and route, every clock met on the committed seed and one of three others | first run in progress, not recorded yet |
| LUT estimate (47,700) | synthesis gives 55,910 LUT4 and 6,837 CCU2C; the rebalancer (about 20,000 LUT-equivalents against 5,000) and the page map (7,135 against 3,000) are being restructured |
| Rebalancer alone at 67 MHz | 61.9 MHz on seed 1 |
| Full-length rate runs, pulled ports, retrained links, each domain's reset alone at the top level | need the top-level bench |
| Coverage of 90% of RTL lines, netlist smoke test, four-state run, crossing check on the routed design | scripts not written yet, so `make full` fails |
| Journal traffic class | provisions only (class bit in tags and registers); class 1 requests are refused |

### Known issues

1. The rebalancer misses 67 MHz alone (61.9 MHz) and is about four times its LUT estimate; the page map is 2.4 times its estimate and uses 38 EBR against 32.
2. The transfer engine is 3,022 LUT4 against an estimate of about 1,800, and splices about one aborted transfer every 18 cycles, so a port pulled with 40 open transfers may miss the 1,024-cycle rebalancing window (estimated from the structure, not measured).
3. The engine keeps the port cap at 896 pages and eight pages ahead; the specification sizes the port limits for 32 owners (1,280 pages, 40 ahead).
4. Listed misses in the unit benches: `hr_channel_stripe_spacing` (7 idle cycles between write stripes against 6), `link_throughput_small` (1 to 3 stripe pages gathered in 131 and 195 cycles against 128 and 192, below line rate for transfers of 972 to 1,476 bytes), `mac_rx_reset_10` (a frame right after a receive reset at 10 Mb/s is lost uncounted), `usb_bridge_timeout` (one idle cycle instead of four after a late answer).
5. HyperRAM retraining holds a channel for about 65 µs in one piece, longer than the MAC receive FIFO covers, and under constant traffic it may never start.
6. MDIO management is not built: `mdc` and `mdio` are held idle.
7. The allocator's double-bit error handling drops the entry up to two places behind the head; the free list is one page smaller until a core reset.
8. A double-bit page-map error drops the list from the bad entry on and leaves the owners' held counts high until a core reset.
9. Floor and weight writes take effect at once and are not checked against the floor rules.
10. The Murphi link model has a window of three pages and two sender resets; the pool model leaves out shares and the port cap; progress is shown possible, not guaranteed under every fair schedule.
11. Hold timing has not been checked in any run.
12. Timing budgets for the RGMII, USB FIFO and return-lane interfaces are not written.
