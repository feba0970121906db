# Request bursts and a late leaf at the top level

Two engine faults were seen at the top level and repaired in the engine
(`744ade0`). The parser handed each request entry to the sequencer and
waited 31 to 49 core cycles for it, reading no receive word meanwhile, so
a burst of request entries ahead of line-rate data overran the receive
FIFO. The parser now reads and searches the next entry while the sequencer
works on the one before. The second fault was in the port limits, where a
disabled leaf's kept ahead page counted as shared, so a leaf enabled after
the others had taken that page found none free. Every leaf now keeps its
part of the three limits whether it is enabled or not.

We ran the two new top-level tests on the bench of `8301ebb` with the RTL
before the repair, and on `a12f744`, which merges `744ade0`. Every run used
the CI build of its tree (`make -s -C tb/top bin`, here with `-j 2` and
`-flto=2`), one run per log.

| Test | Before (`8301ebb`) | After (`a12f744`) |
|---|---|---|
| `top_request_burst` | `port_overruns` 1, first seen 61.7 us after the first request frame, 47 of 48 committed, initiator 0's 64 KB transfer ended `offset_gap` | `port_overruns` 0, 48 of 48 committed |
| `top_late_leaf` | 24 pages ahead with initiators 0 to 14, initiator 15 granted 0 bytes 300 us after its request | 23 pages ahead, initiator 15 granted 4,096 bytes 4.0 us after its request with the other 15 stalled |

```
before  1416123358 port 0 port_overruns 1, seen 61.7 us after the first request frame
before  1575663785 request burst: 47 of 48 committed, port_overruns 1, 3 request frames, 52 data frames
after   2164995089 request burst: 48 of 48 committed, port_overruns 0, 3 request frames, 92 data frames

before  1414560386 initiators 0 to 14 granted 24 pages ahead, 24 allocated on port 0
before  1750289775 initiator 15 granted 0 bytes, 15 others stalled, 24 pages granted ahead to them
after   1414560386 initiators 0 to 14 granted 23 pages ahead, 23 allocated on port 0
after   1454289775 initiator 15 granted 4096 bytes 4.0 us after its request, 15 others stalled, 23 pages granted ahead to them
```

In both late-leaf runs the staged `owner_weight` write applied 5.5 us
after it was written, and once the others sent their data all 16
transfers committed. Before the repair the named check was the only one
to fail. The runs took 63 s and 160 s of wall time before the repair on a
lightly loaded machine. The whole top manifest judged the 28 CI logs of
`a12f744` (four runs at a time, 884 s on a machine with a load of about
15) with 54 passed and 0 failed.

The second form of the burst (`request_burst_uneven`, 16 initiators with
three transfers of 64 or 128 KB each in request frames of 13, 16, 7 and 12
entries, all four frames ahead of the data) did not overrun on either
tree, so it does not show the first fault. Before the repair (a build of
the bench just before `8301ebb`, whose later edits change only this test's
messages) it ran to 39.9 ms of simulated time in 1,712 s with `port_overruns` 0 and 43 of 48
committed. The five others ended with `timeout`, and the verbose run of
the same test after the repair (`+host_verbose`, stopped at 27 ms once it
had shown this) gives the reason:

```
 9007600000 host 0: notify kind 1 initiator 13 tag 1 code 0 value 4096
20017600000 host 0: notify kind 3 initiator 13 tag 1 code 6 value 131072
```

Initiator 13's second transfer got its kept page at 9.0 ms and the host
model sent nothing for it, because the host keeps sending a transfer whose
grants arrive before it runs dry, so transfers run one after another. The
engine then timed it out at the reset `data_timeout` (500,000 cycles), as
the specification says. The same five transfers (initiators 13 and 14,
second transfer, initiators 1 to 3, third transfer) timed out after the
repair, where the run ended the same way at 39.9 ms (1,913 s, `port_overruns`
0, 43 of 48 committed). The test stays as a listed miss of the long manifest until the
host model takes turns between granted transfers.

The engine's own benches and the whole design's timing were not run here.
