# Top-level bench speed: time steps of the device models

The full-length rate runs of `tests/manifest_full/top.txt` took about six
hours each. We profiled the top-level bench (`tb/top`) on commit `055d4cb`
and reduced the number of time steps that the device models add, without
changing what the chip sees at its pins. All runs used Verilator 5.046 and
the CI build of `tb/top/Makefile` (-O3, link-time optimization) unless a
line says otherwise. The machine is shared with place and route and other
simulations, and its load average stood between 7 and 44 on 15 cores during
these runs. Rates are therefore two to three times below the idle figures of
the bench README, and a before and after pair was always run side by side,
at the same time.

## Where the time goes

`perf record` on the short test of `055d4cb` gives this split:

| Part | Share of the time |
|---|---|
| act region (clock, pad and pin logic, the cells that drive model inputs) | 44.7% |
| trigger evaluation (about 510 event expressions) | 25.5% |
| nba region (the registered logic of the core) | 10.1% |
| Verilator timing scheduler, coroutines and heap | 8.2% |
| model and bench processes | 4.3% |
| other (main loop, `pow`, queues) | 6.8% |

Verilator evaluates every trigger and the whole act region at every time
step, whatever changed in it, and the models themselves cost little. We
counted the calls of the evaluation functions with `perf probe` over the
first 2,000 us of `+test=rate +size=4096 +transfers=200`: 44.75 million
trigger evaluations, 21.85 million act passes and 12.29 million nba passes.
In the generated evaluation loop every act and nba pass follows a trigger
evaluation and every time step ends on one that finds nothing, which makes
10.6 million time steps, or about 5,300 a simulated microsecond with two act
passes each. A probe on the delay scheduler's
`await_suspend` counted the timed events, by the process that made them,
over the first 1,800 us:

| Source | Timed events a us, before | After |
|---|---|---|
| DELAYF and DELAYG cells, one forked delay per input change | 4,508 | 4,509 |
| host receive clocks and data, four ports | 1,611 | 1,000 |
| `wb_pin_clock` delays (four receive clocks, the USB clock) | 1,120 | 1,120 |
| host transmit sampling 2 ns after each TXC edge, four ports | 994 | 0 |
| main PLL, both link PLLs, USB PLL | 600, 1,120, 360 | the same |
| HyperRAM devices (output skew and clock-to-data) | 590 | 590 |
| back-end return lane and link samplers | 410 | 160 |
| USB clock and device outputs, reference clock | 230 | 230 |
| all | 11,597 | 9,743 |

Several events in one time step cost one step, so the host transmit
sampling (four processes waking together) cost 250 time steps a
microsecond, not 994.

## Changes

* The hosts send receive data edge-aligned to RXC, as the PHYs are strapped
  in "Interface timing budgets", section RGMII receive, so the data changes in the
  time steps of the RXC edges instead of at its own quarter points. The MAC
  unit bench has no clock network delay and keeps the centred data.
* The hosts read the transmit pins from the value held since their last
  change, at the next pin change or TXC edge, instead of waking 2 ns after
  each TXC edge. The value is the one that stood 2 ns after the edge.
* The back-end launches its return data edge-aligned, as the return lane
  budget assumes, and closes each link word at the forwarded clock's falling
  edge, reading the bit centres back from its record of the lane changes
  instead of waking at the second centre.
* The PLL, host and back-end clock models compute their tick scale once
  instead of calling `pow` at every edge.

The PLL outputs, the 2.25 ns network delay of `wb_pin_clock` in
`fpga/wb_top.sv`, the DELAYG and DELAYF delays, the HyperRAM devices'
output skew and the USB device's output delay are seen by the chip, so
their time steps stay. Over the same 2,000 us the act passes fell from
21.85 to 18.57 million (15%) and the nba passes from 12.29 to 10.29
million (16%). The steps that went were cheap ones that trigger little
logic, so the time fell by less.

`--threads 2` was tried on the final sources. The code that Verilator 5.046
generates splits only the nba region into thread tasks, and the act region
and the trigger evaluation stay on one thread, so the short test took 182.4 s of wall time and 297.7 s of CPU
against 144.5 s and 119.3 s on one thread in the same minutes. Four threads
were not built.

## Before and after

Simulated time is 1,682 us for `+test=short` and 8,264 us for
`+test=rate +size=4096 +transfers=200 +time_limit_us=12000` (the default
limit of 3 ms stops this run). "Edge-aligned hosts" is the first step alone
(receive data and transmit sampling), "final" has every change above.

