Gomti-TCU specification
=======================

Gomti-TCU is a twelve-channel trace capture chip for vehicle buses on IHP SG13G2. It
listens to eight CAN FD buses, the two channels of one FlexRay cluster and two 100 Mb/s
RMII Ethernet ports. Each frame is stamped at its start with a 48-bit time, checked
against its channel's acceptance filter, and kept in a ring of its channel. When a
trigger comes, every ring stops overwriting, and the chip streams the records to the host,
oldest first, over a 16-bit source-synchronous capture port. The host configures the chip
over SPI.

The chip is one flat block, ``gomti_tcu``, with its pad ring of 68 pads, nine SRAM
macros and about 31,000 placed cells. The core clock ``clk`` runs at 115 MHz (8.695 ns).
There is no hardened partition, so the flat timing of the chip is its sign-off timing.

What you see at the pins and in the registers is in the Gomti-TCU interface document. The
ring and merge protocol, as model-checked, is in the Gomti-TCU ring and merge protocol
document. The boundaries between units are in the Gomti-TCU unit interfaces document.

Data flow
---------

A frame passes through six steps.

1. Its receiver decodes the bus and gives a start-of-frame event, the header (identifier
   and bus-specific information) once it is known, the payload bytes, and an end-of-frame
   status with an error bit and a cut bit.
2. ``stamp_filter`` latches the 48-bit time counter at the start of frame. When the header
   arrives, its filter engine searches the channel's 16 identifier and mask pairs in the
   filter SRAM and gives an accept or reject verdict.
3. ``ring_manager`` writes the payload into the channel's ring as it arrives. Once the end
   of frame and the verdict are both in, an accepted frame is committed with its flags
   (words 1 and 0 are written last), and a rejected frame is discarded by resetting the
   write pointer. Frames with an error are kept with the error flag, or discarded when
   ``CTRL.DISCARD_ERR`` is set. A cut frame is kept with the cut flag, unless it has an
   error while ``CTRL.DISCARD_ERR`` is set.
4. While capture is armed, a ring frees its oldest records after each commit until a
   longest record (18 words) fits again, so it always holds the newest, and a frame that
   leaves no record frees none. A trigger switches every ring to FIFO mode. From then on a full ring drops
   new frames, counts them, and writes the count into the next record that fits.
5. ``merge_tree`` holds the next two head keys of every ring in flops and picks the
   oldest head every two cycles. The heads stay empty until the trigger. The ring
   controller of the winning channel copies the record into the capture FIFO.
6. ``capture_port`` reads the capture FIFO and sends one 16-bit word in every ``cap_clk``
   cycle (57.5 MHz), with ``cap_valid`` and ``cap_last``.

Channels 0 to 7 are CAN FD ``can_rx[0]`` to ``can_rx[7]``, 8 and 9 are FlexRay A and B,
and 10 and 11 are Ethernet ports 0 and 1.

Units
-----

The plan's estimates and the first synthesis differ by a factor of two, so both are
given. Synthesized counts are from run 009 (ORFS synthesis with the ABC area script,
K = 28), without ABC's buffers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Clock
     - Planned cells
     - Synthesized cells
   * - ``can_rx`` (8)
     - ISO 11898-1 CAN FD receiver: bit timing at two rates, hard and soft
       synchronization, destuffing, CRC-15, -17 and -21, classic and FD frames
     - ``clk``
     - 10,400
     - 10,404
   * - ``flexray_rx`` (2)
     - FlexRay receiver: eight samples a bit at 10 Mb/s from a fractional strobe, voting,
       TSS, FSS and BSS, header CRC-11, frame CRC-24
     - ``clk``
     - 3,000
     - 1,155
   * - ``rmii_rx`` (2)
     - RMII receiver: preamble and SFD, dibit assembly, CRC-32, cut at 128 bytes, and an
       asynchronous FIFO into ``clk``
     - ``rmii_ref_clk``, ``clk``
     - 2,000
     - 1,783
   * - ``stamp_filter``
     - 48-bit time counter, twelve stamps, record gating, one filter engine
     - ``clk``
     - 2,000
     - 2,346
   * - ``ring_manager``
     - Six ring controllers: write buffers, commit and discard, overwrite and FIFO modes,
       drop counts, head refill, record copy
     - ``clk``
     - 3,000
     - 21,497
   * - ``merge_tree``
     - 24 head keys, two-stage comparison tree, pop and refill
     - ``clk``
     - 3,000
     - 6,080
   * - ``capture_buffer``, ``capture_port``
     - Capture FIFO over two two-port SRAMs, serializer, output registers
     - ``clk``, ``clk_cap_fall``
     - 900
     - 441
   * - ``trigger_unit``
     - Four match conditions, pin and software triggers, capture state, ``trig_out``
     - ``clk``
     - 1,000
     - 4,516
   * - ``spi_slave``, ``reg_file``
     - SPI mode 0 slave, register file, indirect filter table access
     - ``spi_sclk``, ``clk``
     - 1,300
     - 3,586
   * - ``mbist``
     - March C- over the BIST ports of all nine macros
     - ``clk``
     - 1,100
     - 984
   * - Macro output registers
     - One register per macro output bit, in the wrappers
     - ``clk``
     -
     - 612

The design synthesizes to about 53,400 cells against the plan's 27,700, and placement
adds about 7,500 buffers (run 009: 60,948 placed cells). The ring controllers are most of
the difference: each keeps, for both of its channels, a write buffer of two words and the
held words 0 and 1 of the open record (512 flops) besides its pointers, so each has about
615 flops and the muxes that write them into its macro. The trigger unit's comparators
and the register file's 1,050 flops make up most of the rest. The merge key width moves
the count by only about 110 cells a bit, so it is set to 28, the lowest value of its
range, and the count stays near 61,000 placed cells. The specification's limits give a
ceiling of 62,000 cells, twice the estimate, and the size check allows 1.5 times that in
the synthesized netlist, so the design is within them. Sign-off's own count of the frozen
RTL's synthesized netlist is 58,351 cells, 53,755 of them logic, with 9,716 registers (run
017); the final layout holds 80,408 cells without fill, after a tie cell for each constant
load, the clock tree, repair and antenna diodes.

