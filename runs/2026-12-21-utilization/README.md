# Utilization by unit, and the crossbar's in-flight records

The whole design is about 57,800 LUTs (45,736 LUT4 and 6,048 carry cells)
against the requirements' 47,700, and we wanted to know which units carry
the excess. `scripts/utilization.py` synthesizes `wb_top` with every unit
instance kept as its own module and everything inside a unit flattened
into it, counts each unit's cells and writes `doc/utilization.rst`:

```
make synth                          # flat netlist, for the totals
python3 scripts/utilization.py      # or make utilization
```

On the RTL of `6140cd9` it took 4 minutes on one core, and gave (LUTs counting a carry cell as two and a distributed RAM as
four):

| Unit | LUTs | Estimate | Ratio | EBR | EBR estimate |
|---|---|---|---|---|---|
| RGMII MAC, FIFOs, speed bridge (4) | 6,490 | 8,000 | 0.81 | 12 | 16 |
| Transfer engine (4) | 17,153 | 7,200 | 2.38 | 8 | 8 |
| Banked free-list allocator | 3,237 | 4,000 | 0.81 | 24 | 24 |
| Page map, transfer table | 3,518 | 3,000 | 1.17 | 34 | 24 |
| Reservation rebalancer | 10,920 | 5,000 | 2.18 | 0 | 4 |
| HyperRAM channel (8) | 10,648 | 12,000 | 0.89 | 16 | 16 |
| Drain scheduler, LVDS link | 4,713 | 4,000 | 1.18 | 7 | 8 |
| Registers, USB bridge, trace | 3,798 | 4,500 | 0.84 | 32 | 34 |
| Ingress crossbar and channel slices | 5,620 | none | | 0 | |
| Clock monitor, PHY management | 482 | none | | 0 | |
| Core glue and FPGA shell | 438 | none | | 0 | |
| Whole design, units kept | 67,017 | 47,700 | 1.40 | 133 | 134 |
| Whole design, flat | 61,516 | 47,700 | 1.29 | 133 | 134 |

The sum over the units is 9% above the flat netlist, because constants and
unused outputs do not cross a kept boundary and ABC maps each unit alone.
A first attempt kept every module (`synth_ecp5 -noflatten`), which left
the unused FIFO levels and every wrapper boundary in place and came to
54,345 LUT4 against 45,736 flat, 19% above, so the script keeps only the
units.

Only the engines and the rebalancer are more than a quarter over their LUT
estimate, and their causes are in the document. The crossbar and its
register slices have no estimate at all and were the largest block we may
change, so we looked at it first.

## Crossbar in-flight records

Synthesized alone, `wb_ingress_xbar` was 4,278 LUT4 and 1,392 flops. Each
channel keeps eight in-flight records (port, id and fail flag, 16 bits)
to match write completions, and these were 1,024 flops with a reset,
written through a decoded tail and read through the head. A copy of the
crossbar with the records read as zero came to 1,951 LUT4, so the records
cost about 2,300 LUT4. They are now one `wb_regfile` of 16 bits by 8 a
channel with no reset, which maps to four DPR16X4 (`5806bae`). An entry is
used only while the channel's count covers it, as before, and a read in
the cycle of a write to the same entry still returns the old record.

```
OOC_BUILD=build/ooc/xbar-new-sSEED scripts/ooc.sh wb_ingress_xbar 67 SEED
```

| Crossbar alone | Before (`6140cd9`) | After (`5806bae`) |
|---|---|---|
| LUT4 | 4,278 | 3,060 |
| TRELLIS_DPR16X4 | 0 | 32 |
| TRELLIS_FF | 1,392 | 368 |
| Placed LUT sites (TRELLIS_COMB) | 4,279 | 3,253 |
| Fmax at 67 MHz, seed 1 | 96.88 MHz | 94.35 MHz |
| Fmax at 67 MHz, seed 2 | 91.55 MHz | 90.87 MHz |

The README's Met table has no figure for the crossbar; both seeds keep
more than a third above 67 MHz. The before runs used a copy of `6140cd9`
(`git archive`).

In the whole design the gain is smaller than alone, because the flat
netlist had already merged part of the records' logic:

