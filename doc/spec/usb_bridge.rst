USB bridge and register bus
---------------------------

The host reaches the registers through a USB FIFO device in its synchronous
245 mode. The bridge (``wb_usb_bridge``) reads command bytes from the device
in ``usb_clk`` (60 MHz, from the device), runs each register access in
``core_clk`` as one request on the register bus, and writes the reply bytes
back to the device. Commands run strictly one after the other, in the order
received. The commands and replies are those of the frame and register
formats (USB bridge).

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Clock
     - Meaning
   * - ``usb_arst_n``, ``core_arst_n``
     - none
     - asynchronous domain resets, active low
   * - ``usb_data_in[7:0]``
     - ``usb_clk``
     - data pins as read
   * - ``usb_data_out[7:0]``, ``usb_data_oe``
     - ``usb_clk``
     - data driven onto the pins while ``usb_data_oe`` is high
   * - ``usb_rxf_n``, ``usb_txe_n``
     - ``usb_clk``
     - RXF# (the device holds a byte for us) and TXE# (the device can take
       a byte)
   * - ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``, ``usb_siwu_n``
     - ``usb_clk``
     - RD#, WR#, OE# and SIWU#
   * - ``reg_write``, ``reg_read``, ``reg_addr[15:0]``, ``reg_write_data[31:0]``
     - ``core_clk``
     - register bus request (bridge to register block)
   * - ``reg_read_data[31:0]``, ``reg_ack``
     - ``core_clk``
     - register bus answer (register block to bridge)

Device interface
~~~~~~~~~~~~~~~~

Every output is a flop on the rising edge of ``usb_clk``, and the inputs are
sampled on the same edge. A byte is read at every rising edge at which RD#
(as driven in the cycle before) and RXF# are both low. A byte is written at
every rising edge at which WR# (as driven in the cycle before) and TXE# are
both low. A byte offered while TXE# is high stays in the bridge and is
offered again later.

To read, the bridge drives OE# low for one cycle and then RD# low, and keeps
both low while it goes on reading. To write, it drives the byte with
``usb_data_oe`` high and WR# low. Between reading and writing, in either
direction, there is at least one cycle with OE#, RD# and WR# high and
``usb_data_oe`` low, and ``usb_data_oe`` is never high while OE# is low.
A reply byte that is ready while TXE# is low takes precedence over reading.

The bridge keeps RD# high when its four-byte input buffer could not take
another byte, and whenever its handshake with ``core_clk`` is down (see
Resets and time-out), so no command byte is read while the core is in reset.
SIWU# is pulsed low for one cycle after the last byte of a reply has been
written. A read repeat gets one pulse at the end of its whole reply.

Commands
~~~~~~~~

Addresses, data and counts are sent most significant byte first. A write
has no reply, but the next command starts only after the write has been
answered on the register bus. A read repeat with a count of 0 is answered
with the single byte 0x83. Any byte that does not start a command is
answered with 0xEE and the byte itself. During a read repeat the next read
is already on its way while the previous word is being sent.

For example, ``02 00 08`` reads ``status`` and is answered with ``82``
followed by the four bytes of the register, and ``03 20 0C 00 02`` reads
``trace_data`` twice and is answered with ``83`` and eight bytes.

Register bus
~~~~~~~~~~~~

Every register owner implements the same bus, in ``core_clk``. The bridge
is its only master.

.. list-table::
   :header-rows: 1

   * - Signal
     - Driven by
     - Meaning
   * - ``reg_write``
     - master
     - write request, high for exactly one cycle
   * - ``reg_read``
     - master
     - read request, high for exactly one cycle
   * - ``reg_addr[15:0]``
     - master
     - byte address, valid in the request cycle and held until the answer
   * - ``reg_write_data[31:0]``
     - master
     - write data, valid and held like ``reg_addr``
   * - ``reg_ack``
     - register block
     - answer, high for exactly one cycle per request
   * - ``reg_read_data[31:0]``
     - register block
     - read data, valid in the ``reg_ack`` cycle of a read

The rules are these.

1. A request is one cycle with exactly one of ``reg_write`` and
   ``reg_read`` high.
2. ``reg_ack`` comes in any cycle after the request cycle, the next cycle at
   the earliest. It is never high without a request waiting for it.
3. ``reg_addr`` and ``reg_write_data`` do not change from the request cycle
   up to and including the ``reg_ack`` cycle.
4. No request is made while one is waiting, and at least four idle cycles
   separate a ``reg_ack`` from the next request.
5. Each read is made exactly once, so a read with a side effect (such as
   ``trace_data``) has it once.
6. An address that holds no register, including one with bits 1:0 not zero,
   reads 0xDEAD_BEEF, and a write to it changes nothing. It is still
   answered with ``reg_ack``.

For example, with a register block that answers in the next cycle, a read
of ``id`` is ``reg_read`` high with ``reg_addr`` 0x0000 in cycle ``t`` and
``reg_ack`` high with ``reg_read_data`` 0x5742_0001 in cycle ``t + 1``.

Resets and time-out
~~~~~~~~~~~~~~~~~~~

The request crosses into ``core_clk`` with a toggle handshake. The bridge
sets the address, data and direction one ``usb_clk`` cycle before it flips
the request toggle, and the ``core_clk`` side flips an answer toggle one
cycle after it has stored the read data. The handshake is held in reset on
both sides while either domain is in reset and during a flush.

If no answer has come 1,024 ``usb_clk`` cycles (17.1 µs) after the request
was handed over, a read is answered with 0xDEAD_BEEF (in a read repeat, that
word) and a write is given up. The bridge then flushes the handshake for 16
``usb_clk`` cycles, so that a late answer cannot be taken for the next
request.

The late ``reg_ack`` still ends the request on the register bus. The next
request may be waiting by then, so the ``core_clk`` side counts the four
idle cycles of rule 4 after every ``reg_ack`` itself and does not rely on
the handshake to delay it.

.. list-table::
   :header-rows: 1

   * - Event
     - What the register bus sees
     - What the host sees
   * - ``usb_arst_n`` asserted
     - A request already made waits for its ``reg_ack`` as usual, so a write
       takes effect, and the read data is dropped. A request not made 3
       ``core_clk`` cycles after ``usb_arst_n`` falls is never made.
     - The command being parsed or run, the bytes in the input buffer and
       the reply not yet written are lost. Nothing is read or written while
       ``usb_arst_n`` is low.
   * - ``core_arst_n`` asserted
     - ``reg_write`` and ``reg_read`` go low at once.
     - No byte is read until the core is out of reset. A read waiting for
       its answer is answered with 0xDEAD_BEEF after the time-out, and a
       write waiting for its answer is lost. Commands already read run
       afterwards as usual.
   * - no ``reg_ack`` in time
     - The request keeps waiting for its ``reg_ack``, and no new request is
       made before it. A register block that never answers therefore stops
       the bus, and every later access times out.
     - 0xDEAD_BEEF for a read, as above.

The first command after either reset is served normally once the handshake
is up again, which takes about five cycles of each clock after the later
reset is released.
