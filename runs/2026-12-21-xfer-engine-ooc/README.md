# Transfer engine and ingress crossbar, out of context at 67 MHz

We timed one transfer engine (with its stripe buffer and notify helpers) and
the ingress crossbar alone on the LFE5U-85F, speed grade 7, at 67 MHz, a
third above core_clk. Both were run with the unit script, seed 1:

    scripts/ooc.sh wb_xfer_engine 67 1 rtl/core/wb_xfer_stripes.sv rtl/core/wb_xfer_notify.sv
    scripts/ooc.sh wb_ingress_xbar 67 1

Tools were Yosys 0.69 (read_slang, synth_ecp5) and nextpnr-ecp5 0.11.1 with
the static placer.

| Run | Fmax (MHz) | LUT4 | CCU2C | FF | DP16KD | Result |
|---|---|---|---|---|---|---|
| engine, first | 20.98 | 12,821 | 471 | 3,862 | 1 | fails 67 MHz |
| engine, candidates registered | 24.57 | 13,535 | 545 | 3,910 | 1 | fails 67 MHz |
| crossbar, first | 60.11 | 6,223 | 0 | 1,256 | 0 | fails 67 MHz |
| crossbar, report registers | 96.88 | 4,278 | 0 | 1,392 | 0 | passes |

## Crossbar

The first crossbar took a channel's oldest stripe in flight, matched it
against each port, picked a channel round-robin for every port and read the
stripe id from the in-flight FIFO, all in one cycle:

    ERROR: Max frequency for clock 'clk': 60.11 MHz (FAIL at 67.00 MHz)

We put a report register on each channel. A channel moves its finished head
into the register when the register is empty, and each port picks from the
eight registers. A report now costs one more cycle, which does not matter at
one stripe every few hundred cycles a port. The crossbar then passed with
room to spare and lost a third of its LUTs:

    Info: Max frequency for clock 'clk': 96.88 MHz (PASS at 67.00 MHz)

## Engine

The engine fails by a wide margin and is about seven times its share of the
logic budget (7,200 LUTs for four engines, so 1,800 each). The first critical
path ran from the receive side's page pool update through the ahead-page
count, the allocation candidates and the round-robin task pick into the
sequencer, about 58 cells deep. We registered every task candidate and
made each task check its slot again on its first cycle. That moved the
critical path but gained only 4 MHz, because the next path is of the same
kind, from the close queue through the slot records to the owner counts:

    ERROR: Max frequency for clock 'clk': 24.57 MHz (FAIL at 67.00 MHz)

Both problems have one cause. The engine keeps its 64 slot records (state,
key, flags, age) in flip-flops and scans them all every cycle, for the tag
match, the free slot, the timeout and fault candidates and the transfers
ready to close, and reads them at several changing indices. That costs wide
multiplexers and long priority chains. The fix planned is to move the slot
records into the transfer table RAM that the budget already provides (one
EBR a port beside the stripe buffers), keep only the tag match and a few
summary bits in flip-flops, and replace the parallel scans with a sweep that
visits one slot a cycle (64 cycles a round, well inside every timeout and
close latency the engine needs). That is a rewrite of the control half of the
engine and was not started in this run.

## Not checked

Only seed 1 was run. The crossbar was timed with all four ports and eight
channels at full width, but its LUT count is not covered by a line of the
logic budget. The engine's logic was checked only by a short self-check
bench outside the repository (22 checks, all passing), not by a unit bench.

## Engine, second version

We rewrote the control half of the engine along the lines planned above.
Slot records now sit in three rows a slot of one 256 x 34 RAM (one EBR),
read and written only by a sequencer that does one task at a time: a parser
command, closing the oldest ready transfer, counting a freed slot back,
serving one initiator's queue, or visiting the next slot of a sweep. The
keys moved to four banks of LUT RAM searched four a cycle, the free slots,
queue links, failed-stripe flags, initiator records and close queue to
small LUT RAMs, and only the ahead pages (8 entries) and a few flags per
initiator stayed in flip-flops. The stripe buffer module lost its 64-bit
slot vector and its 128-bit completion register, which is now a LUT RAM
that records the lap of each completed sequence number. Every run used the
same script with the extra sources:

    scripts/ooc.sh wb_xfer_engine 67 SEED rtl/core/wb_xfer_keys.sv rtl/core/wb_xfer_stripes.sv rtl/core/wb_xfer_notify.sv

