# Port tests at the top level: CI runs, catches and the long runs

We ran the port tests of `tb/top` on the tree of commit `055d4cb`, which
has the `phy_reset_hold` register, the PHY link gate and the history of
ended transfers, then fixed the bench and ran them again on `5a778ea`. The
CI runs used the CI build (`make -s -C tb/top bin`, -O3 with link-time
optimization). The long runs of `055d4cb` used the profile-guided build of
`make -C tb/top bin-pgo`, run directly with the arguments of
`tests/manifest_full/top.txt`, and those of `5a778ea` the CI build, so that
no second build was needed. All ran one core each, at most three long runs
at a time, on a machine with a load of 17 to 50 from other jobs, where the
whole top simulated 10 to 14 us a second.

## CI runs

On `055d4cb` the `management` and `port_rates` runs passed every check, so
the three lines of `tests/manifest/top.txt` that were listed as misses for
the missing registers (`top_phy_management`, `top_phy_link_gate`,
`top_history`) pass and lose their marking.

```
make -s -C tb/top pass LOG=management CHECKS="..."     36 passed, 0 failed, 3.1 ms simulated, 4 min 17 s
make -s -C tb/top pass LOG=port_rates CHECKS="..."     36 passed, 0 failed, 4.0 ms simulated, 5 min 2 s
```

```
history: committed tag answers state 4 value 0, aborted tag state 5 value 0, unused tag 0
port 2: down after 2 core cycles, uncommitted pages free after 247, reservation back after 247, share lent after 0
link corruption: 3 frames planned, 3 corrupted, 3 CRC errors at the back-end, 3 replays, 0 retrains, 0 training columns, link dropped 0
port       Mb/s  committed    steady Mb/s    figure Mb/s
0      100      6                  95.522         94.000
1      10       2                   9.566          9.400
2      1000     64                955.556        940.000
3      1000     64                955.468        940.000
```

Of the port checks only three had a plant (`slow_host`, `retrain`,
`early_reference`), and the `slow_host` catch had never been run: host 1
paused for 1 ms from 300 us, which ended before its first frame at 10 Mb/s
did, so the rate between its two commits stayed at 9.566 Mb/s and the catch
failed. It now holds the second frame for 2 ms. Every other port check got
a plant of its own (table in `tb/top/README.md`), and the two planted runs
now run in CI beside the others. They simulate 3.2 and 5.0 ms, about 115
and 180 s at the bench's usual 28 us a second, so they add about 100 s to
the three-at-a-time batch. That is an estimate, since no CI run was made
here. The management checks that measured with loose
bounds were tightened to the specification's: a PHY's return within one
round (125 us, was 250 us), and a gated port back within one round and one
rebalancing window (145.5 us, was 2 ms, which the 1.31 ms clean-clock wait
would also have met).

On `5a778ea` the planted runs were caught in every line, and the two
clean runs passed again (`management` 36 passed, 0 failed). Some lines of
the planted runs:

```
ERROR [payload rate of every port at or above the figure for its speed] port 1 at 10 Mb/s: 5.419 Mb/s between its first and last commit, figure 9.400
ERROR [port_speed shows the speed of each port] port 0 port_speed 2, host at 100 Mb/s
ERROR [corrupted link frames replayed, no retraining] link_retrains 0 to 1, 6 training columns, link dropped 1
ERROR [phy_link shows the link and answer of every PHY] phy_link 00000704 with port 1's PHY down and port 3's silent, expected 00000705
ERROR [PHY link change in phy_link within one round] link drop of PHY 2 shown after 217825425
ERROR [PHY link gate takes a port down and back] port 2 up 1 271.0 us after its link returned, receive clock kept 1
ERROR [one driver on MDIO at a time] master and PHY both drive MDIO
ERROR [ended transfers answered from the history] committed transfer whose slot was taken again answers state 4 value 4096
ERROR [stopped port down within 67 core cycles] PHY link down with the gate set: port 2 down after 1002 core cycles
ERROR [pages of a stopped port back within 853 core cycles] PHY link down with the gate set: port 2 pages back after 1151 core cycles, share lent after 1000
```

