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
   * - ``bist-final``, ``tests/bist_final/run.sh``
     - Starts the memory BIST over SPI on the final netlist with the kit's cell, pad and SRAM
       models, reads ``BIST_FAIL`` and the failing addresses, and checks at each macro's
       pins that the run took 5,124 cycles in BIST mode and gave every word its writes and
       reads, and on port B of each capture RAM a read of every word with each port A read.
       Fails on a failing macro, on counts short of the run, or on a missing netlist. It was
       seen to fail on a planted stuck cell (record of run 021), and on run 038's final
       netlist on a stuck port B read data bit and a stuck port B address bit (Latest
       results).
       ``BIST_FAULT`` plants a stuck cell, or a stuck port B read data or address bit of a
       capture RAM.
     - Final netlist
   * - ``clock-slew``, ``clock_slew.sh``
     - Reads the rising and falling slew at every pin of every clock tree in each mode at
       each corner, one session each, and holds it to the clock-path limit that the mode's
       SDC sets (``set_max_transition -clock_path``). It fails where a pin is over, where a
       clock has no such limit, and where a session does not finish or measures no pin. It
       prints the ten slowest pins of each session.
     - Final database with parasitics, both SDCs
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
     - Utilization of the core by cells and macros. In each mode at each corner, the least,
       largest and mean latency and the skew at the register clock pins of each clock, and
       the latency at the SRAM clock pins, without derates. A register counts for a clock
       only where that clock alone reaches it. It fails where the ``clk`` skew at the slow
       corner is over the mode's target, and prints the ``clk`` latency of each branch there.
     - Final database with parasitics, both SDCs, the skew targets
   * - ``ir-maps``, ``ir_maps.sh``
     - Draws a heat map of each rail (``doc/images/ir_VDD.png``, ``ir_VSS.png``), gives
       the worst drop against 1.6% of 1.2 V (2% at 1.25 times the power), and names the
       five worst instances and the three worst 100 um regions. Only instances inside the
       core rows count. ``OWN_IR_LABEL`` adds a label to the image names, for maps before
       and after a fix. It draws with matplotlib 3.11.2 and numpy 2.4.6 in a virtual
       environment in ``build/python``, installed from PyPI when missing.
     - ``ir/`` of a whole sign-off run
   * - ``signal-layers``, ``signal_layers.py``
     - Every wire and via of every signal and clock net lies on Metal1 to Metal5 (statement
       of work, routing), and every port above Metal5 is the TopMetal2 face of a
       ``bondpad_70x70`` cell centred on it. It stands in for sign-off's ``top_layer``
       item, which counts the ports too: the ports of this wire-bonded chip are its bond
       pads on TopMetal2. The ports on bond pads are listed, not failed.
     - Final DEF (``OWN_DEF``)
   * - ``antenna-strict``, ``antenna_strict.sh``, ``antenna_strict.py``
     - The kit's antenna deck (``antenna.drc`` of the kit's KLayout decks), in a copy made
       stricter as 'signoff help closing' gives it for this kit: a driver's or diode's
       diffusion counts only for the layers at and above the metal that joins it to the gate,
       and it gives no other diode credit. It runs on the whole GDS, with the metal and gates
       inside the SRAM macros, which sign-off's antenna check and ``check_antennas`` do not
       see. Each gate over a cumulative metal or via limit (Ant.b, Ant.d; 200 for metal) is
       listed with its worst ratio, its place and, with the final DEF, the instance that holds
       it. An item up to a ratio of 220 stands (the strict copy's allowance in 'signoff help
       closing'), one above it fails, and so does any item of the deck's other rules. The
       check fails where the deck's copy does not take all four edits, where KLayout fails,
       takes over 90 minutes or does not reach the deck's last rule, or where its report
       cannot be read. It takes over half an hour on one core, so ``make signoff`` starts it
       beside the sign-off command.
     - Final GDS and DEF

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

A clock tree in ``clock-slew`` runs from an input pad's core pin (``p2c``) through the
buffers, inverters, clock gates and test clock muxes to the register, lockup latch and SRAM
clock pins, and to the core pin (``c2p``) of the ``cap_clk`` pad. The tree builder's dummy
loads and the antenna diodes on clock nets are counted too. The ports, bond pads and outer
pad pins are left out, because they carry the board's edges: the SDC's driving cell at the
clock inputs, and at ``cap_clk`` the 10 pF board load, which sign-off holds to the pad's
tables as a macro pin. The divided clocks are defined on the buffers after the divider
registers, so the timer sees no clock from a divider register's clock pin to its buffer.
The check follows that path by structure and holds it to the divided clock's limit.

Each clock's limit is taken from the ``set_max_transition`` commands as the timer reads the
SDC, so a limit on one clock or on one edge applies as written. A clock without a
clock-path limit fails the check, so the check cannot pass on constraints that have lost
their limit. Each session reads sign-off's extraction of its corner
(``parasitics/CORNER.spef``). A line of the extraction that matches nothing in the layout
fails the session, since the pins of that net would be timed without their wire. Sign-off
renames the tree builder's escaped names (``clknet_0_u_reg_file\/sync_time_clk``) before it
extracts, so ``clock-slew`` and ``layout-figures`` rename them the same way when they read
a flow database such as ``build/gomti_tcu/6_final.odb``.

``layout-figures`` holds the ``clk`` skew at the slow corner to ``CLK_SKEW_TARGET_FUNC_NS``
in ``func`` and ``CLK_SKEW_TARGET_SHIFT_NS`` in ``shift``. The make rule sets them to the
0.8 ns and 1.0 ns of the specification (Clock tree targets), and the script fails without
them. The skew is the spread of latency over every register that ``clk`` reaches in the
mode, clock-gated registers and lockup latches included. In ``shift`` the test clock muxes
put ``clk`` on the RMII, SPI and capture output registers as well, so those count there. A
falling-edge register or latch takes its latency from the falling edge. The SRAM clock
pins, the BIST clock pins among them, are kept out of the skew, because the tree taps them
ahead of the registers on purpose. Their mean is given against the registers' mean instead.
At the slow corner the check prints the least, mean and largest latency of each branch
(plain, behind a clock gate, the SRAMs, and behind each test clock mux, named by its
wrapper) and the five earliest and five latest registers, so you can see which branch sets
the skew.

Both scripts read ``flow/sdc/gomti_tcu_func.sdc`` and ``gomti_tcu_shift.sdc``. You can
point them at other constraints with ``OWN_SDC_FUNC`` and ``OWN_SDC_SHIFT``, for example a
copy with a trial limit.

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
     - ``tests/faults/clock_buffer_weak.tcl``: the buffer of the widest clock net, the
       gated clock of an RMII FIFO entry (1,063 um of half perimeter), becomes
       ``sg13g2_buf_1`` in a copy of run 017's final database. The SDC copies limit every
       clock to 0.7 ns, which the undamaged database meets
     - 1.826 ns at the net's loads at slow and 1.097 ns at typical, six pins over at each in
       both modes; FAIL. Before the SDCs set their limit, every session failed for want of one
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
   * - ``layout-figures``
     - The damaged database of ``clock-slew``, with both skew targets at 2.2 ns, which the
       undamaged database meets
     - ``shift`` skew 3.057 ns at slow, the FIFO entry's registers 5.50 ns late behind
       ``u_mux_rmii``; FAIL
   * - ``ir-maps``
     - ``tests/faults/ir_hot_instance.sh``: one core instance 30 mV below the supply
     - VDD 34.09 mV (2.84%); FAIL

Latest results
--------------

The checks ran at the end of ``make signoff`` on run 040, the layout of release 1.2 (run
record "Final ECO after the antenna diodes (release 1.2)"), on its final netlist, database
with the sign-off run's extracted parasitics, GDS and DEF, and every check passes; the strict
antenna check ran beside the sign-off command. Run 040 adds the antenna diodes to the layout
of release 1.1, so its figures differ from those of run 038. On run 039, the same layout
before its final ECO was mended, ``layout-figures`` failed (below).

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Check
     - Input
     - Result
   * - ``antenna-strict``
     - final GDS
     - PASS: KLayout 2,323 s; two gate polygons of ``u_reg_file/_2774_`` (``sg13g2_a22oi_1``)
       at 200.1 on Metal4 against 200 stand (at most 220), none above 220, no item of another
       rule and none at a macro pin (run 039's GDS: the same two; release 1.1's GDS: 259 at
       ring RAM 5's ``A_BIST_ADDR[5]``)
   * - ``scan-shift``
     - final netlist
     - PASS: 9,724 scan flops and 9 lockup latches in chains of 1,214 to 1,216 flops, each
       shifts a 300-bit pattern intact
   * - ``four-state-rtl``
     - RTL
     - PASS: 23,361 samples, 40 words in one record, no unknown output
   * - ``four-state-netlist``
     - final netlist
     - PASS: the same run on the kit's cell models, no unknown output
   * - ``clock-slew``
     - final database, extracted
     - PASS: 23,942 clock tree pins in ``func`` and 23,926 in ``shift``, the board side of
       the pads left out; worst 0.505 ns at slow (the input of a split buffer of ring
       controller 4, ``clkbuf_split15058``), 0.427 ns at typical, 0.373 ns at fast, in both
       modes; none over 0.6 ns (run 033: five pins at up to 0.762 ns)
   * - ``tm2-spacing``
     - final GDS
     - PASS: 234 TopMetal2 shapes wider than 5 um, pad straps included, no place under 5 um
   * - ``capture-phase``
     - final database, extracted
     - PASS: worst setup 11.03 ns and hold 3.71 ns (slow), 11.83 and 3.73 ns (typical),
       12.28 and 3.78 ns (fast)
   * - ``layout-figures``
     - final database, extracted
     - PASS against 0.8 ns (``func``) and 1.0 ns (``shift``): utilization 64.9%, 86,147
       cells; ``clk`` skew at slow 0.706 ns over 9,265 registers in ``func`` and over 9,733
       in ``shift``, 0.536 ns at typical and 0.423 ns at fast in both modes. The SRAM clock
       pins' mean is 0.464 ns ahead of the registers' mean at slow (target 0.6 ns). On run
       039 it failed: 0.869 ns in ``func`` at slow (2.794 to 3.663 ns), the latest registers
       behind a clock repeater that the final ECO had given three near leaf buffers
   * - ``ir-maps``
     - ``ir/`` of the sign-off run
     - PASS: VDD 3.18 mV (0.265%), VSS 3.22 mV (0.268%); hottest VDD instances east at
       (1,942, 1,168) um, clock buffers among them, hottest VSS north-centre at (1,620,
       1,913) um; maps ``doc/images/ir_VDD_run040.png``, ``ir_VSS_run040.png``
   * - ``signal-layers``
     - final DEF
     - PASS: 82,064 routed signal and clock nets on Metal1 to Metal5, 50 ports on bond pads
   * - ``bist-final``
     - final netlist
     - PASS: 9 of 9 macros written and read back by the BIST, and every word of both
       capture RAMs read back on port B, 0 bench errors. With a planted fault it fails, on
       run 038's final netlist: port
       B read data bit 17 of capture RAM 0 stuck at 0 gives ``BIST_FAIL`` 0x080 and capture
       RAM 0 failing at address 0x000; port B address bit 2 of capture RAM 1 stuck at 0
       gives 0x100 and capture RAM 1 failing at 0x004

The ``clk`` latency of run 040 at the slow corner is given by branch below, in ns. The
plain, gated and SRAM branches are the same in both modes, and the test clock mux branches
carry ``clk`` in ``shift`` only. The SRAM row counts the 11 functional and 11 BIST clock
pins, which are not in the skew. Run 038 had 0.684 ns of skew in both modes at slow, run 031
1.091 ns in ``func`` and 1.468 ns in ``shift``, run 017 2.11 ns in ``func``.

.. list-table::
   :header-rows: 1

   * - Branch
     - Pins
     - Least
     - Mean
     - Largest
   * - plain
     - 3,325
     - 2.774
     - 3.108
     - 3.393
   * - clock-gated
     - 5,940
     - 2.891
     - 3.069
     - 3.481
   * - SRAM
     - 22
     - 2.421
     - 2.619
     - 2.863
   * - ``u_mux_cap_fall``
     - 20
     - 2.917
     - 2.944
     - 2.984
   * - ``u_mux_rmii``
     - 357
     - 3.076
     - 3.146
     - 3.204
   * - ``u_mux_spi``
     - 91
     - 3.098
     - 3.164
     - 3.232

The earliest pin is ``lockup_latch_6``, a falling-edge element of ``clk`` that the final ECO
hangs on an earlier tap (2.774 ns), then the clock divider's resampling flop and
``lockup_latch_0`` (2.810 ns); the latest are the waiting words of ring controller 4, channel
1, and of ring controller 2, channel 0, behind their clock gates (3.481 and 3.460 ns), in both
modes. The test clock mux branches lie between them.
Sign-off judges the skew only at the registers on port paths, where it passes in both modes.