Records and the merge
---------------------

A record is 2 to 18 words of 64 bits (Gomti-TCU interface, Records). Word 0 holds the
stamp, channel, payload length and flags, and word 1 the identifier, header information
and drop count. A ring is 256 words, one half of a 512x64 macro. Before the trigger it
keeps room for a longest record beyond its newest, so a full ring holds 221 to 238 words,
between 13 and 119 records; the record that commits at the trigger, or one committed less
than 28 cycles before it, can add one more.

The key of a head is the low K bits of its stamp, where K is ``MERGE_KEY_WIDTH`` (28 to
40). Keys are compared modulo 2^K: key a is older than key b when ``(a - b) mod 2^K`` has
its top bit set. A record whose age exceeds 2^(K-2) cycles when its head is loaded is
stale, and stale heads win ahead of all others in channel order. Heads are loaded only at
the trigger and while the port drains, so a head waits at most the time to drain the rings
and the capture FIFO. That is 28 KB (24 KB of rings and 4 KB of FIFO) at 115 MB/s, or
0.25 ms, far below 2^(K-2) cycles (0.58 s at K = 28). A loaded head therefore cannot age
past the compare range. Equal keys go to the lower channel.

The merge loop takes two cycles from a popped head to the next winner. Stage 1 compares
the twelve head-0 entries in pairs and then again, down to three candidates, and
registers them. Stage 2 decides among the three, registers the winner and pops that
channel's head, so head 0 takes head 1. There is no multicycle path in the loop. The pop
sends a refill request to the channel's ring controller, which keeps the address of the
record after head 1, reads its word 0, registers the macro output at its pins, and returns
the key to head 1 within four cycles, or five when the other channel of the macro reads in
the same cycle. Two heads do not cover such a refill when one channel wins twice in a row,
so the merge holds its decision while any channel whose ring still has records has an
empty head 0. It also holds while the copy path cannot take a record, since one record is
copied at a time. A single channel then wins about once in every three cycles, against
the port's need of one 2-word record every 16 cycles. The protocol models check these
rules at the smallest size at which requests collide (Gomti-TCU ring and merge protocol,
Results).

The merge orders the records that are in the rings at each decision. A frame that is
still being received can finish after a younger frame of another channel has been sent,
so the host allows one longest frame time of reordering across channels. Within a
channel the order is exact.

At each macro a refill read wins first. A channel's write wins next once its two-word
buffer is full, which bounds the wait of a write to a few cycles. Record copies take the
remaining cycles, ahead of other writes.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - ``u_filter_ram``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 16 identifier and mask pairs per channel (192 words), 64 words spare
   * - ``u_ring_ram[0..5]``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - Rings of channels 0/1, 2/3, 4/5, 6/7, 8/9 and 10/11
   * - ``u_capture_ram[0..1]``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - Capture FIFO of 512 words of 64 bits, low and high halves, written on port A and
       read on port B

Every macro sits behind a wrapper, with ``A_DLY`` and ``B_DLY`` tied to 1 as the
datasheet requires. The BIST ports are driven only by ``mbist``. The macro
clock-to-output is 6.48 ns at the slow corner, so each macro output feeds only a register
placed at its pins. With 5% derate this leaves about 1.1 ns for the wire and setup time,
and read data is used two cycles after the request.

A BIST run is accepted only while capture is idle and the capture reset is held, so no
functional access can meet it. After a run the ring and capture pointers are reset and
the filter table is marked invalid, so every frame is rejected until you write the table
again. On the two-port macros BIST writes and reads on port A and reads each address on
port B in the same cycle as each port A read; a failure on either port sets the macro's
``BIST_FAIL`` bit and ``BIST_ADDRn``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk``
     - pad ``clk``
     - 8.695 ns (func), 40 ns (shift)
     - all core logic
   * - ``clk_cap``
     - ``clk`` divided by two, generated on the buffer after the divider register
     - 17.39 ns
     - forwarded to ``cap_clk``
   * - ``clk_cap_fall``
     - ``clk_cap`` resampled by one falling-edge register of ``clk``, generated on the
       buffer after it
     - 17.39 ns
     - capture output registers
   * - ``cap_clk``
     - generated on the ``cap_clk`` output port
     - 17.39 ns
     - host side of the capture port
   * - ``rmii_ref_clk``
     - pad, asynchronous
     - 20 ns
     - RMII front ends
   * - ``spi_sclk``
     - pad, asynchronous
     - 50 ns
     - SPI shift register

There is one divider, so ``clk_cap_fall`` lags ``clk_cap`` by exactly half a core cycle
whatever the reset does. The serializer updates at the ``clk`` edge that ends a cycle in
which the divider register is high, and the output registers on ``clk_cap_fall`` take the
word 1.5 core cycles (13.04 ns) later. That leaves half a core cycle (4.35 ns) of hold
between the serializer and the output registers.

In test mode (``test_mode`` = 1) a clock mux behind a wrapper replaces ``rmii_ref_clk``,
``spi_sclk`` and both divided clocks with ``clk``, so the whole chip shifts on one clock.
CAN, FlexRay, ``trig_in``, ``stop_in`` and ``sync_in`` are asynchronous and pass through
two-flop synchronizers. RMII events cross into ``clk`` through a Gray-pointer FIFO, and
SPI transfers through a toggle handshake with held data.

Clock tree targets
~~~~~~~~~~~~~~~~~~

The tree of ``clk`` is built to these targets, each at the slow corner unless the row says
otherwise, on the final layout with sign-off's parasitics. The layout-figures check measures
the skews and the clock-slew check every tree pin.

