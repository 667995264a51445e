Gomti-TCU integration notes
===========================

Gomti-TCU is a wire-bonded chip, 2,780 um square, with one ring of 68 pads: 50 signal
pads, six core VDD and six core VSS pads, and three IOVDD and three IOVSS pads. It sits
beside a data logger's host processor, which configures it over SPI and takes its records
from the 16-bit capture port. Larger loggers fit several parts. These notes are for the
engineers who bond it, lay out its board or join several parts in one logger. What is seen
at the pins and in the registers is specified in the Gomti-TCU interface document.

The hand-off layout is that of run 040, release 1.2 (run record "Final ECO after the antenna
diodes (release 1.2)"): the layout of release 1.1 with antenna diodes at the SRAM macros, the
same RTL, pad ring and floorplan. The figures below come from run 038, the layout of release
1.1 (run record "Layout of the changed RTL (release 1.1)"), where it is named, and otherwise
from run 017, the first whole sign-off of the frozen RTL, whose pad ring and floorplan runs 038
and 040 keep; they were not measured again on run 040 unless run 040 is named. Run 040's
sign-off gives, for comparison: func setup +0.112 ns at slow and hold +0.050 ns at fast, 81.3
mW in the workload window at typical, static drop 0.265% on VDD and 0.268% on VSS, and the
capture port's hold at the pins 3.71 ns at slow beyond the 2 ns needed (own check
capture-phase). Its sign-off verdict is SIGNOFF OPEN, with one item under a 'tool:' row, so it
is not signed off (README).

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Supply
     - Pads
     - Nominal
     - Range timed
     - Feeds
   * - ``VDD``, ``VSS``
     - six of each, two on each of the north, east and west edges
     - 1.2 V
     - 1.08 to 1.32 V
     - core logic, SRAMs, the core side of the pads
   * - ``IOVDD``, ``IOVSS``
     - three of each, one on each of the south, east and west edges
     - 3.3 V
     - 3.0 to 3.6 V
     - pad drivers and receivers

The timed ranges are those of the kit's Liberty at the slow, typical and fast corners
(slow 1.08 V core and 3.0 V I/O at 125 C, fast 1.32 V and 3.6 V at -40 C). Signal pads
work at IOVDD levels. The north edge has no I/O supply pad, and its ten input pads take
IOVDD and IOVSS through the pad ring.

Bond every supply pad. Each core supply pad joins its own ring by straps of its own, and
the static drop figures assume that every one of the twelve holds its rail (Gomti-TCU
specification, Power grid). The south region, with the capture port, the clock root and the
capture SRAMs, has no core supply pad and is fed from the southern pads of the west and east
edges.

Pad ring
--------

The die's origin is its south-west corner. Each bond pad is 70 um square, centred 105 um
from the die edge, and the tables give its centre in the layout of run 017, whose pad ring
run 038 keeps. The LEF abstract of run 038's hand-off views gives the same places. The cell
column gives the kit's pad cell after ``sg13g2_IOPad``: inputs are ``sg13g2_IOPadIn``,
outputs ``sg13g2_IOPadOut30mA``, and ``spi_miso`` is ``sg13g2_IOPadTriOut30mA``.

The south edge keeps the pin order of the previous part, so that the host board stays
unchanged. This order is fixed and must not change (Gomti-TCU specification, Pads).

.. csv-table:: South edge, west to east
   :header: "Order", "Pad", "Cell", "Centre x, y (um)"

   1, ``cap_data[0]``, Out30mA, "376, 105"
   2, ``cap_data[1]``, Out30mA, "472, 105"
   3, ``cap_data[2]``, Out30mA, "568, 105"
   4, ``cap_data[3]``, Out30mA, "664, 105"
   5, ``cap_data[4]``, Out30mA, "760, 105"
   6, ``cap_data[5]``, Out30mA, "856, 105"
   7, ``cap_data[6]``, Out30mA, "952, 105"
   8, ``cap_data[7]``, Out30mA, "1048, 105"
   9, ``cap_valid``, Out30mA, "1144, 105"
   10, IOVDD, IOVdd, "1240, 105"
   11, ``clk``, In, "1336, 105"
   12, IOVSS, IOVss, "1432, 105"
   13, ``cap_clk``, Out30mA, "1528, 105"
   14, ``cap_last``, Out30mA, "1624, 105"
   15, ``cap_data[8]``, Out30mA, "1720, 105"
   16, ``cap_data[9]``, Out30mA, "1816, 105"
   17, ``cap_data[10]``, Out30mA, "1912, 105"
   18, ``cap_data[11]``, Out30mA, "2008, 105"
   19, ``cap_data[12]``, Out30mA, "2104, 105"
   20, ``cap_data[13]``, Out30mA, "2200, 105"
   21, ``cap_data[14]``, Out30mA, "2296, 105"
   22, ``cap_data[15]``, Out30mA, "2392, 105"

