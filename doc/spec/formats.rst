Frame and register formats
--------------------------

Multi-byte fields are sent most significant byte first on Ethernet and on
the USB bridge. On the link and inside the core a 32-bit word holds bytes in
little-endian order (byte 0 of a stripe is bits 7:0 of its first word).

Host transport
~~~~~~~~~~~~~~

Transport frames are Ethernet II frames with EtherType 0x88B5. The chip
answers to any destination address and sends its own frames to the source
address of the last valid frame received on that port, from the port's
address ``02:57:42:00:00:0p`` (locally administered). Every transport frame
begins with a header of exactly 24 bytes.

.. list-table:: Transport header
   :header-rows: 1

   * - Bytes
     - Field
     - Meaning
   * - 0
     - ``version_type``
     - bits 7:4 version (1), bits 3:0 frame type
   * - 1
     - ``count``
     - entries that follow the header (request and notify frames), else 0
   * - 2
     - ``req_flags``
     - bit 7 a request rides in bytes 16 to 23, other bits 0
   * - 3
     - ``initiator``
     - bits 7:4 initiator of this data frame, bit 0 traffic class
   * - 4
     - ``tag``
     - transfer tag of this data frame
   * - 5 to 7
     - ``offset``
     - byte offset of the payload within the transfer
   * - 8 to 9
     - ``length``
     - payload bytes in this frame
   * - 10 to 15
     - reserved
     - sent as 0, ignored
   * - 16 to 23
     - request entry
     - a write request when ``req_flags`` bit 7 is set, else 0

.. list-table:: Frame types
   :header-rows: 1

   * - Type
     - Direction
     - Contents after the header
   * - 1 data
     - host to chip
     - ``length`` payload bytes
   * - 2 request
     - host to chip
     - ``count`` request entries (at most 16)
   * - 3 query
     - host to chip
     - ``count`` query entries (at most 16)
   * - 8 notify
     - chip to host
     - ``count`` notify entries (at most 16)

A request entry and a query entry are 8 bytes each.

.. list-table:: Request and query entry
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - bits 7:4 initiator, bit 0 traffic class (must be 0 in this release)
   * - 1
     - transfer tag
   * - 2 to 4
     - transfer length in bytes (request), 0 (query)
   * - 5 to 7
     - reserved, 0

.. list-table:: Notify entry
   :header-rows: 1

   * - Bytes
     - Field
     - Meaning
   * - 0
     - ``kind``
     - 1 grant, 2 committed, 3 error, 4 query reply
   * - 1
     - initiator
     - bits 7:4 initiator, bit 0 traffic class
   * - 2
     - tag
     - transfer tag
   * - 3
     - ``code``
     - error code (error), transfer state (query reply), else 0
   * - 4 to 7
     - ``value``
     - grant: bytes granted so far (cumulative, a multiple of 4,096 or the
       transfer length); other kinds: transfer length

A transfer is named by its port, initiator and tag. Lengths and offsets are
multiples of 4 bytes, a transfer is 4 bytes to 128 KB, and a data frame's
payload is 4 to 1,476 bytes. Because a grant is cumulative, a lost grant is
made good by the next one.

.. list-table:: Error codes
   :header-rows: 1

   * - Code
     - Name
     - Cause
   * - 1
     - ``bad_request``
     - zero, oversized or unaligned length, class 1, initiator not enabled
   * - 2
     - ``tag_busy``
     - request for a tag that is already open
   * - 3
     - ``unknown_tag``
     - data or query for a tag that is not open
   * - 4
     - ``out_of_range``
     - data beyond the granted bytes or the transfer length
   * - 5
     - ``offset_gap``
     - data that does not start where the previous frame ended
   * - 6
     - ``timeout``
     - no data for a granted transfer within the data timeout
   * - 7
     - ``port_down``
     - the port, the link or a domain behind the port went down
   * - 8
     - ``no_slot``
     - the owner has no transfer slot left
   * - 9
     - ``no_buffer``
     - data starts a stripe while four of the port's stripe buffers hold
       other transfers' partly filled stripes

Link frames
~~~~~~~~~~~

The link sends one 70-bit column every ``lvds_clk`` cycle: 35 bits on the
five left lanes and 35 on the five right lanes. Each half column is a 3-bit
control field and a 32-bit word.

.. list-table:: Half column
   :header-rows: 1

   * - Bits
     - Field
   * - 34:32
     - control: 0 idle, 1 frame start, 2 frame body, 3 frame end, 4 training
   * - 31:0
     - word

Lane ``l`` of a half carries bits ``7l+6`` down to ``7l`` of the half
column, bit ``7l+6`` first in time. Both halves of a column carry the same
control value, and the back-end aligns them on the frame start.

