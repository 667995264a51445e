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

Sign-off of the final ECO stage's database began at 07:45 UTC; its verdict is added to this
record when it ends.
