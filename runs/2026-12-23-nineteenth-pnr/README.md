# Nineteenth place and route: request bursts and late leaves

The netlist of `4e2af1e` (parser overlap, leaf parts of the port limits
and the crossbar's zero padding; `make synth`, copied to `build/r19.json`)
with the floorplan of `73e8ac9`, four seeds side by side, the last part of
it beside a clean-clone CI run:

```
NETLIST=build/r19.json PLACER=heap RUN=nineteenth/seedSEED scripts/pnr.sh SEED --pre-place fpga/floorplan.py --router router1
python3 scripts/pnr_summary.py --root build/pnr/nineteenth --committed 3 1 2 3 4
python3 scripts/check_crossings.py build/pnr/nineteenth/seedSEED/routed.json
python3 scripts/check_hold.py build/pnr/nineteenth/seedSEED/routed.json
python3 scripts/check_reset_global.py build/pnr/nineteenth/seedSEED/routed.json
python3 scripts/check_read_skew.py build/pnr/nineteenth/seedSEED/routed.json
ecppack --compress build/pnr/nineteenth/seedSEED/wb_top.config build/pnr/nineteenth/seedSEED/wb_top.bit
```

A run of the netlist of `744ade0` (without the padding) was started at the
same settings and stopped in placement when the padding was added.

| Seed | Whole run |
|---|---|
| 1 | 6,185 s |
| 2 | 5,752 s |
| 3 (committed) | 6,194 s |
| 4 | 7,358 s |

Every seed meets every clock (MHz):

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 52.50 | 55.10 | 55.30 | 55.42 |
| hr_clk | 100 | 113.75 | 115.55 | 106.17 | 112.91 |
| lvds_clk_l | 80 | 84.37 | 86.21 | 85.63 | 80.59 |
| lvds_clk_r | 80 | 256.67 | 284.74 | 246.91 | 264.69 |
| link_return_clk_p | 80 | 114.53 | 111.58 | 118.65 | 118.64 |
| rgmii_rxc[0..3] | 125 | 142.37 to 155.50 | 135.67 to 152.70 | 144.53 to 152.39 | 148.08 to 155.57 |
| tx_clk | 125 | 150.83 | 141.64 | 158.18 | 149.81 |
| usb_clk | 60 | 138.70 | 146.31 | 131.91 | 130.92 |
| ref_clk_global | 25 | 140.90 | 121.09 | 101.61 | 146.48 |

```
release rule: passed, committed seed 3 and seeds 1, 2, 4 meet every clock
```

76,137 of 83,640 TRELLIS_COMB (91%), 42,437 TRELLIS_FF and 157 of 208
DP16KD, against 75,299 and 41,997 on the seventeenth run. The worst
core_clk path on seeds 1 and 3 runs from the register block's table
address to its owner write and `errors` logic (19.05 and 18.08 ns, 15.00
and 14.03 ns of it routing), not through the engines.

## Checks

- `scripts/check_crossings.py` passed on every seed: 3,069 crossing bits
  in 865 groups, as before.
- `scripts/check_hold.py` passed on every seed: 127,723 endpoints, worst
  0.228 ns (hr_clk on seeds 1 and 2, core_clk on seed 3).
- `scripts/check_reset_global.py` passed on every seed: 15,427 LSR loads,
  release 5.058 to 5.924 ns after the edge against 10 ns.
- `ecppack --compress` packed seeds 1 and 3 (1,822,386 and 1,828,374
  bytes, not committed).
- The reset-crossing check passed on the synthesized netlist in the
  clean-clone CI of `8a32396`.
- `scripts/check_read_skew.py` passed on seed 3 only:

| Seed | Widest aperture (limit 1.07 ns) | Result |
|---|---|---|
| 1 | 1.076 ns, channel 3 phase 0, `hr_dq[31]` | fails |
| 2 | 1.080 ns, channel 0 phase 0, `hr_dq[3]` | fails |
| 3 | 0.971 ns, channel 3 phase 0 | passes |
| 4 | 1.144 ns, channel 5 phase 0, `hr_dq[46]` | fails |

```
ERROR [aperture] channel 3 phase 0: aperture 1.076 ns over 1.07 ns, worst pin hr_dq[31]
ERROR [aperture] channel 0 phase 0: aperture 1.080 ns over 1.07 ns, worst pin hr_dq[3]
check_read_skew: passed, 16 channel phases, widest aperture 0.971 ns (channel 3 phase 0) of 1.07 ns
ERROR [aperture] channel 5 phase 0: aperture 1.144 ns over 1.07 ns, worst pin hr_dq[46]
```

In every failure one phase 0 capture net took the long way: on seed 1
`hr_dq[31]` reached its rising-edge flop 1.101 to 1.372 ns after its input
cell and on seed 4 `hr_dq[46]` 1.168 to 1.442 ns, where the fastest pin of
the same channel took 0.56 to 0.69 ns. The capture
cells are fixed on their sites, so the spread comes from the router alone
on a device 91% full. Seed 3 is committed (`fpga/seed`) because it is the
one seed that passes every check. The seventeenth run's three finished
seeds had all passed at 0.974 ns or less.

Not run on this netlist: the netlist smoke test, the four-state run of the
netlist and line coverage. The placement picture is seed 3's.
