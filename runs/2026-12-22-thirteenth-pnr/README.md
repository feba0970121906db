# Thirteenth whole-design place and route: the core reset on a primary network, four seeds

router1 never finished seed 3 of the twelfth run (`runs/2026-12-21-twelfth-pnr`):
after 2,408 s it still had 294,728 of 302,534 arcs to route. A probe run of
that seed with `--debug-router` (netlist of `1d62548`, HeAP with the channel
regions, router1; its log was not kept) showed where the time went. Of the
38,785 arc routings in its first 670 s, 34,854 were arcs of one net,
`core.clock_monitor.core_reset.reset_hold_LUT4_D_Z`, the inverter between
the core reset synchronizer and its 17,471 LSR pins (Yosys had merged the
core's and the clock monitor's synchronizers). The wires ripped up were
mostly V02S, V06S, H02E and the LSR inputs themselves, around X87 to X94
and Y78 to Y92, and the router kept routing and ripping up that one net's
arcs against each other while the rest of the design waited.

The fix takes the reset off the fabric. `wb_reset_sync` in `fpga/lib`
gained `HIGH_FANOUT`, set only for the core reset: a third flop drives a
DCCA, and the loads take its output active high, so Yosys folds the
inversion into the flops and no LUT sits between the DCCA and the LSR pins
(`a6b2ebc`). nextpnr promotes the net and routes it "using global", like a
clock.

## Run

The netlist of `055d4cb` (the reset DCCA, the USB PLL on CLKOUT's input,
the staged floor writes, the ended-transfer history and the other work
merged there; 45,725 LUT4, 6,140 CCU2C, 953 DPR16X4, 35,979 flops before
packing), on seeds 1 to 4, side by side, with the release options and no
`--timing-allow-fail`:

```
make synth
PLACER=heap scripts/pnr.sh SEED --pre-place fpga/floorplan.py --router router1
python3 scripts/pnr_summary.py --committed 1 1 2 3 4
python3 scripts/check_crossings.py build/pnr/seedSEED/routed.json
python3 scripts/check_hold.py build/pnr/seedSEED/routed.json
python3 scripts/check_reset_global.py build/pnr/seedSEED/routed.json
```

Every seed routed and met every clock. 68,121 of 83,640 TRELLIS_COMB (81%),
35,897 TRELLIS_FF, 137 of 208 DP16KD and 16 of 56 DCCA on every seed.

| Seed | router1 | Whole run |
|---|---|---|
| 1 (committed) | 2,097 s | 3,673 s |
| 2 | 2,262 s | 3,541 s |
| 3 | 2,286 s | 3,835 s |
| 4 | 1,976 s | 3,405 s |

Figures in MHz, from nextpnr's report after routing, as `scripts/pnr_summary.py` reads it:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 56.60 | 57.69 | 54.47 | 55.01 |
| hr_clk | 100 | 120.24 | 114.93 | 118.93 | 125.57 |
| link_return_clk_p (lrx_clk) | 80 | 119.47 | 126.37 | 135.21 | 128.27 |
| lvds_clk_l | 80 | 96.55 | 103.14 | 119.85 | 118.32 |
| lvds_clk_r | 80 | 238.49 | 255.95 | 259.54 | 279.33 |
| ref_clk_global | 25 | 96.16 | 89.17 | 92.12 | 79.03 |
| rgmii_rxc[0] | 125 | 147.89 | 158.73 | 139.41 | 144.30 |
| rgmii_rxc[1] | 125 | 147.84 | 146.31 | 147.02 | 149.45 |
| rgmii_rxc[2] | 125 | 133.17 | 145.71 | 138.33 | 148.50 |
| rgmii_rxc[3] | 125 | 154.70 | 147.15 | 153.37 | 153.80 |
| tx_clk | 125 | 170.53 | 162.73 | 153.12 | 159.95 |
| usb_clk | 60 | 128.12 | 105.23 | 118.34 | 119.39 |

```
release rule: passed, committed seed 1 and seeds 2, 3, 4 meet every clock
```

The worst core_clk path on every seed now ends at a write enable of the
rebalancer's floor table, the staged floor write's apply (seed 3, from
`scripts/report_setup.py`):

```
  #   slack ns  data ns  logic ns  routing ns  skew ns  edges ns  levels  launch         endpoint
  1   1.640     18.360   3.465     14.895      0.000    20.000    13      core_clk rise  core.rebalancer.g_port[2].floor_table.mem.3.1$DPRAM_COMB0.WRE
```

## Checks on the routed seeds

- `scripts/check_crossings.py`: passed on all four, 2,323 crossing bits in
  329 groups (FIFO pointer 584, FIFO storage 673, beacon reset 12, fixed
  phase 141, reset 131, reset into synchronizer 12, start sequence 16,
  two-flop 754). Its first run stopped on every seed with
  `usb_clk_buffer.CLKI is clocked by usb_clk_raw, which is not in the clock
  table`: the check took the enable of every DCCA as a captured input, and
  the USB PLL's buffers and the reset buffer are enabled by a constant. A
  DCCA with a constant enable now has nothing to capture, and the
  hand-made crossing designs carry one such buffer (they fail without the
  change).
- `scripts/check_hold.py`: passed on all four, 114,004 endpoints, worst
  hold slack 0.363 ns (core_clk, seeds 3 and 4) and 0.394 ns on every
  other clock, clock skew not included.
- `scripts/check_reset_global.py` (new): failed on all four, as it must
  on this netlist, because `reset_on` launched on the rising edge. The
  delays it read: clock to Q 0.46 ns, route to the DCCA 1.47 to 2.29 ns,
  3.0 ns assumed for the network, LSR set-up 0.36 ns, so the release
  reached the loads 5.3 to 6.1 ns after its edge. nextpnr gives the
  network no delay and does not time the release at all, and with a
  rising-edge launch the hold side (clock to Q plus route, less the
  network's skew against core_clk) has no margin under the 1.5 to 3.0 ns
  assumed for a clock network. `reset_on` now launches on the falling
  edge (`632e007`), which gives the release 10 ns and the hold side 10 ns
  as well; no routed run of that netlist is recorded here.

## Not checked

No bitstream was packed from these seeds. The netlist is older than the
area change of `860af45`, the falling-edge launch and the port recovery
change that came after it, so the release run must place and route again.