.. csv-table:: West edge, south to north
   :header: "Order", "Pad", "Cell", "Centre x, y (um)"

   1, IOVDD, IOVdd, "105, 410"
   2, IOVSS, IOVss, "105, 540"
   3, VDD, Vdd, "105, 670"
   4, VSS, Vss, "105, 800"
   5, ``can_rx[0]``, In, "105, 930"
   6, ``can_rx[1]``, In, "105, 1060"
   7, VDD, Vdd, "105, 1190"
   8, VSS, Vss, "105, 1320"
   9, ``can_rx[2]``, In, "105, 1450"
   10, ``can_rx[3]``, In, "105, 1580"
   11, ``fr_rxd_a``, In, "105, 1710"
   12, ``fr_rxd_b``, In, "105, 1840"
   13, ``trig_in``, In, "105, 1970"
   14, ``stop_in``, In, "105, 2100"
   15, ``sync_in``, In, "105, 2230"
   16, ``scan_en``, In, "105, 2360"

.. csv-table:: East edge, south to north
   :header: "Order", "Pad", "Cell", "Centre x, y (um)"

   1, IOVDD, IOVdd, "2675, 410"
   2, IOVSS, IOVss, "2675, 540"
   3, VDD, Vdd, "2675, 670"
   4, VSS, Vss, "2675, 800"
   5, ``can_rx[4]``, In, "2675, 930"
   6, ``can_rx[5]``, In, "2675, 1060"
   7, VDD, Vdd, "2675, 1190"
   8, VSS, Vss, "2675, 1320"
   9, ``can_rx[6]``, In, "2675, 1450"
   10, ``can_rx[7]``, In, "2675, 1580"
   11, ``spi_sclk``, In, "2675, 1710"
   12, ``spi_cs_n``, In, "2675, 1840"
   13, ``spi_mosi``, In, "2675, 1970"
   14, ``spi_miso``, TriOut30mA, "2675, 2100"
   15, ``trig_out``, Out30mA, "2675, 2230"
   16, ``test_mode``, In, "2675, 2360"

.. csv-table:: North edge, west to east
   :header: "Order", "Pad", "Cell", "Centre x, y (um)"

   1, VDD, Vdd, "428, 2675"
   2, VSS, Vss, "576, 2675"
   3, ``rst_n``, In, "724, 2675"
   4, ``eth0_crs_dv``, In, "872, 2675"
   5, ``eth0_rxd[0]``, In, "1020, 2675"
   6, ``eth0_rxd[1]``, In, "1168, 2675"
   7, ``eth0_rx_er``, In, "1316, 2675"
   8, ``rmii_ref_clk``, In, "1464, 2675"
   9, ``eth1_crs_dv``, In, "1612, 2675"
   10, ``eth1_rxd[0]``, In, "1760, 2675"
   11, ``eth1_rxd[1]``, In, "1908, 2675"
   12, ``eth1_rx_er``, In, "2056, 2675"
   13, VDD, Vdd, "2204, 2675"
   14, VSS, Vss, "2352, 2675"

Sign-off times every input from a board driver as strong as the kit's ``sg13g2_buf_4``,
so drive the clock and data inputs with sharp edges. The input pads have no pull
resistors. Tie ``test_mode`` and ``scan_en`` low on the board.

Capture port
------------

