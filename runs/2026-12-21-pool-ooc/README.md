# Page map and rebalancer out-of-context timing

We placed and routed the page map and the reservation rebalancer each alone at full size on the LFE5U-85F, speed grade 7, CABGA554, at the core target of 67 MHz. The page map meets it, at 70.21 MHz on seed 1 and 70.86 MHz on seed 2. The rebalancer does not. Its last run reached 61.90 MHz on seed 1, and it is far larger than the requirements' estimate. The commands were

```
OOC_BUILD=build/pool/ooc-page-map scripts/ooc.sh wb_page_map 67 1 \
    rtl/core/wb_secded_enc.sv rtl/core/wb_secded_dec.sv
OOC_BUILD=build/pool/ooc-rebalancer scripts/ooc.sh wb_rebalancer 67 1
```

and the page map again with seed 2. The script runs Yosys 0.69 (`read_slang`, `synth_ecp5`) and nextpnr-ecp5 0.11 with `--out-of-context --placer static`.

| Unit | Seed | Fmax | LUT4 | CCU2C | FF | EBR | MULT18X18D | Run time |
|---|---|---|---|---|---|---|---|---|
| page map | 1 | 70.21 MHz | 7,135 | 330 | 2,382 | 38 | 0 | 104 s |
| page map | 2 | 70.86 MHz | 7,135 | 330 | 2,382 | 38 | 0 | 98 s |
| rebalancer | 1 | 61.90 MHz (fail) | 14,570 | 2,645 | 6,855 | 0 | 5 | 396 s |

The placed page map uses 7,981 TRELLIS_COMB cells of 83,640 and the rebalancer 21,614. The requirements estimate 3,000 LUTs for the page map and transfer table and 5,000 for the rebalancer, so both are over, the rebalancer about three times over in LUT4 alone. The page map's 38 EBR are the 32 of the page map itself, four for the per-port transfer fields and two for the shared chain table.

## Page map

The first version computed each list's new count from the lanes' choice, the tail-take mask from the decoded splice, and the release queue's room from an adder, all in one cycle, and ran at 37.25 MHz. The list pick then turned out to use 32-bit arithmetic for its round-robin, and the fewest-pages search was a serial chain of seven comparisons. After those, the worst path ran from the lane pick through the head mux and the two lanes' bank comparison into the RAM read enables. Both lanes now issue every cycle and every bank reads every cycle, and a lane 1 read that met lane 0 on its bank is dropped two cycles later and retried, so the comparison is off the address path.

| Step | Worst path, seed 1 | Fmax, seed 1 | LUT4 | FF |
|---|---|---|---|---|
| first version | list counts, lane pick, queue room | 37.25 MHz (fail) | 6,770 | 2,542 |
| splice target and room registered | round-robin pick into list counts | 43.15 MHz (fail) | 6,162 | 2,574 |
| pick on small rotations, lost count a cycle later | fewest-pages search, count update | 43.26 MHz (fail) | 6,273 | 2,611 |
| tournament search, both count sums before the late select | lane pick, bank clash, RAM read enable | 61.81 MHz (fail) | 7,489 | 2,611 |
| clash test off the RAM address path | lane pick, head mux, RAM address | 68.74 MHz | 7,625 | 2,382 |
| port index multiply replaced by a select | lane pick, head mux, RAM address | 70.21 MHz | 7,135 | 2,382 |

The final critical path, with cell names shortened:

```
Info:   clk-to-q  0.46  0.46 Source reclaim_busy_..._TRELLIS_FF_Q.Q
...
Info:      setup  0.19  14.24 Source g_bank[7].ram.mem.0.2.ADB8
Info: 3.38 ns logic, 10.86 ns routing
Info: Max frequency for clock 'clk': 70.21 MHz (PASS at 67.00 MHz)
```

Routing is three quarters of the path, from list registers to a RAM address pin across the unit.

## Rebalancer

