# Drain and link out-of-context timing

We placed and routed the four parts of the drain and link alone on the LFE5U-85F, speed grade 7, CABGA554: `wb_drain` and `wb_link` in `core_clk` at 67 MHz, and `wb_link_tx` and `wb_link_rx` at 107 MHz, a third above the 80 MHz link clocks. The script sets one target for every clock of a unit, so the `core_clk` side of the framer and the receiver (FIFO write and read ports) was held to 107 MHz as well. Every unit meets its target on seeds 1 and 2. The commands were

```
OOC_BUILD=build/link/ooc/final3-drain-67-s1 scripts/ooc.sh wb_drain 67 1
OOC_BUILD=build/link/ooc/final-link-67-s1 scripts/ooc.sh wb_link 67 1 \
    rtl/core/wb_secded_enc.sv rtl/core/wb_secded_dec.sv
OOC_BUILD=build/link/ooc/final-tx-107-s1 scripts/ooc.sh wb_link_tx 107 1 rtl/core/wb_async_fifo.sv
OOC_BUILD=build/link/ooc/final-rx-107-s1 scripts/ooc.sh wb_link_rx 107 1 rtl/core/wb_async_fifo.sv
```

and the same with seed 2. Each run took 14 to 29 s, synthesis included.

| Unit | Clock | Seed 1 | Seed 2 | LUT4 | CCU2C | FF | EBR |
|---|---|---|---|---|---|---|---|
| `wb_drain` | core_clk | 102.78 MHz | 113.26 MHz | 1,566 | 61 | 667 | 0 |
| `wb_link` | core_clk | 80.97 MHz | 80.80 MHz | 1,276 | 200 | 606 | 3 |
| `wb_link_tx` | lvds_clk_l | 155.40 MHz | 154.32 MHz | 1,131 | 21 | 1,023 | 4 |
| | lvds_clk_r | 254.12 MHz | 276.16 MHz | | | | |
| | core_clk | 210.17 MHz | 205.71 MHz | | | | |
| `wb_link_rx` | lrx_clk | 114.82 MHz | 116.46 MHz | 336 | 3 | 365 | 0 |
| | core_clk | 292.39 MHz | 303.67 MHz | | | | |

Together that is 4,309 LUT4 and 285 CCU2C against the 4,000 LUTs budgeted for the drain scheduler and link, about 8% over, and 7 EBR of the 8 budgeted (four for the 128-bit body FIFO, two for the replay records and one for the release copy of page and owner tag). No multiplier is used. Synthesized as one block with the ECP5 wrappers from `fpga/lib`, `wb_link_path` comes to 4,003 LUT4, 284 CCU2C, 77 TRELLIS_DPR16X4 (the small FIFOs and the frame-end times), 2,654 FF and 7 DP16KD.

## How we got there

The first framer missed at 65.38 MHz on `lvds_clk_l`. Its worst path ran from the column's control field through the multiplexer that chose the CRC seed (all ones at a start column) and then through the CRC-32 step over 64 bits written as a bit-serial loop, 15.3 ns with 11.9 ns of it routing:

```
Info: Critical path report for clock 'lvds_clk_l' (posedge -> posedge):
Info:   clk-to-q  0.46  0.46 Source column_ctrl_TRELLIS_FF_Q_2.Q
...
Info:      setup  0.00 15.30 Source crc_next_LUT4_Z_2_B_LUT4_Z_D_LUT4_Z_B_LUT4_D_B_LUT4_D_A_PFUMX_Z_...
Info: 3.43 ns logic, 11.86 ns routing
```

The step is linear, so we now compute, at elaboration, which of the 32 state and 64 data bits feed each next bit, and build each bit as one XOR of those. The seed no longer enters the XOR: the CRC register is loaded with all ones in every column that is not a start or body column, so it already holds the seed when a frame starts. That gave 155.40 MHz, and the worst path is now the body FIFO's block RAM output (5.05 ns clock to output) into the framer's two-entry prefetch queue:

```
Info: Critical path report for clock 'lvds_clk_l' (posedge -> posedge):
Info:   clk-to-q  5.05  5.05 Source u_data_fifo.u_ram.mem.0.1.DOB15
Info:      setup  0.00  6.43 Source ...
Info: 5.25 ns logic, 1.18 ns routing
```

