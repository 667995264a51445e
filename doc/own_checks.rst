Gomti-TCU own sign-off checks
=============================

The ``signoff`` command judges function, logic, timing, layout and the decks. A few
targets of the specification are outside what it measures, and the scripts in
``scripts/`` cover them. Each runs from the repository root as one command, prints its
progress, and ends with a ``PASS`` or ``FAIL`` line and a non-zero exit on failure. A
missing input, a line that cannot be parsed, a crash or a time-out is a failure.

You run them all with ``make own-checks``, after a whole sign-off run and the final GDS
exist. The rules are in ``scripts/own_checks.mk``. By default they read the sign-off run in
``build/signoff/full`` (its ``layout/final.odb``, ``layout/final.v``,
``parasitics/CORNER.spef`` and ``ir/``) and the GDS ``build/gomti_tcu/6_final.gds``. Set
``OWN_SIGNOFF_OUT`` and ``OWN_GDS`` to check another run. Each check also has a target of its
own, and its working files and log go to ``build/own_checks/``.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Target and script
     - What it checks
     - Input
   * - ``scan-shift``, ``scan_shift.sh``
     - Traces the eight chains in the netlist from ``can_rx[i]`` to ``cap_data[i]`` and
       finds every scan flop on exactly one of them. It then shifts a 300-bit pseudo-random
       pattern through each chain at 25 MHz with ``test_mode`` and ``scan_en`` at 1, from a
       random start, and compares it at the pad after the chain's own delay.
     - Final netlist (or any database)
   * - ``four-state-rtl``, ``four-state-netlist``, ``four_state.sh``
     - Resets the chip in Icarus, writes the filter table, arms, records one Ethernet frame
       and triggers. From eight cycles after reset, ``trig_out``, ``cap_clk``,
       ``cap_valid`` and ``cap_last`` are never unknown, ``cap_data`` is known while
       ``cap_valid`` is high, and ``spi_miso`` is known while ``spi_cs_n`` is low. The run
       fails if no word leaves the capture port.
     - RTL, final netlist
   * - ``clock-slew``, ``clock_slew.sh``
     - Where an SDC sets ``set_max_transition -clock_path``, reads the slew at every pin
       that a limited clock reaches (buffers, gates, muxes and register clock pins) in each
       mode at each corner, and fails where one is over. Otherwise it reports that the
       check does not apply.
     - Final database with parasitics
   * - ``tm2-spacing``, ``tm2_spacing.sh``
     - TM2.bR of the kit: 5 um between TopMetal2 lines where one is wider than 5 um and they
       run side by side for more than 50 um, in straps, rings, pads and macros alike.
     - Final GDS (or a database's shapes)
   * - ``capture-phase``, ``capture_phase.sh``
     - Review finding R1 at the pins: at each corner, ``cap_data``, ``cap_valid`` and
       ``cap_last`` must leave at least 7 ns of setup and 2 ns of hold to the host's
       ``cap_clk`` edges 17.39 ns apart. It reports when each changes after ``cap_clk``
       rises, and the offset from half a core cycle (4.35 ns), which is the difference of
       the two clock trees and pads. Early and late arrivals carry the SDC's 5% derates.
     - Final database with parasitics
   * - ``layout-figures``, ``layout_figures.sh``
     - Utilization of the core by cells and macros, and at each corner the least, largest
       and mean latency and the skew at the register clock pins of each clock, without
       derates. A register counts for a clock only where that clock alone reaches it.
     - Final database with parasitics
   * - ``ir-maps``, ``ir_maps.sh``
     - Draws a heat map of each rail (``doc/images/ir_VDD.png``, ``ir_VSS.png``), gives
       the worst drop against 1.6% of 1.2 V (2% at 1.25 times the power), and names the
       five worst instances and the three worst 100 um regions. Only instances inside the
       core rows count. ``OWN_IR_LABEL`` adds a label to the image names, for maps before
       and after a fix.
     - ``ir/`` of a whole sign-off run
   * - ``signal-layers``, ``signal_layers.py``
     - Every wire and via of every signal and clock net lies on Metal1 to Metal5 (statement
       of work, routing), and every port above Metal5 is the TopMetal2 face of a
       ``bondpad_70x70`` cell centred on it. It stands in for sign-off's ``top_layer``
       item, which counts the ports too: the ports of this wire-bonded chip are its bond
       pads on TopMetal2. The ports on bond pads are listed, not failed.
     - Final DEF (``OWN_DEF``)

The clock trace of ``scan-shift`` follows each scan flop's and lockup latch's clock pin
through buffers, inverters, clock gates and the test clock muxes to the ``clk`` pad, so it
knows the edge each flop shifts on and when each latch is open. A falling-edge flop or a
lockup latch that follows a rising-edge flop passes the bit in the same cycle, so chain 0,
which holds the divider's falling-edge register, shifts out one clock earlier than its
length, and a lockup latch adds no clock. The cells are modelled from Liberty in Verilator, with
the clock gate written by hand (``scripts/sg13g2_slgcp_1.v``), since Liberty describes
it only as an integrated clock gate.

The RTL run compiles the files of ``design.json`` with the kit's models for the cells and
SRAMs that the RTL instantiates (``+define+FUNCTIONAL`` for the SRAMs). The netlist run
gives each register output 10 ps in a build copy of the kit's cell models, so that a
register behind a longer zero-delay clock path does not take the new value of the register
in front of it.

The SDCs in ``flow/sdc/`` set no clock-path slew limit, in either mode, so
``clock-slew`` reports "not applicable: the SDC sets no clock-path slew limit" and passes.
Clock-pin slew is then judged by ``signoff`` alone (150 ps at the typical corner).

Faults
------

Each check was run once on a damaged copy, and failed.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Check
     - Damage
     - Result
   * - ``scan-shift``
     - ``tests/faults/scan_enable_cut.tcl``: the scan enable of the middle scan flop by
       name is tied low in the placed database
     - Chain 1: 135 of 300 bits wrong; FAIL
   * - ``four-state-rtl``
     - ``tests/faults/cap_last_unknown.patch``: the capture port's record word counter
       loses its reset and clear
     - ``cap_last`` unknown from the first record at 94 us, 40 unknown samples; FAIL
   * - ``clock-slew``
     - A limit of 0.5 ns on ``clk`` appended to the functional SDC, on the placed database
       without a clock tree
     - 9,695 of 9,697 clock pins over, worst 97 ns at the filter RAM's clock; FAIL
   * - ``tm2-spacing``
     - ``tests/faults/tm2_close_strap.tcl``: a 6 um VSS strap 3 um below a VDD stripe over
       100 um
     - One place at 3.000 um; FAIL
   * - ``capture-phase``
     - ``tests/faults/cap_clk_wrong_phase.tcl``: the ``cap_clk`` pad driven from the
       output registers' own clock, on the database with its clock tree
     - Data 1.27 ns after ``cap_clk`` rises, hold -0.097 ns at the slow corner; FAIL
   * - ``signal-layers``
     - ``tests/faults/signal_wire_topmetal1.py``: the first Metal5 wire of the signal
       nets moved to TopMetal1 in a copy of the routed trial's DEF (run 014); a second copy
       also had the ``can_rx[0]`` port moved 1 um off its bond pad
     - ``access_addr[1]`` wire on TopMetal1, and the port on no bond pad; FAIL. The
       undamaged DEF passes with 50 ports on bond pads
   * - ``layout-figures``
     - A database cut short
     - Not read; FAIL
   * - ``ir-maps``
     - ``tests/faults/ir_hot_instance.sh``: one core instance 30 mV below the supply
     - VDD 34.09 mV (2.84%); FAIL

Latest results
--------------

The checks ran at the end of ``make signoff`` on run 017, the whole sign-off of the frozen RTL,
on its final netlist, database with the sign-off run's extracted parasitics, GDS and DEF. All
passed.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Check
     - Input
     - Result
   * - ``scan-shift``
     - final netlist
     - PASS: 9,716 scan flops and 9 lockup latches in chains of 1,213 to 1,215 flops, each
       shifts its pattern intact (1,516 clocks)
   * - ``four-state-rtl``
     - RTL
     - PASS: 23,361 samples, 40 words in one record, no unknown output
   * - ``four-state-netlist``
     - final netlist
     - PASS: the same run on the kit's cell models, no unknown output
   * - ``clock-slew``
     - SDCs
     - PASS: not applicable, no clock-path slew limit
   * - ``tm2-spacing``
     - final GDS
     - PASS: 216 TopMetal2 shapes wider than 5 um, pad straps included, no place under 5 um
   * - ``capture-phase``
     - final database, extracted
     - PASS: worst setup 9.39 ns and hold 4.80 ns (slow), 10.74 and 4.47 ns (typical),
       11.53 and 4.30 ns (fast); at the slow corner the outputs change about 6.1 to 6.3 ns
       after ``cap_clk`` rises, 1.76 to 1.93 ns later than half a cycle
   * - ``layout-figures``
     - final database, extracted
     - PASS: utilization 62.8%, 80,408 cells; ``clk`` latency 2.80 to 4.91 ns (slow),
       1.75 to 3.16 ns (typical), 1.16 to 2.15 ns (fast), skew 2.11, 1.41 and 0.99 ns
   * - ``ir-maps``
     - ``ir/`` of the sign-off run
     - PASS: VDD 2.15 mV (0.18%), VSS 1.74 mV (0.15%); hottest VDD instances east of the
       centre at (1,985, 1,615) um, hottest VSS at (1,610, 1,527) um; maps
       ``doc/images/ir_VDD_run017.png``, ``ir_VSS_run017.png``
   * - ``signal-layers``
     - final DEF
     - PASS: every signal and clock wire on Metal1 to Metal5, 50 ports on bond pads

The ``clk`` skew of 2.11 ns at the slow corner is over the whole tree, the gated and test-mux
branches included; sign-off judges only the registers on port paths, where it passes but for
one register in shift.
