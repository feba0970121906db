# Transfer engine with the ended-transfer history, out of context at 67 MHz

The engine gained a history of ended transfers (one 4,096 x 4 SRAM, written
at every commit and abort splice and read by a query's record fetch) and the
`ACTIVE_CLASSES` parameter, left at 1. We timed it alone again on the
LFE5U-85F, speed grade 7, at 67 MHz, a third above core_clk, on seeds 1 and
2 side by side. The engine had changed a good deal since the figures of
`runs/2026-12-21-xfer-engine-ooc` (83.59 and 83.07 MHz), so we ran the
commit before the change too, from an export of it into a scratch folder:

    scripts/ooc.sh wb_xfer_engine 67 SEED rtl/core/wb_xfer_keys.sv rtl/core/wb_xfer_stripes.sv rtl/core/wb_xfer_notify.sv

Tools were Yosys 0.69 (read_slang, synth_ecp5) and nextpnr-ecp5 0.11.1 with
the static placer.

| Commit | Seed | Fmax (MHz) | LUT4 | CCU2C | FF | DP16KD | Result |
|---|---|---|---|---|---|---|---|
| `6140cd9`, before | 1 | 112.38 | 3,231 | 342 | 1,963 | 2 | passes |
| `6140cd9`, before | 2 | 111.93 | 3,231 | 342 | 1,963 | 2 | passes |
| `7cec14f`, history | 1 | 113.11 | 3,238 | 348 | 1,997 | 3 | passes |
| `7cec14f`, history | 2 | 112.28 | 3,238 | 348 | 1,997 | 3 | passes |

The history costs one EBR, the 12-bit clear counter and a few LUTs for the
write address and data. Its read address comes straight from the parser's
key registers and its data is registered once more before the reply is
decided, so it stays off the critical path, which is unchanged in kind (the
sequencer's leaf number through the leaf RAM into the reserved count):

    Info: Max frequency for clock 'clk': 113.11 MHz (PASS at 67.00 MHz)
    Info:   clk-to-q  0.46  0.46 Source seq_owner_TRELLIS_FF_Q_2.Q
    Info:                          Sink owner_mem.0.3$DPRAM_COMB0.A
    Info: 2.72 ns logic, 6.12 ns routing

The engines now take 12 EBR in all, against the 8 of the resource table.

## Not checked

Only seeds 1 and 2 were run. The journal class build of the engine is
timed in `runs/2026-12-21-journal-trial`.