The first drain placed at 76.27 MHz but used 2,741 LUT4, which with the other three units came to about 5,500 against the budget of 4,000. Most of it was the three-frame queue between read issue and gather, which shifted 102-bit entries and wrote at a computed position. A ring with read and write pointers, one copy of the sequence number (it is already in header word 0) and the gather's fill and first channel held in registers brought it to 1,585 LUT4 at 72.70 MHz. That run's worst path went through a MULT18X18D: the test that keeps two slots of one stripe apart compared slot distances with two and three times the fill, and Yosys mapped the products to a multiplier. A table of which slot distances share a stripe for fills of 1 to 3 replaced it and gave 115.28 MHz. The last change held the drain queue pop off until the drain is out of reset (a functional fix, below), and that run placed at 102.78 MHz. `scripts/ooc.sh` does not list MULT18X18D in its summary, so we found it in `stat.txt`.

| Step | Worst path | Fmax (seed 1) | LUT4 | FF |
|---|---|---|---|---|
| framer, first version | control field, CRC seed mux, bit-serial CRC step | 65.38 MHz (fail) | 1,536 | 1,023 |
| framer, CRC as XOR matrix | body FIFO RAM output, prefetch queue | 155.40 MHz | 1,131 | 1,023 |
| drain, first version | fill, multiplier, gather take logic | 76.27 MHz | 2,741 | 974 |
| drain, ring queue | fill, multiplier, gather take logic | 72.70 MHz | 1,585 | 666 |
| drain, slot table | channel `rd_last`, owed count, read issue | 115.28 MHz | 1,588 | 666 |
| drain, pop held off in reset | gather state, entry complete, `data` register enable | 102.78 MHz | 1,566 | 667 |

`wb_link` met 67 MHz at once. Its worst path runs from the release copy of the window records (EBR output, 4.85 ns) through the SECDED decoder into the release queue, 12.35 ns. The receiver's worst `lrx_clk` path ends in the CRC-16 check of the captured word, 8.71 ns against 9.35 ns.

The largest delay that nextpnr reports between two clocks is 1.31 ns (framer, `core_clk` to `lvds_clk_l`), far under the 9.35 ns period of the faster clock at its target. nextpnr does not check these paths against any constraint, and the crossing check of the whole design has not been run on them.

## What was not checked

Only seeds 1 and 2 were run. The receiver has the least margin, 7% on seed 1. The framer's `core_clk` side and the receiver's were timed at 107 MHz, not at 67 MHz, which is the easier test. nextpnr reports no hold figures here, so hold was not checked. The ECP5 gearing cells, the LVDS pins and the back-end's deskew are outside these runs. The runs say nothing about function. The link unit bench, which is still being written, passed all 17 of its tests on the final RTL, and so did a throwaway self-check with its own back-end model, but neither is part of this record. The LUT count is over its budget by about 310, and the drain is the unit to trim further.

The drain change in the last row fixes a fault that the link unit bench found with a page committed in the first cycle after a core reset. The drain's pop was combinational and not held off while the drain's own reset synchronizer was still asserted, so the page map could be popped twice and the first page of a transfer was overwritten. The drain now pops only once it is out of reset and takes only the answer to its own pop.

## Gather without idle cycles between frames

The link unit bench found that the drain gathered pages of 1 to 3 stripes in 131 or 195 cycles, not the 128 or 192 of the link unit's Limits (381,700 and 256,400 pages a second against 390,000 and 260,000). The gather of a new frame waited until the previous frame's descriptor had left, three idle cycles in all. The next frame now starts in the cycle that completes the last entry of the current one. The finishing frame's header moves into a set of closing registers for its descriptor, and an entry is held back only while a descriptor still waits on a full descriptor FIFO, so a descriptor is never overwritten. The bench now measures 128.0, 128.0 and 192.0 cycles a page (390,621, 390,621 and 260,414 pages a second), and full and 4-stripe pages still go out back to back. The whole link manifest passes.

We reran the drain alone with `OOC_BUILD=build/fixes/ooc/drain-67-sN scripts/ooc.sh wb_drain 67 N` on seeds 1 and 2.

| Run | Seed 1 | Seed 2 | LUT4 | CCU2C | FF |
|---|---|---|---|---|---|
| before (above) | 102.78 MHz | 113.26 MHz | 1,566 | 61 | 667 |
| next frame starts with the last entry | 108.02 MHz | 104.32 MHz | 1,501 | 61 | 728 |

No multiplier was inferred (`stat.txt`). Hold was not checked.
