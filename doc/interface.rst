Gomti-TCU interface
===================

Gomti-TCU captures frames from eight CAN FD buses, the two channels of one FlexRay
cluster and two 100 Mb/s RMII Ethernet ports. It stamps each frame at its start with a
48-bit time, keeps the accepted frames of each channel in a ring, and after a trigger
sends them to the host, oldest first, over a 16-bit source-synchronous capture port. You
configure it over SPI. This document gives everything that is seen at the pins and in
the registers, which is enough to verify the chip from outside.

All times are in cycles of the core clock ``clk`` (8.695 ns at 115 MHz) unless a unit is
given.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Edge
     - Function
   * - ``clk``
     - in
     - S
     - Core clock, 115 MHz. 25 MHz in scan shift.
   * - ``rst_n``
     - in
     - N
     - Chip reset, active low, asynchronous assertion.
   * - ``can_rx[3:0]``, ``can_rx[7:4]``
     - in
     - W, E
     - CAN FD receive data of channels 0 to 7 (recessive high). Scan inputs 0 to 7 in
       scan shift.
   * - ``fr_rxd_a``, ``fr_rxd_b``
     - in
     - W
     - FlexRay receive data of channels A (8) and B (9), idle high.
   * - ``rmii_ref_clk``
     - in
     - N
     - RMII reference clock, 50 MHz, asynchronous to ``clk``.
   * - ``eth0_crs_dv``, ``eth0_rxd[1:0]``, ``eth0_rx_er``
     - in
     - N
     - RMII receive of Ethernet port 0 (channel 10).
   * - ``eth1_crs_dv``, ``eth1_rxd[1:0]``, ``eth1_rx_er``
     - in
     - N
     - RMII receive of Ethernet port 1 (channel 11).
   * - ``trig_in``, ``stop_in``, ``sync_in``
     - in
     - W
     - Trigger, stop and time latch requests, active high, asynchronous. Hold ``trig_in``
       and ``stop_in`` high and low for at least two core cycles (17.4 ns) each.
   * - ``trig_out``
     - out
     - E
     - High from the trigger until capture is disarmed.
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - E
     - SPI slave, mode 0, up to 20 MHz.
   * - ``spi_miso``
     - out
     - E
     - SPI read data. Driven only while ``spi_cs_n`` is low and ``rst_n`` is high,
       high impedance otherwise, so several parts can share one bus.
   * - ``cap_clk``
     - out
     - S
     - Forwarded capture clock, ``clk`` divided by two (57.5 MHz).
   * - ``cap_valid``, ``cap_last``, ``cap_data[15:0]``
     - out
     - S
     - Capture port. ``cap_data[7:0]`` are scan outputs 0 to 7 in scan shift.
   * - ``scan_en``
     - in
     - W
     - Scan enable. Tie low in operation.
   * - ``test_mode``
     - in
     - E
     - Test mode. Tie low in operation.

The south edge holds, from west to east: ``cap_data[0]`` to ``cap_data[7]``,
``cap_valid``, IOVDD, ``clk``, IOVSS, ``cap_clk``, ``cap_last``, ``cap_data[8]`` to
``cap_data[15]``.

Reset
-----

``rst_n`` low resets the whole chip. It acts at once and is released through a reset
synchronizer in each clock domain of the core. Hold it low for at least
100 ns, so that the 50 MHz reference clock has four edges inside it. The SPI logic is
reset directly by ``rst_n``. While ``rst_n`` is low, ``spi_miso`` is released, the
capture port outputs are low, ``trig_out`` is low, and SPI transfers are ignored. The
first SPI transfer may start 200 ns after ``rst_n`` rises. Before the first reset the
capture port outputs are undefined, and a host assembles words only from the first rising
edge of ``cap_clk`` after ``rst_n`` rises. No transfer may span the rise
of ``rst_n``: ``spi_cs_n`` is high, or ``spi_sclk`` is still, from before ``rst_n`` rises
until the 200 ns have passed. The SPI flops leave reset without a synchronizer, and this
rule is what keeps their release safe.

Three more resets act on parts of the chip:

