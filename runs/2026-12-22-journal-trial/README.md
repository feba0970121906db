# Journal class sizing trial

The journal class is built by setting `ACTIVE_CLASSES` to 2 on `wb_top`.
The engines then keep 32 leaves a port, the port cap of 1,280 pages and
40 ahead pages of the specification, and the rebalancer keeps held counts,
floors and shares for 32 leaves a port. The requirements expect the class
to grow the engines and the rebalancer by under a tenth. We synthesized the
RTL of `2a2d324` (the same RTL as `860af45`) once with the default and once
with the journal class, counted each unit and packed both netlists for the
LFE5U-85F. The default stays as it is.

```
# default
make synth
python3 scripts/utilization.py

# journal class, flat netlist
TMPDIR=/tmp yosys -l build/journal/flat/yosys.log -q -p "
  read_verilog -lib +/ecp5/cells_bb.v
  read_slang -D SYNTHESIS -G ACTIVE_CLASSES=2 --top wb_top $(python3 scripts/files.py fpga-synth)
  synth_ecp5 -top wb_top -json build/journal/flat/wb_top.json
  tee -o build/journal/flat/stat.txt stat"

# journal class, units kept
python3 scripts/utilization.py --param ACTIVE_CLASSES=2 --build build/journal/hier \
  --flat build/journal/flat/stat.txt --out build/journal/utilization.rst

# device fill of each flat netlist, packing only
nextpnr-ecp5 --85k --speed 7 --package CABGA554 --json NETLIST --lpf fpga/wb_top.lpf --pack-only
```

Yosys 0.69 and nextpnr-ecp5 0.11.1. The journal flat synthesis took 14
minutes and the kept-hierarchy one about 10, on one core each of a shared
machine. Packing took about 25 s.

## Growth by unit

LUTs count a carry cell as two and a distributed RAM as four, with the
units kept as in `doc/utilization.rst`.

| Unit | LUTs, default | LUTs, journal | Growth | EBR, default | EBR, journal |
|---|---|---|---|---|---|
| RGMII MAC, FIFOs, speed bridge (4) | 6,507 | 6,507 | 0 | 12 | 12 |
| Transfer engine (4) | 15,914 | 30,850 | +93.9% | 12 | 12 |
| Banked free-list allocator | 3,237 | 3,237 | 0 | 24 | 24 |
| Page map, transfer table | 3,597 | 3,518 | -2.2% | 34 | 34 |
| Reservation rebalancer | 11,616 | 14,549 | +25.2% | 0 | 0 |
| HyperRAM channel (8) | 10,648 | 10,648 | 0 | 16 | 16 |
| Drain scheduler, LVDS link | 4,713 | 4,713 | 0 | 7 | 7 |
| Registers, USB bridge, trace | 4,405 | 4,405 | 0 | 32 | 32 |
| Ingress crossbar and channel slices | 5,017 | 5,017 | 0 | 0 | 0 |
| Clock monitor, PHY management | 482 | 482 | 0 | 0 | 0 |
| Core glue (`wb_core`) | 742 | 635 | -14.4% | 0 | 0 |
| FPGA shell (`wb_top`) | 97 | 97 | 0 | 0 | 0 |
| Whole design, units kept | 66,975 | 84,658 | +26.4% | 137 | 137 |
| Whole design, flat | 61,695 | 78,376 | +27.0% | 137 | 137 |

Neither unit meets the requirements' "under a tenth": the engines nearly
double and the rebalancer grows by a quarter. No unit needs another EBR.
The page map and the core glue came out smaller, although the page map's
RTL is the same in both builds and only the wiring of `owner_enable`
changes in the glue. We did not look into these two.

## Device fill

| Packed (`--pack-only`) | Default | Journal | Device |
|---|---|---|---|
| TRELLIS_COMB (LUT sites) | 67,981 (81%) | 85,686 (102%) | 83,640 |
| TRELLIS_FF | 35,777 (42%) | 44,887 (53%) | 83,640 |
| TRELLIS_RAMW (distributed RAM write ports) | 953 | 1,337 | 10,455 |
| DP16KD | 137 (65%) | 137 (65%) | 208 |

