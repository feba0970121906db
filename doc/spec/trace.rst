Trace
-----

The trace buffer records allocator and quota events in ``core_clk``. It is
eight lanes of 2,048 entries of 36 bits, and all lanes share one write
pointer, so one row holds everything that happened in one cycle: four
allocates, two releases, one admission and a state word. A row is written
only in a cycle that has an event (or the trigger), so 2,048 rows cover
2,048 busy cycles and up to 16,384 events. Each entry is a 32-bit event and
four bits of even byte parity, bit ``32 + k`` over byte ``k``.

.. list-table:: Trace lanes
   :header-rows: 1

   * - Lane
     - Event
     - Bits
   * - 0 to 3
     - allocate of port 0 to 3, recorded in the cycle of the answer
     - 31 valid, 30 granted, 29:16 page, 15:0 zero
   * - 4, 5
     - release port 0, 1
     - 31 valid, 29:16 page, 12:0 owner tag
   * - 6
     - admission answer (lowest port first when several answer at once)
     - 31 valid, 30 admitted, 29:28 port, 27:24 initiator, 23 class,
       21:16 pages, 14:0 floor reserve
   * - 7
     - state
     - 31 trigger row, 30:16 free count, 15:0 cycle count

Writing a rising edge to ``trace_control`` bit 0 arms the buffer and
clears it. While armed, the buffer keeps the newest 2,048 rows. When the
selected trigger fires, the trigger row is written with bit 31 of lane 7
set and capture goes on for ``post_rows`` more rows (larger values act as
2,047), then stops. ``done`` is set two cycles later, once the oldest row
has been read from the RAM, so ``trace_data`` holds an entry from the first
cycle in which ``done`` reads as set. The pre-trigger depth is therefore
``2,048 - 1 - post_rows`` rows when the buffer had filled before the
trigger. Clearing the arm bit stops capture at once and discards the
contents.

.. list-table:: Trigger sources
   :header-rows: 1

   * - Source
     - Fires when
   * - 0
     - never (capture runs until disarmed)
   * - 1
     - an allocate is refused with 16 or more pages free
   * - 2
     - ``free_count`` is below ``trace_trigger_value``
   * - 3
     - ``floor_reserve`` is above ``trace_trigger_value``
   * - 4
     - ``free_count`` is below ``floor_reserve``
   * - 5
     - any ECC event
   * - 6
     - an admission is denied
   * - 7
     - a port goes down
   * - 8
     - ``port_held`` of port ``trace_trigger_value`` bits 1:0 was above its
       ``port_share`` in the cycle before

Once ``done`` is set, every read of ``trace_data`` returns the next entry,
oldest row first and lanes 0 to 7 within a row, and reads 0 after the last.
``trace_status`` bits 29:16 give the rows still to read. Two reads of
``trace_data`` must be at least four core cycles apart, because the read
reaches the trace a cycle late. The USB bridge spaces every register access
by far more than that, and a simulation check in the core stops on a closer
pair. A trigger that
arrives during readout is ignored, because the buffer is armed again only by
a new rising edge of the arm bit, and arming again discards what was not
read.