The first version updated the held counts, shortfalls and reserve in a pipeline but checked the admissions of the four ports one after another in the answer cycle. Its placement estimate was 28 MHz, with 21,028 LUT4, and we stopped it during routing, as we did the next two versions. Each later run showed one long path, which we removed at its cause.

| Step | Worst path, seed 1 | Fmax, seed 1 | LUT4 | FF |
|---|---|---|---|---|
| sums as trees, limit registers dropped | owner muxes, share test, port-order chain, sums | 35.28 MHz (fail) | 15,096 | 6,739 |
| fits for every set of earlier ports, sums from registered parts | reserved-unallocated update, twelve adders in series | 39.73 MHz (fail) | 14,661 | 6,747 |
| that update as a tree | owner muxes, share test, pass, deny | 48.44 MHz (fail) | 14,973 | 6,747 |
| owner values looked up the cycle before the request | above-floor part from the early lookup | 55.95 MHz (fail) | 14,730 | 6,783 |
| above-floor part as min(n, X), share as two compares | last cycle's sums, spare, pass | 58.95 MHz (fail) | 14,682 | 6,783 |
| room test from registers alone | pass: leaf weight mux into the multiplier | 61.25 MHz (fail) | 14,708 | 6,783 |
| multiplier operands registered | held count, owner mux, share compare, early lookup | 61.90 MHz (fail) | 14,570 | 6,855 |

The last critical path (seed 1) is mostly wire, from a leaf's held count through the 16-way owner mux to the share comparison of the early lookup:

```
Info:   clk-to-q  0.46  0.46 Source g_port[0].g_leaf[9].held_next_..._TRELLIS_FF_Q.Q
...
Info: 3.12 ns logic, 13.03 ns routing
Info: Max frequency for clock 'clk': 61.90 MHz (FAIL at 67.00 MHz)
```

It closes at the 50 MHz core clock alone but not with the third in hand. Shrinking the unit (below) would shorten these wires more than any further pipelining of the check, which is already down to registered values and one compare in the answer cycle.

The early lookup relies on the transfer engine showing the request's initiator and page count one cycle before `admit_req`, which it does. A request whose fields changed in that cycle is denied.

The size comes from updating all 64 leaves in parallel every cycle. Each leaf has a held-count adder, a shortfall subtractor and its part of two adder trees, and every read of an owner value for the check, the registers or the pass is a 16- or 64-way mux. A version that follows only the at most three leaves of a port touched in a cycle (one engine event and two releases), and changes the port's leaf sum by their shortfall changes, would need about a quarter of the logic. It was not built.

## What failed or was not checked

The rebalancer misses 67 MHz on seed 1. Its seed 2 run was still routing after about ten minutes, with 861 wires overused and falling slowly, and we stopped it, so it has no result. Neither unit's area fits its estimate. The nextpnr log and report hold no hold-time figures, so hold was not checked. The runs say nothing about function, which our own self-checks in `build/pool` cover in part (random traffic against list and held-count models, and the pulled-port case), and the unit benches are still to be written. The journal-class configuration (`ACTIVE_CLASSES` 2) was linted only.

## Page map, second pass

The first page map met timing but used 7,135 LUT4 and 38 EBR, against the requirements' estimate of 3,000 LUTs and the plan's 32 EBR. We synthesized it alone with Yosys and split its LUTs by the registers they feed, counting shared logic evenly. That puts about 2,550 LUT4 and 820 FF in the list registers and their updates, 930 in the read lanes, 580 in the per-slot has-pages flags, 550 in the two-in, two-out release queue, 430 in the fewest-pages search and 520 in the central pipeline. A build with four reclaim lists instead of eight was 1,400 LUT4, 113 CCU2C and 243 FF smaller, so each reclaim list cost about 350 LUT4 with its count arithmetic, tail tag and share of the muxes.

We changed three things, each at its cause:

