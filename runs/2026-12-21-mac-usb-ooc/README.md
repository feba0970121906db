# RGMII MAC, USB bridge and clock monitor out-of-context timing

We placed and routed one RGMII MAC (`wb_rgmii_mac` with its FIFOs), the USB bridge (`wb_usb_bridge`) and the clock presence monitor (`wb_clock_monitor`, six watched clocks) each alone on the LFE5U-85F, speed grade 7, CABGA554. The targets are a third above each clock: 167 MHz for `rx_clk` and `tx_clk`, 80 MHz for `usb_clk` and 67 MHz for `core_clk`. For the monitor the watched clocks were held to 167 MHz (receive clocks), 80 MHz (`usb_clk`) and 107 MHz (`lrx_clk`). Every unit meets every target on every seed we ran: seeds 1 to 3 for the MAC, 1 and 2 for the bridge and the monitor.

`scripts/ooc.sh` sets one target for all clocks, which would hold the MAC's `core_clk` to 167 MHz, far above its own 67 MHz. The final runs therefore used the same yosys and nextpnr commands as that script (static placer), with one addition: nextpnr gets `--pre-pack clocks.py`, a file with one line per clock such as `ctx.addClock("rx_clk", 167)`. The run folders are `build/mac/ooc/mac4-s1` to `mac4-s3`, `usb-s1`, `usb-s2`, `mon-s1` and `mon-s2`, and the MAC was read with

```
rtl/core/wb_crc32.sv rtl/core/wb_mac_reset_pair.sv rtl/core/wb_mac_fifo.sv rtl/core/wb_mac_speed_sync.sv
rtl/core/wb_mac_rx.sv rtl/core/wb_mac_tx.sv rtl/core/wb_rgmii_mac.sv
```

With `scripts/ooc.sh` itself (seed 1), the USB bridge passes at 80 MHz and the monitor at 167 MHz, and the MAC, one step before its final form, missed only on `core_clk` (128.23 MHz against 167).

| Unit | Seed | Fmax | TRELLIS_COMB | FF | EBR |
|---|---|---|---|---|---|
| MAC | 1 | rx 188.32, tx 178.06, core 127.68 MHz | 1,766 | 1,466 | 3 |
| MAC | 2 | rx 187.51, tx 182.31, core 127.40 MHz | 1,766 | 1,466 | 3 |
| MAC | 3 | rx 193.46, tx 186.49, core 125.37 MHz | 1,766 | 1,466 | 3 |
| USB bridge | 1 | usb 173.85, core 280.34 MHz | 601 | 539 | 0 |
| USB bridge | 2 | usb 172.44, core 315.45 MHz | 601 | 539 | 0 |
| Clock monitor | 1 | core 226.75 MHz, watched 849 MHz and up | 467 | 182 | 0 |
| Clock monitor | 2 | core 232.50 MHz, watched 1,009 MHz | 467 | 182 | 0 |

Four MACs come to about 7,000 cells against the 8,000 LUTs budgeted, and to 12 of the 16 EBR budgeted. Each run took 15 to 30 s.

## How we got there

