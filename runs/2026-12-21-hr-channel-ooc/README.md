# HyperRAM channel out-of-context timing

We placed and routed one HyperRAM channel (`wb_hr_channel` with its five `wb_async_fifo` crossings) alone on the LFE5U-85F, speed grade 7, CABGA554. The target is 133 MHz for `hr_clk`, a third above its 100 MHz. The script sets one target for every clock, so `core_clk` was held to 133 MHz as well, which is stricter than its own 67 MHz. The final RTL meets 133 MHz on `hr_clk` on all three seeds we ran, with 1% to 3% to spare, and `core_clk` reaches at least 156 MHz. The command was

```
OOC_BUILD=build/hyperram/ooc-133-s1f scripts/ooc.sh wb_hr_channel 133 1 rtl/core/wb_async_fifo.sv
```

and the same with seeds 2 and 3 (folders `ooc-133-s2` and `ooc-133-s3`). Each run took 21 to 23 s, synthesis included.

| Seed | hr_clk Fmax | core_clk Fmax | LUT4 | CCU2C | FF | EBR |
|---|---|---|---|---|---|---|
| 1 | 136.82 MHz | 158.28 MHz | 817 | 141 | 957 | 2 |
| 2 | 136.44 MHz | 157.01 MHz | 817 | 141 | 957 | 2 |
| 3 | 134.66 MHz | 155.95 MHz | 817 | 141 | 957 | 2 |

The placed channel uses 1,273 TRELLIS_COMB cells, 12 TRELLIS_DPR16X4 for the three page and command FIFOs, and the two budgeted EBR for the write and read stripe FIFOs. Eight channels come to about 10,200 cells against the 12,000 LUTs budgeted for them.

## How we got there

The first version missed at 99.16 MHz. Its worst path started at the trained pipeline delay, went through an adder that formed the expected arrival cycle of the first read byte, and ended in the capture checks that steer the output registers. We moved the arrival arithmetic into registers (a lagging copy of the cycle counter, an expected-arrival register loaded with the collision flag, and a down-counter of halfwords) and turned the latency-dependent cycle limits into tables of constants. That gave 113.48 MHz.

The next worst path ran from the write FIFO's block RAM output (5.05 ns clock to output) through the half-word select into `dq_out`. Write data now passes through a holding register, and each word is fetched three cycles before its lower half goes out instead of two (125.74 MHz). Then the dispatch decision was the limit, because it compared the FIFO levels, which come from gray-to-binary conversions and subtractors, and fed the pop of the page FIFO in the same cycle. The decisions are now registered (130.77 MHz). The fetch window of the write burst still compared the cycle counter with a subtracted constant, so it became a counter of words left and a flag for the data phase. That run placed differently and gave 126.79 MHz, with the worst path from `rwds_in` through the capture checks into the read FIFO's write port. Registering the captured word before the FIFO gave 136.82 MHz.

| Step | Worst path | hr_clk Fmax (seed 1) | LUT4 | FF |
|---|---|---|---|---|
| first version | trained pipeline delay, arrival adder, capture checks, outputs | 99.16 MHz (fail) | 802 | 867 |
| arrival arithmetic in registers | write RAM output, half select, `dq_out` | 113.48 MHz (fail) | 845 | 882 |
| write holding register | FIFO levels, dispatch, page FIFO pop | 125.74 MHz (fail) | 840 | 914 |
| dispatch registered | fetch window compare, write FIFO pop | 130.77 MHz (fail) | 825 | 916 |
| fetch counter | `rwds_in`, capture checks, read FIFO write | 126.79 MHz (fail) | 851 | 924 |
| captured word registered | cycle counter, capture checks, `bus_pipe` enable | 136.82 MHz | 817 | 957 |

The critical path of the final run (seed 1), with the generated cell names shortened:

```
Info: Critical path report for clock 'hr_clk' (posedge -> posedge):
Info:   clk-to-q  0.46  0.46 Source cycle_TRELLIS_FF_Q_7.Q
Info:    routing  0.96  1.42 Net cycle[3] (66,54) -> (64,54)
Info:      logic  0.40  1.82 Source dq_oe_TRELLIS_FF_Q_DI_LUT4_Z_A_..._CCU2C_COUT_CIN_...
...
Info:      logic  0.21  6.73 Source halfword_LUT4_Z_8_B_..._PFUMX_Z_ALUT_LUT4_Z_B...
Info:      setup  0.00  7.31 Source halfword_LUT4_Z_8_B_..._PFUMX_Z_ALUT_LUT4_Z_B...
Info: 2.58 ns logic, 4.73 ns routing
Info: Max frequency for clock 'core_clk': 158.28 MHz (PASS at 133.00 MHz)
Info: Max frequency for clock   'hr_clk': 136.82 MHz (PASS at 133.00 MHz)
Info: Max delay posedge core_clk -> posedge hr_clk  : 1.31 ns
Info: Max delay posedge hr_clk   -> posedge core_clk: 2.50 ns
```

