# Line coverage and netlist smoke test on the RTL of 4e2af1e

Both release checks ran on the tree of `6f368ed` with the `scripts/coverage.sh`
change committed beside this record (the coverage script now accepts a bench
that Verilator builds with `--main --exe` and finds the top bench's parallel
targets by `-j$(JOBS)`). `rtl/` and the FPGA sources are the same as at
`4e2af1e`, the netlist of the nineteenth place and route.

```
scripts/coverage.sh        # 1,666 s, alone on a 15-core machine
scripts/netlist_smoke.sh   # 1,137 s, beside the coverage run
```

## Coverage

`sources: 0025885c712a2e44 (sha256 of the copied tree)`. 285 manifest lines
ran; 280 passed, none failed, and the five listed misses of the HyperRAM
channel bench failed as listed, their counts still taken.

```
rtl/core/wb_allocator.sv                103 /    107    96.3 %
rtl/core/wb_rebalancer.sv               348 /    361    96.4 %
rtl/core/wb_xfer_engine.sv              464 /    508    91.3 %
rtl/core/wb_xfer_keys.sv                 15 /     15   100.0 %
rtl/core/wb_xfer_notify.sv               37 /     39    94.9 %
rtl/core/wb_xfer_stripes.sv              54 /     54   100.0 %
rtl/core/wb_ingress_xbar.sv              61 /     61   100.0 %
rtl/core total                         2582 /   2678    96.4 %  (line and branch points of --coverage-line)
coverage: passed, 96.4 %
```

The release asks for 90%. The transfer engine is the lowest file at 91.3%.

## Netlist smoke test

`wb_core` synthesized alone by the script (Yosys `synth_ecp5`), then the
four-state bench on the netlist in Verilator, two-state, for 15 us:

```
      157   DP16KD
    52583   LUT4
        5   MULT18X18D
     1021   TRELLIS_DPR16X4
    41952   TRELLIS_FF
ok     ID register read through the USB bridge pins: 57420001, expected 57420001
ok     USB device rules, OE# before RD# and no write while OE# is low (0 errors)
36 passed, 0 failed
netlist_smoke: passed, 36 passed, 0 failed
```

Being two-state, the run cannot fail its unknown-value checks; the ID read
through the USB pins, the clocks after reset and the USB device rules are
what it judges. The netlist is that of `wb_core` alone, not the routed
netlist of the whole design.