The host samples ``cap_data``, ``cap_valid`` and ``cap_last`` at each rising edge of
``cap_clk`` (57.5 MHz, 17.39 ns). The chip launches them half a core cycle after the edge
that raises ``cap_clk``, and needs 7 ns of setup and 2 ns of hold at its pins from the host
and the board together. Every pin of the port, ``cap_clk`` included, is timed into 10 pF of
board load. The own check ``capture-phase`` measured these figures at the pins on the
extracted layout of run 038, with 5% derates (Gomti-TCU own sign-off checks, Latest
results).

.. list-table::
   :header-rows: 1

   * - Corner
     - ``cap_clk`` rises after ``clk``
     - Outputs change after ``cap_clk`` rises
     - Worst setup
     - Worst hold
   * - slow
     - 7.84 to 8.75 ns
     - 4.90 to 5.29 ns
     - 10.86 ns
     - 3.80 ns
   * - typical
     - 4.90 to 5.47 ns
     - 4.58 to 4.80 ns
     - 11.72 ns
     - 3.79 ns
   * - fast
     - 3.41 to 3.80 ns
     - 4.41 to 4.54 ns
     - 12.21 ns
     - 3.81 ns

The change times are each pin's midpoint between its early and late arrival, from the
earliest pin to the latest. Beyond the 7 ns and 2 ns, the port leaves 3.86 ns of setup
(slow) and 1.80 ns of hold (slow), and a skew between the ``cap_clk`` trace and a data trace
on the board comes out of these margins. Route the 19 lines with matched length and load.
The kit's tables of the output pad reach 30 pF, but its Liberty limit is 2.63 pF at the slow
corner, and no load above the 10 pF that sign-off timed is covered (Gomti-TCU specification,
Pads). Into 10 pF an output pad takes about 4.1 ns at the slow corner, with edges of about
2.5 ns.

``trig_out`` uses the same pad and is also timed into 10 pF.

SPI bus
-------

The SPI slave works in mode 0 at up to 20 MHz. Leave 25 ns from the falling edge of
``spi_cs_n`` to the first rising edge of ``spi_sclk``, and keep ``spi_cs_n`` high for at
least 35 ns between transfers (Gomti-TCU interface, SPI transfers and Reset). Sign-off
times ``spi_mosi`` and ``spi_cs_n`` from the falling edge of ``spi_sclk`` with 0 to 20 ns
of input delay: each is valid at its pin from 20 ns after a falling edge until the next
falling edge, that is from 5 ns before the rising edge that samples it to 25 ns after it.
The fall of ``spi_cs_n`` is timed to arrive 5 ns before the first rising edge, within the
25 ns that the host leaves, and its enable of ``spi_miso`` at 10 ns from pin to pin. ``spi_miso``
changes after a rising edge of ``spi_sclk``, and the host samples it at the next one.
Sign-off times it with 20 ns of output delay in the 50 ns cycle, so the data is valid at
the pin within 30 ns of the edge. The hand-off timing models of run 038 give about 7.3 ns
from ``spi_sclk`` to ``spi_miso`` at the slow corner into 10 pF, and 3.1 ns at the fast
corner.

``spi_miso`` is driven only while ``spi_cs_n`` is low and ``rst_n`` is high, and is high
impedance otherwise, so that several parts can share one bus. It is rated for 9.5 pF of
board load (Gomti-TCU specification, Pads). The tri-state pad is characterised to 10 pF at its pad pin, and the chip's own
bond pad and pad wire add 0.35 pF (sign-off of run 038 measured 9.85 pF at the pad pin
with the 9.5 pF of board).

Everything on the MISO line outside the driving part counts against the 9.5 pF. The table
takes the kit's largest figure of the three corners, and states the board figures as
assumptions. Replace them with those of your host and board.

.. list-table::
   :header-rows: 1

   * - Load on the MISO line
     - Each
     - Source
   * - Host's MISO input
     - 4.0 pF
     - assumption
   * - Board trace and package lead, for each part
     - 2.0 pF
     - assumption, about 1.25 cm of 50 ohm trace on FR-4 (1.2 pF/cm) and 0.5 pF of package
       lead and bond wire
   * - Released ``spi_miso`` pad of each other part
     - 0.345 pF
     - kit's I/O Liberty, ``sg13g2_IOPadTriOut30mA`` pad pin, slow corner (0.332 pF typical,
       0.321 pF fast)
   * - Bond pad and pad wire of each other part
     - 0.35 pF
     - sign-off, run 038

