# Engine area: one shared epoch counter, ahead entries without reset

The engines were 2.31 times their LUT estimate in the netlist of `055d4cb`
(16,654 LUTs against 7,200), and the journal class will grow them further,
so we took out two pieces of logic that every engine carried for nothing.

- Every engine built its own data-timeout epoch counter (three 32-bit
  registers and the 8-bit epoch) from the one `data_timeout` register. The
  four engines leave reset together on `core_rst_n` and see the same
  register, so their epochs were always equal. One counter
  (`wb_xfer_epoch`) now sits in `wb_core` and drives `epoch` and
  `timeout_on` into every engine. `timeout_on` is the same combinational
  `data_timeout != 0` as before, so the timeout decision is cycle for
  cycle what it was.
- The ahead-page table reset the slot, index, owner and page of all eight
  entries. Each field is read only while its entry's valid bit is set, so
  only the valid bits keep a reset and the fields are written on insert
  alone.

Both are in `860af45`. We did not turn the 16 shortfall terms into a
running sum. `owner_enable` can change in many bits at once (the engine
bench changes 14 in one step, and the rebalancer's one-leaf-a-cycle
writes are not part of the engine's interface), and folding every
changed bit into the sum needs the adders that the running sum would
save.

## Engine timed alone

```
scripts/ooc.sh wb_xfer_engine 67 SEED rtl/core/wb_xfer_keys.sv rtl/core/wb_xfer_stripes.sv rtl/core/wb_xfer_notify.sv
```

67 MHz is a third above `core_clk`. The before runs used an export of
`055d4cb` (`git archive`). Yosys 0.69 and nextpnr-ecp5 0.11.1, static
placer. A run took 110 to 153 s on a shared machine.

| Engine alone | Before (`055d4cb`) | After (`860af45`) |
|---|---|---|
| LUT4 | 3,238 | 3,010 |
| CCU2C | 348 | 295 |
| TRELLIS_DPR16X4 | 73 | 73 |
| TRELLIS_FF | 1,997 | 1,893 |
| DP16KD | 3 | 3 |
| Placed LUT sites (TRELLIS_COMB) | 4,668 | 4,318 |
| Fmax at 67 MHz, seed 1 | 113.10 MHz | 112.47 MHz |
| Fmax at 67 MHz, seed 2 | 112.28 MHz | 110.54 MHz |

```
Info: Max frequency for clock 'clk': 112.47 MHz (PASS at 67.00 MHz)
```

The engine stays well over a third above 67 MHz on both seeds. Note that
the engine alone now takes `epoch` from a port, so the counter's own
paths are no longer part of this run.

## Whole design

```
make synth
python3 scripts/utilization.py
```

| Whole design | Before (`055d4cb`) | After (`860af45`) |
|---|---|---|
| Engines, units kept (LUTs) | 16,654 | 15,914 |
| Engines, units kept (LUT4, CCU2C, FF) | 12,702, 1,392, 7,616 | 12,380, 1,183, 7,200 |
| Core glue, units kept (LUTs, FF) | 379, 1,976 | 742, 2,080 |
| Whole design, units kept (LUTs) | 67,352 | 66,975 |
| Flat netlist (LUT4, CCU2C, DPR16X4, FF) | 45,725, 6,140, 953, 35,979 | 45,719, 6,082, 953, 35,859 |
| Flat netlist (LUTs, a carry cell as two, a DPR16X4 as four) | 61,817 | 61,695 |
| Flat netlist packed (`nextpnr-ecp5 --pack-only`), TRELLIS_COMB | 68,121 | 67,981 |

The engines lost 740 LUTs with the units kept, but the shared counter
costs 363 of them back in the core glue (259 LUT4, 52 carry cells, 104
flops). The flat netlist gained only 122 LUTs, and 140 LUT sites once
packed (81% of the device before and after). It had already shared the
counter, since Yosys merges registers with identical inputs: in the flat
netlist of `055d4cb` the `timeout_half` nets of all four engines are the
same bits. So on the device the change is worth the ahead table's reset
logic and not much more, and the engines' ratio drops from 2.31 to 2.21
mainly because the kept hierarchy could not merge the counters.

Each synthesis took 9 to 12 minutes on one core of a shared machine.

`doc/utilization.rst` was regenerated from the netlist of `2a2d324` (the
RTL of `860af45`). `make utilization` failed on `055d4cb` with
`utilization: no cause given for Transfer engine (EBR)`, because the
ended-transfer history made it 12 EBR against 8. The script now gives that
cause.

## Tests

All on the RTL of `860af45`, the top-level runs with the bench of `62028ec`.

| Command | Result | Time |
|---|---|---|
| `python3 scripts/run_tests.py tests/manifest/xfer_engine.txt --jobs 2` | 40 passed, 0 failed | 2 min 20 s |
| `python3 scripts/run_tests.py tests/manifest/core.txt --jobs 2` | 32 passed, 0 failed | 5 min 54 s |
| `scripts/lint.sh` | wb_core and wb_top clean | 20 s |
| `scripts/four_state.sh` | 35 passed, 0 failed | 34 s |
| `python3 scripts/run_tests.py tests/manifest/utilization.txt` (on `9a19abd`) | 5 passed, 0 failed | 5 s |
| `python3 scripts/run_tests.py tests/manifest/top.txt` | 17 passed, 3 failed (see below) | 19 min |
| the same, `--only port_speeds --timeout 1800`, then `--only link_corrupt` | 2 passed | 4 min 35 s |

The engine bench instantiates `wb_xfer_epoch` beside the engine, so its
timeout test (`engine_timeout`) runs through the shared counter. The
top-level bench printed the timeout state from inside engine 1 and now
prints it from `wb_core` (`62028ec`), so `860af45` alone does not build
that bench. Its timeout run saw the abort it expects:

```
1644844302 engines: data_timeout 10000, epoch 3, epoch counter 4420
36 passed, 0 failed
```

In the top-level manifest run, `top_build_and_run` hit the 900 s time-out
of `scripts/run_tests.py` while the port-rate run was still going, on a
machine with a load of about 20. The two tests that read that run's log
then failed, and both passed when the run was repeated alone. The three
tests listed as misses (`top_phy_management`, `top_phy_link_gate`,
`top_history`) passed. No test was added, and CI time does not change.

## Not checked

No place and route of the whole design was run, so the placed LUT count
and timing of the device after the change are not known. The release
runs (`make full`) and the full CI were not run. The timeout tests let
one transfer time out on one port (engine 1 in the unit bench, port 1 at
the top level), so no run shows timeouts on several ports at once
through the shared counter.