.. list-table::
   :header-rows: 1

   * - Target
     - Value
     - Why
   * - Skew of ``clk`` in ``func``: latest less earliest clock arrival over every register that
       ``clk`` reaches, clock-gated ones included
     - 0.8 ns
     - 9% of the 8.695 ns cycle, so that skew and the 0.25 ns setup uncertainty together take
       at most 12% of any setup path's cycle. A direct path between the earliest and the latest
       register then needs at most 0.35 ns of delay beyond a register's 0.47 ns clock-to-output
       at this corner, about half a delay cell, so hold is met on logic rather than on delay
       cells (run 017, with 1.58 ns of skew, carried 2,335 of them after the tree).
   * - Skew of ``clk`` in ``shift``: the same, with the RMII and SPI branches on ``clk``
       through the test muxes
     - 1.0 ns
     - Shift runs at 40 ns, so only hold counts; each test mux takes the tap of ``clk``
       whose arrival best matches the registers' mean less the branch's own latency, which a
       placed estimate meets within about 0.2 ns.
   * - SRAM clock pins, ahead of the balanced register leaves of ``clk``
     - 0.6 ns
     - The macros check their inputs 0.86 to 0.94 ns after the clock edge (setup) and hold them
       1.05 ns after it at this corner (0.41 ns at the fast corner). 1.05 ns less a register's
       0.47 ns clock-to-output is 0.58 ns, so a register at the macro's pins meets the hold
       without delay cells, while the read data, 6.48 ns after the macro's clock edge, gains
       the same 0.6 ns.
   * - Transition at every pin of every clock tree, pads and test muxes included, at every
       corner
     - 0.6 ns
     - The kit's input pad gives about 0.55 ns at the slow corner into the tree's root buffer
       (run 017); the tree stays below it. Both SDCs set it with ``set_max_transition
       -clock_path``.
   * - Register clock pin transition at the typical corner, and port registers within 300 ps
       of the mean arrival
     - 150 ps, 300 ps
     - The specification's limits, judged by sign-off's clocks check.

The tree builder balances the register tree of ``clk`` against the clock gates' subtrees
only coarsely, and its H-tree wires detour round the SRAMs, which the placed estimate does not
show. After the tree is built, the flow therefore times it on global routes and delays each
branch whose latest register is early, as high in the tree as its latest register allows,
toward the 90th percentile of all leaves' arrival, in two rounds. Delay alone leaves the late
trees late: in run 031 the 64 registers behind ring controller 4's waiting-word gate of
channel 1, whose tree the fan-out splitting had given two more stages than its neighbours',
arrived 3.50 to 3.83 ns after the edge at the slow corner against a mean of 2.99 ns, and set
the skew of ``clk`` in both modes. Each clock gate whose latest leaf comes more than 0.15 ns
after the target therefore takes, on its clock input, an earlier tap of the ungated tree: one
within 400 um directly, or one up to 800 um away through a buffer of its own at the tap, so that
the long wire loads that buffer and not the trunk. A further padding round then delays the
leaves that this makes early. The RMII and SPI trees below their test muxes are then padded
inside themselves toward the 90th percentile of their own leaves, since the RMII tree mixes
plain registers with the gated FIFO entries (in run 033 its registers spread from 2.56 to
3.03 ns at the slow corner in ``shift``, and its earliest set the skew of ``clk`` in that mode),
and the test muxes take their taps the same way as the gates, by the trees' new mean.

The first ECO round repeats this on the routed and extracted wires before its repairs, with the
target taken again from the routed leaves, since global routes misjudge single leaves by up to
a few tenths of a nanosecond.

