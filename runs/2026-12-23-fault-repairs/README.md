# Design fault repairs: each test on the tree before and after

Each fault below has a test that was written from the specification and
run on `130f68f`, the tree before the repairs, where it failed, and on
`2871924`, where it passes (engine and top manifests in this checkout, and
the whole CI from a clean clone). The engine of the merged tree was timed
alone on two seeds, and the whole design placed and routed in
`runs/2026-12-23-fifteenth-pnr`.

| Fault | Test | On `130f68f` | On `2871924` |
|---|---|---|---|
| A stalled initiator holds the port's ahead pages | `engine_ahead_kept`, `engine_ahead_kept_many`, `top_ahead_kept` | no grant for initiator 1 in 1,500 cycles; 0 of 12 idle initiators granted; top: commit 754 µs after the request, after the stall's timeout | granted and committed while initiator 0 stalls; every idle leaf granted |
| Four transfers in turn at line rate overrun the receive FIFO | `engine_line_rate_four`, `top_line_rate_four` | FIFO peak 1,023 of 1,023 words, 2 overruns, 2 of 4 committed; top: `port_overruns` 2, two `offset_gap` aborts | peak 381 words, 0 overruns, 4 of 4 committed; top: `port_overruns` 0 |
| Pulled port's pages late with many transfers open | `engine_pulled_48`, `engine_pulled_64`, `engine_port_down_slots`, `top_pulled_many`, `top_pulled_enable` | last splice 1,011 and 1,219 cycles after `port_up` fell (bounds 337 and 449); top: back after 1,039 and 1,020 cycles | last splice 201 and 265 cycles; 64 slots at the 896-page cap spliced by 390; top: back after 149 and 82 |
| Remote resets reach running logic between its edges | `scripts/check_reset_crossings.py` on the synthesized netlist, `tests/manifest/reset_crossings.txt` | 11,973 paths in 1,727 groups | none |
| HyperRAM read capture cannot train for some round-trip phases | `scripts/hr_read_reach.py` | 13.3% of phases give no run of 4 taps | not repaired here; repaired by the two-phase capture, `runs/2026-12-23-hr-read-reach` |
| `staging` reads 0x0000_1000 after reset | `rebalancer_staging` | 0x00001000 after reset, 0x04B01000 after an apply | 0 |
| Notify names class 0 | `engine_notify_class` | class 0 for a class 1 request | class 1 |
| Fragment of a notify after a transmit reset | `mac_tx_reset_notify_*` | 9, 12 and 8 stray frames at 1000, 100 and 10 Mb/s in 12 resets | none |
| No answer from a disabled port | `engine_port_down_answer`, `top_disabled_port` | no notify in 15,000 cycles; top: none in 300 µs | `port_down`, value 4,096 |
| Trace holds about 2,048 events at real rates | `trace_capacity_sparse`, `trace_capacity_burst` | 2,050 and 14,330 distinct events | 16,384 and 16,384 |

The pulled-port runs of the full-length manifest, run once each with the
CI binary of this tree (`+test=pulled_cap +speed=SPEED +time_limit_us=60000`),
passed with every check: at 1000, 100 and 10 Mb/s port 2 went down after
67, 66 and 39 core cycles and its uncommitted pages were free after 600,
599 and 576, against 916, 927 and 897 on `130f68f`.

The merged engine timed alone (`scripts/ooc.sh wb_xfer_engine 67 SEED` with
its three submodules) reaches 94.17 and 96.44 MHz on seeds 1 and 2, against
112.09 on `130f68f` seed 1, and takes 6,241 LUT sites, 2,996 flops and 4
DP16KD.

Two tests that passed before failed on the merged tree and were corrected
in the benches, not the RTL. `engine_port_down_slots` streamed all 16
initiators at once in frames that end inside a stripe, which leaves more
than four transfers part way through a stripe once every initiator can be
granted, and the engine rightly refused them with `no_buffer`; it now
sends whole stripes. `top_ecc_page_map_fatal` expected every committed
page at the back-end after a page map double-bit error, which the
specification lets a dropped drain queue lose; the back-end now forgives
pending pages from the injection on.
