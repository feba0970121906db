# First whole-design place and route

We placed and routed the whole design, at full size and with the real LPF,
on the LFE5U-85F, speed grade 7, CABGA554, from a clean clone of commit
`4b72c0a`:

```
make synth                                   # 365 s
scripts/pnr.sh 1 --router router2 --timing-allow-fail   # 923 s
```

`scripts/pnr.sh` runs nextpnr-ecp5 0.11.1 with `--placer static`. We used
router2 because router1 stalled with 220,000 arcs left on the earlier,
fuller netlist (`runs/2026-12-21-first-pnr-trial`), and router2 brought
the overuse down from 50,785 to zero in this run. `--timing-allow-fail`
was set so that the run gives figures whatever its timing; a sign-off run
must not have it. The run took 15 minutes for placement and routing and 6
minutes for synthesis, on one core each.

## Utilization

| Resource | Used | Available | |
|---|---|---|---|
| TRELLIS_COMB (LUT4, carry halves, LUT RAM) | 67,104 | 83,640 | 80% |
| TRELLIS_FF | 31,832 | 83,640 | 38% |
| TRELLIS_RAMW | 921 | 10,455 | 9% |
| DP16KD (EBR) | 133 | 208 | 64% |
| MULT18X18D | 5 | 156 | 3% |
| TRELLIS_IO | 181 | 365 | 50% |
| EHXPLLL | 3 | 4 | |
| DCCA | 13 | 56 | |

Yosys gave 45,034 LUT4, 6,077 CCU2C (two LUT4 each), 921 TRELLIS_DPR16X4
and 31,904 FF. Counting each carry cell as two LUTs, that is about 57,200
LUTs against the requirements' estimate of 47,700.

## Clocks

| Clock | Target | Achieved | |
|---|---|---|---|
| core_clk | 50 MHz | 47.07 MHz | fails |
| hr_clk | 100 MHz | 70.90 MHz | fails |
| tx_clk | 125 MHz | 112.66 MHz | fails |
| rx_clk[0] | 125 MHz | 120.93 MHz | fails |
| rx_clk[1] | 125 MHz | 111.62 MHz | fails |
| rx_clk[2] | 125 MHz | 100.68 MHz | fails |
| rx_clk[3] | 125 MHz | 96.43 MHz | fails |
| lvds_clk_l | 80 MHz | 116.37 MHz | met |
| lvds_clk_r | 80 MHz | 235.79 MHz | met |
| lrx_clk | 80 MHz | 80.39 MHz | met, no margin |
| usb_clk | 60 MHz | 114.88 MHz | met |
| ref_clk | 25 MHz | 168.41 MHz | met |

hr_clk90 and the 280 MHz edge clocks have no fabric paths. Hold was not
reported and was not checked.

Every failing path is mostly wire, because the units that talk to each
other sit far apart in a device that is 80% full:

```
core_clk: engine 0 stripe buffer -> crossbar -> channel 2 and 7 write FIFO enables -> engine 0 slot logic
          3.42 ns logic, 17.82 ns routing
hr_clk:   channel 3 retraining step control, 1.71 ns logic, 12.40 ns routing
rx_clk[3]: MAC 3 receive reset hold fanout, 1.02 ns logic, 9.35 ns routing
tx_clk:   MAC 0 transmit crossing, 1.87 ns logic, 7.01 ns routing
```

The core_clk path is one combinational path through three units: an engine's
stripe request goes through the crossbar to a channel's write FIFO enable
and its ready comes back into the engine's slot logic in the same cycle.
Each unit met 67 MHz alone, but the loop crosses the chip. A register stage
between the crossbar and the channels' write ports, with a skid buffer for
the ready, takes it out. The hr_clk and rx_clk paths are inside one unit
each, and their wire delay comes from the unit's logic being spread out in
a device that is 80% full; a smaller rebalancer and engines, and region
constraints for the channels and MACs near their banks, are the fixes to
try next.

The largest routed delays between clock domains (nextpnr does not time
them; the crossing check bounds them by the smaller period):

```
Max delay posedge ref_clk_global                          -> posedge rgmii_rxc[1]     : 7.77 ns
Max delay posedge ref_clk_global                          -> posedge rgmii_rxc[0]     : 7.75 ns
Max delay posedge ref_clk_global                          -> posedge usb_clkout       : 7.71 ns
Max delay posedge ref_clk_global                          -> posedge core_clk                       : 7.49 ns
Max delay posedge ref_clk_global                          -> posedge rgmii_rxc[3]     : 7.44 ns
Max delay posedge ref_clk_global                          -> posedge tx_clk                         : 7.29 ns
```

## Placement

![placement](placement.png)

Each colour is one unit (all instances of a unit share one colour), from
`scripts/placement_png.py`. Cells per unit: engines 24,820, HyperRAM
channels 18,858 plus 1,994 in the shell's I/O, rebalancer 15,525, MACs
10,692, link 8,339, page map 4,847, crossbar 3,161, allocator 2,787, trace
1,333, USB bridge 1,058, registers 290, and 5,142 that Yosys left without a
unit name.

## Not checked

Hold timing, the crossing check on this routed design, the other three
seeds, and the bitstream (`ecppack` was not run on this result).