1. One record a slot. The four per-port transfer tables (written by opens in parallel, 4 EBR) and the shared chain table (41 bits, 2 EBR) became one table of 256 records of 63 bits under one SECDED code (71 bits, 2 EBR). An open is buffered for its port and written through the central pipeline, which requires at least eight cycles between opens of one port. The record's page count replaces the 256 has-pages flags.
2. Reclaim walkers. An abort no longer splices onto one of eight reclaim lists with a page map write. It loads one of eight walkers with the transfer's head, page count and tag, and the walker reads its pages' entries. A walker is 34 FF with a 6-bit count, so the 15-bit list counts, tail tags, abort splice writes and the fewest-pages search are gone. An abort now waits while every walker is busy.
3. One release queue of four pages a lane. The old queue of eight took two pages in and gave two out every cycle at any position, and its write and read muxes were the largest single block after the walkers went in.

One more fix came out of the first runs of the page map unit bench against this version. A request on `inject_error` that is still held in the cycle of `inject_used` armed a second injection, which the core's register block would also do, because it clears its request on `inject_used`. That was in the first version too. The page map no longer takes the request in that cycle.

The commands were

```
OOC_BUILD=build/pagemap2/ooc/final-s1 scripts/ooc.sh wb_page_map 67 1 \
    rtl/core/wb_secded_enc.sv rtl/core/wb_secded_dec.sv
```

and the same with seed 2. The middle rows were synthesized only, or placed on one seed.

| Step | LUT4 | CCU2C | FF | EBR | Fmax, seed 1 | Fmax, seed 2 |
|---|---|---|---|---|---|---|
| first version | 7,135 | 330 | 2,382 | 38 | 70.21 MHz | 70.86 MHz |
| one record a slot | 6,315 | 319 | 2,088 | 34 | not placed | not placed |
| reclaim walkers | 5,371 | 117 | 1,895 | 34 | 76.64 MHz | not placed |
| one release queue a lane | 3,805 | 117 | 1,901 | 34 | 81.83 MHz | 78.28 MHz |
| injection not re-armed (final) | 3,777 | 117 | 1,901 | 34 | 83.08 MHz | 76.24 MHz |

The final critical path on seed 2 runs from a walker pick through the lane's head mux and a bank's read address into the collision register of the RAM wrapper:

```
Info:   clk-to-q  0.46  0.46 Source g_pick[0].$8.found_..._TRELLIS_FF_CE.Q
...
Info:      setup  0.00  13.11 Source g_bank[3].ram.mem.0.3_DOB3_TRELLIS_FF_Q.DI
Info: 3.09 ns logic, 10.02 ns routing
Info: Max frequency for clock 'clk': 76.25 MHz (PASS at 67.00 MHz)
```

About 250 LUT4 and 245 FF of the final count are not the page map's own logic. Yosys cannot map the wrapper's rule that a read of the address being written returns the old contents onto the block RAM, so it adds a registered copy of every write and an address compare to each of the nine RAM instances. With `(* no_rw_check *)` on the memory in a local copy of the wrapper the unit synthesizes to 3,517 LUT4 and 1,656 FF. The page map never reads an entry or record that it writes in the same cycle, but the wrapper is shared, so we left it alone.

The EBR count is 34, not 32. The 16,384 page map entries of 34 bits fill exactly 32 blocks in their 512 × 36 mode, so the records need blocks of their own, and a 71-bit record read in one cycle takes two side by side.

