Whole run at placement density 0.48
====================================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a clean clone of commit ad64947 (target
density 0.48, tree splitting capped at 8 groups, test_mode's net buffered in placement), on
2026-12-26 from 03:39 UTC. It ran unchanged to its end; the clock gate finding of run 029 came
while it routed, so run 031 carries that fix and this run was kept for its ECO and sign-off
figures. It ran beside run 031 for most of its ECO and sign-off (16 threads on 15 cores).

Stage times: synthesis 1.6 min, floorplan to scan 1.6 min, tree 9.5 min, routing 30.5 min,
ECO rounds 24, 23 and 18 min, GDS 4 min, sign-off 69 min (DRC 66 min of it), own checks and unit tests 17 min.

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - Flow figure after each round, func setup at slow, extracted at sign-off's scale
     - Run 027 (density 0.62)
     - Run 030 (density 0.48)
   * - round 1, WNS / TNS
     - -1.64 ns
     - -0.29 ns / -0.79 ns
   * - round 2
     - -2.89 ns
     - -0.11 ns / -0.28 ns
   * - round 3
     - (run 028) -0.95 ns
     - +0.04 ns / 0
   * - ECO legalization, largest move in the func step of round 1
     - 187 um
     - 110 um

Sign-off
--------

SIGNOFF FAIL: 25 checks pass. The figures of ``build/signoff/full/report.json``:

- slack: func setup at slow +0.036 ns, worst hold +0.047 ns (shift, fast); the check fails only
  on its pending row, under which nothing failed;
- electrical: passes (fails only on its pending row likewise); test_mode's pad net and the
  gated roots' fan-out are gone;
- clocks: fails, port_skew in shift at slow 1.75 ns against 1.2 ns at the stamp filter's
  channel 11 header registers (4.83 ns against a mean of 3.08 ns), 156 of 9,716 port registers
  over: the clock gate across a ring RAM from its root (record 029);
- DRC: the TopVia2 markers of run 027 are gone (grid fix of commit 3482cae); one new marker,
  M2.j: Metal2 covers 34.44% of the die against the kit's global 35% (run 027: 36.58%). Fixed
  in the GDS stage's fill (commit c690bf0);
- routing: open on the top_layer 'tool:' row only; 0 router markers;
- LVS, antenna, parasitics, power (80.3 mW, of which pads 30.7 mW), IR (0.25%, 2.96 mV),
  gatesim 24 of 24, equivalence, structure, crossings, faults and the bench pass.

Own checks: scan-shift, four-state (RTL and netlist), capture-phase, tm2-spacing, IR maps,
signal-layers and BIST on the final netlist (9 of 9) pass; clock-slew fails (1 pin at
0.609 ns at fast, the root buffer of the stamp filter's channel 11 header tree) and
layout-figures fails (clk skew in shift at slow 2.14 ns against 1.0 ns, the same gated tree).
