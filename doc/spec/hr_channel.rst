HyperRAM channel
----------------

Each of the eight channels (``wb_hr_channel``) drives one 1.8 V HyperRAM
device of 128 Mb, eight bits wide and double data rate, with CK at 100 MHz
from ``hr_clk``. The core hands the channel whole stripes of 512 bytes. Write
stripes and read commands cross into ``hr_clk`` through asynchronous FIFOs,
the channel runs each stripe as one linear burst, and read data comes back
through a FIFO into ``core_clk``. After every reset the channel trains its
read-capture delay on a known pattern and only then reports itself up.

A stripe is 128 words of 32 bits on the core side and 256 bus cycles on
the device. Byte ``j`` of word ``i`` (bits ``8j+7:8j``) sits at byte address
``512p + 4i + j``, and the bytes of a burst cross DQ in address order, the
first on a rising CK edge.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Byte address
     - Contents
   * - ``512 p`` to ``512 p + 511``, ``p`` from 0 to 16,383
     - the stripe of page ``p`` that this channel holds
   * - 0x80_0000 to 0x80_003F
     - training pattern (64 bytes)
   * - everything else
     - unused

Stripe ``k`` of page ``p`` lives in channel ``(k + p) mod 8``, so each
channel holds at most one stripe of a page and the stripes fill exactly the
lower 8 MB. The training pattern lies above them, so a training after a
reset or a retraining in service never touches a buffered page. The channel
never writes the training region during a stripe transfer and never writes
below 8 MB during training. A 64 Mb device would have no room above the
pages, which is why the channel needs 128 Mb.

Core side
~~~~~~~~~

All core-side signals are in ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``wr_valid``, ``wr_ready``, ``wr_data``
     - in, out, in
     - one word of a write stripe moves when both are high at a clock edge
   * - ``wr_page``, ``wr_last``
     - in
     - page of the stripe, held for all 128 words, and the marker of word 127
   * - ``wr_done_valid``, ``wr_done_page``
     - out
     - one-cycle pulse when a stripe is complete in the device
   * - ``rd_cmd_valid``, ``rd_cmd_ready``, ``rd_cmd_page``
     - in, out, in
     - one read command (a whole stripe) moves when both are high
   * - ``rd_valid``, ``rd_ready``, ``rd_data``, ``rd_last``
     - out, in, out, out
     - read data, 128 words a command with ``rd_last`` on word 127
   * - ``down``
     - out
     - high from reset until the channel has trained (see Resets)
   * - ``trained``
     - out
     - the inverse of ``down``
   * - ``delay_setting``
     - out
     - capture phase (bit 7) and delay tap (bits 6:0) chosen by the last
       successful training, 0 after reset
   * - ``collisions``
     - out
     - refresh collisions seen on stripe bursts since the channel last
       started, wrapping at 65,536
   * - ``retrain_interval``
     - in
     - ``hr_clk`` cycles between retrainings, 0 for never

The channel counts words and closes a stripe at every 128th word it
accepts, so ``wr_last`` must be high exactly on that word. Only the
testbench checks it. ``wr_done_valid`` pulses once per stripe in the order
the stripes were accepted, and it has no ready, so the core must take every
pulse. Read data returns in command order.

Reads are not ordered against writes. A read command that meets a write of
the same page can return the old or the new contents, or a mix, so the core
reads a stripe only after it has seen that stripe's ``wr_done``.

The write FIFO holds four stripes (512 words), the read FIFO four stripes,
and the page and command FIFOs four entries each. ``wr_ready`` and
``rd_cmd_ready`` fall when their FIFOs are full. A read burst starts only
when the read FIFO has room for the whole stripe, so a core that stops
taking read data stalls reads but not writes. A write burst starts only when
all 128 words of the stripe are in the write FIFO.

When a read command and a complete write stripe both wait, the read goes
first. Writes can therefore wait as long as the core keeps read commands
queued, which happens only while the drain is behind.

``retrain_interval`` must come from a register. The channel copies it into
``hr_clk`` through a two-flop synchronizer and takes a new value once it has
held for two cycles, so a change takes effect within about five ``hr_clk``
cycles.

Device side
~~~~~~~~~~~

