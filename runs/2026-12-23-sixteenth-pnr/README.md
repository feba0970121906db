# Sixteenth and seventeenth whole-design place and route: the two-phase read capture

The netlist of `cf5ff9b` adds the HyperRAM read capture on two clock
phases (`wb_hr_capture`, 576 cells) to the netlist of the fifteenth run;
no other RTL has changed since, so it stands for every later commit. It was
synthesized once and placed with the release options:

```
make synth
cp build/synth/wb_top.json build/r16.json        # the same file as build/r17.json
NETLIST=build/r16.json PLACER=heap RUN=r16/seedSEED scripts/pnr.sh SEED --pre-place fpga/floorplan.py --router router1
python3 scripts/pnr_summary.py --root build/pnr/r16 --committed 4 2 3 4
python3 scripts/check_crossings.py build/pnr/r16/seedSEED/routed.json
python3 scripts/check_hold.py build/pnr/r16/seedSEED/routed.json
python3 scripts/check_reset_global.py build/pnr/r16/seedSEED/routed.json
python3 scripts/check_read_skew.py build/pnr/r16/seedSEED/routed.json
```

## Placing the capture cells

The capture flops had to sit beside their pins. Regions of a few tiles per
pin stopped HeAP on every seed, first on
`Unable to find legal placement for cell 'hyperram[7].capture.rise_1_TRELLIS_FF_Q_8'`
(regions at X 1 to 3, where X 1 holds no slices) and then on three of four
seeds with the regions moved to the three slice columns and the channel
regions kept clear of them (`hyperram[0].capture.fall_0_TRELLIS_FF_Q_8`,
`hyperram[5].capture.fall_1_TRELLIS_FF_Q_3`,
`hyperram[4].capture.fall_1_TRELLIS_FF_Q_3`). nextpnr takes one clock and
one polarity a logic tile, so each of the four samples of a pin needs a
tile of its own, and with the device 90% full other clocks had taken the
few tiles first. `fpga/floorplan.py` of `c3b2476` therefore fixes the BEL of
every capture cell, in one pattern for every pin, and all four seeds of the
sixteenth run placed.

## Sixteenth run (floorplan of `c3b2476`)

Seed 1 was stopped after 3,900 s of routing with 81,000 wires still
overused, to make room for the seventeenth run. Seeds 2 to 4 meet every
clock:

| Clock | Target | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clk | 50 | 51.81 | 56.22 | 59.96 |
| hr_clk | 100 | 112.97 | 111.32 | 108.26 |
| lvds_clk_l | 80 | 88.87 | 95.37 | 87.37 |
| lvds_clk_r | 80 | 222.12 | 278.63 | 302.02 |
| link_return_clk_p | 80 | 127.23 | 133.94 | 127.67 |
| rgmii_rxc[0..3] | 125 | 142.43 to 147.10 | 136.99 to 160.49 | 134.10 to 150.83 |
| tx_clk | 125 | 159.44 | 164.64 | 149.72 |
| usb_clk | 60 | 132.91 | 137.63 | 138.16 |

75,299 of 83,640 TRELLIS_COMB (90%). The crossing check passed on all
three (3,069 bits, the phase 1 falling-edge samples at most 1.783 ns of
their 2.2 ns), and so did the hold and reset-network checks. The read-skew
check failed on every seed, always in phase 0:

| Channel | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|
| 0 | 1.003 / 0.923 | **1.124** / 0.918 | **1.130** / 0.918 |
| 1 | **1.171** / 0.893 | 0.987 / 0.893 | **1.250** / 0.923 |
| 2 | **1.188** / 0.938 | **1.126** / 0.893 | 0.865 / 0.923 |
| 3 | **1.124** / 0.938 | 0.950 / 0.923 | **1.181** / 0.893 |
| 4 | 0.854 / 0.741 | 0.858 / 0.738 | 0.851 / 0.741 |
| 5 | 0.851 / 0.870 | 0.851 / 0.812 | 0.976 / 0.812 |
| 6 | **1.126** / 0.741 | 0.851 / 0.792 | 1.069 / 0.812 |
| 7 | 1.001 / 0.866 | 0.976 / 0.812 | 0.858 / 0.741 |

Apertures in ns, phase 0 / phase 1, over 1.07 ns in bold. Set-up and hold
are 0 and 0.268 ns on every flop, so the rest is routing from the pins' INDD
outputs. On the one-channel test design, where nothing competes for the
wires, the same pattern gave 0.99 to 1.12 ns in phase 0 on three seeds.

## The site table

The routes depend on the PIO letter and on the slice they enter. A sweep of
the one-channel test design put every pin's phase 0 rising-edge sample in
each of the 48 flop sites of the six tiles beside its row, one site pattern
a run, 48 runs of about 20 s. The slowest route of each letter, in ns,
for a few of the sites:

