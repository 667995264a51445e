Development run of the new clock tree, hold repair and ECO (failed at the ECO)
===========================================================================

A run of the flow from the floorplan to the ECO on run 017's synthesized netlist (the RTL of
02f39e6, before the filter engine's change), at commit d08c293 with the power grid of 46515ac,
8 threads, in its own build folder. It tried the stages of commit d08c293 on a whole layout
before the release run and decided three changes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Tree stage (``5_2_cts``)
     - leaves of ``clk`` on global routes 2.28 to 3.28 ns before balancing, 2.73 to 3.45 ns
       after (two rounds); SRAM clock pins 2.31 to 2.62 ns against a target of 2.37 ns; 450
       func hold cells (run 017: 2,335); setup of ``clk`` on placed estimates +0.06 ns
   * - Shift hold (``5_cts``)
     - 466 cells with the 1.5 ns guard (8,101 nets kept off), 0 with the 0.6 ns guard;
       shift hold -0.02 ns left for the ECO (run 017: 1,159 cells)
   * - Cells after the tree
     - 53,963 logic, 6,819 tie, 5,508 tree, 916 hold, 10,172 repair: 77,387 (run 017:
       79,347 with 3,494 hold cells)
   * - Global route
     - setup -1.99 ns, TNS -118.8 ns (capture port pad paths included, which the session
       misjudges)
   * - Detailed route
     - 0 markers
   * - ECO, func step
     - routed and extracted (sign-off's scale): setup -4.12 ns; 6 delay cells on nets under
       0.3 ns taken out; after repair -0.24 ns, hold +0.05 ns
   * - ECO, shift step
     - stopped: ``repair_design`` after the shift hold repair refused a scan enable net whose
       loads included a held capture pad driver (RSZ-3006)

What it decided:

- The worst routed path (-4.12 ns) was a ring controller 4 data net to ``u_ring_ram_4``'s
  data pins that an ``o21ai_1`` drove with 0.31 pF, 3.5 ns, because it runs round the macro:
  the controller's logic sits north of the macro and the macro's pins on its south edge. The
  placed estimate drew it straight. This led to the repair on global routes in the routing
  stage (commit 0886f26) and, in the release run, to the ECO's long-net buffers.
- The ECO's ``repair_design`` runs with the held pad drivers released (commit 5e768e1); the
  shift step then ended at +0.01 ns hold.
- The ECO's func hold repair had stopped earlier on run 017's routed database with RSZ-3009
  at a held pad driver; the func session now leaves the capture port's pad paths and the
  ``clk_cap_fall`` hold checks untimed (commit 9afffe9).

Its route step was stopped after 25 minutes, once the release run had started the same step.
