# Core-level allocator bench

The bench drives the allocator's four allocate ports and two release ports directly and checks every cycle against the pool model (`tb/common/wb_pool_model.sv`). The model repeats the bank rotation of the allocator contract, so it predicts `alloc_ok` and `alloc_page` for every request, and it tracks each page (free, held, committed, sent, lost), its owner and the floor reserve. Release port 0 takes only sent pages and release port 1 only held ones, as the drain and the reclaim walk would.

In every cycle the bench compares the grants, `free_count`, every bank count and both pointers with the model, checks that `free_count` is at or above the floor reserve, and, while no page has been lost, that no bank holds more than `free_count / 8 + 1` pages and that at least four banks are eligible with 16 or more pages free. At the end of each test every page is released, the model checks that nothing is held or queued twice, and the whole pool is allocated once more, so every page must leave from the bank the model expects.

The bench runs in Verilator 5 only. Icarus 13 rejects parts of it, and even where it accepts a class, its writes to array members of the class land on the wrong element, so the pool model cannot run there.

## Running

All commands are run from the repository root. Build products go to `build/core_tb/`: `full/` has the 16,384-page build and `small/` the 64-page one.

| Test | Command | What it covers |
|---|---|---|
| init | `make -s -C tb/core test-init` | traffic during initialization is ignored, ready after 2,048 cycles, pages 0, 1, 2 and on from a full pool, empty pool refuses, reset in mid-traffic |
| directed | `make -s -C tb/core test-directed` | every request pattern, releases on each port, fewer eligible banks than requests, a release not eligible in its own cycle, pop and push of one bank in one cycle |
| directed, 64 pages | `make -s -C tb/core test-directed-small` | the same on the reduced pool |
| ecc | `make -s -C tb/core test-ecc` | single-bit errors corrected and counted (two in one cycle too), double-bit errors dropped, counted and flagged, grants skipping banks left short |
| saturation | `make -s -C tb/core test-saturation` | 60,000 cycles of saturation episodes, at least 25,000 of them with four allocates and two releases |
| random, 64 pages | `make -s -C tb/core test-random SEED=n` | 200,000 random cycles with injected errors and core resets |
| full saturation | `make -s -C tb/core full` | 1,200,000 cycles, at least 500,000 with four allocates and two releases, log in `build/core_tb/saturation_full.log` |
| everything for CI | `make -s -C tb/core ci` | all of the above except the full run, and every `catch-` target |

Each run ends with one line, `N passed, N failed`, and exits non-zero on any failure. An assertion inside the allocator stops the simulation with a non-zero exit before that line is printed.

The binary can also be run by hand, for example `build/core_tb/full/Vwb_core_tb +test=saturation +cycles=200000 +min_full=80000 +seed=3`.

| Plusarg | Meaning | Default |
|---|---|---|
| `+test=` | `init`, `directed`, `ecc`, `saturation` or `random` | none, which fails |
| `+cycles=` | saturation and random run length in cycles, no new episode starts after it | 60,000 and 100,000 |
| `+min_full=` | cycles with four allocates and two releases that saturation needs to pass | 25,000 |
| `+seed=` | random seed | 0 |
| `+max_cycles=` | hard limit, the run fails when it is reached | 5,000,000 |
| `+fault=`, `+fault_cycle=` | planted error, see below | none, 200 |

## Saturation episodes

A pool of 16,384 pages loses two pages a cycle under four allocates and two releases, so the test runs in episodes. Each episode first steps both pointers to a new phase with single allocates and releases (the difference between them grows by one every episode). It then runs four allocates and two releases every cycle down to about 24 free, holds between 16 and 64 free for 6,000 to 12,000 cycles, and refills with releases only. In the hold phase the agents go down with four allocates and two releases and come back up with two releases and at most two allocates on random ports.

Every port has a floor of 32 pages and four initiators with floors of 8, 8, 8 and 16. In one episode of three, initiator 3 of one port stays idle, and in another two ports have an idle initiator 3, so the reserve stands at 16 or 32 pages through the hold phase. An allocate is only requested when `free_count` after the cycle stays at or above the reserve, the way the central admission check works.

With no page lost, the rotation keeps the free pages striped over the banks from `alloc_ptr`, so every bank holds a page while 8 or more are free and grants never skip a bank. Skipping only happens after a double-bit error, and the ecc and random tests cover it.

## Checking the checkers

Each `catch-` target plants one error with `+fault=` and passes only if the run fails in the expected check (`tb/core/expect_fail.sh`).

| Target | Planted error | Check that must fail |
|---|---|---|
| `catch-page` | the model flips bit 0 of one predicted page | grants and pages match the model |
| `catch-ok` | one predicted `alloc_ok` bit inverted | grants and pages match the model |
| `catch-free` | observed `free_count` one too high in one cycle | free count, bank counts and pointers |
| `catch-floor` | reserve raised by the pool size in one cycle | free count at or above the floor reserve |
| `catch-bound` | one bank seen 2,048 pages fuller in one cycle | bank bound and four eligible banks |
| `catch-refuse` | one grant seen as refused with 16,000 free | no request refused with 16 or more pages free |
| `catch-leak` | one allocated page never released | end of run pool check |
| `catch-double` | a free page released | pool model consistency |
| `catch-short` | 500,000 cycles of four allocates and two releases asked of a 20,000-cycle run | enough cycles with four allocates and two releases |
| `catch-ecc` | `inject_error` held at zero | single-bit error corrected and counted once |
| `catch-no-run` | no test selected | free count, bank counts and pointers (never compared) |
