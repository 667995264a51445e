Release run
===========

``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a clean clone of commit 1837a55 (the
frozen RTL of commit aaab9db; the clock changes of record 034), on 2026-12-26 from 16:09 UTC.
The trials of record 034 and a CI dry run ran beside it until 17:20 at 4 threads.

What ran at which commit
------------------------

1. Synthesis to the third ECO round at 1837a55, unchanged: synthesis 1.8 min, floorplan to
   scan 1.5 min, tree 8.4 min and its shift hold repair 0.7 min, routing 33.4 min, ECO rounds
   28.4, 26.3 and 17.3 min (the first beside the trials and the CI dry run).
2. During the first round the clone was moved to commit 6d6144b, which changes only the final
   ECO stage (below a test mux, a falling-edge element's tap is always through a buffer, from
   trial 2 of record 034) and the specification.
3. The final ECO's clock stage of 6d6144b ran from 18:07 to 18:26 and gave func setup
   -0.306 ns at slow once routed and extracted: its sizing had read -0.276 to +0.107 ns
   (three cells sized up, five pin swaps), and the routed path was the same, through two
   ``sg13g2_nand2b_2`` gates of ring controller 4 driving 0.175 and 0.185 pF with 0.86 and
   0.91 ns edges. The hold stage that followed was stopped two minutes in.
4. The clone was moved to commit 2fa02c0: before sizing, the final ECO buffers each output pin
   over 0.75 ns on a path under the 0.1 ns sizing margin. make ran the clock stage again; it
   buffered 3 pins, since after the first buffer (whose new wire the timer estimates from
   placement) the rest of the path no longer read under the margin. It was stopped four
   minutes in.
5. The clone was moved to commit 2d1f925 (every pin chosen before the first buffer) and
   ``make signoff`` started again at 18:37: the clock stage (15.5 min), the hold stage
   (11 min), the GDS (1.5 min), sign-off (75 min), the own checks (17 min) and the unit tests
   (2 min); make ended at 20:42 without an error.

Commits 6d6144b, 2fa02c0 and 2d1f925 change only ``eco_final.tcl``, which only the two final
ECO stages read, and documents (record 034 among them). Every stage before the final ECO is
that of commit 1837a55, whose inputs a clean checkout of 2d1f925 holds unchanged; no clean
checkout of 2d1f925 itself was run.

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - Flow figures, extracted at sign-off's scale
     - func setup at slow
     - func hold at fast
     - shift hold at slow
     - cells added, resized or moved, removed; nets rerouted
   * - round 1 (with the balancing of clk)
     - -0.97 ns
     - -0.05 ns
     - -0.01 ns
     - 1,909, 123, 3; 4,003
   * - round 2
     - -0.40 ns
     - +0.01 ns
     - +0.13 ns
     - 304, 17, 2; 620
   * - round 3
     - -0.28 ns
     - +0.05 ns
     - +0.13 ns
     - 39, 6, 1; 96
   * - final ECO, clock stage (10 falling-edge taps, 15 setup-critical long nets)
     - +0.03 ns
     - +0.04 ns
     - +0.07 ns
     - 19, 8, 0
   * - final ECO, hold stage
     - +0.07 ns
     - +0.05 ns
     - +0.07 ns
     - 23, 3, 0

Run 033's rounds left -0.20, +0.02 and +0.05 ns. This run's worst paths after the rounds
ran through ring controller 4 into ring RAM 4 and its write pointer: two ``sg13g2_nand2b_2``
gates driving 0.175 and 0.185 pF of routed wire, under the rounds' long-net bound of 1.0 ns.
The clock stage buffered nine gate outputs (eight in ring controllers 4 and 5, one in ring
controller 1) and made six weak buffers ``sg13g2_buf_8`` (five ``wire`` buffers into ring RAM
4, one fan-out buffer), all with 0.79 to 1.02 ns edges on paths under 0.1 ns of setup slack.

The first round's balancing of clk on the routed wires (leaves' mean arrival, slow corner):
2.87 to 3.48 ns before, one gate pulled forward, 2.99 to 3.45 ns after its padding. The tree
stage padded the RMII tree's 28 leaves with 3 buffers and the SPI tree's 36 with 2. The clock
stage moved the ten falling-edge elements as in record 034: the divider's resampling flop and
four lockup latches of clk through a buffer, three lockup latches straight within 150 um, and
``lockup_latch_7`` and ``lockup_latch_8`` through buffers below the RMII and SPI muxes.

Sign-off
--------