.. list-table::
   :header-rows: 1

   * - Reset
     - Set by
     - Clears
     - Minimum length
   * - SPI select
     - ``spi_cs_n`` high
     - The SPI bit counter and shift register only. A transfer that is cut short has no
       effect.
     - 4 ``clk`` cycles (35 ns) high between transfers
   * - RMII software reset
     - ``CTRL.RMII_RESET`` = 1
     - Both Ethernet receivers and both sides of their clock-crossing FIFOs. A frame that
       is open on channel 10 or 11 ends with the error flag if its EtherType has arrived,
       with the bytes received so far as its length and no cut flag; an earlier one leaves
       no record. The
       receivers ignore the pins until the reset has ended in both clock domains, so a
       frame that starts within 200 ns of the write that ends the reset can be lost.
     - 3 ``rmii_ref_clk`` cycles plus 3 ``clk`` cycles; each SPI write is far longer
   * - Capture reset
     - ``CTRL.CAP_RESET`` = 1
     - The filter stage's open frames, the rings, the merge heads, the capture FIFO, the
       capture port, the trigger state and the capture state, which returns to IDLE.
       Registers, the filter table and the time counter keep their values.
     - 4 ``clk`` cycles; each SPI write is far longer

While the capture reset is held, the capture port is idle (``cap_valid`` low) and no
frame is recorded. While the RMII software reset is held, channels 10 and 11 record no
frame.

SPI transfers
-------------

The SPI slave works in mode 0: ``spi_mosi`` is sampled on the rising edge of
``spi_sclk``, and ``spi_miso`` changes after the rising edge and is sampled by the host at
the next rising edge. Bits go most significant first. Leave at least 25 ns from the
falling edge of ``spi_cs_n`` to the first rising edge of ``spi_sclk``. One transfer is made
in each selection.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Bits from the host
     - Bits to the host
   * - Write
     - 1, address (7 bits), data (32 bits): 40 clocks
     - none (``spi_miso`` is driven low)
   * - Read
     - 0, address (7 bits), 8 dummy bits, 32 more clocks: 48 clocks
     - data bit 31 after the 16th rising edge, bit 0 after the 47th

A write takes effect in the core within 8 ``clk`` cycles of the 40th rising edge. A
cut-short transfer (``spi_cs_n`` raised earlier) has no effect. Raising ``spi_cs_n``
after the 40th edge, however soon, does not affect the write, which is made exactly once.
A read samples the register in the core within 8 ``clk`` cycles of the 8th rising edge;
if the core has not answered by the 16th rising edge, the data reads as zero. Extra clocks
after a transfer are ignored.

Registers
---------

Registers are 32 bits wide at 7-bit addresses. Unused bits and unused addresses read as
zero, and writes to them are ignored. Reads have no side effects.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x474D_5443
     - Identifies the part.
   * - 0x01
     - ``VERSION``
     - RO
     - 0x0000_0100 + K << 16
     - [7:0] minor 0, [15:8] major 1, [23:16] merge key width K.
   * - 0x02
     - ``CTRL``
     - RW
     - 0x0000_0003
     - [0] ``CAP_RESET``, [1] ``RMII_RESET``, [2] ``DISCARD_ERR`` (discard frames with a
       CRC or format error), [3] ``TRIG_PIN_EN``, [4] ``STOP_PIN_EN``, [27:16]
       ``CHAN_EN`` (one bit a channel, 0 to 11). ``CHAN_EN`` acts on frames that start
       after the write, ``DISCARD_ERR`` on frames that commit after it.
   * - 0x03
     - ``CMD``
     - WO
     - 0
     - Write 1 to act: [0] ``ARM``, [1] ``TRIGGER``, [2] ``STOP``, [3] ``BIST_START``,
       [4] ``FILT_WRITE``, [5] ``FILT_READ``. Reads as zero. The bits of one write act
       together, each on the state before the write. Set ``FILT_WRITE`` and ``FILT_READ``
       in separate writes.
   * - 0x04
     - ``STATUS``
     - RO
     - 0x0000_0100
     - [1:0] ``STATE`` (0 IDLE, 1 ARMED, 2 TRIGGERED, 3 STOPPING), [2] ``ARM_REFUSED``,
       [3] ``BIST_REFUSED``, [4] ``BIST_BUSY``, [5] ``BIST_DONE``, [6] ``BIST_FAIL``,
       [7] ``FILTER_VALID``, [8] ``EMPTY`` (no frame being recorded, rings, heads, capture
       FIFO and port empty). [2] and [3] clear at the next accepted command of their kind.
   * - 0x05, 0x06
     - ``TRIG_TIME_LO``, ``_HI``
     - RO
     - 0
     - Time of the last trigger, bits [31:0] and [47:32].
   * - 0x07, 0x08
     - ``SYNC_TIME_LO``, ``_HI``
     - RO
     - 0
     - Time at the last rising edge of ``sync_in``, bits [31:0] and [47:32].
   * - 0x09
     - ``FILT_ADDR``
     - RW
     - 0
     - [7:0] filter table address: channel x 16 + entry for entries, 192 to 255 spare.
   * - 0x0A, 0x0B
     - ``FILT_DATA_LO``, ``_HI``
     - RW
     - 0
     - Filter word bits [31:0] and [63:32]. ``CMD.FILT_WRITE`` writes them to
       ``FILT_ADDR``; ``CMD.FILT_READ`` loads them from it within 8 cycles.
   * - 0x0C
     - ``BIST_FAIL``
     - RO
     - 0
     - [8:0] one bit a macro that failed: 0 filter RAM, 1 to 6 ring RAMs 0 to 5, 7 and 8
       capture RAMs 0 and 1.
   * - 0x10 to 0x18
     - ``BIST_ADDR0`` to ``8``
     - RO
     - 0
     - [8:0] first failing address of each macro, in the order of ``BIST_FAIL``, 0 for a
       macro that passed.
   * - 0x40 + 2n
     - ``CANn_NOMINAL`` (n = 0 to 7)
     - RW
     - 0x00B8_00E6
     - [9:0] nominal bit time in ``clk`` cycles (500 kb/s), [25:16] sample point in
       cycles from the start of the bit. Bit times of 16 to 1023 cycles are supported.
   * - 0x41 + 2n
     - ``CANn_DATA``
     - RW
     - 0x0028_003A
     - The same for the data phase of FD frames with BRS (58 cycles, about 2 Mb/s).
   * - 0x20 + 8n
     - ``TRIGn_CFG`` (n = 0 to 3)
     - RW
     - 0
     - [0] enable, [15:8] data byte mask (bit b compares payload byte b), [27:16]
       channel set.
   * - 0x21 + 8n
     - ``TRIGn_ID``
     - RW
     - 0
     - [29:0] identifier.
   * - 0x22 + 8n
     - ``TRIGn_ID_MASK``
     - RW
     - 0
     - [29:0] identifier mask (1 compares the bit).
   * - 0x23 + 8n, 0x24 + 8n
     - ``TRIGn_DATA_LO``, ``_HI``
     - RW
     - 0
     - Payload bytes 0 to 3 ([7:0] is byte 0) and 4 to 7.

