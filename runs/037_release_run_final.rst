Release run at the release commit
=================================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a clean clone of commit a4c7be8 (the frozen
RTL of commit aaab9db, the flow of commit 2d1f925 and the own checks of commit 898fb08), with
an empty HOME and only ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set, on 2026-12-27 from
02:26 UTC. A CI dry run (``.ci/run`` in another clean clone of a4c7be8, 10 minutes, exit 0) ran
beside it for its first ten minutes. The checkout was not moved: every stage, sign-off, the own
checks and the unit tests ran at a4c7be8, which is release 1.0. Run 036 had the same flow
and RTL, but its own check ``ir-maps`` failed for want of matplotlib and was run again at a
later commit. This run is the one ``make signoff`` at the release commit.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Minutes
   * - synthesis
     - 02:28:07
     - 1.2
   * - floorplan, grid, placement, scan
     - 02:30:13
     - 2.1
   * - tree, then its shift hold repair
     - 02:41:16, 02:42:06
     - 11.1, 0.8
   * - routing
     - 03:16:27
     - 34.4
   * - ECO rounds 1, 2 and 3
     - 03:52:57, 04:22:19, 04:42:44
     - 36.5, 29.4, 20.4
   * - final ECO, clock stage and hold stage
     - 05:03:56, 05:18:02
     - 21.2, 14.1
   * - GDS
     - 05:20:16
     - 2.2
   * - sign-off (DRC 93.5 of it)
     - 07:03:02
     - 102.8
   * - own checks, then the unit tests
     - 07:31:53, 07:32:33
     - 28.9, 0.7

The whole ``make signoff`` took 5 h 6 min and ended with exit 0. Each stage took 8 to 31%
longer than in run 036, with the same work (the first ECO round's routing step 1,611 s
against 1,238 s). After the first ten minutes only this run, the views and the antenna probe
below ran on the machine; the cause of the longer times was not looked into.

Repeatability
-------------

Every stage log from synthesis to the GDS equals run 036's line for line, once the clone's
path and the lines giving times and memory are left out. ``6_final.odb`` and ``6_final.v``
have the same MD5 sums in both runs (55a1bea2... and 311d9243...). The two GDS files are the same
size and, read record by record (14,617,221 records), differ only in the 470 date records
(library and structure headers) that the writer stamps. Sign-off's 97 figures are equal but
one (``rtl_simulation_s``, the RTL simulation's run time, 31.7 s against 34.5 s),
``runs/signoff.csv`` is the same, and the worst path of each group, per mode and corner, is
the same as run 036's (``037_worst_paths.txt``, made by ``scripts/worst_paths.py`` from this
run's reports).

Sign-off
--------

SIGNOFF OPEN: 29 checks pass; ``routing`` is open on its ``tool:`` row alone; ``frozen``,
``rebuilt``, ``levels`` and ``record`` have nothing to judge.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 318 s
   PASS  clocks       16 of 16 items passed, 454 s
   OPEN  routing      5 of 6 items passed, 926 s
           fail top_layer: 50 nets above Metal5: can_rx[0] on TopMetal2 at 105.000 930.000 um, ...
   PASS  lvs          27 of 27 items passed, 2072 s
   PASS  drc          3 of 3 items passed, 5609 s
   SIGNOFF OPEN gomti_tcu (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record

The ``tool:`` row was tried again in this run, with signoff 1.6d: ``top_layer`` still lists
the 50 bond-pad ports on TopMetal2 (``can_rx[0]`` at 105, 930 um first) and no wire above
Metal5. The row stays, and the own check ``signal-layers`` stands in.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 037
   * - func setup at slow / typical / fast
     - +0.067 / +2.898 / +3.306 ns
   * - worst hold (mode, corner)
     - +0.046 ns (shift, fast)
   * - shift setup at slow
     - +7.386 ns
   * - clocks, electrical, parasitics
     - pass (16, 19 and 3 items)
   * - DRC, LVS, router markers
     - 0, clean, 0
   * - power in the workload window
     - 81.6 mW (clock 26.4, pads 30.7)
   * - static drop VDD / VSS
     - 2.82 / 2.98 mV (0.235% / 0.248%)
   * - placed cells (sign-off)
     - 81,415
   * - gatesim, faults, bench, mutants
     - 24/24, 4/4, 12/12, 28/30 and 15/20

Own checks and views
--------------------

Every own check passes, in this run and at this commit, with run 036's figures (each own
check's log equals run 036's, but for paths and run times):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-shift``, ``four-state`` (RTL and netlist), ``tm2-spacing``
     - PASS; 9,716 scan flops and 9 lockup latches in chains of 1,213 to 1,215 flops
   * - ``capture-phase``
     - PASS; hold at the pins 3.697 ns at slow, 3.720 ns at typical, beyond the 2 ns needed;
       setup 10.954 ns at slow
   * - ``layout-figures``
     - PASS; clk at slow: func 0.517 ns over 9,257 registers (2.870 to 3.387 ns), shift
       0.581 ns over 9,725, against 0.8 and 1.0 ns; SRAM clock pins 0.604 ns ahead
   * - ``clock-slew``
     - PASS; worst 0.508 ns at slow (``u_clock_divider/u_clk_cap_buf/A``), none over 0.6 ns
   * - ``ir-maps``
     - PASS; 2.82 mV (0.235%) on VDD, 2.98 mV (0.248%) on VSS, drawn in the check's own Python
       environment, which the run built from PyPI in ``build/python``
   * - ``signal-layers``, ``bist-final``
     - PASS; 80,862 routed signal and clock nets on Metal1 to Metal5, 50 ports on bond pads;
       9 of 9 macros
   * - unit tests (datapath, two-part SPI)
     - PASS

The layout picture (``make layout-image`` in the clone after the run) and the two IR maps
are byte for byte those of runs 035 and 036; they are committed as
``doc/images/gomti_tcu_layout_run037.png``, ``ir_VDD_run037.png`` and ``ir_VSS_run037.png``.

``make views`` built the twelve hand-off views from this run's final database beside
sign-off (05:27 to 05:35) and read them back in OpenSTA: func setup +0.067 ns at slow,
+2.898 ns at typical, +3.306 ns at fast; hold +0.049 ns (func) and +0.046 ns (shift) at fast;
shift setup +7.386 ns at slow. Every view has the size of run 036's. As before, the Liberty
models have no arcs for the capture port's 19 outputs.

A probe beside sign-off: the kit's antenna deck made stricter as 'signoff help closing' gives
it (no diode credit; ``klayout -b -r`` on ``6_final.gds`` with six threads, 48 minutes) wrote
a report with 0 items.

Not run: ``signoff run --release``, since an item is open.
