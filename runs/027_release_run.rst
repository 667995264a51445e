Whole run from a clean checkout on the changed RTL (SIGNOFF FAIL)
================================================================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a clean clone of main, meant as the
release run. It did not stay one commit: the checkout was moved forward twice before a stage
that the move changed, and the ECO was stopped after its first round and continued with a
second. Every earlier stage's inputs were the same in content at the later commits.

.. list-table::
   :header-rows: 1

   * - Stage
     - Commit of its scripts
     - Time (8 threads)
     - Figures
   * - Synthesis to scan
     - 030725f
     - 3.1 min
     - 58,093 synthesized cells (53,508 logic, 9,716 registers)
   * - Clock tree and shift hold
     - 030725f
     - 7.3 min
     - leaves of clk 2.17 to 3.23 ns on global routes before balancing, 2.73 to 3.22 ns after;
       487 func and 580 shift hold cells (run 017: 2,335 and 1,159)
   * - Routing
     - 0886f26 (repair on global routes)
     - 44.4 min
     - setup on global routes -2.02 ns before repair, +0.12 ns after; 11 passes to 0 markers
   * - ECO, first round
     - 5e768e1
     - 27.8 min
     - 704 cells added, 1,596 nets rerouted, 0 antenna nets; func setup -1.64 ns at slow on its
       extraction
   * - ECO, second round
     - b9d3f80 (long-net buffers, SRAM input and output buffers)
     - 30.4 min
     - 621 long-net buffers, 183 SRAM output buffers; setup +0.05 ns on its estimate before
       routing, -2.89 ns after (its new buffers' nets routed round ring RAM 4)
   * - GDS
     - b9d3f80
     - 2 min
     -
   * - Sign-off
     - b9d3f80
     - 60 min (DRC 59.5 min)
     - SIGNOFF FAIL, below

Sign-off, 15 checks passing: lock, design, size, placement, antenna, grid, bench (12 of 12
runs), corners, macros, constrained, sdc, exceptions, coverage (98.5% lines, 97.9% branches),
mutants (28 of 30, 15 of 20 in control), goals. Failing or open:

- slack: func setup -2.89 ns at slow (41 endpoints), ring controller 4 to ``u_ring_ram_4``;
  typical +1.70, fast +3.89 ns; hold passes in both modes at every corner (worst +0.045 ns),
  shift hold at slow +0.10 ns;
- electrical: 22 slew, 3 capacitance pins at slow on the same nets; 4 gated clock roots with a
  fan-out of 9 or 10 at every corner;
- parasitics: 630 nets without parasitics, and gatesim, equiv, rtl, structure, crossings,
  power, IR and faults stopped: the second round gave each long-net and SRAM output buffer and
  its output net one name (``u_ring_ram_1/sram_output21149``), which the SPEF reader and the
  netlist readers refuse (fixed in commit 40f32fa, shown in run 028);
- drc: TV2.a 390 and TV2.b 974, the grid stage's own TopVia2 arrays at stripe ends laid offset
  over pdngen's cuts on the ring sides (fixed in commit 3482cae);
- clocks and lvs: clean; both failed only on their stale rows in the open list, which then
  named run 017's misses;
- routing: 0 markers, no short; the ``top_layer`` item under its ``tool:`` row.

Cells after the final round by class (``scripts/cell_classes.tcl``): 53,712 logic, 6,820 tie,
5,732 tree, 1,754 hold, 11,183 repair, 293 antenna diodes, 79,503 in all (run 017: 53,963,
6,819, 4,895, 4,498, 10,184, 234; 80,602). The hold delay cells fell by 2,744 and the tree grew
by 837 (the balancing buffers and the pads' clock buffers).

Own checks of the run (on its final database): clock-slew measured every tree pin, worst
0.42 ns at slow against the 0.6 ns limit, and failed because 1,000 lines of sign-off's SPEF
matched no net under the same name clash; tm2-spacing passed; the others are in the run's log
and are not summarised here.

The run decided: the third ECO round and the net renaming (run 028), the grid stage's via
fix, and the open items for the ring RAMs' pin side.
