# Fourteenth whole-design place and route: four seeds on the netlist of e0c59fa

The netlist of `e0c59fa` adds to the thirteenth run's the core reset's
falling-edge launch (`632e007`), one shared data-timeout epoch counter and
the ahead table without reset (`860af45`), and the engines' `clearing`
output that keeps a port down until its aborts are walked (`442138f`). It
was synthesized and placed on seeds 1 to 4 side by side with the release
options:

```
make synth
PLACER=heap RUN=r15/seedSEED scripts/pnr.sh SEED --pre-place fpga/floorplan.py --router router1
python3 scripts/pnr_summary.py --root build/pnr/r15 --committed 1 1 2 3 4
python3 scripts/check_crossings.py build/pnr/r15/seedSEED/routed.json
python3 scripts/check_hold.py build/pnr/r15/seedSEED/routed.json
python3 scripts/check_reset_global.py build/pnr/r15/seedSEED/routed.json
```

67,891 of 83,640 TRELLIS_COMB (81%) and 35,789 TRELLIS_FF on every seed.

| Seed | router1 | Whole run |
|---|---|---|
| 1 (committed) | 1,726 s | 3,588 s |
| 2 | 1,068 s | 2,893 s |
| 3 | 1,283 s | 2,899 s |
| 4 | 1,207 s | 3,067 s |

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 54.83 | 62.88 | 54.85 | 54.70 |
| hr_clk | 100 | 118.95 | 123.69 | 110.04 | 126.31 |
| link_return_clk_p (lrx_clk) | 80 | 124.73 | 127.76 | 119.89 | 108.44 |
| lvds_clk_l | 80 | 111.42 | 99.74 | 100.60 | 109.57 |
| lvds_clk_r | 80 | 255.36 | 262.74 | 267.52 | 296.47 |
| ref_clk_global | 25 | 79.73 | 91.73 | 88.83 | 81.71 |
| rgmii_rxc[0] | 125 | 138.24 | 133.32 | 129.37 | 151.08 |
| rgmii_rxc[1] | 125 | 157.55 | 145.94 | 140.39 | 162.73 |
| rgmii_rxc[2] | 125 | 156.57 | 144.22 | 154.18 | 146.03 |
| rgmii_rxc[3] | 125 | 151.47 | 142.39 | 155.33 | 155.38 |
| tx_clk | 125 | 158.70 | 171.61 | 164.31 | 162.05 |
| usb_clk | 60 | 106.02 | 112.11 | 116.97 | 112.31 |

```
release rule: passed, committed seed 1 and seeds 2, 3, 4 meet every clock
```

The worst core_clk path is still the staged write's apply into the
rebalancer's floor table (seed 1, slack 1.761 ns, 12 levels, 3.34 ns of
logic and 14.90 ns of routing).

## Checks

- `scripts/check_reset_global.py` passed on every seed: 13,483 LSR loads
  (the ahead table's fields lost their reset), route to the DCCA 1.14 to
  1.45 ns, release 4.96 to 5.27 ns after the falling edge against 10 ns.
- `scripts/check_hold.py` passed on every seed, 112,464 endpoints, worst
  0.228 ns (seed 1), clock skew not included.
- `scripts/check_crossings.py` passed on seeds 2 and 3 (2,323 bits in 329
  groups) and failed on seeds 1 and 4, each on one path of the USB inputs:

```
seed 1: ERROR [delay] usb_rxf_n$tr_io$IOL (usb_capture_clk) to usb_oe_n_TRELLIS_FF_Q.DI (usb_clk): routed delay 6.388 ns, not under 6.370 ns
seed 4: ERROR [delay] usb_txe_n$tr_io$IOL (usb_capture_clk) to usb_wr_n_TRELLIS_FF_Q.DI (usb_clk): routed delay 6.616 ns, not under 6.370 ns
```

The USB inputs are taken in their I/O cells on `usb_capture_clk`, 10.42 ns
after `usb_clk`, and the bridge's flops take them at the next `usb_clk`
edge, so the logic in between has 6.37 ns (Interface timing budgets, USB
FIFO bridge). nextpnr sees two unrelated clocks and does not time it. On
the thirteenth run the same paths took 5.4 to 6.3 ns, so all seeds were
close. On seed 4 the input cell of TXE# sat at X85/Y0 and the `usb_wr_n`
flop at X105/Y4, twenty columns away. `fpga/floorplan.py` now puts the
LUTs up to two levels behind the USB input cells, and the flops they
reach, 160 cells in all, into a region of X76 to X104 and Y1 to Y12 beside
the USB pins.

`ecppack --compress` packed seed 1 into a 1,636,151-byte bitstream (not
committed).

## The same netlist with the USB region

The same netlist, placed again on seeds 1 to 4 with the region (the
`fpga/floorplan.py` of this record's commit):

```
PLACER=heap RUN=r15u/seedSEED scripts/pnr.sh SEED --pre-place fpga/floorplan.py --router router1
floorplan: 160 cells behind the USB input cells
floorplan: 11555 cells in regions, 6338 of them hr_clk flops and block RAMs
```

| Seed | router1 | Whole run | Longest USB capture path (bound 6.37 ns) | Crossings | Worst hold |
|---|---|---|---|---|---|
| 1 (committed) | 1,479 s | 2,791 s | 5.373 ns | passed | 0.228 ns |
| 2 | 1,383 s | 2,549 s | 5.155 ns | passed | 0.394 ns |
| 3 | 1,435 s | 2,547 s | 5.288 ns | passed | 0.363 ns |
| 4 | 1,424 s | 2,686 s | 6.069 ns | passed | 0.363 ns |

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 57.12 | 59.90 | 55.05 | 59.68 |
| hr_clk | 100 | 113.77 | 113.34 | 118.48 | 121.73 |
| link_return_clk_p (lrx_clk) | 80 | 123.87 | 118.91 | 122.80 | 116.21 |
| lvds_clk_l | 80 | 90.73 | 98.52 | 95.94 | 94.84 |
| lvds_clk_r | 80 | 278.86 | 282.81 | 246.91 | 248.88 |
| ref_clk_global | 25 | 87.51 | 78.28 | 89.03 | 85.53 |
| rgmii_rxc[0] | 125 | 140.79 | 147.67 | 142.11 | 150.85 |
| rgmii_rxc[1] | 125 | 138.29 | 148.68 | 155.16 | 136.59 |
| rgmii_rxc[2] | 125 | 135.50 | 152.09 | 146.39 | 153.44 |
| rgmii_rxc[3] | 125 | 155.21 | 149.41 | 159.26 | 148.19 |
| tx_clk | 125 | 167.42 | 161.60 | 164.47 | 174.98 |
| usb_clk | 60 | 135.26 | 135.41 | 135.92 | 126.33 |

```
release rule: passed, committed seed 1 and seeds 2, 3, 4 meet every clock
```

Every seed passes the crossing check (2,323 bits in 329 groups), the hold
check (112,464 endpoints) and the reset network check (release 4.92 to 5.10
ns against 10 ns). Seed 4's USB path, at 6.069 ns, keeps only 0.30 ns, so
the region bounds the distance but not every route; the release run must
check it again. `ecppack --compress` packed seed 1 into 1,634,601 bytes
(not committed). The placement picture is seed 1 of this second run.

## Not checked

The RTL has changed since `e0c59fa` in `wb_core` only (the errors register
events, the trace's ECC input and the fatal refusal of `934536e`), a few
flops and LUTs; no place and route of that netlist is recorded.