The device-side ports are in ``hr_clk``. The FPGA shell turns them into pin
activity with ODDRX1F cells, delays reads with a DELAYF, samples them in
the read capture (``wb_hr_capture``, below), and drives CK and CK# from
``hr_clk90`` while ``ck_enable`` is high.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``cs_n``
     - out
     - CS#
   * - ``ck_enable``
     - out
     - one CK pulse in each cycle in which it is high
   * - ``dq_out``, ``dq_oe``
     - out
     - bits 7:0 go out on the rising CK edge, bits 15:8 on the falling edge
   * - ``rwds_out``, ``rwds_oe``
     - out
     - write mask, always 00 (no byte is masked)
   * - ``dq_in``, ``rwds_in``
     - in
     - bits 7:0 (bit 0) captured on a rising edge of the capture phase's
       clock, bits 15:8 (bit 1) on the following falling edge
   * - ``capture_phase``
     - out
     - 0 captures on the edges of ``hr_clk``, 1 on the edges of ``hr_clk90``,
       a quarter period later
   * - ``delay_load_n``, ``delay_move``, ``delay_direction``
     - out
     - DELAYF LOADN, MOVE and DIRECTION
   * - ``delay_limit``
     - in
     - DELAYF CFLAG

We number cycles from the one in which the first command word is on
``dq_out`` (cycle 0). The shell must delay ``cs_n``, ``ck_enable``,
``dq_out``, ``dq_oe``, ``rwds_out`` and ``rwds_oe`` by the same number of
cycles, with each CK rising edge a quarter period after the data changes,
so bus cycle ``n`` of the device sees what the channel drove in cycle ``n``.
Whatever the device drives in bus cycle ``n`` must reach ``dq_in`` and
``rwds_in`` in cycle ``n + P``, where the round trip ``P`` is 1 to 4 cycles
and includes the output delay. Depending on the delay line, the byte of a
rising CK edge lands either in bits 7:0 of cycle ``n + P`` (aligned) or in
bits 15:8 of that cycle, with the byte of the falling edge in bits 7:0 of
the next cycle (shifted). The channel handles both and learns ``P`` and the
alignment in training.

Each of the nine input pins passes its DELAYF and then ``wb_hr_capture``,
which samples it in fabric flops on both edges of ``hr_clk`` and on both
edges of ``hr_clk90``. On each ``hr_clk`` rising edge the capture puts the
pair of the phase that ``capture_phase`` selects on ``dq_in`` and
``rwds_in``: for phase 0 the samples of the previous rising and falling
edges of ``hr_clk``, as an IDDRX1F would give them, and for phase 1 those
of the previous rising and falling edges of ``hr_clk90``. The round trip
``P`` and the alignment below hold for either phase. A quarter period of
phase and the delay line's 127 taps (3.18 ns) together reach over one bit
time and the eye, which the delay line alone cannot (Interface timing
budgets, HyperRAM read).

The shell must instantiate DELAYF with ``DEL_MODE`` USER_DEFINED and
``DEL_VALUE`` 0. Following the ECP5 model, LOADN low returns the delay to
``DEL_VALUE``, each MOVE pulse steps one tap (about 25 ps) when it falls,
DIRECTION 0 increases the delay and 1 decreases it, and CFLAG rises at the
end of the range (tap 127 when increasing). The channel holds
``delay_direction`` at 0, so it only ever counts up from tap 0. It pulses
``delay_move`` for one cycle at most once every five cycles and starts no
read within four cycles of a MOVE or LOADN.

Device settings
~~~~~~~~~~~~~~~

The figures below are assumed datasheet figures for a 128 Mb, 1.8 V,
single-die HyperRAM.

.. list-table::
   :header-rows: 1

   * - Figure
     - Assumed value
     - Channel
   * - Initial latency (CR0 bits 7:4 = 0001)
     - 6 clocks
     - 6 clocks, doubled to 12 on a refresh collision
   * - Read-write recovery tRWR
     - 40 ns
     - CS# high for at least 5 cycles between transactions
   * - Chip-select low time tCSM
     - 4 µs at most
     - at most 2.77 µs (277 cycles) for a stripe without wait states
   * - CS# setup tCSS
     - 3 ns
     - CS# falls one cycle before the first CK edge
   * - Power-up time tVCS
     - 150 µs
     - ``STARTUP_CYCLES`` = 15,000 cycles before the first access