SIGNOFF OPEN: 29 checks pass; ``routing`` is open on its ``tool:`` row alone (``top_layer``,
which signoff 1.6d still counts the 50 bond-pad ports against; tried again in this run); and
``frozen``, ``rebuilt``, ``levels`` and ``record`` have nothing to judge. Sign-off ran from
19:07 to 20:23 (75 minutes), DRC 68 of them.

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 330 s
   OPEN  routing      5 of 6 items passed, 590 s
           fail top_layer: 50 nets above Metal5: can_rx[0] on TopMetal2 at 105.000 930.000 um, ...
   PASS  drc          3 of 3 items passed, 4099 s
   SIGNOFF OPEN gomti_tcu (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 035
     - Run 033
   * - func setup at slow / typical / fast
     - +0.067 / +2.898 / +3.306 ns
     - +0.056 / +2.960 / +3.341 ns
   * - worst hold (mode, corner)
     - +0.046 ns (shift, fast)
     - +0.043 ns (shift, fast)
   * - shift setup at slow
     - +7.386 ns
     - +7.366 ns
   * - clocks
     - pass, 16 of 16
     - fail: ``lockup_latch_2/GATE_N`` 180.7 ps at typical
   * - DRC, LVS, router markers
     - 0, clean, 0 (Metal2 36.25%)
     - 0, clean, 0 (Metal2 36.25%)
   * - power in the workload window
     - 81.6 mW (clock 26.4, pads 30.7)
     - 81.6 mW (clock 26.5, pads 30.7)
   * - static drop VDD / VSS
     - 2.82 / 2.98 mV (0.235% / 0.248%)
     - 2.69 / 2.95 mV (0.22% / 0.25%)
   * - placed cells (sign-off)
     - 81,415
     - 81,487
   * - gatesim, faults, bench, mutants
     - 24/24, 4/4, 12/12, 28/30 and 15/20
     - the same

The worst func setup path at slow is again the stamp filter's clear broadcast
(``clear_local`` to ``fe_accept[4]``); the worst hold is a capture-port serial register into CAN
receiver 4's CRC in shift at fast. By the project's classes (``scripts/cell_classes.tcl`` on
``6_final.odb``) run 035 placed 53,739 logic, 6,819 tie, 6,551 tree, 2,324 hold, 11,829 repair
and 338 antenna cells (run 033: 6,530 tree, 2,454 hold, 11,801 repair, 329 antenna). The worst
paths per mode and corner are in ``035_worst_paths.txt``. ``make views`` built the twelve
hand-off views from the final database beside sign-off and read them back in OpenSTA: func
setup +0.067 ns at slow, hold +0.049 ns (func) and +0.046 ns (shift) at fast.

A probe beside sign-off: the kit's antenna deck made stricter as 'signoff help closing' gives
it (no diode credit; ``klayout -b -r`` on ``6_final.gds``, 32 minutes) wrote a report with
0 items.

Own checks
----------

On the sign-off run's database, parasitics, netlist, GDS and DEF; then the unit tests
(datapath and two-part SPI). Every own check passes:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-shift``, ``four-state`` (RTL and netlist), ``tm2-spacing``
     - PASS; 9,716 scan flops and 9 lockup latches in chains of 1,213 to 1,215 flops
   * - ``capture-phase``
     - PASS; hold at the pins 3.70 ns at slow, 3.72 ns at typical, 3.76 ns at fast beyond the
       2 ns needed (run 033: 3.55 and 3.70 ns at slow and fast), setup 10.95 ns at slow
   * - ``layout-figures``
     - PASS. clk at slow: func 0.517 ns over 9,257 registers (2.870 to 3.387 ns), shift
       0.581 ns over 9,725 (2.806 to 3.387 ns), against 0.8 and 1.0 ns. The RMII branch spreads
       2.965 to 3.087 ns (run 033: 2.564 to 3.647 ns with its lockup latch). SRAM clock pins
       0.604 ns ahead of the registers' mean. ``clk_cap_fall`` at 4.31 ns
   * - ``clock-slew``
     - PASS; worst 0.508 ns at slow (``u_clock_divider/u_clk_cap_buf/A``), none over 0.6 ns.
       The detour round ring RAM 4 of run 033 did not recur, and the final ECO gave no clock net
       a repeater in this run
   * - ``ir-maps``, ``signal-layers``, ``bist-final``
     - PASS: worst static drop 2.82 mV (0.235%) on VDD in the west at (692, 1,614) um and
       2.98 mV (0.248%) on VSS beside ring RAM 4's north-west corner, maps
       ``doc/images/ir_VDD_run035.png`` and ``ir_VSS_run035.png``; 80,862 routed signal and
       clock nets on Metal1 to Metal5, 50 ports on bond pads above it; BIST on the final netlist
       9 of 9 macros

The own checks' figures were also taken beside sign-off by the same scripts on the same
inputs, into a scratch folder; the layout-figures and capture-phase figures of both agree.

Skew of clk (sign-off's parasitics, slow corner):

.. list-table::
   :header-rows: 1

   * - Mode
     - Run 031
     - Run 033
     - Run 035
     - Target
   * - func
     - 1.091 ns
     - 0.657 ns
     - 0.517 ns
     - 0.8 ns
   * - shift
     - 1.468 ns
     - 1.083 ns
     - 0.581 ns
     - 1.0 ns