```
position                  A       B       C       D
(2, 0, 'SLICEA.FF0')   0.470  0.721  0.762  0.961
(3, 0, 'SLICEA.FF1')   0.796  0.901  0.991  1.181
(4, 0, 'SLICEC.FF0')   0.936  0.906  0.938  1.200
(4, 1, 'SLICEB.FF0')   0.807  1.053  0.929  1.069
```

PIO B and D reach the fabric later than A and C whatever the site, so the
table in `fpga/floorplan.py` of `73e8ac9` gives A and C the farther sites
and each kind of sample a tile of its own. On the test design the phase 0
aperture fell to 0.763 to 0.767 ns on three seeds and phase 1 stayed at
0.912 ns.

## Seventeenth run (floorplan of `73e8ac9`)

The same netlist (`build/r17.json`, a copy of `build/r16.json`) with the
site table, seeds 1 and 2 started beside the last two seeds of the
sixteenth run and seeds 3 and 4 once those had finished:

```
NETLIST=build/r17.json PLACER=heap RUN=r17/seedSEED scripts/pnr.sh SEED --pre-place fpga/floorplan.py --router router1
python3 scripts/pnr_summary.py --root build/pnr/r17 --committed 1 1 2 4
```

| Seed | Whole run |
|---|---|
| 1 (committed) | 6,102 s |
| 2 | 6,463 s |
| 3 | stopped after 4,749 s of routing with 55,538 wires still overused, to free the machine for CI |
| 4 | 5,287 s |

The runs shared the machine with a CI run and with each other, which made
them slower than the fifteenth (3,565 to 4,845 s).

| Clock | Target | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| core_clk | 50 | 58.27 | 58.73 | 60.69 |
| hr_clk | 100 | 112.37 | 118.62 | 112.02 |
| lvds_clk_l | 80 | 102.62 | 84.42 | 92.43 |
| lvds_clk_r | 80 | 265.82 | 294.81 | 247.77 |
| link_return_clk_p | 80 | 126.76 | 133.56 | 120.53 |
| rgmii_rxc[0..3] | 125 | 142.23 to 157.73 | 144.65 to 153.87 | 138.56 to 158.55 |
| tx_clk | 125 | 153.47 | 161.13 | 157.58 |
| usb_clk | 60 | 137.12 | 141.82 | 137.67 |
| ref_clk_global | 25 | 127.11 | 133.00 | 115.59 |

```
release rule: passed, committed seed 1 and seeds 2, 4 meet every clock
```

75,299 of
83,640 TRELLIS_COMB (90%), 41,997 TRELLIS_FF and 157 of 208 DP16KD.

Read-capture apertures in ns, phase 0 / phase 1, all within 1.07 ns:

| Channel | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|
| 0 | 0.904 / 0.912 | 0.925 / 0.920 | 0.901 / 0.920 |
| 1 | 0.964 / 0.920 | 0.763 / 0.920 | 0.870 / 0.920 |
| 2 | 0.960 / 0.920 | 0.964 / 0.920 | 0.763 / 0.920 |
| 3 | 0.974 / 0.920 | 0.964 / 0.912 | 0.853 / 0.920 |
| 4 | 0.905 / 0.963 | 0.928 / 0.959 | 0.905 / 0.963 |
| 5 | 0.814 / 0.963 | 0.848 / 0.963 | 0.922 / 0.963 |
| 6 | 0.848 / 0.963 | 0.844 / 0.963 | 0.814 / 0.963 |
| 7 | 0.668 / 0.959 | 0.879 / 0.959 | 0.695 / 0.959 |

```
check_read_skew: passed, 16 channel phases, widest aperture 0.974 ns (channel 3 phase 0) of 1.07 ns
```

## Checks on seeds 1, 2 and 4

- `scripts/check_crossings.py` passed: 3,069 crossing bits in 865 groups
  (2,917 in 721 before the capture), 285 of them fixed-phase. The phase 1
  falling-edge samples took at most 1.57 ns of their 2.2 ns on seeds 1 and 4,
  the USB capture path 5.55 ns of 6.37 ns on seed 1.
- `scripts/check_hold.py` passed, 125,479 endpoints, worst 0.228 ns (seeds 2
  and 4) and 0.394 ns (seed 1); the hr_clk90 samples keep 3.51 ns or more.
- `scripts/check_reset_global.py` passed: 15,043 LSR loads, release 5.130 ns
  after the falling edge against 10 ns on seed 1.
- `ecppack --compress` packed seed 1 into a 1,818,832-byte bitstream (not
  committed).
- The whole-design reset-crossing check on the netlist passed once a delay
  line's LOADN was no longer taken as reaching Z (`7699f6b`); before that it
  took every channel's reset through `delay_load_n` into the phase 1 samples.

Not run on this netlist: the netlist smoke test, the four-state run of the
netlist and line coverage. The placement picture is seed 1's.