The channel writes configuration register 0 itself, first 0x8F1F (fixed
latency, every access at 12 clocks) for training and then 0x8F17 (variable
latency) for service. In variable latency the device drives RWDS high
during the command to flag a refresh collision, which doubles the latency.
All other CR0 fields keep their defaults. The device RESET# must not follow
an ``hr_clk`` reset, because the pages in the device have to survive it.

Bursts
~~~~~~

The 48-bit command goes out over cycles 0 to 2 with CA[47:40] first. Bit 47
is 1 for a read, bit 46 selects register space, bit 45 is 1 (linear burst),
bits 44:16 hold word address bits 31:3, bits 15:3 are zero and bits 2:0
hold word address bits 2:0, where the word address is the byte address
divided by two.

.. list-table::
   :header-rows: 1

   * - Transaction
     - Command
     - Data
   * - Read of the stripe of page 0x1234
     - 0xA002_4680_0000
     - 256 bus cycles
   * - Write of the stripe of page 0x1234
     - 0x2002_4680_0000
     - 256 bus cycles
   * - Training pattern write
     - 0x2008_0000_0000
     - 32 bus cycles
   * - Training pattern read
     - 0xA008_0000_0000
     - 32 bus cycles
   * - CR0 write
     - 0x6000_0100_0000
     - one bus cycle, CR0[15:8] first, no latency

The latency count ``L`` is 6 clocks, or 12 after a refresh collision or in
fixed latency. Write data starts in cycle ``D = L + 2``, that is 8 or 14.
The channel reads the collision flag from ``rwds_in`` in cycle ``1 + P``,
from bit 0 when aligned and bit 1 when shifted, which is the slot that
carries the rising edge of bus cycle 1. The device must therefore hold the
flag on RWDS through bus cycles 0 and 1. The flag is ignored in fixed
latency.

.. list-table:: Write burst, by cycle
   :header-rows: 1

   * - Cycle
     - ``cs_n``
     - ``ck_enable``
     - ``dq_oe``
     - ``dq_out``
     - ``rwds_oe``
   * - -1
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 0 to 2
     - 0
     - 1
     - 1
     - command
     - 0
   * - 3
     - 0
     - 1
     - 1
     - 0
     - 0
   * - 4 to ``D - 1``
     - 0
     - 1
     - 1
     - 0
     - 1
   * - ``D`` to ``D + 255``
     - 0
     - 1
     - 1
     - data
     - 1
   * - ``D + 256``
     - 1
     - 0
     - 0
     - 0
     - 0

In cycle ``D + 2i`` the channel drives bits 15:0 of word ``i`` and in cycle
``D + 2i + 1`` bits 31:16. The pattern write has the same shape with 32 data
cycles and ``D`` = 14. A CR0 write drives ``{value[7:0], value[15:8]}`` in
cycle 3 and raises ``cs_n`` in cycle 4. A read keeps ``cs_n`` low and
``ck_enable`` high with ``dq_oe`` low from cycle 3 on, until the cycle after
its last halfword has been captured. A stripe write therefore holds CS# low
for 265 cycles, or 271 after a collision, and a stripe read for 267 to 277
cycles. Between transactions CS# stays high for at least 5 cycles, and for
exactly 6 between stripes that follow each other, so back-to-back stripe
writes start every 271 cycles (277 after a collision) for 256 cycles of
data. At 94% of 1.6 Gb/s a channel carries about 1.5 Gb/s against the
0.94 Gb/s that it must carry at full load.

Read capture
~~~~~~~~~~~~

From cycle 8 the channel watches ``rwds_in``. The first nonzero sample
marks the first byte: 01 means aligned, 10 shifted and 11 is an error. Its
cycle ``F`` must be ``8 + P`` or ``14 + P`` with ``P`` from 1 to 4, so ``F``
is one of 9 to 12 or 15 to 18. After that, in aligned mode each sample of
01 carries a halfword in ``dq_in`` (bits 7:0 at the lower address) and 00 is
a wait. In shifted mode a sample with bit 1 set starts a halfword whose
first byte is ``dq_in[15:8]`` and whose second byte is ``dq_in[7:0]`` of the
next cycle. Two halfwords make a word, the first in bits 15:0.

A read fails its capture when any of these happens:

- the first byte has not arrived by cycle 24, or ``F`` is out of range;
- a sample shows RWDS high in the slot that must be low (bit 1 when aligned,
  bit 0 when shifted);