The time counter counts ``clk`` cycles from the release of ``rst_n``. It is never cleared
or loaded otherwise, so that keys and stamps stay in order. With several parts in one
logger, drive all ``sync_in`` pins from one source and compute each part's offset from
``SYNC_TIME``.

Write ``TRIGn_*`` only in IDLE. A frame that is open across such a write in another state
may or may not match, whatever the old and the new condition.

Buses
-----

The CAN FD receivers follow ISO 11898-1 for classic and FD frames with base and extended
identifiers, at the nominal and data bit times of ``CANn_NOMINAL`` and ``CANn_DATA``. They
hard-synchronize at the start of frame and resynchronize on every recessive-to-dominant
edge by up to a quarter of the bit time. They listen only and never drive the bus. A
frame ends at the sample point of its sixth end-of-frame bit. A stuff, form or CRC error
ends the frame at once with the error flag set; a dominant bit in end-of-frame bits 1 to 6
is a form error. A dominant seventh end-of-frame bit is an overload flag and leaves the
frame valid.

The FlexRay receivers run at 10 Mb/s. They take eight samples a bit, vote over a window
of five, and check the header CRC-11 and the frame CRC-24, whose start value is 0xFEDCBA
on channel A and 0xABCDEF on channel B. They take a TSS of 1 to 16 bits, which a star or
coupler may have shortened from the transmitter's 3 to 15, and no TSS of 17 bits or more.
A frame ends after its frame end sequence.

The RMII receivers run at 100 Mb/s. A frame starts at the start frame delimiter and ends
when ``crs_dv`` is low in two consecutive reference clock cycles. ``rx_er`` during the
frame, a CRC-32 mismatch or an odd number of nibbles sets the error flag.

Frame identifiers
-----------------

Each bus gives a 30-bit identifier, which the filter and the trigger compare:

.. list-table::
   :header-rows: 1

   * - Bus
     - Identifier
     - Header information (``info``, 16 bits)
   * - CAN FD
     - [28:0] base or extended identifier (a base identifier in [10:0]), [29] IDE
     - [3:0] DLC, [4] RTR (classic) or RRS (FD), [5] IDE, [6] FDF, [7] BRS, [8] ESI
   * - FlexRay
     - [10:0] frame identifier
     - [5:0] cycle count, [12:6] payload length in words, [13] null frame indicator
       (1 = normal frame), [14] sync, [15] startup
   * - Ethernet
     - [15:0] EtherType or length (frame bytes 12 and 13)
     - [10:0] frame length in bytes from the destination address through the FCS,
       saturating at 2047

