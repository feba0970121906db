# Top-level trace, error correction and retraining runs

The top-level bench ran the new tests of `tb/top/wb_top_tests_fault.svh`,
built with `make -s -C tb/top bin` (Verilator 5.046, the CI build), each run
through its CI rule, for example `make -s -C tb/top pass LOG=trace
CHECKS="..."`. The trace, trace_planted and ecc runs are of commit
`09bbc3d`, the others of commit `291a980`, whose ecc_fatal and retraining
tests are the same. The machine was shared with
several builds and long runs, with a load average near 20 on 15 cores, and
each CI run took 3 to 6 minutes of wall time (ecc 211 s, ecc_fatal 171 s,
hr_retrain 349 s, trace 359 s on `291a980`).

| Run | Arguments | Simulated | Result |
|---|---|---|---|
| trace | `+test=trace` | 3.6 ms | 49 passed, 0 failed |
| ecc | `+test=ecc` | 2.4 ms | 47 passed, 2 failed (both listed misses) |
| ecc_fatal | `+test=ecc_fatal` | 1.95 ms | 48 passed, 1 failed (listed miss) |
| hr_retrain | `+test=hr_retrain` | 3.4 ms | 47 passed, 0 failed |
| trace_planted | `+test=trace +plant=trace_entry +rows=24 +post=8` | 2.7 ms | caught: exactly the planted entry of each capture differs |
| ecc_planted | `+test=ecc +plant=ecc_checks` | 3.1 ms | caught: `free list: ecc_corrected rose by 0`, `lost_pages 0` |
| ecc_fatal_planted | `+test=ecc_fatal +plant=ecc_fatal_single` | 2.8 ms | caught: `page map ECC fatal not set` |
| hr_retrain_planted | `+test=hr_retrain +plant=retrain_interval` | 3.4 ms | caught: `0 pattern reads and 0 pattern writes under load` on every channel |
| trace, one full capture (`291a980`) | `+test=trace +rows=1047 +post=1000 +time_limit_us=20000` | 13.5 ms, stopped after the first capture | see below |

## Trace

Both captures were read through `read repeat` of `trace_data` and matched the
bench's rows entry by entry, including every cycle stamp relative to the
trigger row.

```
trace on the free count: 1088 entries read over USB in 370127791
trace on the free count: 135 rows over 22721 core cycles, 136 events (28 admissions), 1.007 events a row, 0.0060 a cycle
trace on the free count: at most 2 allocates and 1 releases in one row, 0 rows with four allocates and two releases, 0 with two releases, 0 entries wrong
trace on port 1 above its share: 560 entries read over USB in 190638560
trace on port 1 above its share: 69 rows over 9616 core cycles, 68 events (15 admissions), 0.986 events a row, 0.0071 a cycle
trace on port 1 above its share: at most 1 allocates and 1 releases in one row, 0 rows with four allocates and two releases, 0 with two releases, 0 entries wrong
```

A run with `+rows=1047 +post=1000` filled the buffer before the trigger
and read the whole capture, 2,048 rows and 16,384 entries and the eight
zero reads after them, in 5.57 ms of simulated time. It was stopped once
the first capture had been compared, because the second would have taken
the run past the time available.

```
trace on the free count: 16392 entries read over USB in 5573332237
trace on the free count: 2048 rows over 326215 core cycles, 2058 events (374 admissions), 1.005 events a row, 0.0063 a cycle
trace on the free count: at most 2 allocates and 1 releases in one row, 0 rows with four allocates and two releases, 0 with two releases, 0 entries wrong
```

On commit `291a980` the planted run showed a fault of the compare itself. The plant flips a
free-count bit of the middle row's state word, and the run still reported
no entry wrong, because the state word (lane 7) was compared in full only
on the trigger row and otherwise only for a clear bit 31, as the
core-level bench did. The cycle stamps were compared in every row. Both
benches now compare the state word of every row. On `09bbc3d` the trace run
matched every entry with the free counts compared, the planted run failed on
exactly the planted entry of each capture, and the core-level
`make -s -C tb/core test-trace` passed (2,048 rows, 0 entries wrong) with
`catch-trace-entry` caught. The full capture of 16,384 entries above was
made on `291a980`, so its free counts outside the trigger row were not
compared.

The USB bridge reads an entry every 0.34 us, so a whole capture of 16,384
entries takes 5.6 ms of simulated time. Four gigabit ports give about one
event a row and 0.006 to 0.007 events a core cycle, far from the four
allocates and two releases a cycle of the core-level saturation test.

The first version of the test wrote the trigger source into bits 11:8 of
`trace_control` instead of 7:4, so the trace ran with source 0 and never
fired, and it took each release's owner tag from a variable that a static
`always` block initialized once, so every release entry differed. Both
were bench faults and were fixed before this run. A first source 8
capture also showed port 1 keeping a share of 3,328 pages while idle: with
one transfer per initiator no port has demand, so every port is a member
of the pass. The test now feeds two initiators a port.

## Error correction

Every single-bit error was corrected and counted: the free list and the
page map entry each raised `ecc_corrected` by exactly one, the transfer
record and the two replay window copies by at least one and two, and the
total at the end matched the sum. The double-bit free-list entry was
dropped two places behind the head of bank 4, `lost_pages` read 1, and the
pool ran one page smaller to the end with every page intact.

```
free list: 2 bits flipped in the entry of page 124, bank 4
free-list entry of page 124 dropped 2 places behind the head of bank 4
ERROR [ECC: trace source 5 fires on a corrected error in every table] replay window: trace_status 00000001, source 5 did not fire
ERROR [ECC: errors bit 1 cleared by writing 1 after a free-list double-bit error] errors 00000002 after writing 1 to bits 1:0
```

The page map double-bit error set `errors` bit 3 and `lost_pages` to 2, and
the core reset cleared both and rebuilt the pool, but the ports kept
admitting:

```
errors 00000008 after the page map double-bit injection
lost_pages 2
port 0: request after the fatal error ended with 0
port 2: request after the fatal error ended with 0
```

## Retraining under load

With `hr_retrain_interval` at 10,000 cycles on every channel, the four ports
streamed 4 KB transfers at 939 to 941 Mb/s, and over the 1.37 ms in which
every host had transfers waiting the devices saw 484 to 532 pattern reads
each (about four whole retrainings), no pattern write, no channel reading as
untrained, no abort or overrun, and every page intact at the back-end.

## Not run

The full-size trace run (`LOG=trace_full`, two captures of 16,384 entries)
and the 600-transfer retraining run (`LOG=hr_retrain_full`) of
`tests/manifest_full/top.txt` were not run to their end. The full trace
run was cut down to the single capture above.