The ``clk`` pad passes the falling edge about 0.63 ns later than the rising one at the slow
corner (run 031), so the elements that act on the falling edge of ``clk`` (the lockup latches
between scan chains and the clock divider's resampling flop) came 0.6 to 0.9 ns after the
registers' mean arrival, measured from their own edge. The final ECO stage gives each of them
that comes more than 0.15 ns after the mean an earlier tap of the tree, on its clock pin or on
the input of the inverter in front of it. This moves ``clk_cap_fall`` and the capture port's
data about 0.9 ns earlier against ``cap_clk`` (5.15 to 4.17 ns at the slow corner in a trial on
run 031's database), inside the port's 4.2 ns hold margin at the pins. The lockup latches at
the ends of the RMII and SPI chains open on the falling edge of their own clocks, which ``clk``
drives through the test muxes in ``shift``; in run 033 they were the latest elements of ``clk``
in that mode (3.65 ns against 3.54 ns for the next), so they take earlier taps of their own
trees below the muxes in the same way. A falling-edge element is hung straight on a tap only
within 150 um, and on a farther one through a buffer of its own halfway to the tap: run 033's
clock stage hung ``lockup_latch_2`` straight on a tap about 400 um away, and its edge of
180.7 ps at the typical corner failed the register clock pin limit of 150 ps. Below a test mux
every tap is through a buffer, since the mux's own net is driven by its ``sg13g2_mux2_2``
(157 ps at ``lockup_latch_7`` hung straight on it, in a trial on run 033's database).

Where a clock net's pin is still over 0.55 ns at the final ECO and its driver is already the
kit's strongest buffer, the slow edge comes from the wire: in run 033 a padding buffer below
ring RAM 4 drove five split buffers above it through a route of about 1.7 mm round the macro's
end (0.76 ns at the split buffers at the slow corner). Such a net gets a repeater at the
centre of its global route guide farthest from both its driver and its far loads, outside the
macros, and drives the far loads; a load within 300 um of the driver with no macro between
them stays on the driver. In run 039 a repeater that took every load of
``clknet_5_27_0_clk_in``, three leaf buffers within 231 um of the driver among them, made
their registers about 0.4 ns later, and they set the skew of ``clk`` in ``func`` (0.869 ns at
slow).

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
     - Minimum length
     - Ports while the logic is in reset
   * - ``rst_n``
     - Asserts at once in every domain. Released through a two-flop synchronizer in the
       ``clk``, ``rmii_ref_clk`` and ``clk_cap_fall`` domains; the SPI flops are reset
       directly, since ``spi_sclk`` stops between transfers.
     - 100 ns: four edges of the 50 MHz reference clock, so its synchronizer is cleared
       even if that clock is slow to start, and more than the 35 ns that the longest
       handshake in flight needs
     - ``spi_miso`` released, ``cap_*`` and ``trig_out`` low, SPI transfers ignored
   * - ``spi_cs_n`` high
     - Resets the SPI bit counter and shift register only. The request toggle, the holding
       registers and the acknowledge synchronizer are reset by ``rst_n`` alone, so raising
       ``spi_cs_n`` never makes a second toggle.
     - 4 ``clk`` cycles (35 ns) high between transfers, so that the request of a write
       reaches the core before the next transfer's first edge
     - ``spi_miso`` released
   * - RMII software reset (``CTRL.RMII_RESET``)
     - Resets both receivers and both sides of their FIFOs. The ``clk`` side shows the FIFO
       empty and is held until the write side's reset has come back through a
       synchronizer. A frame already started in the ``clk`` domain ends with the error
       flag.
     - 3 ``rmii_ref_clk`` cycles plus 3 ``clk`` cycles (86 ns); an SPI write takes 2 us,
       so the shortest pulse that the host can make is long enough
     - Channels 10 and 11 record nothing
   * - Capture reset (``CTRL.CAP_RESET``)
     - Synchronous clear of the filter stage's open frames, the rings, the merge, the
       capture FIFO, the capture port and the capture state
     - 4 ``clk`` cycles, covered by any SPI write
     - ``cap_valid`` low, no frame recorded; SPI served

The reset value of ``CTRL`` holds both software resets, so after ``rst_n`` you write
``CTRL`` to release them once the filter table is written.

Modes
-----

The sign-off modes are ``func`` and ``shift``. In ``func``, ``test_mode`` and ``scan_en``
are 0 and ``clk`` runs at 115 MHz. In ``shift``, only ``test_mode`` is fixed at 1 and
``clk`` runs at 25 MHz. ``scan_en`` is left free, so that both the scan paths and the
functional paths of the capture cycle are timed at 25 MHz, hold included. A capture pulse
with ``scan_en`` low runs the output registers and the SPI and RMII flops on ``clk``
through the test muxes, and without this mode their hold on the functional path would
not be checked anywhere.

Pads
----

There are 50 signal pads, six core VDD and six core VSS pads (two of each on the north,
east and west edges), and three IOVDD and three IOVSS pads. Inputs use
``sg13g2_IOPadIn``. Outputs use ``sg13g2_IOPadOut30mA`` for the 10 pF board load, and
``spi_miso`` uses ``sg13g2_IOPadTriOut30mA``, driven only while ``spi_cs_n`` is low, so
that several parts can share one SPI bus.

The south edge holds 22 pads, west to east: ``cap_data[0]`` to ``cap_data[7]``,
``cap_valid``, IOVDD, ``clk``, IOVSS, ``cap_clk``, ``cap_last``, ``cap_data[8]`` to
``cap_data[15]``. This is the pin order of the previous part and must not change. The
west and east edges hold 16 pads each, with one IOVDD and one IOVSS at their south ends
and their core supply pads in their southern half, closest to the south region. The
north edge holds 14 pads.

.. list-table::
   :header-rows: 1

   * - Edge
     - Signal pads
     - Supply pads
   * - South
     - 19 capture port pads, ``clk``
     - IOVDD, IOVSS
   * - West
     - ``can_rx[3:0]``, ``fr_rxd_a``, ``fr_rxd_b``, ``trig_in``, ``stop_in``,
       ``sync_in``, ``scan_en``
     - IOVDD, IOVSS, 2 VDD, 2 VSS
   * - East
     - ``can_rx[7:4]``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``,
       ``trig_out``, ``test_mode``
     - IOVDD, IOVSS, 2 VDD, 2 VSS
   * - North
     - ``rst_n``, ``rmii_ref_clk``, ``eth0_*`` (4), ``eth1_*`` (4)
     - 2 VDD, 2 VSS

The 10 pF board load is above the output pad's Liberty ``max_capacitance`` (2.63 pF at the
slow corner), and its slew of about 2.5 ns is above the library's transition limit, though
the pad's tables reach 30 pF. No output cell of the kit is rated for 10 pF, so each
output pad's pad pin is listed as a macro pin with its reason and held to the tables'
range, and the 4.1 ns slow-corner pad delay stays in every output budget.

Board loads are given per port. The capture port (``cap_data``, ``cap_valid``,
``cap_last``), ``cap_clk`` and ``trig_out`` drive 10 pF each. ``spi_miso`` is rated for
9.5 pF of board load: the kit's tri-state pad is characterised to 10 pF at its pad pin, and
the bond pad over it adds 0.35 pF, so 9.5 pF is what the board may add, shared by every part
on the MISO line and its trace. Both SDCs load each port with its own figure, and the
integration notes say how many parts can share one line within it.

Floorplan
---------

The core is square and sized for 52% utilization at the first floorplan. The macros
take 1.30 mm2 (six 784 x 191 um ring RAMs, the 784 x 119 um filter RAM and two 685 x
220 um capture RAMs). The plan's 31,000 cells of an average 20 um2 would take about
0.62 mm2 and give a core of 1.92 mm. The flow computes the size from the synthesized
area instead: the first synthesis gave 0.86 mm2 of cells, so the core is 2,056 um square
(run 009). The pad ring adds 140 um of seal ring and bond pad and 180 um of I/O cell on
each side, so the die is 2,780 um square. The south row of 22 pads of 80 um needs a die
of at least 2.4 mm, so the die is set by the core.

- South band, about 120 um: the capture output registers beside their pads, the clock
  root next to the ``clk`` pad, and the divider.
- Capture RAMs side by side above the south band, centred, pins facing north, with a gap
  of about 100 um between them for the clock trunk and the port data.
- Merge band above the capture RAMs: the merge tree in a compact region at the centre,
  with the capture FIFO control and the serializer.
- Ring RAMs in two columns of three, flush with the west and east core edges, pins facing
  south, with logic bands of about 200 um below each row. West, from south to north:
  rings 0, 1, 4. East: rings 2, 3, 5. The centre channel between the columns (about
  350 um) carries the head and record buses to the merge band.
- Filter RAM at the north, centred, pins facing south, with ``stamp_filter`` below it and
  the RMII front ends beside the north pads.
- CAN and FlexRay receivers in the bands near their pads. SPI and ``reg_file`` near the
  east pads.

Macros keep the N or FS orientation. Over the macros only Metal5 is free for signals, so
vertical signal routes use the centre channel and the gaps.

The cells take about 39% of the free core at placement, and the placer spreads them to a
target density of 0.48. At 0.62 the logic bands were packed to 0.75 at placement and 0.95 to
1.0 after the clock tree, scan and repairs, so that the ECO found no free site near a driver
and its reroutes detoured round the full bins; at 0.48 no 100 um bin passes 0.9 after the
tree, for 11% more wire (run 029). Each clock gate stands beside the root buffer of its tree,
since a gate whose registers lie on both sides of a ring RAM otherwise drove its root across
the macro.

Antenna diodes at the macros: the SRAM abstracts do not show where the macros' own gates and
drivers join their wires, so sign-off's antenna check and the router's repair pass nets that
break the kit's cumulative limit of 200 once the metal and gates inside a macro are counted;
an SRAM input's own wire takes up to 41% of that limit. Each of the 2,610 signal input pins of
the nine macros therefore has an ``sg13g2_antennanp`` of its own, reserved before global
placement on the free sites nearest the pin, just outside the 10 um halo (12.8 to 19.3 um from
the pin), and joined to the pin's net as it stands after each repair; each gate on a macro
output's net has one beside it, within 50 um (``flow/scripts/macro_diodes.tcl``). The Liberty's
fan-out limit of 8 counts a diode as a load, where sign-off counts it as capacitance only, so
the final ECO's stages run their fan-out repair with the pin diodes off their nets and join
them again after it; the final ECO also makes a weak buffer that drives a macro input over
0.55 ns at the slow corner on the routed wires a ``sg13g2_buf_8``. The own check
``antenna-strict`` runs the kit's antenna deck, made stricter so that a driver or diode
counts only from the metal that joins it, on the whole GDS (Gomti-TCU own sign-off checks).

RTL freeze
~~~~~~~~~~

The RTL is frozen from the commit that declares the freeze in this section and in the
README; its RTL is that of commit 02f39e6. From then on the outline is fixed: the die is
2,780 um square (7,728,400 um2), the core 2,056.32 um square with its corner at (360.00,
362.88) um, as the 52% starting utilization gave the frozen RTL (0.854 mm2 of
synthesized cells and 1.295 mm2 of macros, 50.8% at the floorplan, run 016). The flow
holds the core side at ``FROZEN_CORE_SIDE_UM`` and reports the side that the netlist alone
would give. A later RTL change needs a reason from a report, a review finding or a failing
test, named in its commit.

One change has been made since, in commit aaab9db: the filter engine serves the channel with
the nearest deadline first, for the failing workload run with the CAN channels started
together (Verification). It changes only the search order in ``stamp_filter`` and leaves
the outline as it is. The frozen RTL is now that of commit aaab9db.

Five changes followed release 1.0, each for a testbench case that failed on the released
RTL, and all leave the outline as it is:

- ``can_rx`` judges a frame at the sample point of its sixth end-of-frame bit, where it
  used to take a frame as good at its ACK delimiter (run ``bus_corners``);
- ``ring_controller`` keeps room for a longest record before the trigger and moves the tail
  only after a commit, so a frame that leaves no record frees none (run ``errors``);
- ``rmii_rx`` sends every byte's event through its FIFO and counts in 11 bits, so a frame
  ended by the RMII software reset past byte 128 has its length (run ``reset``);
- ``sram_capture`` and ``mbist`` read port B of the capture RAMs in every March C- read
  (run ``bist``);
- ``flexray_rx`` takes a TSS of 1 to 16 bits (run ``bus_corners``).

The constraints changed with them: the SPI inputs count from the falling edge of
``spi_sclk``, and the SPI handshake is bounded to one core cycle (Timing exceptions). The
frozen RTL is now that of commit 7297a75.

Releases
~~~~~~~~

Release 1.2 is the frozen RTL of commit 7297a75 with the flow of commit 22cabfa, and its
layout is that of run 040 (run record "Final ECO after the antenna diodes (release 1.2)"): run
039's flow from a clean checkout of commit 640ebd5 up to the third ECO round, the final ECO
stages and the GDS again at 22cabfa, and sign-off, the own checks and the unit tests from a
clean checkout of 9c92e99 on those results. It adds the antenna diodes at the SRAM macros
(Floorplan). Its sign-off verdict is SIGNOFF OPEN on the same ``top_layer`` item alone, so
release 1.2 is not signed off either. Every own check passes on its database, the strict
antenna check among them. Release 1.1's GDS breaks the kit's antenna rule at a pin of ring RAM
5 once the macro's own metal and gates are counted.

Release 1.1 is commit 5a68a71, the frozen RTL of commit 7297a75 with the flow of commit
5a68a71, and its layout is that of run 038 (run record "Layout of the changed RTL (release
1.1)"): the flow from a clean checkout of commit 8e34708, its final ECO stages again at
5a68a71, and sign-off, the own checks and the unit tests from a clean checkout of 5a68a71 on
those results. Its sign-off verdict is SIGNOFF OPEN on the same ``top_layer`` item alone, so
release 1.1 is not signed off either. Every own check passes on its database.

Release 1.0 is commit a4c7be8, the frozen RTL of commit aaab9db with the flow of commit
2d1f925, and its layout is that of run 037 (run record "Release run at the release commit"),
one ``make signoff`` from a clean checkout of that commit. Its sign-off verdict is SIGNOFF
OPEN: every check passes but the routing check's ``top_layer`` item, which counts the bond
pads' ports on TopMetal2 and stands under a 'tool:' row. Release 1.0 is therefore not signed
off. Every own check passes on its database in the same run. Its RTL has the five faults that
release 1.1 mends (RTL freeze).

Power grid
----------

A core ring on TopMetal1 and TopMetal2 is joined to the pad ring's supply rails, and each
of the twelve core supply pads joins its own ring by straps of its own, up to 30 um wide and
5 um clear of other shapes: on TopMetal2 at the west and east pads and to the north VDD
ring, and on TopMetal1 under the VDD ring for the north VSS pads (28 to 60 um of strap a
pad). Sign-off feeds each rail at those straps' pad ends. TopMetal1 stripes run north-south and TopMetal2 stripes east-west over the whole core,
with via stacks two cuts wide to the Metal1 rails at every crossing. Metal5 stripes cross each macro's
Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and join TopMetal1. The limit is 2%
of 1.2 V per rail at 1.25 times the power-virus power, which is 1.6% (19 mV) at the power
itself. The south region is fed from the southern west and east pads and has no pad of its
own, so the straps are sized from a hand calculation at the south centre.

The power-virus power is estimated at 130 mW before the first analysis: the nine SRAMs at
one access a cycle from their datasheets (93 mW) and the logic and clock. That is 108 mA
per rail. The south region (capture RAMs, south and merge bands) draws about 24 mA, and
its nearest core supply pads sit 309 um up the west and east edges.

.. list-table::
   :header-rows: 1

   * - Part of the grid
     - Size
     - Drop at the south centre
   * - Core ring
     - 10 um on TopMetal1 and TopMetal2, 5 um apart
     - 2.7 mV
   * - TopMetal2 stripes, east-west
     - 10 um every 60 um per net, each carried to the west and east ring sides where it
       passes no pad strap
     - 3.3 mV
   * - TopMetal1 stripes, north-south
     - 6 um every 60 um per net
     - included above
   * - Via stacks to Metal1
     - at every crossing, two cuts wide
     - 0.7 mV
   * - Metal1 rails
     -
     - 0.1 mV
   * - Metal5 straps over the SRAMs
     - 2 um every 40 um per net
     - under 0.3 mV
   * - Total
     -
     - about 6.8 mV (0.57%)

That leaves a margin of 2.8 against the 19 mV allowed. These are estimates, made for
4.8 um TopMetal2 stripes and stacks as wide as their stripe; the sign-off run's static
analysis at the workload's power replaces them. The TopMetal2 stripes are now 10 um wide
with 20 um between the nets, well clear of the 5 um that the wide-line spacing rule asks,
and 48 stripe ends that the grid generator stopped short of a ring side are carried on to
it with via arrays: on run 017's placement and currents that estimate gives 1.53 mV on VDD
and 1.18 mV on VSS against its measured 2.15 and 1.74 mV (run 022). The via stacks to the
Metal1 rails are two cuts wide: a stack as wide as its 6 um stripe blocks 13 Metal2 and
Metal4 tracks at every rail of its net, and in run 017 one pin under a stripe was left
only Metal3 to leave by and stayed shorted to VSS; two cuts block three tracks and add
about 0.3 mV by hand estimate (run 023).

The sign-off run of run 017 measured 2.15 mV (0.18%) on VDD and 1.74 mV (0.15%) on VSS
at 45.1 mW of core power in the workload window, against 3.60 mV and 2.88 mV in run 015,
when only the west and east pads fed the grid. The power-virus power of the estimate above
(130 mW) was not reached by the workload run.

Timing budgets
--------------

- Capture port: the host needs 7 ns of setup and 2 ns of hold around each rising edge of
  ``cap_clk`` in a 17.39 ns cycle. The output registers launch on ``clk_cap_fall``, half
  a core cycle after ``cap_clk`` rises, so the next rising edge is 13.04 ns later. That
  leaves about 6 ns of setup room and 2.35 ns of hold room before the difference between
  the data and clock paths, the uncertainty, and the 5% derates on two 4 ns pad delays. A
  centre-aligned clock would leave only 1.7 ns of setup room, which the derates consume.
- SPI: ``spi_miso`` changes after the rising edge of ``spi_sclk``, and the host samples it
  at the next rising edge. With 20 ns of output delay, 30 ns remain for the clock tree,
  the register and about 4 ns of output pad into 10 pF at the slow corner. A half-cycle
  launch would leave 5 ns, which the pad alone takes.
- RMII: 10 ns of the 20 ns cycle remain after the input delay, for the input pad and a
  register at it.
- Merge loop: two register stages of two comparison levels each, with the pop fanning out
  to 24 head registers.
- Time counter: 48 bits incremented every cycle, with the carry split into registered
  sections.

Timing exceptions
-----------------

Every exception of the constraints is listed here with its reason. No path inside one
clock is declared false or multicycle for setup.

.. list-table::
   :header-rows: 1

   * - Exception
     - Mode
     - Reason
   * - ``test_mode`` and ``scan_en`` at 0
     - func
     - Operation ties both pins low.
   * - ``test_mode`` at 1
     - shift
     - Test mode; ``scan_en`` stays free so that capture cycles are timed too.
   * - Maximum delay of one core cycle, no hold, from the asynchronous inputs and to
       ``trig_out``
     - func
     - The CAN, FlexRay, trigger, stop, sync and reset inputs pass through two-flop
       synchronizers, and ``trig_out`` goes to another part's synchronizer. The inputs'
       bound counts from the pin (an input delay of 0 at the ``clk`` pin).
   * - Maximum delay of one core cycle, no hold, between ``clk`` and ``rmii_ref_clk``
     - func
     - Gray pointers through synchronizers, and FIFO words read only once the synchronized
       pointer shows them.
   * - Maximum delay of one core cycle, no hold, between ``clk`` and ``spi_sclk``
     - func
     - Toggle handshake. The held words load on the ``spi_sclk`` edge that flips the
       request toggle and are taken on the second ``clk`` edge after the synchronizer's
       first stage takes it, which can come two core cycles after the toggle arrives; one
       core cycle leaves the other for setup, the write data clock gate and skew. Read data
       loads on the ``clk`` edge that flips the acknowledge and is taken at least two
       ``spi_sclk`` cycles later.
   * - Maximum delay of 50 ns from ``spi_cs_n`` to ``spi_miso`` and to its bond pad's pin
     - func
     - The select enables the pad directly. The host takes no data bit before the 17th
       rising edge of ``spi_sclk``, and the chip drives 0 until then: 10 ns from pin to pin
       beside 20 ns of input delay from the falling edge and the port's 20 ns output delay.
       The bond pad over the pad cell is the same node as the port.
   * - Maximum delay of 30 ns from ``rst_n`` to ``spi_miso`` and to its bond pad's pin
     - func
     - The reset releases the pad's enable directly: 10 ns from pin to pin beside the
       port's 20 ns output delay. The bond pad over the pad cell is the same node as the
       port.
   * - Maximum delay of one core cycle, no hold, to the scan data pins
     - func
     - With ``scan_en`` at 0 a scan flop's next state does not depend on its scan data
       pin, but the kit's cells check that pin without a condition, and chains pass
       between clock domains at lockup latches. The hold of these paths, inside one clock
       too, is timed in ``shift`` on one clock, where it applies.

Test
----

The scan ports have these budgets in ``shift``, against the mean clock arrival at 40 ns:
``can_rx[7:0]`` in, with 2 to 10 ns of input delay, leaving about 26 ns after the pad,
wire and setup; ``cap_data[7:0]`` out, with 0 to 15 ns of output delay, leaving about 19 ns
after clock-to-output, wire and the 4.1 ns output pad with 5% derate. The other pins that
the tester drives or strobes get the same budgets.


Scan covers every flop in eight chains of about equal length. Chain i enters at
``can_rx[i]`` and leaves at ``cap_data[i]``. Clock gates are ``sg13g2_slgcp_1`` behind a
wrapper, with the test enable on ``scan_en``. No chain ends on a synchronizer's first
stage. Lockup latches join the ``clk_cap_fall`` registers to rising-edge chains. ``mbist``
runs March C- on all nine macros at once through their BIST ports when the host sets the
start bit, and reports pass or fail and the first failing address of each macro.

Verification
------------

The reference model (``model/``) predicts the capture stream and the register reads from
the frames sent and the configuration. The top-level testbench is self-checking against
it, with bus models for CAN FD, FlexRay and RMII that inject errors, an SPI host, and a
capture port receiver that checks every record and the port's phase. Its runs are listed
in the design review table with the findings that they cover.

Workload run
~~~~~~~~~~~~

The sustained workload run is the power virus: every bus at full load with shortest
frames, every filter hit, a trigger drain under way and the port streaming. It prints
``FIGURE port_idle_cycles N``, the ``cap_clk`` cycles without a word from the first word
after the trigger until the rings and the capture FIFO first run empty, which must be 0.
That drain, from ``FIGURE drain_start_ns`` to ``FIGURE drain_end_ns``, is the window from
which sign-off takes the power activity.

Each bus carries its shortest frame back to back with the shortest gap. The CAN frames
take random identifiers among the 676 of 2,048 that need no second stuff bit, and the CAN
channels start an eighth of a frame (96 cycles) apart.

.. list-table::
   :header-rows: 1

   * - Bus
     - Shortest frame and gap
     - Bits
     - Most frames
   * - CAN FD, 16 ``clk`` cycles a bit (7.19 Mb/s)
     - Classic base frame without data: 44 bits through end of frame, the stuff bit that
       the dominant RTR, IDE, r0 and DLC bits force, 3 bits of intermission
     - 48
     - 149.7 k/s
   * - FlexRay, 10 Mb/s
     - 3-bit TSS, FSS, 8 header and trailer bytes of 10 bits, 2-bit FES, 11-bit channel
       idle delimiter
     - 97
     - 103.1 k/s
   * - Ethernet, 100 Mb/s
     - 64-byte frame, 8 bytes of preamble and SFD, 12-byte gap
     - 672
     - 148.8 k/s

For the drain window the run prints, for each channel, the frames that started in it
(each frame counted by the part of its start-to-start period inside the window) against
the most that its bus carries in that time, and the frames that ended in it and passed
the filter. A filter hit is counted at the port: the frame left a record, or it is one of
the drops that the channel's next record counts. The run also prints the port's busy
``cap_clk`` cycles. It fails if a channel is below 99% of its bus maximum, if a frame
misses the filter, or if the port is idle in any cycle of the window. The CAN bus model
adds one ``clk`` cycle to each frame (0.13%), and the count is otherwise exact, so 99%
fails a CAN or FlexRay frame one bit too long and an Ethernet frame one byte too long.

The bench run of commit ebe2e3e (``signoff run --only lock,design,bench``) gives this
window, 1,454,976 to 1,652,531 ns (197.6 us; 212.7 us before the rings kept room for a
longest record, which leaves less to drain):

.. list-table::
   :header-rows: 1

   * - Channels
     - Frames in the window
     - Bus maximum
     - Share
     - Filter hits
   * - 0 to 7, CAN
     - 29.54 each (149.5 k/s)
     - 29.58
     - 99.9%
     - 30 of 30 each
   * - 8 and 9, FlexRay
     - 20.37 each (103.1 k/s)
     - 20.37
     - 100.0%
     - 20 of 20 each
   * - 10 and 11, Ethernet
     - 29.40 each (148.8 k/s)
     - 29.40
     - 100.0%
     - 30 of 30 each

In all, 340 of 340 frames hit the filter, and the port was busy in 11,360 of 11,360
``cap_clk`` cycles. The previous workload took random CAN identifiers (1.97 stuff bits on
average), a 5-bit TSS, and gaps one bit (FlexRay) or one reference clock cycle (Ethernet)
over the minimum. It reached 97.5% to 98.6% on CAN, 97.0% on FlexRay and 99.7% on
Ethernet, and fails the check. The power figure of run 017 (45.1 mW of core power) was
taken from that workload, so the next sign-off run's power figure moves with the change.

With the eight CAN channels started in the same cycle the
frozen RTL of commit 02f39e6 failed. Its filter engine made one search of 20 cycles at a
time, lowest channel first, and an Ethernet receiver gives its header at the end of the
frame. When eight CAN headers met the ends of two Ethernet frames, the verdict came up to
218 cycles after the header on port 0 and 241 cycles on port 1, while the next frame on the
port started 184 cycles after the end of the last. The ring controller ignored that start
of frame but added the new frame's bytes to the open record, which then counted more words
than were written, so every later copy from that ring lost the record framing; the run
streamed no valid record and ended with 2,090 failed checks. The filter engine now serves
the channel with the nearest deadline first: the Ethernet ports, then FlexRay, then CAN
(Gomti-TCU unit interfaces, Stamp and filter to the datapath). An Ethernet verdict then
waits for at most three searches, about 63 cycles. The workload run now starts the CAN
channels together, its hardest case, and passes; the staggered start is kept outside the
run list as ``+test=workload_staggered``.

Mutant survivors
~~~~~~~~~~~~~~~~

Sign-off draws 30 mutants over all modules and 20 more in control logic, with a fixed
draw, whose numbers and sites follow the RTL. The function run of commit 5f75391 catches 28
of 30 and 15 of 20, as the runs before the changes since release 1.0 did, with the same seven
survivors. On the RTL of release 1.0 none of them changed an output pin in any of the twelve
runs: a hash of every output at every ``clk`` edge equalled that of the unmutated run, for
each survivor and run; that hash was not taken again on the changed RTL. None of them can be
caught at the pins without a memory fault or an order that the interface leaves free.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw
     - Change
     - Why no test catches it
   * - 1
     - all
     - ``stamp_filter.sv:132``, ``!clear_local`` stuck at 1 in ``pass``
     - Equivalent. ``pass`` differs only in the first cycle of ``clear_local``, since
       ``open`` clears at its end and ``start_allowed`` is low while it is high. The
       events that leak arrive one cycle later at ``ring_manager``, whose own clear
       register has just set every frame to idle, and an idle frame takes no byte, end
       or verdict. In ``trigger_unit`` the next ``fe_sof`` resets the channel's match
       state, and that start needs a new ``CMD.ARM``. ``clear_local`` empties the search
       queue, so no search starts.
   * - 19
     - all
     - ``capture_buffer.sv:102``, ``!word_valid`` stuck at 1 in ``buffer_empty``
     - Unreachable. ``buffer_empty`` differs while the wrapper register holds a word with
       the FIFO empty, and ``datapath_empty`` also needs the serializer to have had no
       word at its last update. That is a gap before the last word of a record, while no
       frame is open and no record waits. A copy reads a record's words back to back
       (one cycle waits for the length), and the port takes a word every 8 cycles.
   * - 92
     - control
     - ``ring_controller.sv:262``, the header read test stuck at 1 in ``header_busy``
       (macro 5, channel 11)
     - No failure at the pins. Channel 11 counts as busy in the cycle after each read of
       its own record copy, so its head refill waits for the copy to end and the merge
       holds while its head 0 is empty. Each wait is at most one copy (18 reads), while
       the port spends 8 cycles on each word of that record. Only a record that commits
       inside that hold can change place, and that order is free (see the interface document,
       Order).
   * - 95
     - control
     - ``stamp_filter.sv:195``, ``u_can_rx[1].rx_byte`` stuck at 1 as the load of
       ``fe_data``
     - Equivalent at the bus timing. ``fe_data`` of channel 1 follows the shift register
       and leaves the byte only after the next data bit's sample point, at least 12
       cycles on (a 16-cycle bit less a quarter for resynchronization).
       ``ring_manager`` takes it with ``fe_byte``, and ``trigger_unit`` in the channel's
       slot of its eight-cycle CAN rotation, at most 8 cycles after ``fe_byte``.
   * - 97
     - control
     - ``ring_controller.sv:439``, the idle case match of ``if (fe_sof[ch])`` stuck at 1
       in ``byte_count`` (macro 0)
     - Unreachable. ``byte_count`` then clears at a start of frame in any frame state,
       which differs only if channel 0 or 1 starts a frame before its last one has
       committed. Their verdicts come within thirteen searches (about 270 cycles) of the
       header, which ends at least 24 bits (384 cycles at the fastest bit time of 16
       cycles) before the end of frame at the sixth end-of-frame bit, and the commit about
       20 cycles after the end. The next start of frame is at least 50 cycles after the
       end.
   * - 105
     - control
     - ``spi_slave.sv:96``, ``hold_write`` never reset
     - Equivalent. ``hold_write`` is read only in the ``access_valid`` cycle, which
       follows a flip of ``request_toggle``, and every flip loads ``hold_write`` on the
       same ``spi_sclk`` edge. ``rst_n`` clears the toggle and its synchronizer together.
   * - 111
     - control
     - ``mbist.sv:157``, ``!(&filter_rdata)`` stuck at 0 in ``mismatch``
     - Unreachable with a fault-free memory. The mutant hides a filter RAM read that
       gives a 0 where March C- expects all ones. The SRAM model never does, and the
       bench reaches the macro only through BIST, which writes each background itself (the
       bench plants faults in the capture RAMs' port B only).

Sign-off names
--------------

The level is ``gomti_tcu``, with modes ``func`` and ``shift`` and corners
``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``. Clock and port names are
those above.