A page frame is a start column, the body, and an end column. The start
column carries the header in its two words (left word first), the body
carries the payload two words a column, and the end column carries the
CRC-32 (IEEE 802.3 polynomial, over the header and payload words in order)
in the left word and the sequence number again in the right word.

.. list-table:: Page frame header
   :header-rows: 1

   * - Word, bits
     - Field
   * - 0, 15:0
     - sequence number
   * - 0, 16
     - epoch
   * - 0, 29:17
     - owner tag {port, initiator, class, slot}
   * - 0, 31:30
     - reserved, 0
   * - 1, 7:0
     - transfer tag
   * - 1, 12:8
     - page index within the transfer
   * - 1, 13
     - last page of the transfer
   * - 1, 26:14
     - page length in bytes, 4 to 4,096
   * - 1, 31:27
     - reserved, 0

The page's filled stripes are ``ceil(length / 512)``. Stripes are written,
read and sent whole, so the bytes of the last stripe beyond ``length`` are
sent but carry nothing. Payload word ``w`` of stripe ``s`` is sent as body
word ``w · fill + s``, so the body interleaves the stripes one word at a
time and every channel's read buffer is read at 32 bits. A full page is a
frame of 514 columns.

A training column has control 4 in both halves. The left word carries the
sender's next sequence number in bits 15:0, its epoch in bit 16, the restart
flag in bit 17 and 0x5A in bits 31:24, and the right word carries
0xA5C3_3C5A. The sender sets the restart flag from a core reset until a
status word shows its own epoch and next sequence number, and the back-end
adopts the training sequence number whenever the flag is set. The epoch bit
alone is not enough, because two core resets before the back-end sees the
first training pattern bring a one-bit epoch back to its old value.

The return lane carries a status word every 40 ``lrx_clk`` cycles, 80 bits
at two bits a cycle, most significant bit first.

.. list-table:: Status word
   :header-rows: 1

   * - Bits
     - Field
   * - 79:64
     - sync, 0xF0E1
   * - 63
     - lock
   * - 62
     - epoch as last seen from the sender
   * - 61:48
     - reserved, 0
   * - 47:32
     - completion: highest sequence number stored in order
   * - 31:16
     - expected: next sequence number the back-end will store
   * - 15:0
     - CRC-16/CCITT-FALSE over bits 63:16

USB bridge
~~~~~~~~~~

The bridge talks to a USB FIFO device in its synchronous 245 mode. The host
sends commands as bytes and the bridge answers each read.

.. list-table:: Bridge commands
   :header-rows: 1

   * - Command
     - Bytes from the host
     - Bytes to the host
   * - write
     - 0x01, address (2), data (4)
     - none
   * - read
     - 0x02, address (2)
     - 0x82, data (4)
   * - read repeat
     - 0x03, address (2), count (2)
     - 0x83, count × data (4)
   * - anything else
     - the byte
     - 0xEE, the byte

``read repeat`` reads one address ``count`` times (1 to 65,535), which
empties the trace buffer through ``trace_data``. An access to an address
that holds no register reads 0xDEAD_BEEF and writes nothing.

Register map
~~~~~~~~~~~~

Registers are 32 bits at byte addresses, all in ``core_clk``. RW registers
read back what was written, RO registers ignore writes, W1C bits clear when
written with 1.

.. list-table:: Global registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ``id``
     - RO
     - 0x5742_0001
   * - 0x0004
     - ``control``
     - RW
     - bits 3:0 port enable, bit 8 link enable, bit 9 force retrain,
       bit 10 PHY link gate (a port is down while its PHY reports no link)
   * - 0x0008
     - ``status``
     - RO
     - bit 0 pool ready, bit 1 link up, bits 7:4 receive clock present,
       bit 8 usb clock present, bit 9 return clock present, bits 23:16
       HyperRAM channel trained
   * - 0x000C
     - ``errors``
     - W1C
     - bit 0 ECC corrected, bit 1 ECC fatal, bit 2 free-list overflow,
       bit 3 page map ECC fatal, bit 4 link CRC error, bit 5 HyperRAM error
   * - 0x0010
     - ``free_count``
     - RO
     - pages in the free list
   * - 0x0014
     - ``floor_reserve``
     - RO
     - pages needed to lift every owner to its floor
   * - 0x0018
     - ``pointers``
     - RO
     - bits 2:0 allocation pointer, bits 10:8 release pointer
   * - 0x001C
     - ``lost_pages``
     - RO
     - pages dropped by uncorrectable ECC errors
   * - 0x0020
     - ``ecc_corrected``
     - RO
     - corrected errors, all tables
   * - 0x0024
     - ``ecc_inject``
     - RW
     - bits 1:0 free list, bits 3:2 page map (01 one bit, 10 two bits,
       00 and 11 nothing); the free list takes bits 1:0 in the cycle after
       the write, and the page map clears bits 3:2 when it uses them
   * - 0x0028
     - ``phy_link``
     - RO
     - bits 3:0 link up of the PHY of port ``p`` (register 1 bit 2 at its
       last read), bits 11:8 the PHY of port ``p`` answered its last read
   * - 0x002C
     - ``staging``
     - RO, W1C
     - bit 0 a floor or weight write is staged, bit 1 a write was refused
       because another was staged (W1C), bits 15:2 address of the staged
       register, bits 31:16 staged value, both 0 with nothing staged
   * - 0x0030
     - ``phy_reset_hold``
     - RW
     - core cycles from the end of the core reset to the release of
       ``phy_reset_n`` (500,000, 10 ms), 20 bits
   * - 0x0040 + 4b
     - ``bank_count[b]``
     - RO
     - pages in bank ``b``
   * - 0x0080
     - ``window``
     - RW
     - rebalancing window in core cycles (1,024); values above 65,535 act
       as 65,535
   * - 0x0084
     - ``data_timeout``
     - RW
     - core cycles without data before a granted transfer times out

