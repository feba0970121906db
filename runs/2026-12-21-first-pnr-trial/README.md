# First whole-design placement, stopped in routing

We synthesized the whole design for the first time (the FPGA top with the
chip core as it stood before the page map and rebalancer were restructured,
with the engines' owner-enable inputs tied high because the rebalancer did
not yet export them) and placed it on the LFE5U-85F, speed grade 7,
CABGA554, with the real LPF:

```
yosys: read_slang -D SYNTHESIS --top wb_top ...; synth_ecp5 -top wb_top     (398 s)
nextpnr-ecp5 --85k --speed 7 --package CABGA554 --lpf fpga/wb_top.lpf \
  --placer static --seed 1 --timing-allow-fail ...
```

`--timing-allow-fail` was set only because this run was meant to give
figures whatever its timing. The netlist was not committed as such, so the
run cannot be repeated exactly; it decided the area work that followed.

The design was too full to route. Placement took about 11 minutes (static
placer plus 652 s of annealing refinement), and after 50 minutes the router
still had 220,000 of its 334,688 arcs to route, with the count no longer
falling, so we stopped it. No routed design, timing report or placement
picture exists for this run.

| Resource | Used | Available | |
|---|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 77,818 | 83,640 | 93% |
| TRELLIS_FF | 36,835 | 83,640 | 44% |
| DP16KD | 137 | 208 | 65% |
| MULT18X18D | 5 | 156 | 3% |
| TRELLIS_IO | 181 | 365 | 49% |
| EHXPLLL | 3 | 4 | |

Yosys gave 55,910 LUT4 and 6,837 CCU2C against the requirements' estimate
of 47,700 LUTs. Most of the excess came from two units and one wrapper:

- the rebalancer (about 20,000 LUT-equivalents against 5,000), which updated
  all 64 leaves every cycle;
- the page map (7,135 LUT4 against 3,000);
- the SRAM wrapper, for which Yosys added a write-data copy and an address
  compare to every block RAM (about 50 LUT4 and 80 FF each, over 137 EBR) to
  return the old word on a read of the word being written.

The placer's estimate after placement, before routing (not a sign-off
figure):

```

Max frequency for clock                      '$glbnet$lvds_clk_r': 152.39 MHz (PASS at 80.00 MHz)
Max frequency for clock                      '$glbnet$lvds_clk_l': 98.57 MHz (PASS at 80.00 MHz)
Max frequency for clock                          '$glbnet$tx_clk': 69.58 MHz (FAIL at 125.00 MHz)
Max frequency for clock                          'ref_clk_global': 103.24 MHz (PASS at 25.00 MHz)
Max frequency for clock      '$glbnet$rgmii_rxc[3]$TRELLIS_IO_IN': 111.41 MHz (FAIL at 125.00 MHz)
Max frequency for clock '$glbnet$link_return_clk_p$TRELLIS_IO_IN': 99.36 MHz (PASS at 80.00 MHz)
Max frequency for clock      '$glbnet$rgmii_rxc[2]$TRELLIS_IO_IN': 127.39 MHz (PASS at 125.00 MHz)
Max frequency for clock        '$glbnet$usb_clkout$TRELLIS_IO_IN': 124.39 MHz (PASS at 60.00 MHz)
Max frequency for clock      '$glbnet$rgmii_rxc[1]$TRELLIS_IO_IN': 62.20 MHz (FAIL at 125.00 MHz)
Max frequency for clock      '$glbnet$rgmii_rxc[0]$TRELLIS_IO_IN': 61.93 MHz (FAIL at 125.00 MHz)
Max frequency for clock                        '$glbnet$core_clk': 35.37 MHz (FAIL at 50.00 MHz)
Max frequency for clock                          '$glbnet$hr_clk': 55.87 MHz (FAIL at 100.00 MHz)

Clock '$glbnet$hr_clk90' has no interior paths

```

What followed: the page map was restructured (3,777 LUT4), the rebalancer
is being restructured to update only the leaves touched in a cycle, and the
SRAM wrapper gained a `COLLISION` parameter. All unit benches were run with
a check on every read of the word being written: only the page-map banks
and the link's sent-time table ever did it, so they keep `COLLISION("old")`
and every other instance drops the collision logic (`no_rw_check`), with a
simulation error on any such read. Yosys gave 153 fewer LUT4 and 401 fewer
FF on the trace buffer alone.

Not checked in this run: routing, timing after routing, hold, and the
crossing delays.