Acceptance filter
-----------------

Each channel has 16 filter entries. An entry is a 64-bit word: [29:0] identifier,
[31] valid, [61:32] mask. A frame is accepted when its channel is enabled, the filter
table is valid, and some valid entry of its channel has ``(id & mask) == (entry & mask)``.
An entry with a zero mask accepts every frame. ``STATUS.FILTER_VALID`` is cleared by
``rst_n`` and by a BIST run, and set by ``CMD.FILT_WRITE``. After either clear, write every
entry of every enabled channel, since the table then holds unknown data.

Records
-------

Each accepted frame is kept as one record of 2 to 18 words of 64 bits. A record has
``2 + ceil(length / 8)`` words.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [47:0]
     - Time at start of frame, as in the table below
   * - 0
     - [51:48]
     - Channel (0 to 7 CAN, 8 and 9 FlexRay A and B, 10 and 11 Ethernet)
   * - 0
     - [59:52]
     - Payload length in bytes, 0 to 128
   * - 0
     - [60], [61], [62], [63]
     - Trigger, drop, error, cut flags
   * - 1
     - [29:0]
     - Identifier
   * - 1
     - [31:30]
     - Zero
   * - 1
     - [47:32]
     - Header information
   * - 1
     - [63:48]
     - Frames dropped on this channel since its last record, saturating at 65535
   * - 2 to 17
     - [8b+7:8b]
     - Payload byte 8 (w - 2) + b; bytes past the length are zero

The time at start of frame is the value that the time counter holds some cycles after an
instant at the pins. The ranges cover the phase of that instant against ``clk``.

.. list-table::
   :header-rows: 1

   * - Bus
     - Instant at the pins
     - Cycles after it
   * - CAN FD
     - The falling edge of SOF
     - S + 2 to S + 3, where S is the sample point of ``CANn_NOMINAL``
   * - FlexRay
     - (N + 1) bits after the falling edge of the TSS, where N is the TSS length rounded
       to whole bits (the end of the FSS)
     - -1 to 3
   * - Ethernet
     - The rising edge of ``rmii_ref_clk`` after the one that samples the last dibit of
       the SFD
     - 2 to 3

The payload holds the CAN data field, the FlexRay payload and, for Ethernet, the frame
from the destination address through the FCS. It is cut to its first 128 bytes, and the
cut flag is then set unless the RMII software reset ended the frame. The error flag marks a
CRC or format error. Errored frames are kept unless ``CTRL.DISCARD_ERR`` is 1. A frame that
ends before its header (identifier and header information) is complete leaves no record.

Capture
-------

Capture moves through four states, shown in ``STATUS.STATE``.

.. list-table::
   :header-rows: 1

   * - State
     - Recording
     - Rings
     - Leaves on
   * - IDLE
     - none
     - empty
     - ``CMD.ARM`` to ARMED. A BIST run starts only here.
   * - ARMED
     - frames that start from now on
     - overwrite: a ring drops its oldest records to keep room for a longest record
     - a trigger to TRIGGERED; a stop empties the rings, unsent, and returns to IDLE
   * - TRIGGERED
     - yes
     - FIFO: a full ring drops new frames and counts them; every ring drains to the port
     - a stop to STOPPING
   * - STOPPING
     - frames that started before the stop
     - FIFO, draining
     - to IDLE once ``STATUS.EMPTY`` is set

A trigger is one of: a rising edge of ``trig_in`` with ``CTRL.TRIG_PIN_EN`` set,
``CMD.TRIGGER``, or the commit of an accepted frame that meets an enabled trigger
condition. A frame meets condition n when its channel is in the condition's set,
``(id & ID_MASK) == (ID & ID_MASK)``, and every payload byte that the byte mask selects is
present and equal to the condition's byte. A frame trigger fires when the matching record
is committed, and every ring is in FIFO mode from the next cycle, so the matching record is
always kept. That record carries the trigger flag (so does any other matching record
committed in the same cycle). A pin or command trigger flags no record. ``TRIG_TIME``
holds the time of the trigger. Triggers outside ARMED are ignored.

A stop is ``CMD.STOP``, or a rising edge of ``stop_in`` with ``CTRL.STOP_PIN_EN`` set.
``CMD.ARM`` outside IDLE sets ``STATUS.ARM_REFUSED`` and does nothing else, so capture can
only be armed again once everything has drained.