| Run | Binaries, side by side | Wall time before | After | us a second before | After | User time before | After |
|---|---|---|---|---|---|---|---|
| short | `055d4cb`, edge-aligned hosts | 157.7 s | 138.2 s | 10.7 | 12.2 | 129.9 s | 110.9 s |
| short | `055d4cb`, final (beside a two-thread run) | 148.3 s | 144.5 s | 11.3 | 11.6 | 124.1 s | 119.3 s |
| 4 KB rate, 200 a port | `055d4cb`, edge-aligned hosts | 919.9 s | 879.3 s | 9.0 | 9.4 | 770.2 s | 713.0 s |
| 4 KB rate, 200 a port | `055d4cb`, final | 839.4 s | 780.5 s | 9.8 | 10.6 | 800.8 s | 744.1 s |

The profile-guided build that `make run` uses (`make -s -C tb/top bin-pgo`
on the final sources, 20.7 minutes to build on the loaded machine) ran four
shortened rate runs side by side, one core each, with the machine's load
average at 18 to 21:

| Run, a port | Simulated | Wall time | us a second |
|---|---|---|---|
| 4 KB, 200 transfers | 8,264 us | 679.4 s | 12.2 |
| 64 KB, 13 transfers | 13,069 us | 889.9 s | 14.7 |
| 128 KB, 6 transfers | 8,764 us | 700.2 s | 12.5 |
| mixed, 16 transfers | 9,199 us | 753.5 s | 12.2 |

The 64 KB run went on alone for its last 2.5 minutes, which flatters its
figure. Every one of the four passed all its checks, at 953 to 957 Mb/s a
port.

The two short-test pairs disagree by more than the change between them
(1.14 and 1.03), so a pair on this machine is good to about 10%. The rate
run, where the full-length runs spend their time, gained 5 to 8%.

## Full-length runs

Each full-length run of `tests/manifest_full/top.txt` carries about 50 MB a
port, or 35.7 MB at 8.5 KB, at the 953 to 956 Mb/s the shortened runs
reach, after the 1.35 ms start. At the 12.2 us a second of the runs above:

| Manifest line | Simulated | Wall time at 12.2 us a second |
|---|---|---|
| `top_rate_4k` (12,288 of 4 KB) | 424 ms | 9.7 h |
| `top_rate_8k5` (4,096 of 8.5 KB) | 301 ms | 6.9 h |
| `top_rate_64k` (768 of 64 KB) | 424 ms | 9.7 h |
| `top_rate_128k` (384 of 128 KB) | 424 ms | 9.7 h |
| `top_rate_mixed` (944 mixed) | 416 ms | 9.5 h |

They do not fit a release run of five hours side by side on this machine in
the state we measured it. A 424 ms run needs 23.6 us a second to end in five
hours, about twice what the shortened runs got. The bench README's figure of
about 40 us a second for the profiled build on a quieter machine (not
repeated here) would put the runs at 2.1 to 2.9 hours, so they fit only
where each run has a core of its own and the machine is not oversubscribed.

## Logs before and after

Every CI run of `tb/top` (`make -s -C tb/top runs`) was repeated with the
binary of `055d4cb`, and the tables of named checks agree check by check in
every log. The short, errors, timeout, time limit, unknown test, trace pop,
gearing and management logs are identical. In the planted run two back-end
messages come 4.465 ns later (the word now closes at the falling edge) and
port 3's rate reads 896.2 instead of 896.1 Mb/s. In the port rates run the
10 and 100 Mb/s ports read 95.534 and 9.604 Mb/s instead of 95.522 and
9.566. The resets run took 10 core cycles fewer (164,017 pool model
comparisons against 164,027) and its last four resets came 0.2 us earlier,
because the return lane relocks a quarter cycle sooner. Then
`python3 scripts/run_tests.py tests/manifest/top.txt` passed 20 of 20
(479 s for the runs, three at a time), and the MAC (81 of 81) and link
(41 of 41) unit manifests, whose benches share the changed models, passed.

## What went unchecked

* The machine has no hardware counters, so no instruction counts were taken,
  and every wall and user time carries the machine's load.
* No full-length run was made. The figures above are estimates from the
  shortened runs.
* The edge-aligned hosts sample 1.875 ns after the data changes, at one point
  of the window, and the margins are still not simulated.
* Four threads, other Verilator options and a profile-guided build of
  `055d4cb` were not tried.