| Run | Seed | Fmax (MHz) | LUT4 | CCU2C | FF | DPR16X4 | DP16KD | Result |
|---|---|---|---|---|---|---|---|---|
| engine, first (above) | 1 | 20.98 | 12,821 | 471 | 3,862 | 78 | 1 | fails 67 MHz |
| engine, candidates registered (above) | 1 | 24.57 | 13,535 | 545 | 3,910 | 78 | 1 | fails 67 MHz |
| second version, as written | 1 | 38.44 | 4,017 | 370 | 2,639 | 58 | 2 | fails 67 MHz |
| counts as adder trees, keys in LUT RAM | 1 | 80.13 | 3,300 | 328 | 1,803 | 58 | 2 | passes |
| narrower decisions | 1 | 79.74 | 2,948 | 341 | 1,926 | 73 | 2 | passes |
| narrower decisions | 2 | 82.62 | 2,948 | 341 | 1,926 | 73 | 2 | passes |
| note fields in Icarus form | 1 | 84.40 | 2,965 | 341 | 1,926 | 73 | 2 | passes |
| note fields in Icarus form | 2 | 84.24 | 2,965 | 341 | 1,926 | 73 | 2 | passes |
| note fields in Icarus form | 3 | 80.91 | 2,965 | 341 | 1,926 | 73 | 2 | passes |
| final, faster port-down closes | 1 | 83.59 | 3,022 | 341 | 1,927 | 73 | 2 | passes |
| final, faster port-down closes | 2 | 83.07 | 3,022 | 341 | 1,927 | 73 | 2 | passes |

The first build of the new engine still failed. Its critical path was 32
cells deep and ran through the count of enabled initiators holding no slot,
which Yosys had built as sixteen chained 5-bit increments, and the key
banks had come out as flip-flops (939 LUT4 for 64 keys) because they were
declared as one two-dimensional array:

    ERROR: Max frequency for clock 'clk': 38.44 MHz (FAIL at 67.00 MHz)

We wrote the counts as adder trees and declared each key bank as its own
array, which Yosys maps to TRELLIS_DPR16X4. The engine then passed:

    Info: Max frequency for clock 'clk': 80.13 MHz (PASS at 67.00 MHz)

Trial syntheses with single pieces of logic removed showed where the LUTs
went. The notify entry was built from six full 64-bit sources (about 190
LUT4), the port cap check and the data range check cost about 290 between
them, and the task pick used a modulo 5 of a 32-bit sum. We now keep the
notify fields and pick the initiator and tag with one bit, keep the cap's
headroom and spare pages in registers, check the range against the granted
words of the previous stage, and pick tasks without wrapping (the sweep is
always ready and comes last). The final critical path runs from the
sequencer's initiator number through the initiator RAM into the cap check:

    Info: Max frequency for clock 'clk': 84.41 MHz (PASS at 67.00 MHz)

Icarus does not take named assignment patterns for structures, so the
notify fields are now set by concatenation, which changed the netlist a
little. Last, the port-down round now puts an aborted transfer straight
into the close queue when none of its stripes waits to go, and skips the
slot counting while it runs, which cost 57 LUT4.

The engine is still about 1.7 times its share of the logic budget (1,800
LUT4). Synthesized alone, the notify framer takes 280 LUT4, the stripe
buffers about 380 and the key search 104, so the control half takes about
2,250. It uses 2 EBR (stripe buffers and slot records), which is the budget's
share, and 73 distributed RAM blocks that the LUT4 figure does not include.

The engine does not meet the pulled-port timeline of the specification,
which counts on a close every 7 cycles. Here each aborted transfer costs a
sweep visit and a close task, about 18 cycles, so 40 transfers take about
720 cycles to splice instead of 280. The specification also moves the port
limits to 1,280 pages and 40 ahead pages with a part kept for each of 32
leaves, while this engine still has the 896 pages of wb_pkg and 8 ahead
pages held in flip-flops.

### Not checked

Seeds 3 and 4 were not run on the final version (seed 3 passed one step
earlier, at 80.91 MHz). Behaviour was checked by a self-check bench
outside the repository (35 checks, all passing: the
first version's 22 plus a busy tag, two interleaved initiators, requests
refused and data still landing with the link down, a failed stripe, the
port going down in mid-transfer, and every slot, reservation and ahead page
back at the end). The bench was seen to fail (2 checks) on a copy of the
engine whose offset check always passed. It has one enabled
initiator most of the time, so the slot floor, the port cap with many
initiators and the ahead sharing between many initiators were not
exercised, and it was not run in Icarus. The port-down round took 404
cycles in the bench, with little else to do.
