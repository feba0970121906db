# Request bursts ahead of line-rate data and leaves enabled late

Two faults, each with tests written from the specification and run on
`9a1fd9a` (before), on `744ade0` (parser and limits repaired) and on
`4e2af1e` (lane padding added). The engine and crossbar were timed alone,
and the whole design was placed and routed in `runs/2026-12-23-nineteenth-pnr`.
The top-level runs before and after `744ade0` are recorded in
`runs/2026-12-23-request-burst-late-leaf`. The fault's burst counts 1 + 15
x 3 = 46 entries of its own, so the benches add two 4-byte requests of
initiator 0 to fill three frames of 16.

## Request entries starve the receive FIFO

The parser handled one entry at a time and held `rx_ready` low while it
waited: two words, a 17-cycle key search, then a sequencer turn that came
after an owner task and a sweep visit. An entry cost 31 to 49 cycles, and
the data frames behind a burst of request frames overran the FIFO.

We made three changes. The parser now reads and searches the next entry of
a frame while the sequencer works on the one before, and corrects the
search result with the key writes made meanwhile (a request that takes a
slot clears the old key and writes its own). The keys moved to eight banks
of 8, so a search ends within 10 cycles. Waiting commands take two tasks in
every three, so the sweep still gets at least every twelfth task.

With that, the 48-entry burst of the fault still overran on `744ade0`, for
a second cause. Each 4-byte transfer sent a whole 128-word stripe of zeros
on the port's one lane, 128 cycles against 34 for its frame on the line,
so the eight stripe buffers filled and the receive stream stalled 220 of
every 250 cycles. The engine now sends only a stripe's filled words, and
the crossbar pads a short stripe with zeros after the port's last word
while the port's lane goes on with the next stripe.

| Test (engine bench) | `9a1fd9a` | `744ade0` | `4e2af1e` |
|---|---|---|---|
| `engine_request_burst_48` | 5 overruns, 46 of 48 committed, last entry 1,927 cycles after the first frame | 5 overruns, 45 of 48, last entry 896 cycles | no overrun, FIFO peak 620 of 1,023 words, 48 committed |
| `engine_request_burst_64` | 1 overrun, 63 of 64, last entry 2,389 cycles | no overrun, peak 386 words, 64 committed, last entry 1,196 cycles | same |
| `engine_request_burst_uneven` (13, 16, 7, 12 entries) | passes, peak 973 of 1,023 words | peak 385 words | peak 385 words, last entry 915 cycles |
| `engine_query_burst` (64 queries) | 1 overrun, `offset_gap` abort | no overrun, peak 566, 64 replies in 1,234 cycles | same |
| `top_request_burst` (48 entries at the FPGA top, RGMII at 1000 Mb/s) | `port_overruns` 1, 47 of 48 committed, `offset_gap` abort | `port_overruns` 0, 48 of 48 committed | passes in the clean-clone CI named in the README |

`engine_request_burst_uneven` does not fail on `9a1fd9a` in the bench: its
line model brought the FIFO to 973 of 1,023 words there, short of the
overrun that the same burst caused at 38 us on the board model.

## A leaf enabled late finds its part lent

The ahead rule, the slot floor and the port cap kept a part only for each
leaf enabled at the time, so the part of a disabled leaf went to the busy
ones and nothing gave it back when the leaf was enabled. Every leaf now
keeps its part of the three limits whether it is enabled or not.

| Test | `9a1fd9a` | `744ade0` and `4e2af1e` | |
|---|---|---|---|
| Test | `9a1fd9a` | `744ade0` and `4e2af1e` |
|---|---|---|
| `engine_late_leaf_ahead` | 24 pages ahead, no grant | 23 ahead, grant 46 cycles after the request |
| `engine_late_leaf_slot` | 64 slots taken, the late request refused with `no_slot` | 63 taken, grant 44 cycles after |
| `engine_late_leaf_cap` | 896 pages admitted, the late request never admitted | 864 held, grant 65 cycles after |
| `engine_no_slot` (rewritten to the repaired floor) | fails | passes |
| `top_late_leaf` (staged `owner_weight` write over USB) | 24 ahead, initiator 15 granted 0 bytes in 300 us | 23 ahead on `744ade0`, granted 4,096 bytes 4.0 us after its request |

## Units alone

`scripts/ooc.sh wb_xfer_engine 67 SEED` with its four submodules, and
`scripts/ooc.sh wb_ingress_xbar 67 1`, static placer.

| Unit | `9a1fd9a` | `744ade0` | `4e2af1e` |
|---|---|---|---|
| Engine, seed 1 | 94.17 MHz, 6,241 LUT sites | 85.22 MHz, 6,376 | 91.71 MHz, 6,023 |
| Engine, seed 2 | 96.44 MHz | 86.94 MHz | 95.44 MHz |
| Crossbar, seed 1 | not run | not run | 95.33 MHz, 3,571 LUT sites |

The worst engine path on `744ade0` runs from the slot record RAM's output
through the port-down pass into the sequencer's slot register, a path that
was there before. The crossbar was not timed before the change.

## Not run

Two bursts 32 us apart, which the specification's 64-entries-in-32-us
limit is derived for. Small transfers on all four ports at once, which the
eight channels cannot write at line rate.
