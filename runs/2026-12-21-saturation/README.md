# Allocator saturation at full size

We ran the core-level saturation test on the banked free-list allocator at full size (16,384 pages in eight banks, four allocate ports, two release ports) for 1,205,146 cycles in 48 episodes. Of these, 575,556 cycles carried four grants and two releases, against the 500,000 needed, and no request was refused in a cycle with 16 or more pages free. Every grant, `free_count`, bank count and pointer matched the pool model in every cycle, and at the end every page came back and left again from the bank the model expected.

The command, from the repository root, was

```
make -s -C tb/core full
```

which builds both bench binaries and runs `build/core_tb/full/Vwb_core_tb +test=saturation +cycles=1200000 +min_full=500000 +seed=1` in Verilator 5.046. The simulation took 6.8 s of wall time on one core of the shared build machine (an AMD EPYC), and each of the two Verilator builds about 23 s with three jobs. The allocator RTL was the version in the work tree on 2026-12-21, before it was committed, so the run has to be repeated from a clean checkout for a release.

| Figure | Value | Limit |
|---|---|---|
| Cycles in episodes | 1,205,146 (1,211,300 with initialization and the end check) | |
| Cycles with four allocates and two releases | 575,556 | at least 500,000 |
| Requests refused with 16 or more pages free | 0 | 0 |
| Least free count | 16 | |
| Largest bank over `free_count / 8`, whole run | 1 (2,048 pages at 16,383 free) | 1 |
| Largest bank over `free_count / 8`, at 64 free or fewer | 1 (8 pages at 62 free) | 1 |
| Least margin of `free_count` over the floor reserve | 0 | 0 |
| Cycles in which one owner allocates and releases | 283,659 | |
| Allocates held back by the floor reserve | 9,307 | |
| Cycles whose grants skipped an empty bank | 0 | |

An episode took 22,382 to 28,176 cycles, of which 10,821 to 13,417 carried four allocates and two releases. The 48 episodes used 36 different pairs of start pointers and all eight distances between them. In 16 episodes one idle initiator kept a reserve of 16 pages through the hold phase, and in 16 others two kept it at 32.

The end of the log:

```
saturation: 48 episodes, 1205146 cycles
cycles with 4 allocates and 2 releases: 575556 (need 500000)
requests refused with 16 or more free: 0
least free: 16
least margin of free over floor reserve: 0
allocates held back by admission: 9307
ok     grants and pages match the model (1211295 cycles)
ok     free count, bank counts and pointers match the model (1209249 cycles)
ok     free count at or above the floor reserve (1209249 cycles)
ok     pool model consistency (2424815 allocates, 2408431 releases)
test saturation, 16384 pages, 1211300 cycles
13 passed, 0 failed
```

## Hold phase against the floor reserve

The first full run also passed, but its figures showed that the floor reserve never constrained the agents. The hold phase turned back up at a low target drawn above the reserve, so no allocate was ever held back, and the check of `free_count` against the reserve could not have failed through the traffic. We changed the hold phase to draw its low target between 16 and 23 free in every episode and to turn up as soon as the reserve holds an allocate back, so in the episodes with idle owners the traffic now presses against the reserve.

| | First run | Final run |
|---|---|---|
| Cycles with four allocates and two releases | 576,526 | 575,556 |
| Allocates held back by the floor reserve | 0 | 9,307 |
| Least margin over the floor reserve | 0 | 0 |

## Not covered

No grant skipped an empty bank in this run, although the plan expects the hold phase to skip banks. As long as no page is lost, releases go to the bank after the last free page and allocates take banks in turn from `alloc_ptr`, so the free pages stay striped over the banks. Every bank then holds a page whenever 8 or more are free, and below that the non-empty banks follow each other from `alloc_ptr`. Skipping happens only after a double-bit error has dropped a page, and it is covered by the ecc and random tests instead (2 skipping cycles in the ecc test, 49 to 59 in each of the three 200,000-cycle random runs in CI).

The bench drives the allocator alone. Floors and owners exist only in the pool model and the agents, so this run does not cover the rebalancer's own admission check, the transfer engines, the page map or the drain scheduler. Icarus was not run, because it cannot run the pool model.
