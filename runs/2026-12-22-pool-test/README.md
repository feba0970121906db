# Pool accounting, lending and floors at the top level and in the core-level bench

We ran the new pool test of the top-level bench and the R-7 and R-20 tests of the core-level bench on the tree of `ce2dc9f` (bench code as committed there), on the shared machine with a load of 15 to 40, so the wall times below are two to three times what an idle machine gives.

## Pool model on reserved pages

The pool model used to count an owner's pages at allocation, so its reserve check (free count at or above the floor reserve) was looser than the rebalancer's rule. It now takes the admissions and cancels where a bench gives them, and checks the unreserved pages against the reserve. The top-level bench also compares the rebalancer's `floor_reserve` and `unreserved` with the model in every cycle, six cycles back as the rebalancer section gives it. The first runs of that comparison failed only around `port_floor` writes:

```
ERROR [floor_reserve and unreserved as the pool model has them] floor_reserve 14856 unreserved 16256, model 15656 and 16256
```

The specification says a `port_floor` write shows a cycle sooner than a leaf write (cycle `w + 4`), and the bench had used `w + 5` for both. With that fixed, the comparison matched in every cycle of the short, errors, timeout, resets, port_rates, management and pool runs.

The runs below other than pool and its planted version used builds made before the last edits of `ce2dc9f`. Those edits changed only the pool test and the `pool_all` plant selection, except that short ran before the `port_floor` timing fix, which short does not exercise.

| Run | Result | Wall time |
|---|---|---|
| short | 45 passed, 0 failed | 151 s |
| errors | 45 passed, 0 failed | 173 s |
| timeout | 45 passed, 0 failed | 296 s |
| resets | 45 passed, 0 failed | 552 s |
| port_rates | 45 passed, 0 failed | 267 s |
| management | 45 passed, 0 failed | 270 s |
| planted (short with every plant) | on the build of `ce2dc9f` every catch line of `tests/manifest/top.txt` that reads this log found its check and message, the two new reserve catches among them; an earlier build had planted a reserve exactly equal to the unreserved pages, which passed | 223 s |
| pool | 45 passed, 0 failed | 348 s |
| pool with `+plant=pool_all` | each of the six pool catch lines of `tests/manifest_full/top.txt` found its check and message, and the reserve checks failed as planted | 354 s |

The core-level CI set (`make -s -C tb/core ci`) passed with the new model, 22 catch targets caught, and `make -s -C tb/core full` passed (1,211,300 cycles, 13 passed), as did the random tests with seeds 2 and 3 and the 30 trace unit bench lines of `tests/manifest/regs_trace.txt`.

## Pool test

Floors and weights as in the bench README, 600 pages above the reserve after the writes. From the run of `ce2dc9f`:

| Owner | Floor | Weight | Share, end of phase two | Peak held above floor |
|---|---|---|---|---|
| port 0 | 104 | 1 | 470 | 24 |
| port 1 | 68 | 2 | 801 | 28 |
| owner 0.0 | 32 | 1 | 123 | 32 |
| owner 0.1 | 40 | 2 | 223 | 24 |
| owner 1.0 | 36 | 4 | 280 | 28 |
| owner 1.1 | 32 | 8 | 520 | 32 |

| Newly busy owner | Floor | Cycles from its first request to its floor |
|---|---|---|
| 0.2 (busy port 0) | 32 | 12 |
| 2.0 (idle port 2) | 32 | 24,514 |
| 2.1 (idle port 2) | 48 | 51,587 |

Owner 0.2 reached its floor with its first 128 KB admission. Owners 2.0 and 2.1 needed a second admission, which the engine makes only when the first transfer has all its pages, so their figures are the data of their first transfers. No owner waited more than 19 cycles with a transfer waiting for admission while more than one largest transfer below its floor (the bound is 1,024). The staged raise of port 3 by 300 pages was held with 600 pages above the reserve and applied about 0.55 us after the cut of port 2 was read back, with 1,400 pages above the reserve. Taking ports 0 to 2 down for 60 us sent 5 of the reclaimed pages out on release port 0.

Two earlier versions of the test taught us about the bench rather than the chip. Transfers that held back their last 4 bytes left a part-filled stripe each, and a port has four stripe buffers, so the fifth such transfer on a port was aborted with `offset_gap` in a long run, as the transfer engine section specifies. The test now holds back a whole stripe. Variables declared with an initial value inside an `always` block are static in SystemVerilog, which made the first window check compare against zero.

## Core-level tests

| Test | Result | Figures |
|---|---|---|
| `test-r7` (100,000 cycles) | 15 passed, 0 failed, 3 s | 3,564 transfers admitted and committed, no allocate refused, longest wait below the floor 121 cycles, owner 0.0 (weight 1) 9 commits, owner 3.9 (weight 241) 204, least room above the reserve 1,162 pages |
| `test-floor-loss` | 12 passed, 0 failed, under 1 s | `unreserved` 31 against `floor_reserve` 32 after the loss, 40 of 40 requests refused, admitted after one completion with all 32 pages |

## Long run

The long version on the build of `ce2dc9f`, with 40 transfers a busy initiator, 8 ms of phase one and 6 ms of phase two, ran 17.5 ms of simulated time in 1,390 s and failed 6 checks, all from the bench. Each busy host kept 16 transfers open and requested them in the order they were added, so initiator 1 of ports 0 and 1 and then initiator 0.2 were never requested, their shares stayed at their floors, and the transfers still waiting when the ports went down were requested only afterwards, so the run did not end within its 2 ms. What did run shows the lending the short version cannot reach:

```
owner         floor weight  share   held peak above longest wait
owner 0.0    32     1      398    384    352        12
owner 1.0    36     4      769    416    380        12
ports down and up again: 310 pages reclaimed on release port 0
686 windows, 680 share comparisons, 25 above-floor admissions, 36 admissions, 1 cancels
```

Owner 0.0 held 384 pages against a share of 398, within one transfer of it, and no held, share, floor, reserve or staging check failed. The hosts of the busy ports now keep 32 transfers open and the long run asks for 12 a busy initiator, so every transfer is requested at once. The CI version gave the same figures with this change (45 passed, 0 failed, 441 s), and the corrected long run has not finished in the session.

## Not run

The corrected long run. The pool test has not been run on an idle machine, so its CI time is estimated at about 4 ms simulated, 140 s at the CI build's 28 us a second.
