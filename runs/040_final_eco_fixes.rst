Final ECO after the antenna diodes (release 1.2)
================================================

The layout of run 039 with the final ECO changed on the three counts that failed its sign-off
(run record "Antenna diodes at the SRAM macros (release 1.2)"), and Metal4 filled in two
passes:

- the final stages' shift-step ``repair_design`` runs with the 2,610 pin diodes off their nets
  and joins them again after it (``detach_macro_pin_diodes``), since the Liberty's fan-out
  limit of 8 counts a diode as a load and each step had split six BIST data nets of five pins
  again behind a new ``sg13g2_buf_1``;
- a weak buffer driving a macro input over 0.55 ns at slow on the routed wires becomes a
  ``sg13g2_buf_8`` where it stands;
- a clock net given a repeater keeps on its driver each load within ``CLOCK_REPEAT_KEEP_UM``
  (300 um) with no macro between them;
- ``flow/scripts/gds.py`` fills Metal4 as Metal5: 2.4 um squares, then 1.2 um squares, 0.5 um
  clear of the wires.

How it ran
----------

- Flow: in run 039's clone, moved to commit 22cabfa, ``make -o 6_eco3.odb 6_final.gds`` from
  15:11 UTC on 2026-12-28 with an empty HOME and only ``FLOW_HOME``, ``PDK_ROOT`` and
  ``PYTHON_EXE`` set, at the pinned 8 threads, exit 0: the final ECO's clock stage, its hold
  stage and the GDS again. ``-o`` kept run 039's third-round database and every stage before
  it. Commit 22cabfa changes the rounds' behaviour nowhere: the diode detach in
  ``flow/scripts/eco.tcl`` acts only where the final ECO sets ``ECO_DETACH_PIN_DIODES``, and the
  new ``CLOCK_REPEAT_KEEP_UM`` in ``flow/config.mk`` is read only by the final ECO. A clean
  ``make`` runs synthesis and every stage again, since ``flow/config.mk`` is an input of
  synthesis; this run did not, so its stages before the final ECO are run 039's.
- Sign-off, own checks and unit tests: ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a
  clean clone of commit 9c92e99 from 16:13 UTC, with the stage results linked into its build
  folder and the clone's tracked files dated before them, so that make took every stage as
  built (``make -q`` of the GDS: up to date). Commits after 22cabfa up to 9c92e99 add run 039's
  record and the specification's text, no stage input.
- Beside it, in a second such clone: ``make layout-image`` and ``make views``.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Minutes
   * - final ECO, clock stage
     - 15:35:03
     - 24.0
   * - final ECO, hold stage
     - 15:50:09
     - 15.1
   * - GDS
     - 15:54:57
     - 4.8

The clock stage
---------------

On run 039's third-round database (routed, extracted): 3 clock drivers made ``sg13g2_buf_16``,
as in run 039; ``u_ring_ram_5/u_macro/A_BIST_DIN[28]`` at 0.568 ns behind ``fanout22276``, a
``sg13g2_buf_1``, which became a ``sg13g2_buf_8``; 3 clock nets given a repeater, with 1, 3 and
0 near loads kept on the driver (``clknet_pad16477``, ``clknet_5_27_0_clk_in``,
``clknet_pad22273``); the 8 falling-edge elements of ``clk`` on earlier taps, as in run 039.
The shift step's ``repair_design`` inserted no buffer with the diodes off their nets; 2,610
pin diodes were joined again and 1 load diode added. 410 nets rerouted.

The hold stage strengthened nothing and added no repeater; its repair added 2 hold buffers in
func and 13 in shift; its route took 408 s.

Fan-out buffers in the databases: 2,260 after round 3, 2,260 after each final stage (run 039:
2,266 and 2,272). Diodes in the final database: 2,610 pin diodes, 885 load diodes, 3,809
``sg13g2_antennanp`` cells in all.

Timing, the flow's own figures
------------------------------

.. list-table::
   :header-rows: 1

   * - After
     - Func setup, slow
     - Other
   * - final ECO, clock stage
     - +0.06 ns; hold +0.09 ns (slow), +0.05 ns (fast)
     - shift +7.53 / +9.03 ns, hold +0.09 / +0.05 ns; slew violations 21 at slow (the
       board-facing pads only, as before)
   * - final ECO, hold stage (final database)
     - +0.11 ns; hold +0.09 ns (slow), +0.05 ns (fast)
     - func fast setup +3.34 ns; shift +7.53 / +9.03 ns, hold +0.09 / +0.05 ns; slew
       violations 21

Skew of ``clk`` in func at slow on the clock stage's database with the flow's extraction (the
layout-figures measure, run beside the flow): 0.706 ns over 9,265 registers, 2.774 to
3.481 ns (run 039's clock stage database: 0.844 ns).

Metal4 fill
-----------

The project's own measure of Metal4 and its fill over the kit's 800 um windows at a 400 um
step (a KLayout script, not committed, which gave 24.897% for run 039's GDS in the window that
the kit's density deck failed, as the deck did): run 039's final DEF streamed again with the
two-pass fill gives 32.07% in the least-covered window, (1200, 1200) to (2000, 2000) um, and
54.87% in the most, 48.87% over the die.

Sign-off
--------

``make signoff`` ended at 17:55 UTC with exit 0; ``signoff run`` ended at 17:36, 83 minutes (DRC
4,637 s of it): **SIGNOFF OPEN**, 28 checks passed, open ``routing``: the ``top_layer`` item
alone, under its ``tool:`` row, as in runs 036 to 038 (tried again in this run). Both of run
039's failed checks pass: ``electrical`` 19 of 19 items, ``drc`` with no marker outside the
kit's black boxes.

- Figures (``runs/signoff.csv``): func setup +0.112 ns at slow, hold +0.050 ns, 58,029
  synthesized cells, cell area 1,450,845 um2, wire 6.10 m, power 81.3 mW in the workload
  window at typical. Worst paths: ``runs/040_worst_paths.txt``.
- Strict antenna check on the final GDS: PASS, KLayout 2,323 s; two gate polygons of
  ``u_reg_file/_2774_`` (``sg13g2_a22oi_1``) at 200.1 on Metal4 stand (at most 220), 0 above
  220, 0 items of other rules, no item at a macro pin.
- Own checks, every one passing: ``layout-figures`` skew of ``clk`` at slow 0.706 ns over
  9,265 registers in func (2.774 to 3.481 ns) and over 9,733 in shift, 0.536 ns at typical,
  0.423 ns at fast; 86,147 cells, utilization 64.9%; SRAM clock pins 0.464 ns ahead of the
  registers' mean at slow (target 0.6 ns, a listed miss as in run 038). ``clock-slew`` worst
  0.505 ns at slow; ``capture-phase`` worst setup 11.03 ns and hold 3.71 ns at slow;
  ``ir-maps`` VDD 3.18 mV (0.265%), VSS 3.22 mV (0.268%); ``scan-shift`` 9,724 flops in 8
  chains; ``signal-layers`` 82,064 nets; ``tm2-spacing``; ``four-state`` on RTL and netlist;
  ``bist-final`` 9 of 9 macros. Unit tests passed.
- Views (``make views`` in the second clone): twelve views; read back, func setup +0.112 ns at
  slow, +2.958 ns at typical, +3.340 ns at fast; hold +0.050 ns at fast in both modes.
- Cell classes of the final database (``scripts/cell_classes.tcl``): 53,638 logic, 6,795 tie,
  6,842 tree, 2,966 hold, 12,282 repair, 3,809 antenna, 9 macros; 86,341 in all but fillers,
  pads and bond pads.
