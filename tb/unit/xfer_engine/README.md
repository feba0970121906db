# Transfer engine and ingress crossbar unit benches

The engine bench puts one `wb_xfer_engine` (port 1) on the real `wb_ingress_xbar` and surrounds them with behavioural neighbours written from their port lists. A host model sends transport frames on the MAC receive stream and parses every notify frame. The allocator hands out pages in a scattered order and can refuse, the rebalancer admits or denies in the next cycle, and the page map answers links and splices three to five cycles late and frees committed slots after a drain delay. Eight channel write ports take stripes under back-pressure and report `wr_done` after a latency. The crossbar bench drives four port stand-ins into the same eight channel stand-ins.

Besides the checks of each test, the engine bench checks in every run that:

- every notify frame has the right addresses, EtherType, `version_type`, count, zero header bytes and padding, and length,
- a notify frame that starts while the port is down holds only `port_down` refusals,
- grants step by one page up to the length and follow the page's link and the admission,
- every stripe lands in channel (k + p) mod 8 with the transfer's data and zeros after its last word, and only for filled stripes,
- a commit comes after every page is linked, all data is sent and every stripe has its `wr_done`,
- opens take free slots in the order they became free,
- every admission request fits the port cap and the floor rule for every other leaf, enabled or not, and asks for the head's whole page count,
- no allocation or admission is made while `port_up`, `link_up`, `path_up` or `pool_ready` is low,
- at most 24 pages are allocated ahead of the data, and an initiator already holding ahead pages gets another only while every other leaf holding none, enabled or not, still has its kept page,
- every abort's unallocated pages come back as a cancel, and at the end every page is back, every transfer closed and no error, reply or committed notify left unclaimed.

The `ahead_kept`, `line_rate_four` and `pulled` tests leave the eight-page ahead check out, since each leaf keeps an ahead page of its own. A notify may name class 1 only for an initiator and tag whose last refused request asked for class 1.

The burst tests put their request and query frames on the same model of the line and the receive FIFO as `line_rate_four`, back to back ahead of the data. The host there keeps at most four transfers started and unfinished at once, because their 1,476-byte frames end inside stripes and a fifth would draw `no_buffer`. A transfer that loses a frame to an overrun is expected to abort from then on.

## Running

From the repository root, `python3 scripts/run_tests.py tests/manifest/xfer_engine.txt` runs everything (about a minute of building and two minutes of runs on one job). One test is run with `make -s -C tb/unit/xfer_engine engine TEST=name` or `xbar TEST=name`, with `ARGS=+seed=n` for another random sequence. Build products go to `build/engine_tb/`.

| Bench | Test | What it covers |
|---|---|---|
| engine | `sizes` | 4 KB, 8.5 KB, 64 KB, 128 KB, 4 B, 10,000 B and 4,100 B transfers, requests riding in data frames and batched in request frames, four initiators at once |
| engine | `admission` | denials then admission, demand, the next transfer waiting for the previous one's pages |
| engine | `errors` | every bad request, `tag_busy`, `unknown_tag`, each `out_of_range` case, `offset_gap`, a short frame, a request riding on a refused frame |
| engine | `no_slot`, `no_buffer` | the slot floor with 14 leaves disabled and then with all enabled, four partial stripes |
| engine | `timeout` | a lost last frame, the timeout window, no timeout before admission or with a timeout of 0 |
| engine | `port_down` | aborts without notify, commit of a complete transfer, refusal while the port is down and during the port-down passes |
| engine | `port_down_slots` | all 64 slots open with the 896-page cap granted when the port goes down: every abort spliced within 460 cycles of `port_up` falling, and the splice times printed |
| engine | `port_down_queued` | the port going down while full stripes wait in the engine behind full channels: those transfers are spliced only after their stripes have gone, `clearing` stays high until then |
| engine | `channel_down` | a stripe lost in flight, stripes dropped by a down channel |
| engine | `query` | replies in all six states and in order |
| engine | `link_down` | `link_up`, `path_up` and `pool_ready` low in turn |
| engine | `owner_limits` | one initiator filling the port cap, every other still admitted |
| engine | `ahead` | nine pages ahead for a lone initiator with 16 enabled, the kept page of a second initiator at once, a written page freeing one shared place |
| engine | `frames`, `header_wait`, `notify_full` | dropped and partly ignored frames, the wait after a data frame header, a full notify queue |
| engine | `random` | six initiators with stalls, refusals and denials everywhere |
| engine | `ahead_kept`, `ahead_kept_many` | a leaf holding nothing gets a grant and commits while one or four leaves stall with pages ahead |
| engine | `notify_class` | the class bit of `bad_request` and `port_down` notifies |
| engine | `port_down_answer` | a request while `port_up` is low answered with `port_down`, nothing stale after |
| engine | `line_rate_four` | four transfers in turn at 1000 Mb/s through a model of the MAC's 1,023-word receive FIFO, no overrun |
| engine | `request_burst_48`, `request_burst_64`, `request_burst_uneven` | request frames back to back ahead of line-rate data through the receive FIFO model: 48 entries for one 64 KB and 47 4-byte transfers, 64 entries for 64 KB and 128 KB transfers, and 48 in frames of 13, 16, 7 and 12 entries, every transfer committed |
| engine | `query_burst` | four frames of 16 queries ahead of a 128 KB transfer's next data frames, every reply in order |
| engine | `request_then_query_burst` | the 64 requests of `request_burst_64`, then, 32 us after the last request frame, four frames of 16 queries about them, both bursts ahead of line-rate data: no overrun, every reply in order with a waiting, receiving or received state, every transfer committed; the planted fault `small_fifo` cuts the FIFO model to 400 words |
| engine | `late_leaf_ahead`, `late_leaf_slot`, `late_leaf_cap` | a leaf enabled while the others hold 23 pages ahead, 63 slots or 864 pages of the cap gets its kept page, slot or 32 pages and its grant |
| engine | `pulled_48`, `pulled_64` | the port-down round with 48 and 64 transfers open, the last abort splice within 7 cycles a transfer of `port_up` falling |
| crossbar | `random`, `parallel`, `round_robin`, `stall`, `flight`, `down` | whole stripes, four at once, turns, a stalled channel, eight in flight, a down channel |

The `catch` entries of the manifest run a test with `+plant=name`, which corrupts the input of one checker, and pass only if the run fails in that checker.

## Not covered

The benches do not reset the engine in mid-traffic, do not check the order in which closes wait for earlier stripes, and do not check that the crossbar takes the channels' reports in turn.
