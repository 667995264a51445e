Release run from a clean checkout
=================================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a clean clone of commit 2a8a771 (the frozen
RTL of commit aaab9db, the flow of commit 2d1f925), with an empty HOME and only ``FLOW_HOME``,
``PDK_ROOT`` and ``PYTHON_EXE`` set, on 2026-12-26 and 27 from 21:06 UTC. A CI dry run
(``.ci/run`` in another clean clone, 9.3 minutes, exit 0) ran beside it for its first ten
minutes; nothing else ran beside it. The checkout was not moved during the run: every
stage, sign-off and the unit tests ran at 2a8a771; the own checks ran at 2a8a771 and again,
after one failed for want of matplotlib, at commit 898fb08 (below). Run 035, the run before it, had the same inputs but its
checkout was moved forward for its final ECO stages; this run is one ``make signoff`` at one
commit from start to end.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Minutes
   * - synthesis
     - 21:07:43
     - 1.0
   * - floorplan, grid, placement, scan
     - 21:09:19
     - 1.6
   * - tree, then its shift hold repair
     - 21:19:39, 21:20:24
     - 10.3, 0.8
   * - routing
     - 21:50:41
     - 30.3
   * - ECO rounds 1, 2 and 3
     - 22:18:21, 22:41:17, 22:58:09
     - 27.9, 22.9, 16.9
   * - final ECO, clock stage and hold stage
     - 23:17:32, 23:30:33
     - 19.4, 13.0
   * - GDS
     - 23:32:39
     - 2.1
   * - sign-off (DRC 81.5 of it)
     - 01:02:11
     - 89.5
   * - own checks, then the unit tests
     - 01:26, 01:28:12
     - 24, 2

The whole ``make signoff`` took 4 h 21 min and ended with an error (exit 2), from one own
check, ``ir-maps`` (below). ``make views`` ran in the same clone beside the own checks, from
01:09 to 01:17.

Repeatability
-------------

Every stage log from synthesis to the final ECO's hold stage equals run 035's line for line,
once the clone's path and the lines giving times and memory are left out, and ``6_final.odb``
has the same MD5 sum in both runs (55a1bea2...). The two GDS files are the same size and,
read record by record, differ only in the 470 date records (library and structure headers) that the writer
stamps. Sign-off's 97 figures are equal but one (``rtl_simulation_s``, the RTL simulation's
run time, 34.5 s against 24.3 s), ``runs/signoff.csv`` is the same, and
the worst path of each group, per mode and corner, is the same as run 035's
(``036_worst_paths.txt``, made by ``scripts/worst_paths.py`` from this run's reports). The
layout picture (``make layout-image`` in the clone after the run) and the two IR maps are
byte for byte those of run 035.

Sign-off
--------

SIGNOFF OPEN: 29 checks pass; ``routing`` is open on its ``tool:`` row alone; ``frozen``,
``rebuilt``, ``levels`` and ``record`` have nothing to judge.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 226 s
   PASS  clocks       16 of 16 items passed, 519 s
   OPEN  routing      5 of 6 items passed, 769 s
           fail top_layer: 50 nets above Metal5: can_rx[0] on TopMetal2 at 105.000 930.000 um, ...
   PASS  lvs          27 of 27 items passed, 1980 s
   PASS  drc          3 of 3 items passed, 4889 s
   SIGNOFF OPEN gomti_tcu (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record

The ``tool:`` row was tried again before this run, with ``signoff run --only routing`` on run
035's database (signoff 1.6d, 224 s): ``top_layer`` still lists the 50 bond-pad ports on
TopMetal2 (``can_rx[0]`` at 105, 930 um first) and no wire above Metal5; the routing
figures give 0 um of wire on TopMetal1 and TopMetal2. The row stays, and the own check
``signal-layers`` stands in.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 036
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

At 2a8a771 nine of the ten own checks passed and ``ir-maps`` failed before it drew anything:
the recipe imported matplotlib with the machine's ``python3``, found none, and its
``pip install`` was refused, since Debian's Python is externally managed. The earlier runs
had found matplotlib in the shell's own Python, which a clean environment does not have on
its path. Commit 898fb08 gives the check a virtual environment in ``build/python`` with
matplotlib 3.11.2 and numpy 2.4.6 from PyPI (the versions that drew run 035's maps) and changes
nothing else but the README. The clone was moved to 898fb08 and ``make own-checks
unit-tests`` ran again on this run's results, in the same clean environment, from 01:28 to
01:52 (exit 0). Every own check passes, with run 035's figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-shift``, ``four-state`` (RTL and netlist), ``tm2-spacing``
     - PASS
   * - ``capture-phase``
     - PASS; hold at the pins 3.697 ns at slow, 3.720 ns at typical, beyond the 2 ns needed;
       setup 10.954 ns at slow
   * - ``layout-figures``
     - PASS; clk at slow: func 0.517 ns over 9,257 registers (2.870 to 3.387 ns), shift
       0.581 ns over 9,725, against 0.8 and 1.0 ns; SRAM clock pins 0.604 ns ahead
   * - ``clock-slew``
     - PASS; worst 0.508 ns at slow (``u_clock_divider/u_clk_cap_buf/A``), none over 0.6 ns
   * - ``ir-maps``
     - PASS at 898fb08 (FAIL at 2a8a771, as above): 2.82 mV (0.235%) on VDD, 2.98 mV (0.248%)
       on VSS; the maps are byte for byte those of run 035
   * - ``signal-layers``, ``bist-final``
     - PASS; 80,862 routed signal and clock nets on Metal1 to Metal5, 50 ports on bond pads;
       9 of 9 macros
   * - unit tests (datapath, two-part SPI)
     - PASS at both commits

In its own environment at 898fb08, ``ir-maps`` fails on the planted fault
``tests/faults/ir_hot_instance.sh`` applied to this run's ``ir/`` (one core instance 30 mV
lower): VDD 31.05 mV (2.588%), FAIL, exit 2.

``make views`` built the twelve hand-off views from this run's final database and read them
back in OpenSTA: func setup +0.067 ns at slow, +2.898 ns at typical, +3.306 ns at fast; hold
+0.049 ns (func) and +0.046 ns (shift) at fast; shift setup +7.386 ns at slow. As before, the
Liberty models have no arcs for the capture port's 19 outputs.

Not run in this run: the stricter antenna probe (run 035 ran it on a final database with the
same MD5 sum, 0 items) and ``signoff run --release``, since an item is open.