| Line of `tests/manifest/top.txt` | Before the fixes | `5a778ea` |
|---|---|---|
| `top_port_speeds`, `top_link_corrupt_frames` | pass | pass |
| `top_phy_management`, `top_phy_link_gate`, `top_history` | pass (listed as misses) | pass |
| `top_catch_port_rate` | fails, the plant of `055d4cb` run on a work tree with the new plants added | caught |
| `top_catch_corrupt_retrain`, `top_catch_stopped_port` | caught on the same work tree (the lines were in the long manifest) | caught |
| `top_catch_port_speed`, `top_catch_stopped_pages`, `top_catch_phy_read`, `top_catch_phy_change`, `top_catch_phy_gate`, `top_catch_phy_model`, `top_catch_history` | no plant | caught |

The PHY changes showed in `phy_link` 122.1, 93.0 and 124.2 us after the
PHY model changed its link, close to the 125 us bound, because the model
fixes its answer when the register address ends and the master takes the
link bit 16 MDC periods later. The gated port came back 19.4 us after its
PHY's link.

## Long runs

| Line of `tests/manifest_full/top.txt` | `055d4cb` | `5a778ea` |
|---|---|---|
| `top_port_speeds_long` | every rate figure met, two 10 Mb/s transfers timed out (bench) | passes, every transfer committed, 36 passed, 0 failed |
| `top_speed_change` | fails, stop latency and stale speed (RTL) | not repeated, listed miss |
| `top_pulled_cap_1000` | cap not reached (bench), down after 69 | at the cap, down after 69, pages back after 916 (RTL), listed miss |
| `top_pulled_cap_100` | cap not reached (bench) | at the cap, pages back after 927 (RTL), late replies rejected (bench), listed miss |
| `top_pulled_cap_10` | cap not reached (bench) | at the cap, pages back after 897 (RTL), listed miss |
| `top_link_corrupt_long` | replay count wrong (bench) | passes, 1.10 replays an event |

### Pulled port at its cap (review R-6)

On `055d4cb` none of the three runs got port 2 to its cap. The test had
each of its 28 transfers of 128 KB hold back its last 4 bytes, which leaves
every transfer part way through its last stripe. A port has four stripe
buffers, and the engine aborts a transfer whose data starts a stripe while
all four hold other transfers' partial stripes (code 9, `no_buffer`), as
the transfer engine section of the specification says. A run with the host
frames printed shows it as the first transfers reached their last stripe:

```
18562900000 host 2: notify kind 3 initiator 4 tag 0 code 9 value 131072
 ... initiators 4 to 11, tags 0 and 1, all aborted with no_buffer by 18.93 ms
46357593537 ERROR [pages of a stopped port back within 853 core cycles] port 2 holds 128 reserved and 128 allocated pages, not its cap of 896
```

Only 4 transfers (128 pages) were left when the clock stopped. The bench
now holds back the last 512 bytes, so every transfer stops on a stripe
boundary with all 32 pages allocated. The figures of `055d4cb` are for 128
pages, not the cap:

| Speed at the stop | Down after | Pages free after | Reservation back after | Share lent after |
|---|---|---|---|---|
| 1000 Mb/s | 69 | 594 | 594 | 118 |
| 100 Mb/s | 66 | 411 | 411 | 115 |
| 10 Mb/s | 59 | 412 | 412 | 108 |

(core cycles from the last receive clock edge, `055d4cb`, 128 pages, 58
minutes a run)

On `5a778ea` port 2 reached its cap in every run, 896 pages reserved and
allocated, at 32.06 to 32.10 ms, and the other ports then streamed 40
transfers of 4 KB each at 956.3 Mb/s. Each run took 43 to 44 minutes.