The first MAC missed on both fast clocks (seed 1, one target of 167 MHz): `tx_clk` at 141.24 MHz and `rx_clk` at 166.36 MHz. The transmit path read the transmit FIFO's block RAM straight into the logic that selects the next byte, and the block's clock-to-output alone is 5.05 ns of the 5.99 ns period. We added a register right behind the RAM and a third output buffer word to keep the read side at full rate, and took the full flag from the write pointer alone (165.72 and 163.53 MHz). The full flag became a register raised one word early (160.30 and 165.59 MHz, now limited by the transmitter's speed-change logic).

While reworking the FIFO we found that its commit pointer was sent across as a gray code although a commit moves it by a whole frame, so several bits could change at once under the reader. The commit point now crosses with a toggle handshake that carries the latest value. Its first form compared the commit pointer with the last value sent (the `rx_clk` worst path), and a flag set at each commit replaced the compare (188.92 to 191.16 MHz on `rx_clk`).

`tx_clk` then sat at 165.76 to 166.66 MHz on two seeds, with the RAM output register at the best place it can have (5.05 ns plus 0.95 ns of routing). No placement fixes that, so the frame store moved into `core_clk` and a 32-word FIFO in distributed RAM carries the words across in chunks of eight. The speed-change logic came next (166.52 MHz), and a down-counting phase with a registered byte boundary removed it (191.60 MHz). Seed 3 then left `rx_clk` at 167.25 MHz through the receiver's FIFO write decision, the FIFO's full flag and the pointer carry chain. The receiver now registers its FIFO write, and the end-of-frame check sees an overrun of the last word in the cycle the FIFO takes it. Last, `rx_down` and `tx_down` became flops rather than reset nets, and the receiver kept RX_ER seen on the first nibble of a byte at 10 and 100 Mb/s (lost before, found on review and now in the self-check bench). Both changed the placement, and the final figures are all at least 6% above target.

| Step | Worst path | rx_clk | tx_clk |
|---|---|---|---|
| first version | TX RAM output into byte select; RX write through full compare | 166.36 (fail) | 141.24 (fail) |
| register behind the RAM, full from wr_ptr | TX RAM output to its register | 163.53 (fail) | 165.72 (fail) |
| full registered one word early | TX speed change into byte timing | 165.59 (fail) | 160.30 (fail) |
| commit point by handshake, flag instead of compare | TX RAM output to its register | 191.16 | 166.66 (fail) |
| frame store in core_clk, crossing FIFO | TX speed change into byte timing | 193.34 | 166.52 (fail) |
| down-counting phase, registered boundary | RX write, full, pointer carry (seed 3) | 180.73 (seed 3: 167.25) | 191.60 |
| receiver FIFO write registered | TX crossing read buffer into byte source | 189.07 | 175.40 |
| `rx_down` and `tx_down` from flops | RX word write into the FIFO write register | 172.95 | 200.24 |
| receive error kept from the low nibble (final) | TX crossing read side into byte source | 188.32 | 178.06 |

The first four rows used `scripts/ooc.sh` with 167 MHz on every clock, the later ones per-clock targets. All figures are seed 1 except where marked.

The worst `tx_clk` path of the final MAC run (seed 1), with generated cell names shortened:

```
Info: Critical path report for clock 'tx_clk' (posedge -> posedge):
Info:   clk-to-q  0.46  0.46 Source tx_crossing.in_flight_TRELLIS_FF_DI_Q_..._TRELLIS_FF_DI_Q
...
Info:      setup  0.00  5.62 Source transmitter.source_state_TRELLIS_FF_DI_Q_..._LUT4_Z_...
Info: 1.66 ns logic, 3.95 ns routing
Info: Max frequency for clock   'tx_clk': 178.06 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock   'rx_clk': 188.32 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'core_clk': 127.68 MHz (PASS at 67.00 MHz)
Info: Max delay posedge core_clk -> posedge rx_clk  : 1.40 ns
Info: Max delay posedge core_clk -> posedge tx_clk  : 1.13 ns
Info: Max delay posedge rx_clk   -> posedge core_clk: 1.17 ns
Info: Max delay posedge tx_clk   -> posedge core_clk: 1.13 ns
```

The largest routed delay between clocks in any final run is 1.61 ns (MAC, seed 2), against 6.0 ns for the fastest clock at its target. These are paths into synchronizer flops and into the two-clock RAMs.

## What was not checked

The MAC ran on seeds 1 to 3, the bridge on 1 and 2, the monitor on 1 and 2. nextpnr reports no hold figures here, so hold was not checked. The pins and I/O cells (IDDRX1F and ODDRX1F in the shell, the PHY and USB device timing) are outside these runs. Nothing here says anything about function. The self-check benches that were run during the design live in the build area only, and the unit tests are still to be written from the specification.

## Speed after a receive reset, and the bus gap after a late answer

The MAC unit bench found that at 10 Mb/s a frame starting 2 `rx_clk` cycles after a receive reset was lost and not counted. The speed synchronizer in `rx_clk` was reset with the receive domain and restarted at 1000 Mb/s, so the receiver took the preamble for gigabit bytes. `wb_mac_speed_sync` is now reset only through its own synchronizer from `core_arst_n`, as the core's `speed` register is, and the two instances in `wb_rgmii_mac` connect that reset. The USB bridge bench found that after an answer that came after the time-out, the next request followed `reg_ack` by one idle cycle where the register bus needs four. The `core_clk` side now counts three cycles after every `reg_ack` before it starts a request. Both tests pass, and so does the rest of the MAC manifest (81 tests).

The runs used the per-clock targets described above, with the MAC read from the same files and the run folders in `build/fixes/ooc/`. The original sources, rerun on seeds 1 and 2 for the MAC and seed 1 for the bridge, gave the figures of the table above again. The bridge's cell count fell from 601 to 506 with the gap counter, which we take to be a different mapping by Yosys rather than anything the change removed, since the bridge still passes all of its tests.

| Unit | Seed | Before | After | TRELLIS_COMB | FF |
|---|---|---|---|---|---|
| MAC | 1 | rx 188.32, tx 178.06, core 127.68 MHz | rx 181.58, tx 188.28, core 135.61 MHz | 1,759 | 1,470 |
| MAC | 2 | rx 187.51, tx 182.31, core 127.40 MHz | rx 166.36 (fail), tx 197.58, core 128.53 MHz | 1,759 | 1,470 |
| MAC | 3 | rx 193.46, tx 186.49, core 125.37 MHz | rx 175.31, tx 190.80, core 124.78 MHz | 1,759 | 1,470 |
| MAC | 4 | | rx 177.84, tx 197.66, core 134.98 MHz | 1,759 | 1,470 |
| USB bridge | 1 | usb 173.85, core 280.34 MHz | usb 179.37, core 263.43 MHz | 506 | 541 |
| USB bridge | 2 | usb 172.44, core 315.45 MHz | usb 184.74, core 272.33 MHz | 506 | 541 |

Seed 2 of the MAC misses `rx_clk` by 0.4%. Its worst path (6.01 ns) runs inside the receiver from its word packing through a carry chain into a receiver register, logic that the change does not touch, and with the original sources the same seed placed that path at 5.33 ns. The change itself adds two reset synchronizers and moves the placement. We have not yet tried to win the margin back, so this seed stays a miss. Hold was not checked.