| Whole design | Before (`6140cd9`) | After (`4ffb3f1`, RTL of `5806bae`) |
|---|---|---|
| Flat netlist (`make synth`) | 45,736 LUT4, 6,048 CCU2C, 921 DPR16X4, 36,661 FF | 45,001 LUT4, 6,047 CCU2C, 953 DPR16X4, 35,637 FF |
| LUT4 plus two a carry cell | 57,832 | 57,095 |
| Crossbar and slices, units kept | 5,620 LUTs, 4,000 FF | 4,889 LUTs, 2,976 FF |
| Whole design, units kept | 67,017 LUTs | 66,286 LUTs |

Counting six sites for each of the 32 new distributed RAMs, the flat
netlist should place on about 540 fewer LUT sites; no place and route was
run to confirm it.

Tests on `5806bae`, all passing: the engine and crossbar benches
(`python3 scripts/run_tests.py tests/manifest/xfer_engine.txt`, 40
passed), the core-level bench (`tests/manifest/core.txt`, 29 passed), the
top-level CI runs (`tests/manifest/top.txt`, 14 passed; short, errors,
timeout and resets each 25 passed, 0 failed), lint (`scripts/lint.sh`)
and the four-state run (`scripts/four_state.sh`, 35 passed, 0 failed).

## Tried and dropped

- The page map's two release queues (four entries of page and tag each)
  in `wb_regfile` instead of flops. Alone with the ECP5 wrappers the unit
  lost 285 LUT4 and 216 flops for 14 DPR16X4, but through
  `scripts/ooc.sh` it placed on 3,866 LUT sites against 3,749, because a
  distributed RAM takes six sites, and reached 80.59 and 80.80 MHz on
  seeds 1 and 2 against 83.07 on seed 1 before. Not kept.
- One SECDED encoder for the allocator's initial fill instead of eight
  (the code is linear, so the banks differ only by a constant). It saved
  17 LUT4, within ABC's noise. Not kept.
- Sharing the link's replay record table with the narrow release copy.
  The release path would need the 54-bit decoder (236 LUT4) instead of its
  own (118) and an arbiter on the read port, and a true dual-port table
  of 61 bits takes four EBR against the three of today. Not tried in RTL.

## Candidates in the engine and the rebalancer

Not changed here. Each figure comes from a copy of the unit synthesized
alone with the ECP5 wrappers (`synth_ecp5`, Yosys 0.69); ABC moves the
LUT4 count of one engine by up to about 70 from one small change to the
next, so small differences are noise.

| Unit | Change | Measured on one copy | For the design |
|---|---|---|---|
| Engine | take the ahead-page table's slot, index, owner and page out of the reset block (only the valid bits need it) | 3,237 to 3,122 LUT4 | about 460 LUT4 |
| Engine | keep the 16 initiators' shortfall sum as a running sum, changed when `seq_owner`'s shortfall or an owner enable changes | 12 of the 16 terms removed: 198 LUT4 and 26 carry cells | up to about 1,300 LUTs, less the running sum's own adder |
| Engine | one data-timeout epoch counter in `wb_core` for all four engines, from the one `data_timeout` register | 52 carry cells and 104 flops less, LUT4 +68 | about 300 carry LUTs and 312 flops, fewer LUT4 uncertain |
| Rebalancer | serve register reads of the held-count and share tables through another read port (the lookup or the pass), one cycle of admission lost a register access | 416 to 352 DPR16X4, 53 LUT4 | about 300 LUTs, 384 LUT sites |

## Checks of the script

Each planted input was rejected with exit status 1: a copy with the
rebalancer's cause removed (`no cause given for Reservation rebalancer`),
with the page map's EBR cause removed, with the engine count set to 3,
a netlist with channel 0's instance renamed out of its unit (`HyperRAM
channel has 7 instances, 8 expected`), a flat stat without its LUT4 line
and no flat stat at all. `tests/manifest/utilization.txt` repeats four of
these in CI on a made-up netlist of a few cells a unit
(`tests/cases/utilization/netlist.py`), in under a second each.

## Not checked

No whole-design place and route was run on `5806bae`, so the placed LUT
count and timing of the full device after the change are not known. The
release runs (`make full`), the page-map, link and HyperRAM benches and
the full CI were not run, since only the crossbar changed. The crossbar's
remaining 3,060 LUT4 alone were not taken further: the data, page and
last muxes to the eight channels are about 1,030 of them, and the id path
from the records to the engines' `done_id` about 790, neither of which is
duplicated logic.
