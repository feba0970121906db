# Allocator out-of-context timing

We placed and routed the banked free-list allocator alone at full size (16,384 pages, eight banks of 2,048 RAM entries) on the LFE5U-85F, speed grade 7, CABGA554. The target was the core's 67 MHz, a third above the 50 MHz core clock. The final RTL reaches 88.10 MHz on seed 1 and 89.77 MHz on seed 2, so it meets the target with about 30% to spare. The command was

```
OOC_BUILD=build/allocator/ooc-67-s1 scripts/ooc.sh wb_allocator 67 1 \
    rtl/core/wb_secded_enc.sv rtl/core/wb_secded_dec.sv
```

and the same with seed 2. The script runs Yosys 0.69 (`read_slang`, `synth_ecp5`) and nextpnr-ecp5 0.11 with `--out-of-context --placer static`.

| Seed | Fmax | LUT4 | CCU2C | FF | EBR | Run time |
|---|---|---|---|---|---|---|
| 1 | 88.10 MHz | 2,628 | 233 | 804 | 24 | 45 s |
| 2 | 89.77 MHz | 2,628 | 233 | 804 | 24 | 43 s |

The placed design uses 3,252 TRELLIS_COMB cells (LUT4s plus carry halves) of 83,640. The 24 EBR are the budgeted 8 × 2,048 × 20 bits. Run time covers synthesis and place and route.

## How we got there

The first version decoded the RAM read word combinationally and let the decoder's uncorrectable flag steer the bank queue in the same cycle. An EBR read port has a clock-to-output delay of 5.05 ns, so the path from the RAM through the decoder, the drop decision and the read and count updates into the pointer adders came to 18.8 ns, and nextpnr failed the run.

We added a fetched register between the RAM read word and the head and second registers. The read word is decoded only into that register, together with its uncorrectable flag, and every valid bit, count and pointer now comes from registers, pops and pushes alone. The RAM is read one word further ahead to keep a page at the head when a bank is popped every cycle. The following worst paths were each taken out at their cause:

- The corrected flag ran from the RAM into the `ecc_corrected` OR over the banks. It is now registered per bank first.
- The decoder waited for the overall parity before repairing a bit. It no longer does, because a word with a double error is flagged and dropped anyway.
- Queuing the ECC events, so that two corrections in one cycle give two pulses, moved the worst path to the release write data. The two release pages are now encoded before they are steered to a bank, and the four-page test for error injection is an OR of the count bits instead of a comparator on the carry chain.
- The allocate loop then showed up on seed 1 (eligibility, bank choice, pop, RAM read enable and read pointer adder, 11.81 ns). The RAM pointers now count under a clock enable.

| Step | Worst path, seed 1 | Fmax, seed 1 | LUT4 | FF |
|---|---|---|---|---|
| decoder steers the queue | RAM, decoder, queue control, pointer adder | 53.32 MHz (fail) | 2,894 | 1,156 |
| fetched register | RAM, corrected flag, `ecc_corrected` | 80.63 MHz | 3,033 | 780 |
| corrected flag registered | RAM, decoder, fetched register | 77.23 MHz | 3,098 | 788 |
| repair without parity | RAM, decoder, fetched register | 87.45 MHz | 2,937 | 788 |
| ECC events queued | release pointer, bank choice, encoder, RAM write data | 80.26 MHz | 2,705 | 804 |
| releases encoded first | eligibility, pop, RAM read, read pointer | 84.68 MHz | 2,662 | 804 |
| pointers under enable | RAM, decoder, fetched register | 88.10 MHz | 2,628 | 804 |

The critical path of the final run (seed 1), with the generated cell names shortened:

```
Info: Critical path report for clock 'clk' (posedge -> posedge):
Info:   clk-to-q  5.05  5.05 Source g_bank[0].u_ram.mem.0.1.DOB1
...
Info:      setup  0.00 11.35 Source fetched[0]_TRELLIS_FF_Q_10.DI
Info: 6.29 ns logic, 5.06 ns routing
Info: Max frequency for clock 'clk': 88.10 MHz (PASS at 67.00 MHz)
```

Seed 2 has the same path from bank 7 (11.14 ns). The EBR output delay alone takes 5.05 ns of it, so a further gain would need the RAM's output register, which the SRAM wrapper does not offer.

## What was not checked

Only seeds 1 and 2 were run. The allocate loop was last seen as the worst path at 11.81 ns, before the pointer change, and is not reported on its own in the final runs. The nextpnr log and report hold no hold-time figures, so hold was not checked. The run says nothing about function, which the unit and core-level benches cover. A run at 100 MHz on seed 1, made only to see the script fail, stopped with exit status 1 at 87.45 MHz.