Our self-check (the first designer's bench, extended with a one-bank option) measured the reclaim walk in cycles from the first abort:

| Case | First version | Final |
|---|---|---|
| 1,280 + 128 pages, random page numbers | 782 | 782 |
| the same, release port 0 busy for 64 cycles | 797 | 796 |
| 896 + 128 pages | 613 | 594 |
| 1,280 + 128 pages, pulled port's pages all in bank 0 | 1,334 | 1,326 |
| 896 + 128 pages, pulled port's pages all in bank 0 | 950 | 954 |

Both versions are held to two pages a cycle by the release ports. The one-bank weakness is not fixed. A lane 1 read that meets lane 0 on its bank still retries, because each bank has one read port. The specification's 1,408 pages then miss the 1,024-cycle window and the plan's 1,024 pages fit with 3 cycles to spare. A true dual-port bank (1,024 × 18 blocks, the same 4 EBR a bank) would remove this floor, but needs a new wrapper.

## What failed or was not checked in the second pass

The one-bank case above misses the window. The EBR count is two over the plan. Hold time was not checked. The self-check passed 175,245 checks on random traffic at full size (three seeds, a 256-page pool and four walkers too), and it failed as it should on a walker that never counts down and on the reclaim window with four walkers. We also ran the page map unit bench that is being written from the specification. With the injection fix its basic, same-cycle, splice, ECC and pulled-port tests pass, and its order and random tests each report one link answered after 12 cycles against its limit of 11, which the specification no longer promises. The core-level and top-level benches were not run with this version, and neither was the journal-class configuration.

## Rebalancer, second version

The first version kept every leaf's held count, shortfall and the check's copies of them in registers and updated all 64 leaves in every cycle. Each event therefore reached 64 adders and two adder trees, and every read of a leaf value for the check, the registers or the pass was a 16- or 64-way mux. That is where most of its 14,570 LUT4 and 2,645 CCU2C went, and its last critical path was such a mux.

The second version keeps the leaf values in small tables (distributed RAM, one copy per read port) and reads and writes only the leaves that a cycle's events touch. A held count is split over three counts, one per writer (engine events, release port 0, release port 1), so no table needs two writes in a cycle. The shortfall change of each touched leaf, and of each floor or weight write, is added to its port's leaf sum. The admission check is exact at every pool level, checking every set of earlier ports at once. Ports, register map and the transfer engine's interface are unchanged. The rules, and the cycle at which each value is exact, are in the specification's rebalancer section. The commands were

```
OOC_BUILD=build/rebalancer2/ooc-j scripts/ooc.sh wb_rebalancer 67 1
```

and the same with seeds 2, 3 and 4. Each step below removed the last run's worst path at its cause. All rows are seed 1 unless a second figure is given for seed 2.

| Step | Worst path | Fmax | LUT4 | CCU2C | FF |
|---|---|---|---|---|---|
| tables, touched leaves only, check in port order | pass into the pages taken this cycle | 50.46 MHz (fail) | 5,120 | 1,733 | 2,001 |
| every set of earlier ports checked at once | port shortfall gap, set sums in series | 57.81 MHz (fail) | 5,465 | 2,031 | 2,475 |
| port values registered, set sums as a tree | set fit, port chain, taken-page mux | 61.43 MHz (fail) | 6,119 | 2,061 | 2,570 |
| last cycle's passes summed a cycle later | that sum, set fit, port chain | 59.73 MHz (fail) | 5,944 | 2,021 | 2,404 |
| narrower check values, clamps as bit tests, one port considered for activation a cycle | request page count into the set sums | 49.69 MHz (fail) | 5,867 | 1,789 | 2,358 |
| request base from three registered port values | port terms, reserve and spare in one cycle | 59.78 MHz (fail) | 5,408 | 1,844 | 2,390 |
| port terms registered a cycle before the reserve | set fit, port chain, taken sum | 66.84 / 62.12 MHz (fail) | 5,613 | 1,845 | 2,504 |
| taken counts picked from per-set sums | set fit, port chain / unreserved update | 64.32 / 67.71 MHz (fail) | 5,646 | 1,885 | 2,668 |
| all outcomes of the port order tested at once, unreserved count from registered parts | lookup: table read, held count, share compare | 69.88 / 69.41 MHz | 5,579 | 1,876 | 2,665 |
| the same logic with signals renamed | set fit, outcome / lookup | 65.98 / 67.11 MHz (fail) | 5,579 | 1,876 | 2,665 |
| counts one bit wider, page check against one value | lookup: address mux, table read, margin | 61.43 / 61.83 MHz (fail) | 5,675 | 1,771 | 2,511 |
| own table copies for the lookup | set fit, outcome, taken pages | 71.81 / 71.67 MHz | 5,698 | 1,771 | 2,511 |

The renamed run shows that the margin of the run before it was within placement noise, which is why we went on. The wider counts fix an error found by our self-check once it drove enough releases through one leaf: the lookup formed floor less held from the three counts in 17-bit arithmetic, which is wrong once a count wraps (after 32,768 pages of one leaf). With 16-bit counts, floor or share less held comes out exact from the parts, because it lies within plus or minus 2^15. The last step gave the lookup its own copies of the tables instead of sharing the engine slot's read port, which took a mux off the address and a rule off the check.

The final critical path (seed 1) runs from the set sums through the fit compare and the outcome select into the pages taken this cycle:

```
Info:   clk-to-q  0.46  0.46 Source g_port[0].share_table.mem.0.0_DO_..._TRELLIS_FF_Q...
Info:      setup  0.00  13.92 Source last_pages_TRELLIS_FF_Q_6.DI
Info: 4.51 ns logic, 9.41 ns routing
Info: Max frequency for clock 'clk': 71.82 MHz (PASS at 67.00 MHz)
```

| Unit | Seed | Fmax | LUT4 | CCU2C | FF | DPR16X4 | EBR | MULT18X18D | Placed COMB | Run time |
|---|---|---|---|---|---|---|---|---|---|---|
| rebalancer, first | 1 | 61.90 MHz (fail) | 14,570 | 2,645 | 6,855 | 0 | 0 | 5 | 21,614 | 396 s |
| rebalancer, second | 1 | 71.81 MHz | 5,698 | 1,771 | 2,511 | 416 | 0 | 5 | 12,932 | 144 s |
| rebalancer, second | 2 | 71.67 MHz | 5,698 | 1,771 | 2,511 | 416 | 0 | 5 | 12,932 | 141 s |
| rebalancer, second | 3 | 73.08 MHz | 5,698 | 1,771 | 2,511 | 416 | 0 | 5 | 12,932 | 154 s |
| rebalancer, second | 4 | 69.76 MHz | 5,698 | 1,771 | 2,511 | 416 | 0 | 5 | 12,932 | 148 s |

The placed count includes the tables, which take six COMB sites each (416 × 6 = 2,496) and 416 of the 10,455 RAMW sites. Against the requirements' estimate of 5,000 LUTs, 4 EBR and 8 multipliers, the unit now uses 5,698 LUT4 and 1,771 carry cells, no EBR and five multipliers. It is 40% smaller in placed cells than the first version, but still about two and a half times the estimate in LUT sites, most of it in the tables and in the check of fifteen port sets.

Function was checked by our own self-check (not the unit bench): a cycle model of held counts, reserve and every admission answer, predicting each `admit_ok` and `admit_deny` exactly from the rules in the specification, and checking `floor_reserve` and `unreserved` six cycles late, `owner_held` and `port_held` by register reads, `U >= reserve` every cycle, and the shares after a pass. Six runs of 200,000 cycles (three seeds, with floors near the pool size and without) passed with 0 failed checks, as did a run of 1,000,000 cycles on two initiators a port, in which one leaf released 125,066 pages so every count wrapped. Planted faults were caught: a double release counted as one (reserve mismatch), the check ignoring earlier ports (answer mismatch), a settle time of 4 (answer mismatch), 15-bit counts (answer mismatch after the wrap), and an expected reserve one page low. The top-level short, errors and resets tests passed with the new unit (24 passed, 0 failed each), and the core and top lint clean.

## What failed or was not checked, second version

The margin at 67 MHz is about 7%, and renaming signals alone moved Fmax by up to 4 MHz, so a change elsewhere in the unit may need another pass. Hold was not reported by nextpnr and was not checked. `ACTIVE_CLASSES` 2 was linted only. With the journal class the tables double in depth, about 2,500 more COMB sites, which is far above the requirements' growth of under a tenth. That the lagging leaf values never make the computed above-floor part smaller than the true one was checked by a random search over small port states, not proved. The unit benches are still to be written from the specification.

The rebalancer's table module has since moved to `rtl/lib/wb_regfile.sv`
(with an ECP5 version in `fpga/lib`), like the other memory wrappers, so
`scripts/ooc.sh` picks it up without naming it.
