# First runs of the top-level bench

We ran the top-level bench (`tb/top`) on the FPGA top with the core RTL of the work tree on 2026-12-21, which other units were still changing, so every figure here has to be repeated from a clean checkout. All runs used Verilator 5.046 with the model built at -O2, one core each, three at a time on the shared machine.

## Simulation speed

The whole top simulates about 20 us a second of wall time. Every run spends its first 1.34 ms bringing the chip up: 150 us of HyperRAM power-up wait and about 65 us of training, then the clock-presence monitor's 65,536 clean core cycles (1.31 ms) before the ports and the return lane leave reset. That is about 70 s of every run. We changed no RTL parameter to shorten it.

| Item | Wall time |
|---|---|
| Bench build, three jobs | about 100 s |
| Simulated time, first 400 us with the default -Os build | 21 s (19 us/s) |
| The same top, first 100 us, -Os against -O2 | 5.7 s against 3.5 s |
| CI simulations (short, errors, timeout, resets, planted, time limit, unknown test), three at a time | 165 s |
| One pool turnover (64 MB) at line rate, 143 ms simulated | about 2 hours |

## CI tests

| Run | Simulated | Result |
|---|---|---|
| short | 1.67 ms | 24 passed, 0 failed |
| errors | 1.57 ms | 24 passed, 0 failed |
| resets | 3.35 ms | 24 passed, 0 failed |
| timeout | 1.79 ms | 19 passed, 5 failed (RTL, below) |
| planted | 1.6 ms | fails in each of the five planted checks |

The timeout test writes `data_timeout` to 10,000 cycles and loses the last frame of one 4 KB transfer. The abort should come between 10,000 and 15,000 cycles plus one sweep after the last frame, but no abort came in 400 us (20,000 cycles). The engine's epoch counter is loaded from half of `data_timeout` only when it reaches zero, and after reset it had been loaded from the reset value (500,000), so it still counts down from 250,000:

```
1751404675 engine 1: data_timeout 10000, epoch 1, epoch counter 163014
ERROR host 1 [every transfer has its final status] initiator 1 tag 0 (4096 bytes): no final status, 4096 granted, 4096 sent
ERROR pool model: page 2 leaked in state 1, owner 17
```

The interface specification says a `data_timeout` write takes effect for every transfer at its next timeout check, so the counter has to be reloaded when the register changes. The engine now restarts its epoch counter whenever the value changes, and the timeout test then gave 24 passed, 0 failed.

## Long runs

Only shortened versions were run. The full-length runs in `tests/manifest_full/top.txt` take three pool turnovers a size and about six hours each, and none of them has been run.

| Run | Command arguments | Result |
|---|---|---|
| rate, 4 KB | `+test=rate +size=4096 +transfers=40` | 945.7, 945.7, 945.9 and 946.2 Mb/s, link 72.1%, every channel 64.2%, one replay |
| retrained link | `+test=retrain` | two lock losses, 80 pages stored once each, 11 frames discarded ahead and 3 while unlocked, 24 passed |
| pulled port | `+test=pulled +transfers=2` | port 2 held 512 pages, free 664 core cycles after its clock stopped, port 0's share up after 115, the other ports at 952.7 to 952.9 Mb/s, 24 passed |

The rate run moved 160 KB a port, 4.4% of one turnover, and its rates include the start of the stream, so they sit below the 956.6 Mb/s that the specification derives for 4 KB. The link and channel loads agree with the specification's 73.7% and 64.5% at 940 Mb/s a port. The 8.5 KB, 64 KB, 128 KB and mixed runs were not run.

The pulled-port run is not the worst case of the specification. Port 2 had sixteen 128 KB transfers admitted (512 pages reserved) but, with at most eight pages allocated ahead, only a few of them allocated, so the abort mostly handed back reservations and the reclaim walk had little to do. A run with the port at its cap of allocated, uncommitted pages needs a host that holds data back from many transfers at once, which the transport host does not do yet.