```
Info: 	        TRELLIS_COMB:   85686/  83640   102%
```

The journal build does not fit the LFE5U-85F. It needs 2,046 LUT sites
more than the device has, before any room for placement and routing. To
come back to the default's 81% it would have to lose about 18,000 LUT
sites.

## Why the engines grow

We synthesized one engine alone (with keys, stripes and notify) in three
forms. The middle one is a scratch copy in which `AHEAD_LIMIT` stays at 8
while everything else follows `ACTIVE_CLASSES=2`.

| One engine, `synth_ecp5` alone | LUT4 | CCU2C | DPR16X4 | FF | LUTs |
|---|---|---|---|---|---|
| Default (16 leaves, 8 ahead pages) | 3,010 | 295 | 73 | 1,893 | 3,892 |
| 32 leaves, 8 ahead pages | 3,819 | 350 | 81 | 2,255 | 4,843 |
| Journal (32 leaves, 40 ahead pages) | 6,369 | 353 | 81 | 4,116 | 7,399 |

The default and journal rows are the synthesis step of `scripts/ooc.sh`
(seed 1, with `OOC_PARAMS="-G ACTIVE_CLASSES=2"` for the journal). About
three quarters of the growth (2,556 of 3,507 LUTs) is the ahead-page table
going from 8 to 40 entries. The table is held in flops, and every entry is
matched on each cycle against the parser's slot and page index and against
a dropped slot, the page of the hit is picked through a priority chain, and
the leaves holding ahead pages are the OR of 40 one-hot owner fields of 32
bits. The remaining 951 LUTs (24% on its own) come from doubling the
leaves: the flags, shortfalls and shortfall sums of 32 leaves, the leaf
pick over 32 requests and the wider owner RAM.

Placed alone, the journal engine reached 75.74 MHz at 67 MHz on seed 1
(7,905 LUT sites) against 112.47 MHz for the default:

```
OOC_PARAMS="-G ACTIVE_CLASSES=2" OOC_BUILD=build/ooc/engine-journal-s1 \
  scripts/ooc.sh wb_xfer_engine 67 1 rtl/core/wb_xfer_keys.sv rtl/core/wb_xfer_stripes.sv rtl/core/wb_xfer_notify.sv
Info: Max frequency for clock 'clk': 75.74 MHz (PASS at 67.00 MHz)
```

## Why the rebalancer grows

The rebalancer's distributed RAMs go from 416 to 768 (1,408 LUTs, and
2,112 LUT sites once placed). Every port's held-count, floor and share
tables are one entry a leaf, and a 16 x 4 distributed RAM holds 16
entries, so at 32 leaves each copy of these tables, one for each read
port, takes twice the RAMs (88 to 176 a port). The 1,515 more LUT4 are
close to the 1,400 read bits of those tables (four tables of 16 bits read
on five ports and the share table of 15 bits on two, for each of the four
ports), which now need a 2:1 multiplexer to join the two halves. We did
not check this mapping cell by cell.

## Candidates

Two scratch copies of the journal engine, synthesized alone as above,
show where the ahead table's cost sits. Leaving out the one-hot owner
fields and their OR into the per-leaf flags saved 594 LUT4 and 1,344
flops (5,775 LUT4, 2,772 FF), so a per-leaf count of ahead pages would
save part of that. Picking the hit's page through an AND-OR instead of
the priority chain saved 28 LUT4, which is within ABC's noise. Neither
is in the RTL. The larger step, not tried, is to keep the ahead pages in
a small RAM as a list a slot, since the parser takes a slot's pages in
index order, so a lookup reads one head instead of matching 40 entries. The rebalancer's register read port
could share another read port, as listed in the run record of 2026-12-21
on utilization (64 of the 416 RAMs today, 128 with the class).

## Not checked

No placement or routing of the journal build was run, since it does not
pack into the device. The journal engine was placed alone on seed 1 only.
The per-unit split of the rebalancer's growth is an estimate from the cell
counts. No bench was run with `ACTIVE_CLASSES=2` here; Verilator lint of
`wb_top` with `-GACTIVE_CLASSES=2` was clean.
