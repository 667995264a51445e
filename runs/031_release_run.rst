Release candidate run
=====================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a clean clone of commit 9d6b61d (density
0.48 and the clock gates beside their roots), on 2026-12-26 from 04:49 UTC, beside run 030
for most of its routing and ECO (16 threads on 15 cores).

What ran at which commit
------------------------

1. Synthesis to the third ECO round and the GDS, at 9d6b61d, unchanged: synthesis 1.8 min,
   floorplan to scan 1.6 min, tree 7.2 min, routing 29.8 min, ECO rounds 24.5, 18 and 11 min,
   GDS 3.7 min.
2. Sign-off of that database (``build/signoff/full_round3``), stopped after 35 minutes, when
   every check but DRC had reported (DRC was still running), for the two misses below and run
   030's Metal2 density marker.
3. The clone was moved forward to commit 7dbed75, which adds the final ECO stage (commits
   41b24a7 and 7dbed75) and the GDS stage's Metal2 fill (c690bf0), and keeps only the
   top_layer 'tool:' row in ``signoff/pending``. The third round's outputs were renamed from
   ``6_final.*`` to ``6_eco3.*``, the names under which the new flow writes them, and ``make
   signoff`` was run again in the same build folder: make ran only the final ECO stage, the
   GDS and sign-off. Every stage before the final ECO is that of commit 9d6b61d, whose scripts
   for those stages are unchanged at 7dbed75.

The final ECO stage was first run on a copy of the third round's database in a folder of its
own (final031), twice: sizing alone left a shift hold miss at fast (-0.06 ns, scan inputs of ring
controller 4 beside the strengthened clock driver); with the rounds' shift step added, every
mode and corner met timing in the flow's figures. The run's own final ECO is the second.

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - Flow figure, func setup at slow, extracted at sign-off's scale
     - WNS / TNS
     - cells added, resized or moved, removed; nets rerouted
     - largest legalization move
   * - routing stage, global routes after repair
     - -0.08 / -0.21 ns
     -
     -
   * - round 1
     - -0.64 / -3.09 ns
     - 1,576, 121, 3; 3,275
     - 116 um
   * - round 2
     - -0.08 / -0.08 ns
     - 136, 11, 13; 299
     - 101 um
   * - round 3
     - -0.08 / -0.08 ns
     - 22, 7, 0; 59
     - 96 um
   * - final ECO stage (trial in final031)
     - +0.11 / 0 ns
     - 12, 6, 0; 36
     - 34 um

Sign-off of the third round's database (stopped)
------------------------------------------------

Every check but DRC reported: 24 pass, routing open on its 'tool:' row only, and two fail:

- slack: func setup at slow -0.078 ns at one endpoint of 20,802, the stamp filter's clear
  broadcast (``clear_local`` to ``fe_accept[5]``, about 7.6 ns through 20 buffer stages across
  the filter's spread channels); hold passes everywhere;
- electrical: ring RAM 4's clock pins at 0.93 ns at slow and 0.56 ns at typical, against the
  macro's own 0.595 and 0.476 ns: the tree's balancing put the sg13g2_buf_2 that drives them
  north of the macro, across it from its pins on the south edge.

Clocks pass, among them the port skew that run 030 failed. LVS, power, IR, gate-level runs,
equivalence, structure, crossings, antenna, parasitics, the bench, coverage and mutants pass.

Sign-off of the final database
------------------------------

Make ran the final ECO stage (9.5 min; the same figures as the trial, line for line), the
GDS (4 min), sign-off (76 min, DRC 69 min of it), then the own checks and the unit tests, from
07:30 UTC; sign-off's report was written at 09:00. The own checks of clock-slew and layout-figures had also been
run once by hand on the same sign-off outputs while DRC ran, with the same results.

**SIGNOFF OPEN: 29 checks pass; open: routing (its top_layer item, under the 'tool:' row);
not applicable: frozen, rebuilt, levels, record.** Only SIGNOFF PASS is signed off, so this
run is not signed off, and ``signoff run --release`` was not run (nothing may be open).

.. list-table::
   :header-rows: 1

   * - Check or figure (``build/signoff/full/report.json`` of the clone)
     - Run 031
   * - func setup at slow / typical / fast
     - +0.106 / +3.368 / +3.772 ns
   * - hold, worst of both modes and every corner
     - +0.050 ns (shift, fast); func at fast +0.051 ns
   * - shift setup at slow
     - +7.413 ns
   * - electrical, clocks, parasitics, corners, sdc, constrained, exceptions
     - pass
   * - DRC
     - 0 markers; Metal2 density 36.25% (kit: at least 35%)
   * - LVS, antenna, router markers
     - clean, pass, 0
   * - placed cells (sign-off's count), utilization, wire
     - 80,897, 63.5%, 5.88 m
   * - cells by class (scripts/cell_classes.tcl)
     - 53,739 logic, 6,819 tie, 5,974 tree, 2,446 hold, 11,785 repair, 319 antenna
   * - power at the workload window, typical corner
     - 80.1 mW: core 49.5 mW (clock 25.0, sequential 16.9, SRAMs 4.3 mW), pads 30.7 mW
   * - static IR drop
     - VDD 2.86 mV (0.24%), VSS 2.91 mV (0.24%); hot spot at (1620, 1856) um, north-centre,
       beside ring RAM 5's south-west corner
   * - bench, coverage, mutants, gatesim, equivalence, rtl, structure, crossings, faults
     - pass: 12 of 12 runs, 98.5% lines and 97.9% branches, 28 of 30 and 15 of 20 mutants,
       24 of 24 gate-level runs, 4 of 4 planted faults

Own checks: scan-shift (8 chains, 9,716 flops), four-state (RTL and netlist), clock-slew
(worst 0.47 ns at slow, none over 0.6 ns), tm2-spacing, capture-phase (worst setup 10.11 ns at
slow, worst hold 4.16 ns at fast, against 7 and 2 ns), IR maps, signal-layers and BIST on the
final netlist (9 of 9 macros) pass. layout-figures fails:

- clk skew at slow 1.091 ns in func over 9,257 registers (2.735 to 3.826 ns), target 0.8 ns;
  1.468 ns in shift over 9,725, target 1.0 ns;
- the latest registers are ring controller 4's waiting words behind their clock gate (3.83 ns,
  the gate's clock input now carries the distance to its root) and, in shift, lockup latch 7
  on the RMII test mux's branch (4.18 ns); the earliest are ring controller 3's write pointer
  (2.74 ns);
- the SRAM clock pins lead the registers' mean by 0.55 ns (target 0.6 ns).

Setup and hold pass in both modes at every corner on the same database, so the skew now costs
hold cells (2,446, against 1,754 in run 027) rather than timing.

Hand-off views
--------------

``make views VIEWS_THREADS=2`` in the clone, on the final database: twelve views in
``build/views/`` (GDS, LEF, netlists with and without supply pins, SPEF and Liberty per corner,
SDC per mode), written in about 5 minutes. The read-back in OpenSTA: func setup +0.106 ns at
slow, hold +0.051 ns (func) and +0.050 ns (shift) at fast, sign-off's figures.
