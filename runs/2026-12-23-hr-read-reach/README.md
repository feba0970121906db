# HyperRAM read reach: capture on two clock phases

The read capture of `edd80ae` sampled each DQ and RWDS pin in an IDDRX1F on
hr_clk behind a DELAYF of 127 taps (3.18 ns). The eye repeats every 5 ns of
sampling phase, so for about 14% of round-trip phases no run of four
passing taps exists and the channel never trains, and for another 14% the
tap lands with less margin than the read budget asks.

From `cf5ff9b` the DELAYF output leaves the I/O cell for fabric flops on
both edges of hr_clk and both edges of hr_clk90 (`wb_hr_capture`). The
channel's `capture_phase` picks the pair that reaches `dq_in` and `rwds_in`
with the IDDRX1F's latency. Training sweeps the 128 taps in phase 0 and
then in phase 1 and takes the longest run in either, and the chosen phase is
bit 7 of `delay_setting` and bit 15 of `hr_status`. The two ranges together
cover 5.68 ns. No other clock was needed: hr_clk90 already drives CK.

## Tests

Both tests were written from the specification and run on the RTL and
bench models of `edd80ae` (temporary worktree, test added) and of the
repaired tree. The device model was given the budget's 1.31 ns eye
(`output_skew` 3.69 ns).

| Test | `edd80ae` | Repaired (`cf5ff9b`, bench `0271992`) |
|---|---|---|
| `hr_channel_read_reach`: clock-to-data 4.0 to 9.0 ns in 0.25 ns steps; each must train within 500 us and run stripes with no capture fault at the trained value and 0.22 ns either side | fails 5 of 21 steps: 7.50, 7.75 and 8.00 ns never train; 7.25 and 8.25 ns train (tap 4, window 0 to 9; tap 122, window 118 to 127) but take capture faults 0.22 ns away | passes all 21; phase 1 chosen at 4.0 ns and from 6.75 to 9.0 ns; trained 250 to 287 us after the hr reset |
| `top_hr_read_reach`: all eight channels with the 1.31 ns eye at 6.75 to 8.5 ns, 0.25 ns apart, through the FPGA top | fails (60 passed, 3 failed): channels 3, 4 and 5 (7.5, 7.75, 8.0 ns) never train, `path_up` stays 0 and every transfer ends `port_down` | passes: `path_up` at 273 us, every channel in phase 1 at taps 102, 93, 83, 73, 63, 53, 43, 33, 16 transfers committed |

Lines of the `edd80ae` run:

```
reach step 7.25 ns: phase 0 tap 4, P 3 aligned, window 0 to 9, trained in 195.3 us
FAILED later by the margin: 0 stripes written and 0 read at clock-to-data 7.47 ns, 1 capture faults
FAILED clock-to-data 7.50 ns: trained within 500000000 of the reset (500.0 us, 26 failed sweeps)
FAILED every clock-to-data step trained and kept its margin (5 steps failed)
```

`hr_channel_rejects_narrow_margin` checks that the reach test fails when
it asks for 0.70 ns a side, more than the 1.31 ns eye holds, and the planted faults `phase_best` (best
phase stuck at 0) and `phase_pin` (capture phase output stuck at 0) are
caught by the training check.

## Retraining

A retraining now reads 256 taps instead of 128. At full load it takes about
1.53 ms (0.7 ms before) and at two-thirds load 370 to 510 us. The retrainer
still follows 0.25 ps/us at full load (`hr_channel_retrain_board`, six
retrainings in 10.69 ms), 1,500 times the drift derived for the board, but
no longer 0.5 ps/us: `hr_channel_retrain_board_double`, which passed before,
fails its capture during the third retraining and is a listed miss. The
3 ms runs of `hr_channel_retrain_slow_drift` now hold four retrainings
against the six they ask for; that run is a listed miss too, and the same
drift over 6 ms passes (`hr_channel_retrain_slow_drift_6ms`, eight
retrainings). At the top level `top_hr_retrain` saw 624 to 707 pattern reads
a channel in 1.37 ms (484 to 532 before).

## Budget

`scripts/hr_read_reach.py` with the budget's terms and the capture
aperture at the read-capture skew check's limit of 1.07 ns:

```
capture scheme                               no run  whole  m < 0   worst
hr_clk and hr_clk90 in fabric (as built)        0.0   94.6    0.0   +0.14
same, with the IDDRX1F's set-up and hold        0.0   74.6    0.0   +0.27
IDDRX1F on hr_clk alone                        13.3   37.3   14.1   -0.20
```

The routed aperture is in `runs/2026-12-23-sixteenth-pnr`.

## Channel timed alone

`OOC_BUILD=build/ooc/hr16-sSEED scripts/ooc.sh wb_hr_channel 133 SEED rtl/core/wb_async_fifo.sv rtl/core/wb_reset_pair.sv`
on the RTL of `cf5ff9b`:

| Seed | hr_clk (target 133) | core_clk |
|---|---|---|
| 1 | 164.77 MHz | 154.29 MHz |
| 2 | 160.88 MHz | 152.84 MHz |

## Not checked

The bench's capture flops are ideal, with no set-up, hold or routed skew
between the nine pins, so the margin test covers the eye and the centring,
not the routing; the routed aperture is measured only by the skew check.
The device model widens its eye when clock-to-data is below its output
skew, so the reach tests stay above 3.69 ns.