The crossing delays are from gray pointers and reset inputs to the first synchronizer flops. The largest is 2.50 ns on seed 1 and stays under 2.5 ns on the other seeds, far below the 7.5 ns period of the faster clock at its target.

## What was not checked

Only seeds 1 to 3 were run, and the margin on `hr_clk` is small (1.3% on seed 3). `core_clk` was timed only at 133 MHz, not at its own 67 MHz target, which is the easier test. nextpnr reports no hold figures here, so hold was not checked. The I/O timing to the device (ODDRX1F, IDDRX1F and DELAYF in the shell, and the board) is outside this run. The run says nothing about function, and the channel's unit tests are not written yet.

## Retraining in steps and stripe spacing

Two faults that the unit bench found changed the channel. Back-to-back stripe writes had CS# high for 7 cycles (272 cycles a stripe) where the channel specification says 6 (271). The recovery state lasted 3 cycles and the sequencer adds 3 more before the next chip select, so the recovery count now starts one lower, which gives at least 5 cycles between any two transactions and exactly 6 between stripes. The larger fault was retraining, which held the channel for about 6,500 cycles in one piece and started only in idle time, so under constant traffic it never started and the unit bench saw 6 capture faults in 3 ms with drift. Retraining now runs in steps of at most 2,000 cycles between bursts, each step going back to the working tap before stripes run, and a due step waits at most 8,192 cycles for idle time (Training and retraining in the channel specification).

The first run with the steps missed at 113.84 MHz. The step budget multiplied `delay_hr` by 5, and Yosys mapped the product to a MULT18X18D whose output fed the dispatch decision. A shift and add replaced it (seed 2 then missed at 131.04 MHz on the pattern compare at the end of a read). The pattern read now compares the expected halfword, held in a register, with both possible halfwords before the alignment select, which gave 144 to 146 MHz on all three seeds. The commands were those above, with `OOC_BUILD=build/fixes/ooc/hr-133-sN`.

| Run | hr_clk seed 1 | seed 2 | seed 3 | core_clk (worst seed) | LUT4 | CCU2C | FF |
|---|---|---|---|---|---|---|---|
| before (above) | 136.82 MHz | 136.44 MHz | 134.66 MHz | 155.95 MHz | 817 | 141 | 957 |
| steps, multiplier in the budget | 113.84 MHz (fail) | 112.13 MHz (fail) | | 153.65 MHz | 919 | 183 | 1,010 |
| shift and add | 143.45 MHz | 131.04 MHz (fail) | 137.55 MHz | 155.56 MHz | 925 | 179 | 1,010 |
| pattern compare before the select | 145.01 MHz | 145.92 MHz | 144.36 MHz | 150.96 MHz | 941 | 182 | 1,026 |

The worst path is now the read command FIFO's gray pointer synchronizer through the level compare into the registered dispatch condition, 6.85 to 6.93 ns:

```
Info: Max frequency for clock 'core_clk': 151.81 MHz (PASS at 133.00 MHz)
Info: Max frequency for clock   'hr_clk': 145.01 MHz (PASS at 133.00 MHz)
Info: Max delay posedge core_clk -> posedge hr_clk  : 1.30 ns
Info: Max delay posedge hr_clk   -> posedge core_clk: 1.97 ns
```

The unit manifest passes except `hr_channel_retrain_drift`, whose bus monitor still expects a whole sweep with no stripe burst in it and flags every stripe that runs between steps. With a copy of the bench whose monitor allows stripes between steps at the working tap and checks that no dispatchable stripe waits more than 2,040 cycles for a stripe burst, the old channel failed that check (waits of up to 7,099 cycles, and a single retraining in 3 ms under full write load) and the new one passed every test of the manifest, a full-load retraining test included (longest wait 1,640 cycles). On that copy the retraining test still takes 2 capture faults in 3 ms at its drift of 2 ps/µs, because a retraining at about two thirds load now takes 170 to 290 µs against its interval of 100 µs. It passed on three seeds at 1 ps/µs. Hold was not checked, and the device-side I/O timing is still outside these runs.
