# Read-capture skew of one HyperRAM channel, routed on the sites of channel 0

The read capture of `cf5ff9b` samples each of a channel's nine pins in fabric
flops on both edges of hr_clk and of hr_clk90, so the spread between those
flops now takes the place of the IDDRX1F's set-up and hold in the read
budget. `scripts/check_read_skew.py` measures it after routing as the
aperture of each phase, which must stay within 1.07 ns (Clocks and resets,
HyperRAM read capture). We routed the one-channel test design with the
static placer on seeds 1 to 8 in three ways: placed freely, with each pin's
sample flops kept in columns 2 to 4 beside its I/O cell, and with every
hr_clk and hr_clk90 flop in the channel 0 region of `fpga/floorplan.py`
(X1 to X30, Y40 to Y62), as the whole design places them. The last used
this pre-place script:

```
ctx.createRectangularRegion("hyperram0", 1, 40, 30, 62)
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF" and cell.ports["CLK"].net is not None and "hr_clk" in cell.ports["CLK"].net.name:
        ctx.constrainCellToRegion(name, "hyperram0")
```

The commands were:

```
tests/cases/read_skew/route.sh read_skew_beside 0 tests/cases/read_skew/beside.py
nextpnr-ecp5 --85k --speed 7 --package CABGA554 --json build/release/cases/read_skew_beside/case.json \
  --lpf build/release/cases/read_skew_beside/case.lpf [--pre-place tests/cases/read_skew/beside.py] \
  --placer static --seed SEED --write build/sweep/MODESEED.json --sdf build/sweep/MODESEED.sdf
python3 scripts/check_read_skew.py build/sweep/MODESEED.json --sdf build/sweep/MODESEED.sdf \
  --clocks tests/cases/read_skew/clocks.csv
```

## Result

Apertures in ns, phase 0 / phase 1:

| Seed | Placed freely | Beside the I/O cells | Channel region |
|---|---|---|---|
| 1 | 1.544 / 1.402 | 1.043 / 0.956 | 1.224 / 1.315 |
| 2 | 1.447 / 1.335 | 1.331 / 1.113 | 1.249 / 1.260 |
| 3 | 1.433 / 1.239 | 1.181 / 0.985 | 1.107 / 1.338 |
| 4 | 1.413 / 1.426 | 1.159 / 0.938 | 1.303 / 1.168 |
| 5 | 1.416 / 1.241 | 1.173 / 0.989 | 1.261 / 1.325 |
| 6 | 1.341 / 1.427 | 1.318 / 0.954 | 1.230 / 1.223 |
| 7 | 1.296 / 1.668 | 1.163 / 1.077 | 1.362 / 1.144 |
| 8 | 1.380 / 1.306 | 1.175 / 0.973 | 1.297 / 1.237 |

Only seed 1 beside the pins stays within 1.07 ns in both phases. The set-up
and hold that the SDF gives a fabric flop's M input (0 and 0.268 ns) are
the same on every flop, so the rest is routing. On seed 1 beside the pins
the routes from INDD to the 36 flops take 0.376 to 1.425 ns, and the
slowest sits one column from the fastest:

```
hr_dq[4] capture.rise_0_TRELLIS_FF_Q_5 (hr_clk rise): data 0.384 to 0.469 ns
hr_dq[7] capture.rise_0_TRELLIS_FF_Q_8 (hr_clk rise): data 1.151 to 1.425 ns   (X3/Y52, pin at X0/Y53)
```

A placement region therefore does not hold a channel within the limit. In
the channel region every seed fails both phases, so the whole design is not
expected to pass with its present floorplan. Fixed sites for the 36 flops of
each channel were not tried, and a region of one row beside each pin (X2 to
X3) could not be legalized by the static placer.

## Checks on the whole design

On the routed design of the fifteenth run (`build/pnr/r15b/seed1`, netlist
of `47653d3`, still capturing in the IDDRX1F) the check ran in 17 s and
failed as it should, on every pin:

```
ERROR [structure] hr_rwds[7] reaches hyperram[7].pin[8].rwds.pad$IOL.DI (IOLOGIC), which is not a fabric capture flop
ERROR [structure] channel 7 phase 1 has capture flops on 0 pins (0 flops), not 9 (18)
check_read_skew: FAILED, 376 errors
```

The crossing and hold checks with the new fixed-phase rules gave the same
output on that design as in `runs/2026-12-23-fifteenth-pnr`.

The whole design with `wb_hr_capture` was then routed outside this record
(`build/pnr/r16`, netlist `build/r16.json`). Seeds 2, 3 and 4 finished and
seed 1 stopped while routing. We ran the three checks on the finished seeds
without writing into that folder:

```
python3 scripts/check_read_skew.py build/pnr/r16/seedSEED/routed.json
python3 scripts/check_crossings.py build/pnr/r16/seedSEED/routed.json --csv build/r16/crossings_seedSEED.csv
python3 scripts/check_hold.py build/pnr/r16/seedSEED/routed.json
```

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

Apertures in ns, phase 0 / phase 1, over 1.07 ns in bold. Every phase 1 is
within the limit and two to four phase 0 apertures a seed are not, all on
hr_clk rising-edge flops, so the skew check fails on every seed. The
crossing check passed on all three with 3,069 bits in 865 groups; the
falling-edge samples took at most 1.783 ns of their 2.2 ns and the rising-edge
ones 1.458 ns of 7.2 ns. The hold check passed on all three, worst hr_clk
slack 0.394 ns.