.. list-table:: Link and HyperRAM registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0100
     - ``link_status``
     - RO
     - bit 0 up, bit 1 training, bit 2 epoch, bits 15:8 window occupancy
   * - 0x0104
     - ``link_sequence``
     - RO
     - bits 15:0 next sequence number, bits 31:16 last completion
   * - 0x0108
     - ``link_replays``
     - RO
     - replays started
   * - 0x010C
     - ``link_retrains``
     - RO
     - retraining episodes
   * - 0x0110
     - ``link_status_errors``
     - RO
     - status words dropped for CRC or framing
   * - 0x0200 + 0x10c
     - ``hr_status[c]``
     - RO
     - bit 0 trained, bits 14:8 delay tap, bit 15 capture phase (0 on
       ``hr_clk``, 1 on ``hr_clk90``)
   * - 0x0204 + 0x10c
     - ``hr_retrain_interval[c]``
     - RW
     - hr_clk cycles between idle retraining
   * - 0x0208 + 0x10c
     - ``hr_collisions[c]``
     - RO
     - refresh collisions seen

.. list-table:: Port and owner registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x1000 + 0x400p
     - ``port_floor``
     - RW
     - floor in pages
   * - 0x1004 + 0x400p
     - ``port_weight``
     - RW
     - weight, 1 to 255
   * - 0x1008 + 0x400p
     - ``port_held``
     - RO
     - pages held
   * - 0x100C + 0x400p
     - ``port_share``
     - RO
     - share from the last rebalancing pass
   * - 0x1010 + 0x400p
     - ``port_frames``
     - RO
     - frames that pass the MAC's checks, of any EtherType
   * - 0x1014 + 0x400p
     - ``port_fcs_errors``
     - RO
     - frames dropped for FCS, length or RX_ER
   * - 0x1018 + 0x400p
     - ``port_commits``
     - RO
     - transfers committed
   * - 0x101C + 0x400p
     - ``port_aborts``
     - RO
     - transfers aborted
   * - 0x1020 + 0x400p
     - ``port_speed``
     - RO
     - bits 1:0 link speed seen (0 10, 1 100, 2 1000 Mb/s)
   * - 0x1024 + 0x400p
     - ``port_overruns``
     - RO
     - frames dropped because the receive FIFO was full
   * - 0x1100 + 0x400p + 0x20i + 0x10k
     - ``owner_floor``
     - RW
     - floor of initiator ``i``, class ``k``
   * - 0x1104 + 0x400p + 0x20i + 0x10k
     - ``owner_weight``
     - RW
     - weight, 0 disables the owner
   * - 0x1108 + 0x400p + 0x20i + 0x10k
     - ``owner_held``
     - RO
     - pages held
   * - 0x110C + 0x400p + 0x20i + 0x10k
     - ``owner_share``
     - RO
     - share from the last rebalancing pass

.. list-table:: Trace registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x2000
     - ``trace_control``
     - RW
     - bit 0 arm, bits 7:4 trigger source, bits 31:16 post-trigger events
   * - 0x2004
     - ``trace_status``
     - RO
     - bit 0 armed, bit 1 triggered, bit 2 done, bits 30:16 entries still to read
   * - 0x2008
     - ``trace_trigger_value``
     - RW
     - compare value for the trigger source
   * - 0x200C
     - ``trace_data``
     - RO
     - next word, event word then time word of each entry, oldest first; reads 0 when empty
