Antenna diodes at the SRAM macros (release 1.2)
===============================================

The layout of release 1.1's RTL and constraints with antenna diodes at the SRAM macros. Run
038's GDS, checked with the kit's antenna deck made stricter so that a driver or diode counts
only from the metal that joins it (own check ``antenna-strict``), had a net into
``u_ring_ram_5/u_macro/A_BIST_ADDR[5]`` at a cumulative ratio of 259 on Metal4 against the
limit of 200, which sign-off's antenna check and ``check_antennas`` do not see, since they do
not count the metal and gates inside a macro. Placement now reserves a diode beside each of
the 2,610 macro input pins before global placement and joins it to the pin's net after the
repairs (a clock pin's after the tree); routing and every ECO repair step rejoin a pin's diode
to its net as it then stands and give each gate on a macro output's net a diode beside it
(``flow/scripts/macro_diodes.tcl``). The RTL and constraints are those of release 1.1.

How it ran
----------

- Flow: ``make cts`` in a clean clone of commit f56e3b9 (synthesis to the tree unchanged from
  release 1.1), then, in the same clone moved to commit 640ebd5, ``make gds`` from 06:44 UTC on
  2026-12-28, with an empty HOME and only ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set, at
  the pinned 8 threads. Synthesis ran again, since ``flow/config.mk`` changed; it gave the same
  57,979 cells (897,526 um2) as the run at f56e3b9.
- Probes beside the flow: the GDS of the routing stage's database and of the first ECO
  round's, each streamed by the flow's GDS script from a DEF of that database, checked by
  ``scripts/antenna_strict.sh`` (below).
- CI: ``.ci/run`` in a clean clone of commit 7c99120 with an empty HOME (06:48 to 07:04 UTC),
  exit 0: floorplan check 8 of 8 with the reserved diodes in place.
- Sign-off, own checks and unit tests: ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a
  clean clone of commit f0677ca from 10:55 UTC, with the stage results copied into its build
  folder and the clone's tracked files dated before them, so that make took every stage as
  built. Commits after 640ebd5 and up to f0677ca change the strict check's paths and
  documents, no stage input. The strict antenna check ran beside the command, as the
  sign-off rule starts it.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Minutes
   * - synthesis
     - 06:44:56
     - 0.9
   * - floorplan, grid, placement (with the diodes reserved), scan
     - 06:47:30
     - 2.6
   * - tree, then its shift hold repair
     - 07:02:42, 07:03:40
     - 15.2, 1.0
   * - routing
     - 07:54:08
     - 50.5
   * - ECO rounds 1, 2 and 3
     - 08:35:03, 09:03:36, 09:30:36
     - 40.9, 28.6, 27.0
   * - final ECO, clock stage and hold stage
     - 09:57:13, 10:32:39
     - 26.6, 35.4
   * - GDS
     - 10:35:14
     - 2.6

Global routing had no overflow (Metal2 29.5%, Metal3 33.6% of resources); detailed routing
ended with 0 markers (39 minutes of the routing stage).

The diodes
----------

Placement reserved 2,610 pin diodes, none farther than 15 um from its target site, and joined
2,588 of them after its repairs; the other 22 are the SRAM clock pins', joined after the tree.
Before global routing, 227 pin diodes were joined again to a new net at their pin and 576 gates
on macro output nets were given a diode (legalized 7.1 um median, 76.5 um at most from the
gate); after the routing stage's repair, 40 again and 27 new. The three ECO rounds joined 95,
30 and 13 again and added 188, 47 and 45; each final stage 12 and 1. The final database holds
2,610 pin diodes, 885 load diodes and 3,812 ``sg13g2_antennanp`` cells in all, the router's
own included (run 038: 349).

Timing through the stages
-------------------------

The flow's own figures on extracted wires, one corner a session:

.. list-table::
   :header-rows: 1

   * - After
     - Func setup, slow
     - Other
   * - routing, after its repair (global routes)
     - +0.08 ns
     -
   * - ECO round 1
     - -0.65 ns
     - ``check_antennas``: 76 nets, then 0 after the round's repair
   * - ECO round 2
     - -0.06 ns
     - hold +0.04 ns (func, fast); 7 antenna nets, then 0
   * - ECO round 3
     - +0.06 ns
     - hold +0.05 ns (fast); 2 antenna nets, then 0
   * - final ECO, clock stage
     - +0.06 ns
     - hold -0.16 ns (func, slow), which the hold stage repairs
   * - final ECO, hold stage (final database)
     - +0.11 ns; hold +0.09 ns (slow), +0.05 ns (fast)
     - func fast setup +3.34 ns; shift +7.53 / +9.03 ns, hold +0.09 / +0.04 ns; 0 antenna
       nets

Strict antenna probes
---------------------

- The routing stage's database: 64 gates over the cumulative limit of 200, 41 of them above 220,
  on standard-cell nets that the ECO rounds' antenna repair had not yet seen, and one macro
  item: ring RAM 5's ``A_DIN[14]`` at 205.1 on Metal3, where the router joined the pin's diode
  through Metal4 after a 182 um Metal3 run.
- The first ECO round's database: two gate polygons of ``u_reg_file/_2774_``
  (``sg13g2_a22oi_1``) at 200.1 on Metal4, 0 above 220, no macro item (KLayout 3,132 s on a
  loaded machine).

Sign-off
--------

``signoff run`` ended at 12:38 UTC, 103 minutes: **SIGNOFF FAIL**, 26 checks passed; failed
``drc`` and ``electrical``; open ``routing`` (the ``top_layer`` tool row, as in runs 036 to 038).

- ``electrical``: slew at five BIST data pins of ring RAM 5, ``A_BIST_DIN[24]`` to ``[28]``,
  0.7018 ns against the macro's 0.5952 ns at the slow corner, in both modes. All five hang on
  ``net22487``, driven by ``fanout22488``, a ``sg13g2_buf_1`` 95 um from the pins, with the five
  pin diodes. The Liberty's fan-out limit of 8 counts each diode as a load, so each of six
  such nets read as fan-out 10, and the shift step's ``repair_design`` split each of them again
  behind a new ``sg13g2_buf_1`` in every ECO step (fan-out buffers: 2,260, 2,266 and 2,272 in
  the databases of round 3, the clock stage and the hold stage), after which
  ``place_macro_diodes`` joined the diodes back to the new nets. The hold stage's route was the
  last change, with no repair after it; its report showed 26 slew violations at slow against
  21 (the board-facing pads) before it.
- ``drc``: ``M4Fil.h``, 24.897% of Metal4 and its fill in the 800 um window from (1200, 1200)
  to (2000, 2000) um against at least 25%.
- The strict antenna check on the final GDS passed: KLayout 2,666 s; two gate polygons of
  ``u_reg_file/_2774_`` at 200.1 on Metal4 stand (at most 220), 0 above 220, 0 items of other
  rules, no macro item.
- Own checks: ``layout-figures`` failed: skew of ``clk`` in func at slow 0.869 ns over 9,265
  registers (2.794 to 3.663 ns) against the 0.8 ns target; in shift 0.869 ns against 1.0 ns,
  met. The latest were 12 registers of ring controller 5's channel 0 stamp tree and 3 of
  its channel 1 waiting-word tree, all behind ``clkbuf_leaf_65_clk_in``; the earliest
  ``lockup_latch_6`` (2.794 ns). The final ECO's clock stage had given ``clknet_5_27_0_clk_in``
  (slew 0.766 ns at a lane gate of that controller across ring RAM 5) a repeater at the
  detour's turn, 970 um from the driver, and the repeater took all five loads, among them
  three leaf buffers 144 to 231 um from the driver: about 0.4 ns more on their registers'
  path. Every other own check passed; SRAM clock pins 0.48 ns ahead of the registers' mean at
  slow against the 0.6 ns target (as in run 038, a listed miss); unit tests passed.
- Figures (``runs/signoff.csv`` of the run, not carried into the repository): setup +0.105 ns,
  hold +0.045 ns, cell area 1,453,316 um2, wire 6.11 m, power 81.4 mW.

What followed
-------------

Run 040 restarts from this run's third-round database with the final ECO changed on each
count: the final stages' repair runs with the pin diodes off their nets, weak drivers of macro
inputs over 0.55 ns on the routed wires are made ``sg13g2_buf_8``, a repeated clock net keeps
its near loads on the driver, and Metal4 is filled in two passes as Metal5 (32.1% in the
failing window, in the project's own measure of this run's layout streamed again).