- more than 16 cycles pass between halfwords;
- the read reaches cycle 390;
- for a stripe read, ``F`` differs from ``D + P`` with the trained ``P``, or
  the alignment differs from the trained one;
- for a training read, a halfword differs from the pattern.

A training read that fails only counts as a failing tap. A stripe read
that fails is a capture fault, which restarts the channel (see Resets),
because the data and the collision flag can no longer be trusted.

Training and retraining
~~~~~~~~~~~~~~~~~~~~~~~

After every reset the channel runs these steps, with ``down`` high:

1. Wait ``STARTUP_CYCLES`` with LOADN low.
2. Write CR0 = 0x8F1F (fixed latency).
3. Write the 64-byte pattern at 0x80_0000 with 12-clock latency. Byte
   ``2m`` is ``b(2m)`` and byte ``2m + 1`` is the inverse of ``b(2m + 1)``,
   where ``b(0)`` = 0x01 and ``b(n + 1)`` is ``b(n)`` multiplied by ``x`` in
   GF(2^8) modulo 0x11D. The pattern begins 01 FD 04 F7 10 DF 40 7F.
4. Load tap 0 in phase 0, then read the pattern at each tap from 0 up to
   127 (or until CFLAG rises), stepping one tap between reads. Then do the
   same in phase 1, starting again from a load of tap 0.
5. Take the longest run of passing taps within one phase (on a tie the one
   found first, so phase 0 before phase 1 and the lower tap first) and set
   that phase and the tap ``start + (length - 1) / 2``, rounded down, by
   loading tap 0 and stepping up. A run never continues from one phase into
   the other. A longest run of fewer than 4 taps fails the training.
6. Read the pattern once more at that tap. This read must pass, and it sets
   ``P`` and the alignment.
7. Write CR0 = 0x8F17 (variable latency), report the phase and tap on
   ``delay_setting`` and drop ``down``.

A failed training starts again at step 2. For example, if in phase 0 taps
20 to 69 pass (aligned) and 80 to 127 pass (shifted), and in phase 1 taps 0
to 49 pass, the channel settles on tap 44 of phase 0, since the runs of 50
taps tie and phase 0 was read first. The capture phase sets only where the
samples are taken, so the channel changes it with no wait, while a load or
a step of the delay line is followed by the four-cycle wait above.

Retraining follows the device as its clock-to-data time drifts. Once
``retrain_interval`` cycles have passed since the last training, a
retraining is due, and the channel repeats steps 4 to 6 in variable latency
without rewriting the pattern. ``down`` stays low throughout. The sweep is
cut into steps, and stripes run between the steps at the working tap with
the trained ``P`` and alignment, so a retraining never holds the channel
for longer than 2,000 cycles (20 µs) at a time. This matters because a port
whose next stripe goes to a held channel stops taking receive data, and its
MAC receive FIFO covers only 32.8 µs at line rate.

A step starts when the channel has no burst to run. Under traffic it waits
at most 8,192 cycles, and then goes before the waiting stripes once the
burst in progress has ended. The step moves the delay line from the working
tap to the next tap of the sweep, in the sweep's phase, reads the pattern at
up to 16 taps and moves back to the working tap and phase, where the queued
stripes run. The line only
counts up, so a lower tap is reached by loading tap 0 and moving up from
there. If no stripe waits when a step is used up, the channel does not go
back but carries straight on with a new step from the tap it has reached.
The last step loads the centre of the widest window and makes the measuring
read of step 6. Only that read changes the working tap and phase, ``P``, the
alignment and ``delay_setting``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - longest hold of the channel by one step
     - 2,000 cycles
   * - pattern reads in one step
     - at most 16
   * - longest wait of a due step under traffic
     - 8,192 cycles and the burst in progress
   * - budget for one more pattern read
     - 410 cycles (a read may last up to the capture limit)
   * - budget for the way back
     - 5 cycles for the load and for each move up to the working tap

Before each further read a step checks that its cycles so far, one more
read and the way back all fit in 2,000 cycles, and the centre is loaded in
the same step only if a load, 127 moves and the read still fit. For example,
with the working tap at 64, a step that resumes at tap 32 loads tap 0 and
moves up 32 taps (165 cycles), reads taps 32 to 47 (about 900 cycles) and
moves up 17 taps back to 64 (85 cycles), about 1,150 cycles in all.