| Speed at the stop | Down after | Pages free after | Reservation back after | Share lent after |
|---|---|---|---|---|
| 1000 Mb/s | 69 | 916 | 916 | 118 |
| 100 Mb/s | 66 | 927 | 927 | 115 |
| 10 Mb/s | 39 | 897 | 897 | 88 |

(core cycles from the last receive clock edge, `5a778ea`, 896 pages)

```
stopping port 2's receive clock at 1000 Mb/s, port 0 share 4096
port 2: down after 69 core cycles, uncommitted pages free after 916, reservation back after 916, share lent after 118
ERROR [stopped port down within 67 core cycles] pulled at 1000 Mb/s with 896 pages: port 2 down after 69 core cycles
ERROR [pages of a stopped port back within 853 core cycles] pulled at 1000 Mb/s with 896 pages: port 2 pages back after 916 core cycles, share lent after 118
```

Every page is back within one rebalancing window (1,024 cycles), which is
what the requirements ask, but not within the 853 cycles of the interface
specification (host ports), so all three runs fail that check. The pages
come back 897 to 927 cycles after the stop. The README's known issue on the
engine's splice rate (one aborted transfer about every 18 cycles against the
7 of the specification's pulled-port timeline) fits this: 28 transfers
cost about 500 cycles of splices where the timeline has about 200. At 1000
Mb/s the port is also down 2 cycles late, as in the speed-change run. The
100 Mb/s run failed one more check, in the bench:

```
ERROR host 2 [query replies agree with the host] initiator 3 tag 0 ended lost, a later reply says state 2
```

Six query replies that the chip had queued before the stop were still
going out at 100 Mb/s when the bench declared port 2's transfers lost, and
the host model accepts only a final state from a reply that arrives after
that. The model should accept any state there for a transfer that it gave
up on purpose. It was not changed, because no run could be repeated before
this record was written. The three lines stay listed as misses.

### Ports at 10, 100 and 1000 Mb/s

`top_port_speeds_long` on `055d4cb` (23 min 46 s, 22.0 ms simulated)
reached every rate figure, but two of port 1's six 4 KB transfers at 10
Mb/s ended in `timeout`:

```
ERROR host 1 [every final status as expected] initiator 4 tag 0 (4096 bytes) ended timeout, expected committed
ERROR host 1 [every final status as expected] initiator 5 tag 0 (4096 bytes) ended timeout, expected committed
```

A 4 KB transfer takes 3.4 ms on the wire at 10 Mb/s, and the host kept
eight transfers open, so the fifth and sixth were granted at the start and
waited 13.6 ms for their data, past the 10 ms `data_timeout`. The engine
did what the specification asks. The host at 10 Mb/s now keeps two
transfers open.

| Port | Speed | Transfers | Rate between first and last commit, `055d4cb` | Figure |
|---|---|---|---|---|
| 0 | 100 Mb/s | 60 of 4 KB | 95.599 Mb/s | 94.0 |
| 1 | 10 Mb/s | 6 of 4 KB (4 committed) | 9.569 Mb/s | 9.4 |
| 2 | 1000 Mb/s | 600 of 4 KB | 955.540 Mb/s | 940.0 |
| 3 | 1000 Mb/s | 600 of 4 KB | 956.131 Mb/s | 940.0 |

The run of `5a778ea` (CI build, 26 min 26 s, 22.1 ms simulated) passed
every check, with all 1,266 transfers committed and every page stored once:

| Port | Speed | Transfers | Rate between first and last commit, `5a778ea` | Figure |
|---|---|---|---|---|
| 0 | 100 Mb/s | 60 of 4 KB | 95.620 Mb/s | 94.0 |
| 1 | 10 Mb/s | 6 of 4 KB | 9.565 Mb/s | 9.4 |
| 2 | 1000 Mb/s | 600 of 4 KB | 955.540 Mb/s | 940.0 |
| 3 | 1000 Mb/s | 600 of 4 KB | 956.131 Mb/s | 940.0 |

### Speed change in mid-traffic

