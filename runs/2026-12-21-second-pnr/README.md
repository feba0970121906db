# Second whole-design place and route: register slice, four seeds, channel regions

This run repeats `runs/2026-12-21-first-pnr` on commit `2672d53`, which adds
a register slice (`wb_skid`) on every channel's write port against the first
run's worst core_clk path, drops the SRAM collision logic where no caller
needs it, and carries the restructured rebalancer and page map. Synthesis
(352 s) was run once and seeds 1 to 4 were placed and routed side by side:

```
make synth
scripts/pnr.sh SEED --router router2 --timing-allow-fail
```

A fifth run used seed 1 with placement regions for the eight HyperRAM
channels (`fpga/floorplan.py`, through `--pre-place`). As before,
`--timing-allow-fail` only lets the run report figures; it is not a
sign-off setting.

## Figures

| Clock | Target | First run, seed 1 | Seed 1 | Seed 3 | Seed 4 | Seed 1 with regions |
|---|---|---|---|---|---|---|
| core_clk | 50 | 47.07 | 45.5 | 44.5 | 44.1 | 40.2 |
| hr_clk | 100 | 70.90 | 67.9 | 74.6 | 68.6 | 78.9 |
| tx_clk | 125 | 112.66 | 111.8 | 107.1 | 87.4 | 102.5 |
| rx_clk[0] | 125 | 120.93 | 133.4 | 133.0 | 112.7 | 88.0 |
| rx_clk[1] | 125 | 111.62 | 122.3 | 124.3 | 136.2 | 110.0 |
| rx_clk[2] | 125 | 100.68 | 136.5 | 128.3 | 103.0 | 130.1 |
| rx_clk[3] | 125 | 96.43 | 119.7 | 110.2 | 122.8 | 127.3 |
| lvds_clk_l | 80 | 116.37 | 115.4 | 124.1 | 114.7 | 103.6 |
| lvds_clk_r | 80 | 235.79 | 235.6 | 240.7 | 169.7 | 209.2 |
| lrx_clk | 80 | 80.39 | 81.6 | 76.2 | 91.0 | 81.7 |
| usb_clk | 60 | 114.88 | 123.6 | 109.2 | 119.7 | 116.0 |

All figures in MHz. Every run used 67,804 of 83,640 LUT cells (81%).
Placement and routing took 16 to 18 minutes a seed. Seed 2 was still
routing when this record was written and is not in the table.

No seed meets core_clk, hr_clk or tx_clk, so the sign-off target (every
clock on the committed seed and one of three others) is not met.

## What the paths say

The slice took the engine to crossbar to channel path out of core_clk, and
the worst path moved to the admission request: from an engine's
`admit_req` across the device into the rebalancer's central check and its
pass logic (seed 1, mostly routing). With the channel regions the channels'
own hr_clk logic closes better (78.9 MHz against 67.9), but the drain's
read commands and the channels' read FIFOs are now far from the core, and
that path sets core_clk at 40.2 MHz. The regions were only partly kept by
the static placer (channel 0's cells spread to X = 64 against a region
ending at X = 30), so `fpga/floorplan.py` is kept as an experiment and is
not used by `scripts/pnr.sh`.

The next steps, each aimed at a path above: a register stage on the
admission request and answer between the engines and the rebalancer (the
rebalancer already takes the request fields a cycle early); a register
slice on the drain's read-command and read-data ports, like the write
ports; and keeping the engines, crossbar and pool logic in the middle rows
while the channels keep to their sides.

## Placement, seed 1

![placement](placement.png)

## Not checked

Hold timing, the crossing check on these routed designs, and the bitstream.

## After the admission register stage

Commit `a0e9bd7` puts a register stage each way between the engines and the
rebalancer. Synthesized again and run on seed 3 (876 s), it gave:

| Clock | Target | Seed 3 before | Seed 3 after |
|---|---|---|---|
| core_clk | 50 | 44.5 | 44.9 |
| hr_clk | 100 | 74.6 | 82.7 |
| tx_clk | 125 | 107.1 | 117.9 |
| rx_clk[0] to [3] | 125 | 133.0, 124.3, 128.3, 110.2 | 127.5, 99.7, 127.6, 127.3 |
| lvds_clk_l, lvds_clk_r | 80 | 124.1, 240.7 | 103.3, 215.8 |
| lrx_clk | 80 | 76.2 | 90.5 |
| usb_clk | 60 | 109.2 | 107.4 |

The admission path is gone from the top of the list, and core_clk is now
set by the drain's read commands and the channels' read FIFOs (`out_pop`,
`u_read_command` write enable, the drain's `issue_done` and the framer's
data FIFO), again mostly routing. The read-side register slice named above
is the next change. Seed 1 of this netlist was still routing when this
record was written.

The crossing check (`scripts/check_crossings.py`) was run on this routed
design for the first time: 2,186 crossing bits in 321 groups, none of them
over its routed-delay bound, and 190 flagged. The flagged ones seen so far
are the asynchronous assertion of resets into synchronizer reset pins
(`reset, unsynchronized` from ref_clk) and reads of the LUT-RAM storage of
the asynchronous FIFOs (`u_read_command.u_ram`, `u_desc_fifo.u_ram`),
which the script does not yet classify; they have not yet been sorted into
script gaps and real faults, so the check stands as failed.