A retraining takes 256 pattern reads of about 55 cycles and some 4,000 to
6,000 cycles of moves, about 20,000 cycles of channel time in about 16
steps, so an interval of 100 ms costs about 0.2% of the bandwidth. How long
it takes depends on the load. At two thirds load the steps find idle time
quickly and a retraining takes 0.37 to 0.51 ms, while at full load the
8,192 cycle limit sets the pace and it takes about 1.5 ms
(``hr_channel_retrain_drift``, ``hr_channel_retrain_board_double``). The
tap can therefore lag the device by the interval plus that time. A
retraining that fails is a capture fault. The first training takes 10,000
to 14,000 cycles after the start-up wait, so the channel comes up 250 to
290 µs after reset (``hr_channel_read_reach``).

Drift between retrainings
~~~~~~~~~~~~~~~~~~~~~~~~~

Training centres the tap in the eye at one moment, and the eye then moves
with the round trip: ``hr_clk90`` through the CK output buffer to the device,
tCKD, and back through the DQ input buffer and the DELAYF to the capture flops.
Temperature moves it slowly, and that is what retraining follows. Supply
noise moves it within microseconds and by a bounded amount, so no retraining
can follow it, and it is charged to the read budget's margin instead.

.. list-table:: Temperature coefficient of the round trip
   :header-rows: 1

   * - Part
     - Figure
     - Source
   * - tCKD of the device
     - 48 ps/°C: the whole 1 to 7 ns spread charged to temperature over
       -40 to +85 °C
     - HyperRAM data sheet (ISSI IS66/67WVH8M8ALL/BLL), Table 10.3 for
       tCKD; the industrial grade is assumed. The data sheet gives no
       coefficient, and the spread also covers process and supply, so this
       is a pessimistic bound.
   * - FPGA delays in the loop, about 9.6 ns at their longest (SSTL18 output
       2.07 ns, LVCMOS18 input 1.35 ns, 127 DELAYF taps 3.18 ns, primary
       network 3.0 ns)
     - 29 ps/°C at +0.3% a degree
     - Trellis for the buffers, the Lattice model for the taps; the network
       delay and the coefficient, usual for CMOS delay, are assumed, since
       neither Trellis nor the ECP5 data sheet figures we have give one
   * - Round trip
     - 77 ps/°C, taken as 80 ps/°C
     -

The fastest temperature change we assume at the FPGA die and the device is
2 °C a second. A load step in the FPGA itself is the fastest cause. A few
watts into the package and board, with thermal time constants of tens of
seconds, warm the die by less than 1 °C a second at the start of the step,
and the air in an enclosure changes by a few degrees a minute. These figures
are assumed, since no board or enclosure exists yet.

The board can therefore move the eye by at most 80 ps/°C × 2 °C/s = 0.16 ps
a millisecond (0.00016 ps a microsecond). Over a service interval of 100 ms
(``hr_retrain_interval`` at reset) and a retraining of about 1.5 ms under
full load, the tap lags the device by at most 16 ps, which the read budget
takes as 0.02 ns a side (Interface timing budgets, HyperRAM read).

For supply noise we assume ±1% on the 1.8 V I/O supply, the device supply
and the 1.1 V core in the band that reaches the delays, and a delay that
changes by 1% for each 1% of supply. The FPGA part of the loop then moves by
±0.10 ns and a 7 ns tCKD by ±0.07 ns, ±0.17 ns together, which the read
budget also takes from each side. Slow supply changes, such as a regulator
drifting with temperature, are inside the temperature figure.

The unit bench shows the retrainer following far more than this. At full
write load, with the retraining interval cut to 10,000 cycles (100 µs) so
that a run holds several retrainings, ``hr_channel_retrain_board`` drifts the
device's clock-to-data time by 0.25 ps a microsecond, 1,500 times the
derived rate, and passes only after six retrainings with no capture fault,
the sampling point following the device and no stripe held longer than the
hold limit. Six retrainings took 10.69 ms, so the device moves by about
0.45 ns between the start of one retraining and the next working tap, 28
times what the derived drift builds up over a 100 ms interval. At 0.5 ps a
microsecond (``hr_channel_retrain_board_double``) a stripe read fails its
capture during the third retraining, and ``hr_channel_rejects_fast_drift``
checks that the test fails at 2 ps a microsecond. These, the tests at 2 ps a
microsecond (``hr_channel_retrain_drift``, ``hr_channel_retrain_load``),
``hr_channel_retrain_load_slow_drift`` at 1 ps a microsecond and the 3 ms
run of ``hr_channel_retrain_slow_drift`` remain listed misses, although
they ask for far more drift than the board can produce.

