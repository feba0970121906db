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