`top_speed_change` on `055d4cb` (17 min 26 s, 15.5 ms simulated) failed
in three checks, and the bench is not at fault in any of them. Port 0's
clock stopped at 1000 Mb/s with 9 pages in flight and came back at 100 Mb/s,
then stopped with 1 page and came back at 10 Mb/s:

```
port 0: down after 69 core cycles, uncommitted pages free after 508, reservation back after 527, share lent after 119
ERROR [stopped port down within 67 core cycles] stop before 100 Mb/s: port 0 down after 69 core cycles
port 0 up again 1310960000 after its clock came back at 100 Mb/s
ERROR [port_speed shows the speed of each port] port 0 port_speed 2, host at 100 Mb/s
ERROR host 0 [every final status as expected] initiator 12 tag 2 (4096 bytes) lost, expected committed
ERROR [port takes transfers again after a speed change] port 0 at 100 Mb/s: 0 of 3 transfers committed
port 0: down after 66 core cycles, uncommitted pages free after 125, reservation back after 125, share lent after 116
ERROR [port_speed shows the speed of each port] port 0 port_speed 1, host at 10 Mb/s
```

The first failure is the monitor's latency. The clock and reset plan has
the stop declared up to 67 core cycles after the last edge, and `port_up`
follows through further registers, so at 1000 Mb/s, where the last edge comes
right after the last beacon change, the port is down after 69 cycles
against the 67 of the interface specification. The other two come from the
speed measurement. `wb_rgmii_mac` counts `rx_clk` cycles in the receive
domain, which the core holds in reset while the port is not present, that
is through the 1.31 ms clean-clock wait. The speed can only change two to
three windows after that reset ends, while `port_up` rises at once, so the
port is up at its old speed and the request frame that the host sends at
the new speed is lost. The MAC section of the specification has the speed
follow 10 to 15 us after the clock changes. The line stays a listed miss
and the RTL fault is reported with the command of the manifest line. The
other three ports streamed 240 transfers of 4 KB each at 955.8, 955.5 and
955.8 Mb/s between their first and last commits.

### Corrupted link frames (review R-1)

`top_link_corrupt_long` on `055d4cb` (6 min 25 s, 5.0 ms simulated) stored
every page once and in order with no retraining, but failed its replay
count:

```
link corruption: 50 frames planned, 50 corrupted, 50 CRC errors at the back-end, 33 replays, 0 retrains, 0 training columns, link dropped 0
ERROR [corrupted link frames replayed, no retraining] 33 replays for 50 corrupted frames, 40 needed
```

The bench counted one replay for each single event and for two frames in
a row, and two for a frame and its first replay. With events 60 us apart
at line rate, an event can fall while the back-end is still waiting for
the replay of an earlier corrupted frame, and the frame it takes next is
then ahead of the expected number, which it drops whatever its CRC. Such a
frame costs no replay. The back-end model now counts the corrupted frames
it was waiting for, and the check asks for at least one replay each. The
run of `5a778ea` (CI build, 7 min 58 s) passed every check:

```
link corruption: 30 events, 50 frames planned, 50 corrupted, 33 of them expected next, 50 CRC errors at the back-end, 33 replays (1.10 an event), 0 retrains, 0 training columns, link dropped 0
backend: 432 stored, 0 duplicates, 50 CRC errors, 186 ahead, 0 unlocked, 0 lost by reset, 0 failures
36 passed, 0 failed
```

So 17 of the 50 corrupted frames were ahead of the expected number, none
was one the back-end already held, and each of the other 33 took exactly
one replay, 1.10 replays a corruption event. The four ports ran at 956.9,
956.9, 956.7 and 956.9 Mb/s between their first and last commits, the same
as on `055d4cb`.

## What was not run

`top_catch_port_resume` (the `resume_abort` plant in a 20 ms speed-change
run) was not run. Without the plant the check already fails at 100 Mb/s,
so the run could not show the plant's own failure until the speed fault is
fixed, and the line is a listed miss. The speed-change test was not
repeated on `5a778ea`, since its failures are in the RTL. No run here used
a netlist, and none was repeated from a clean checkout.