With N parts on one line the load is 4.0 + 2.0 N + 0.695 (N - 1) pF:

.. list-table::
   :header-rows: 1

   * - Parts on one MISO line
     - Load
     - Within 9.5 pF
   * - 1
     - 6.0 pF
     - yes
   * - 2
     - 8.7 pF
     - yes
   * - 3
     - 11.4 pF
     - no

So two parts can share one MISO line under these assumptions. The two-part shared SPI test
(``make unit-tests``) checks that the line is released while neither part is selected, that
each part takes only its own writes and answers only while selected, and that the two never
drive it together. Select one part at a time. The timing model of run 038 gives 5.9 ns from
``spi_cs_n`` to ``spi_miso`` at the slow corner into 10 pF, and has no arc for the release
to high impedance, so keep the 35 ns that one part needs between any two selections. While
no part is selected the line floats, so give it a weak pull-down at the host, as the two-
part test does.

A logger with more parts splits MISO. Either give each pair of parts a MISO line of its own
into the host (or into a multiplexer that the chip selects switch), or put a tri-state
buffer after each pair, enabled while either select of the pair is low. Each part keeps its
own ``spi_cs_n``, and ``spi_sclk`` and ``spi_mosi`` stay shared. The buffer's delay, the
board's flight time and the host's setup must then fit in the 20 ns that the chip leaves to
the board. Every part also loads ``spi_sclk`` and ``spi_mosi`` with an input pad of 0.221 pF
(kit's I/O Liberty, ``sg13g2_IOPadIn``, slow corner) besides its bond pad, lead and trace.

Several parts in one logger
---------------------------

Each part's 48-bit time counts ``clk`` cycles from the release of its own ``rst_n``, and is
never cleared or loaded otherwise. Drive every ``sync_in`` pin from one source, and compute
each part's offset from its ``SYNC_TIME`` (Gomti-TCU interface, Registers). A part latches
its time two to three core cycles after an edge reaches its pin, through a two-flop
synchronizer and an edge register. Parts that share one ``clk`` source therefore keep a
fixed offset, known to within one count (8.7 ns). Parts with clocks of their own drift, so
pulse ``sync_in`` at intervals and correct each part's rate from successive offsets. Hold
``sync_in`` high and low for at least two core cycles (17.4 ns) each, so that every part's
synchronizer sees the edge.

To trigger every part together, wire one part's ``trig_out`` to the others' ``trig_in`` and
set ``CTRL.TRIG_PIN_EN`` in them. ``trig_out`` is high from the trigger until capture is
disarmed, and is timed into 10 pF, so it can drive several input pads of 0.221 pF with their
traces. A part that sees the edge switches its rings to FIFO mode two to three of its core
cycles later, through the same kind of synchronizer, and keeps the time of its trigger in
``TRIG_TIME``.

Reset and start-up
------------------

The minimum lengths are set by the clocks and handshakes that each reset must clear
(Gomti-TCU specification, Resets). A host starts the chip in this order:

1. Apply the supplies and run ``clk`` (115 MHz) and, where the Ethernet channels are used,
   ``rmii_ref_clk`` (50 MHz), with ``rst_n`` low and ``spi_cs_n`` high.
2. Hold ``rst_n`` low for at least 100 ns. The capture port outputs are undefined before the
   first reset. While ``rst_n`` is low, ``spi_miso`` is released, the capture port and
   ``trig_out`` are low, and SPI transfers are ignored.
3. Raise ``rst_n``. Start no SPI transfer within 200 ns after it rises, and let none span
   the rise. The time counter starts at the release.
4. Read ``ID`` (0x474D_5443) and ``VERSION``.
5. To test the memories, set ``CMD.BIST_START`` now, while capture is idle and the capture
   reset is held, and wait for ``STATUS.BIST_DONE`` (5,124 cycles, 44.6 us). A BIST run
   marks the filter table invalid, so run it before the table is written.
6. Write the bit times of the CAN channels where they differ from the reset values, and
   every filter entry of every channel that you enable.
7. Write ``CTRL`` with ``CAP_RESET`` and ``RMII_RESET`` at 0, the channels in ``CHAN_EN``
   and the pin enables. Both software resets are held from ``rst_n`` until this write.
8. Set ``CMD.ARM``.

.. list-table::
   :header-rows: 1

   * - Reset or gap
     - Minimum
   * - ``rst_n`` low
     - 100 ns
   * - From ``rst_n`` rising to the first SPI transfer
     - 200 ns
   * - ``spi_cs_n`` high between transfers
     - 35 ns (4 ``clk`` cycles)
   * - From ``spi_cs_n`` falling to the first rising edge of ``spi_sclk``
     - 25 ns
   * - RMII software reset (``CTRL.RMII_RESET``)
     - 3 ``rmii_ref_clk`` cycles plus 3 ``clk`` cycles (86 ns), covered by any SPI write
   * - Capture reset (``CTRL.CAP_RESET``)
     - 4 ``clk`` cycles, covered by any SPI write

Test mode and scan
------------------

In operation ``test_mode`` and ``scan_en`` are tied low. On a tester, ``test_mode`` at 1
puts every clock of the chip on ``clk`` and bypasses the reset synchronizers, so that
``rst_n`` reaches the flops directly. With ``scan_en`` at 1 as well, eight chains shift from
``can_rx[i]`` to ``cap_data[i]`` at up to 25 MHz. The tester drives its inputs 2 to 10 ns
after a rising edge of ``clk`` at the pin, and strobes the outputs up to 15 ns before the
next one (Gomti-TCU specification, Test). A pulse with ``scan_en`` low captures the
functional state at the same clock.

The own check ``scan-shift`` traced the chains in the final netlist of run 038, with all
9,724 scan flops on them, and shifted a 300-bit pattern through each intact (Gomti-TCU own
sign-off checks, Latest results). No chain inverts its data. Lockup latches join the
falling-edge capture registers to the rising-edge chains and add no clock. Chain 0 holds
the divider's falling-edge register, so its first bit leaves one clock before its length.

.. list-table::
   :header-rows: 1

   * - Chain
     - In
     - Out
     - Scan flops
     - Lockup latches
     - First bit out after
   * - 0
     - ``can_rx[0]``
     - ``cap_data[0]``
     - 1,216
     - 0
     - 1,215 clocks
   * - 1
     - ``can_rx[1]``
     - ``cap_data[1]``
     - 1,216
     - 1
     - 1,216 clocks
   * - 2
     - ``can_rx[2]``
     - ``cap_data[2]``
     - 1,216
     - 1
     - 1,216 clocks
   * - 3
     - ``can_rx[3]``
     - ``cap_data[3]``
     - 1,214
     - 1
     - 1,214 clocks
   * - 4
     - ``can_rx[4]``
     - ``cap_data[4]``
     - 1,216
     - 1
     - 1,216 clocks
   * - 5
     - ``can_rx[5]``
     - ``cap_data[5]``
     - 1,216
     - 1
     - 1,216 clocks
   * - 6
     - ``can_rx[6]``
     - ``cap_data[6]``
     - 1,216
     - 1
     - 1,216 clocks
   * - 7
     - ``can_rx[7]``
     - ``cap_data[7]``
     - 1,214
     - 3
     - 1,214 clocks

The chains are stitched in placement order, so a new layout can change their lengths by a
few flops. Take the lengths for the test program from the release's own trace.

Power and static drop
---------------------

Sign-off measured power at the typical corner in a window of about 198 us of the sustained
workload run, inside the drain of the rings after a trigger, with every bus at full load
(README, Targets and results). Run 038's workload run starts all CAN channels together; run
017's started them staggered.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 038
     - Run 017
   * - Total power at the workload window, typical corner
     - 82.4 mW
     - 75.5 mW
   * - Core, of which clock, sequential and SRAMs
     - 51.7 mW (27.0, 17.0 and 4.4 mW), about 43 mA from VDD at 1.2 V
     - 45.1 mW (21.2, 16.9 and 4.3 mW), about 38 mA from VDD at 1.2 V
   * - Pads
     - 30.7 mW
     - 30.4 mW
   * - Static drop on VDD, fed at every core supply pad
     - 2.75 mV (0.229%), against 19 mV (1.6%) allowed at the power-virus power
     - 2.15 mV (0.18%)
   * - Static drop on VSS
     - 3.58 mV (0.298%)
     - 1.74 mV (0.15%)

Run 028, on the present grid with the earlier placement, measured 46.3 mW of core power and
a static drop of 0.19% on VDD and 0.20% on VSS. Run 038's clock power is 5.8 mW higher than
run 017's: its tree is deeper (the cells are spread wider, at a placement density of 0.48),
and balanced with padding buffers (specification, Clocks, Clock tree targets).

The static analysis leaves out the pads' own current and does not analyse IOVDD and IOVSS.
The workload run did not reach the specification's estimate of the power-virus power
(130 mW, Gomti-TCU specification, Power grid), so size the board's supplies for that
estimate, which no run has measured.

Models behind the figures
-------------------------

These figures rest on typical-only or abstract models, and are estimates:

- Power is taken at the typical corner only, from an activity run without cell delays, so
  glitch power is left out.
- The SRAMs' power comes from the internal power tables of the kit's Liberty models of the
  macros: 4.4 mW for the nine at the workload's accesses in run 038, against the datasheet
  estimate of 93 mW at one access a cycle in every macro (Gomti-TCU specification, Power
  grid).
- The static drop is computed from that typical power, with the SRAMs as abstracts whose
  inner supply grids are not modelled.
- The SRAM paths are timed on the kit's Liberty models of the macros. Their fast view is
  characterised at -55 C, the nearest to the fast corner's -40 C. The worst setup path of
  run 017 ended at an SRAM data pin; run 038's lies inside the stamp filter.
- The kit's extraction rules are nominal. The slow and fast corners scale the extracted
  capacitance by 1.12 and 0.88.
- The BIST run on the final netlist uses the kit's behavioural models of the SRAMs.

The capture port, ``spi_miso`` and ``trig_out`` figures rest on the kit's Liberty of the
pads, which is characterised at all three corners, and no SRAM lies on their paths.

Hand-off views
--------------

``make views`` writes the views of the signed-off database into ``build/views/``. Set
``VIEWS_ODB``, ``VIEWS_GDS``, ``VIEWS_DEF`` and ``VIEWS_NETLIST`` to take them from another
database, and ``VIEWS_DIR`` to put them elsewhere. It fails when a view is missing or empty,
and lists every view with its size and time in ``views.txt``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - GDS
     - ``gds/gomti_tcu.gds``
     - The final GDS, with seal ring and fill, checked for both and for the die's outline
   * - LEF abstract
     - ``lef/gomti_tcu.lef``
     - The bond pads as pins on TopMetal2, every layer of the die otherwise obstructed
   * - Netlist
     - ``verilog/gomti_tcu.v``, ``verilog/gomti_tcu.pg.v``
     - Without and with supply pins; the first is the signed-off netlist
   * - Parasitics
     - ``spef/gomti_tcu_CORNER.spef``
     - One extraction with the kit's rules, its capacitance scaled for each corner as
       sign-off scales it
   * - Timing models
     - ``lib/gomti_tcu_CORNER.lib``
     - Functional mode, one session a corner, without the board drivers of the
       constraints. The capture port has no arcs, since the divided clocks that launch it
       have no port in the model; use the table of the capture port above.
   * - Constraints
     - ``sdc/gomti_tcu_func.sdc``, ``sdc/gomti_tcu_shift.sdc``
     - Each mode as the timer read it on the final layout, with the reference registers of
       the port budgets named, so that no sign-off helper is needed

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``. The target
then reads the netlist, parasitics and constraints back in OpenSTA alone at every corner in
both modes. On the views of run 038 that read-back gave func setup +0.073 ns at slow and
hold +0.050 ns (shift) and +0.051 ns (func) at fast.
