Clock tree trials: skew, SRAM clock taps and hold need
=====================================================

Trials of the clock tree stage on run 017's scan database (``5_1_scan.odb``), 4 threads, each
cut after the test-mux taps (before repair), timed in one OpenROAD session at the slow corner
in ``func``. "Placed" is the placement estimate, "global" the estimate on a global route
(congestion iterations 5, the flow's layer adjustments). The figures are register clock
arrivals of ``clk`` in ns: clock-gated registers (5,938) and the others (3,311); SRAM clock
pins separately. The last two rows are run 017 itself, for the calibration of the estimates
against the routed and extracted layout.

Diagnosis
---------

- The tree is deep and slow: with a buffer every 100 um along the H-tree, the register tree of
  ``clk`` was 19 ``sg13g2_buf_8`` stages deep in run 017, 3.4 to 4.5 ns at slow.
- The clock gates' subtrees are not balanced against each other: a gate with 8 registers drives
  them directly, one with 64 through three more stages (run 017: gated registers 2.94 to
  4.42 ns). ``-balance_levels`` changed nothing (T1 equals T0).
- The H-tree's wires detour round the SRAMs, whose obstructions block Metal1 to Metal4; the
  placed estimate draws them straight. Run 017's trunk net ``clknet_1_0_2_clk_in_regs`` runs
  645 um for a 287 um span (Metal5 east, Metal4 north, Metal5 west) and carries 0.17 pF
  extracted against 0.05 pF estimated. Global routes see these detours: on run 017's tree the
  global estimate (2.92 to 4.26 ns) is close to the routed one (2.94 to 4.52 ns), the placed
  one (2.98 to 3.83 ns) is not.
- The SRAMs check their data inputs about a nanosecond after the clock edge (setup -0.86 to
  -0.94 ns, hold 1.05 ns at slow), so with their clock pins on register leaves every short path
  into a macro needs about a nanosecond of delay: run 017's tree stage put 232 delay cells on
  SRAM data pins, 13 on address pins.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Estimate
     - Gated registers min / p10 / p90 / max
     - Other registers
     - SRAM pins
   * - T0
     - run 017's stage script
     - placed
     - 2.97 / 3.21 / 3.67 / 3.83
     - 3.30 / 3.34 / 3.56 / 3.73
     - 3.33 to 3.66
   * - T1
     - ``-balance_levels``
     - placed
     - as T0
     - as T0
     - as T0
   * - T2
     - buffers every 200 um
     - placed
     - 2.61 / 2.78 / 3.16 / 3.34
     - 2.78 / 2.83 / 2.99 / 3.14
     - 2.81 to 3.04
   * - T3
     - buffers every 300 um
     - placed
     - 2.43 / 2.61 / 2.97 / 3.24
     - 2.48 / 2.54 / 2.63 / 2.79
     - 2.52 to 2.68
   * - T4
     - 300 um, SRAM pins on taps 0.8 ns early
     - global
     - 2.29 / 2.51 / 2.97 / 3.30
     - 2.45 / 2.48 / 2.78 / 2.96
     - 1.43 to 2.09
   * - T5
     - T4 with ``-obstruction_aware``
     - global
     - as T4
     - as T4
     - as T4
   * - T6
     - T4 with the leaves balanced on global routes (two rounds, 566 and 301 buffers)
     - global
     - 2.75 / 2.86 / 3.02 / 3.21
     - 2.50 / 2.82 / 3.04 / 3.16
     - 1.95 to 2.09
   * - run 017
     - placed estimate of its tree stage
     - placed
     - 2.98 / 3.22 / 3.67 / 3.83
     - 3.30 / 3.34 / 3.57 / 3.73
     - 3.33 to 3.66
   * - run 017
     - its tree on global routes; its final layout, extracted
     - global; routed
     - 2.92 / 3.17 / 3.68 / 4.26; 2.94 / 3.24 / 3.81 / 4.42
     - 3.20 / 3.27 / 3.95 / 4.14; 3.37 / 3.41 / 4.27 / 4.52
     - 3.23 to 4.04; 3.42 to 4.38

A first balancing by leaves alone (every leaf padded to the 90th percentile) would have put
about 4,000 buffers on the tree, since half of the 1,843 leaves were 0.3 ns early; padding the
highest branch whose latest register allows it took 867 in two rounds.

The whole tree stage with T6's tree, the SRAM taps at 0.8 ns, the hold repair's 0.6 ns setup
margin and the guarded shift repair (trial T7, 6 threads) inserted 105 func hold cells after
the tree (run 017: 2,335) and 471 in shift (run 017: 1,159, with 7,866 nets under 1.5 ns of
func slack kept from the shift repair), with func setup at +0.02 ns for ``clk`` on placed
estimates (worst an SRAM data pin) and shift hold at -0.02 ns. Its worst setup paths were
SRAM data inputs with the macro clocked 1.15 ns ahead of its register, so the advance was
set to the 0.6 ns that the hold needs (1.05 ns less 0.47 ns of clock-to-output) and counted
from the balanced leaves' target rather than from the registers' mean.

Taken into the flow: buffers every 300 um, leaf balancing on global routes, SRAM taps 0.6 ns
ahead of the leaf target. Not taken: ``-balance_levels`` and ``-obstruction_aware``, which
changed nothing. The figures of the whole flow with these changes are in the next whole run.
