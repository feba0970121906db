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