A frame that is open when the rings change to FIFO mode is kept if its ring has room;
otherwise it is dropped and counted. A frame is admitted in FIFO mode only while its ring
has room for a record of the largest size (18 words). A drop sets the drop flag and the
count in the next record of that channel that is kept, and the count then restarts. A
count that is not yet written carries over a stop and a new arm; ``rst_n`` and the
capture reset clear it. A rejected frame leaves no trace.

Capture port
------------

After a trigger the chip sends every record in its rings, oldest first, and then each new
record as it is committed. Each 64-bit word goes out as four 16-bit words, bits [15:0]
first. ``cap_valid`` is high in each ``cap_clk`` cycle that carries a word, and
``cap_last`` is high with the last 16-bit word of each record. ``cap_valid`` may fall
between words of one record.

``cap_data``, ``cap_valid`` and ``cap_last`` are launched half a ``clk`` cycle (4.35 ns)
after the edge that raises ``cap_clk``, and you sample them at the next rising edge of
``cap_clk``. At the pins the difference between the data and clock paths adds up to about
2 ns at the slow corner, so the outputs change 4.35 to 6.5 ns after ``cap_clk`` rises.
The chip meets 7 ns of setup and 2 ns of hold at the pins into 10 pF. This phase holds
after every reset.

Order
-----

The merge picks, every second cycle, the record with the oldest key among the heads of
the twelve rings. The key is the low K bits of the stamp (K = 28), compared modulo
2^K. Equal keys go to the lower channel. A record that is more than 2^(K-2) cycles old
when it becomes a head is stale, and stale records go first, in channel order. The order
within one channel is always the order of the frames' ends. The records that were in the
rings at the trigger leave in exact stamp order, after any stale records. A frame that is
still being received at a merge decision can be sent after a younger record of another
channel, so allow one longest frame time of reordering across channels after the backlog.

Where several requests meet:

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two records with the same key
     - The lower channel goes first.
   * - A trigger and a stop in the same cycle while ARMED
     - The trigger wins. The stop acts in the next cycle, from TRIGGERED.
   * - A frame trigger and a pin or command trigger
     - One trigger. The matching record carries the flag if it is committed no later
       than the cycle in which the other trigger acts, and no record carries it
       otherwise. A rising edge of ``trig_in`` acts 2 to 3 cycles after it reaches the
       pin, and ``CMD.TRIGGER`` within 8 cycles of the 40th rising edge of ``spi_sclk``.
       A frame trigger acts 3 to 14 cycles after a CAN or FlexRay frame ends (for CAN,
       from the sample point of the bit at which it ends), and 26 to 72 cycles after an
       Ethernet frame ends, since its filter verdict comes later. Where these windows
       overlap, the flag is free.
   * - Frames committing on several channels in one cycle
     - Each is committed; their order follows their keys.
   * - A register write and a hardware update of the same status bit
     - Not possible: status bits are read only.
   * - ``sync_in`` while a record is held
     - Only ``SYNC_TIME`` changes; keys and stamps do not.
   * - SPI access while ``rst_n`` is low
     - Ignored; ``spi_miso`` released.
   * - SPI access while the capture reset is held
     - Served normally.
   * - ``CMD.BIST_START`` outside IDLE, with ``CTRL.CAP_RESET`` = 0, or while a BIST run
       is active
     - Refused: ``STATUS.BIST_REFUSED`` is set and nothing changes.
   * - ``CMD.ARM`` while the capture reset is held or a BIST run is active
     - Refused: ``STATUS.ARM_REFUSED`` is set and nothing changes.
   * - A stop and the end of the drain
     - STOPPING returns to IDLE once ``STATUS.EMPTY`` has held for four cycles.

Memory test
-----------

``CMD.BIST_START`` runs March C- on all nine memories at once, and on the capture RAMs
reads port B too with every read of port A. It is accepted only in IDLE
with ``CTRL.CAP_RESET`` = 1. ``STATUS.BIST_BUSY`` is high while it runs (5,124
cycles), then ``STATUS.BIST_DONE`` is set, ``STATUS.BIST_FAIL`` and ``BIST_FAIL`` give the
result, and ``BIST_ADDRn`` the first failing address of each memory. The filter table is
then invalid until you write it again. During a BIST run, ``CMD.FILT_WRITE`` has no effect
and ``CMD.FILT_READ`` loads unknown data.

Scan
----

With ``test_mode`` = 1 every clock of the chip is ``clk`` and the reset synchronizers are
bypassed. With ``scan_en`` = 1 as well, eight scan chains shift from ``can_rx[i]`` to
``cap_data[i]`` at up to 25 MHz.