Resets
~~~~~~

The channel has one paired reset, built like those of its FIFOs (Clocks
and resets, Paired FIFO resets). It is asserted when ``core_rst_n`` or
``hr_rst_n`` is asserted or the channel takes a capture fault, and each side
leaves it in its own clock once all three are released and both sides have
been in it. Every FIFO is flushed, the bus engine stops and raises ``cs_n``,
even in the middle of a burst, and the channel trains again from step 1.
Each side acts on its own reset at once and on the other side's two or
three of its own cycles later, on a clock edge. On an ``hr_clk`` reset or
a capture fault, ``cs_n`` rises at once and ``down`` two or three
``core_clk`` cycles later. On a ``core_clk`` reset, ``down`` rises at once
and ``cs_n`` two or three ``hr_clk`` cycles later.

``down`` stays high until the channel has trained again. Words and commands
that the core side accepts before ``down`` rises are lost like any other in
flight. While ``down`` is high, ``wr_ready``,
``rd_cmd_ready``, ``rd_valid`` and ``wr_done_valid`` are low. Across a reset
the core can rely on the following:

- Every stripe whose ``wr_done`` came before ``down`` rose is complete in
  the device and stays there, since nothing below 8 MB is written except by
  stripe writes.
- A stripe whose words were accepted but whose ``wr_done`` had not come is
  lost. It may be in the device whole, in part or not at all, so its
  transfer must be aborted or the stripe written again.
- A stripe whose ``rd_last`` was taken before ``down`` rose was returned
  complete and correct. Every other accepted read command is cancelled, and
  words already taken from a stripe without its ``rd_last`` must be
  discarded. The drain must issue those reads again.
- No ``wr_done`` and no read data from before the reset appears after
  ``down`` falls.
- In the first cycle with ``down`` low, ``wr_ready`` and ``rd_cmd_ready``
  are high, and a word or command accepted in that cycle is handled like
  any other.

A reset of ``hr_clk`` alone therefore costs the stripes in flight and
about 225 µs of down time, and loses no page that the core has seen
completed. A reset of ``core_clk`` alone also restarts the channel, which
does no harm because the pool is discarded anyway.

Asynchronous FIFO
~~~~~~~~~~~~~~~~~

``wb_async_fifo`` carries every crossing of the channel and is meant for
other crossings as well. It is built from ``wb_sram_sdp_2clk``, two
``wb_sync2`` on the gray-coded pointers, each followed by one register, and
two ``wb_reset_pair``.
``DEPTH`` must be a power of two and at least 4.

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Meaning
   * - ``wr_clk``, ``wr_arst_n``
     - ``wr_clk``
     - write clock, and the write domain's reset (active low, asynchronous)
   * - ``wr_en``, ``wr_data``
     - ``wr_clk``
     - push, ignored while ``full``
   * - ``full``
     - ``wr_clk``
     - no room, or the write side in reset
   * - ``wr_level``
     - ``wr_clk``
     - entries as seen from the write side, never fewer than the true count
   * - ``rd_clk``, ``rd_arst_n``
     - ``rd_clk``
     - read clock, and the read domain's reset (active low, asynchronous)
   * - ``rd_en``
     - ``rd_clk``
     - pop, ignored while ``empty``
   * - ``rd_data``
     - ``rd_clk``
     - the popped entry, valid from the cycle after ``rd_en``, held until
       the next pop
   * - ``empty``
     - ``rd_clk``
     - nothing to read, or the read side in reset
   * - ``rd_level``
     - ``rd_clk``
     - entries as seen from the read side, never more than the true count

When a reset input is asserted, its own side is reset at once and the other
side two or three of its own clock edges later, and each side leaves reset
two of its own clock edges after both sides have been in reset and both
inputs are released (Clocks and resets, Paired FIFO resets). A pointer
change shows in the other side's flags three or four of that side's clock
edges later. Neither side ever sees the other's pointer jump, and entries
written before the reset never come out. Both levels are combinational, so
a user that needs them at speed should register its decisions, as the
channel does.
