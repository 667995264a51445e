Whole run with the clock taps
=============================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a clean clone of commit cd0a63d (late
clock gates and test muxes on earlier taps at the tree stage, the clock balanced again in the
first ECO round), on 2026-12-26 from 10:44 UTC. The trials of record 032 ran beside it until
13:00 at 4 threads (12 threads on 15 cores; up to 16 for a few minutes).

What ran at which commit
------------------------

1. Synthesis to the third ECO round at cd0a63d, unchanged: synthesis 1.8 min, floorplan to
   scan 1.6 min, tree 9.4 min, routing 29.9 min, ECO rounds 35, 33 and 12 min (the first two
   beside the trials).
2. During the second round the clone was moved forward to commits f946241 and 482f463, which
   change only the final ECO stage (the falling-edge taps and a second balancing) and
   documents; the second and third rounds' scripts were unchanged by it.
3. The final ECO stage of 482f463 stopped at 12:48 with a Tcl error: after its first taps, the
   timer held no arrival path for a tap's driver (``worst_arrival``). make ended there, after
   the unit tests.
4. The clone was moved to commit 14af861: ``worst_arrival`` brings the timer up to date where a
   pin has no path, and the final ECO runs in two stages (clock, then hold). Since
   ``clock_balance.tcl`` changed (only in that error case) and the tree stage depends on it, the
   stage outputs from ``5_1_scan.odb`` to ``6_eco3.odb`` were touched in order, so that make
   kept them. A dry run of make (``make -n signoff-flow``) then ran the sign-off recipe for
   real, since that recipe calls make inside: it ran on the incomplete build folder for about
   20 minutes, and its output folder was emptied by the real sign-off run later.
5. make was started again at 13:15 and stopped a minute later, in the clock stage, when the
   second final-stage trial of record 032 showed that the second balancing makes the skew
   worse. The clone was moved to commit 7e731a3 (clock stage with the falling-edge taps only)
   and ``make signoff`` started again at 13:16: make ran the clock stage, the hold stage, the
   GDS and sign-off, then the own checks and the unit tests.

Every stage before the final ECO is that of commit cd0a63d.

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
     - -0.20 ns
     - -0.18 ns
     - -0.50 ns
     - 1,922, 117, 3; 4,004
   * - round 2
     - +0.02 ns
     - +0.05 ns
     - +0.02 ns
     - 350, 16, 1; 703
   * - round 3
     - +0.05 ns
     - +0.05 ns
     - +0.05 ns
     - 21, 5, 1; 49
   * - final ECO, clock stage (8 falling-edge taps, 1 clock driver strengthened)
     - 0.00 ns
     - 0.00 ns
     - -0.01 ns
     - 3, 2, 0; 25
   * - final ECO, hold stage
     - +0.06 ns
     - +0.05 ns
     - +0.07 ns
     - 71, 2, 0; 144

Run 031's rounds left -0.64, -0.08 and -0.08 ns.

The first round's balancing of clk on the routed wires (leaves' mean arrival, slow corner):
2.86 to 3.48 ns before (run 031's routed tree: 2.85 to 3.93 ns), one gate pulled forward, and
2.88 to 3.45 ns after its padding. The clock stage gave the divider's resampling flop and the
eight lockup latches of clk taps 0.7 to 0.9 ns earlier.

Skew of clk after the clock stage (layout-figures on ``6_eco4`` with the flow's extraction,
slow corner): func 0.750 ns (2.656 to 3.407 ns: CAN receiver 7's leaves first, ring controller
4's stamp words of channel 1 last), shift 1.078 ns (RMII receiver 1's plain registers at
2.564 ns first, ``lockup_latch_8`` of the SPI chain at 3.642 ns and ``lockup_latch_7`` of the
RMII chain at 3.603 ns last).

Sign-off
--------

SIGNOFF FAIL: 28 checks pass, ``clocks`` fails, ``routing`` is open on its ``tool:`` row
(``top_layer``, which signoff 1.6d still counts the 50 bond-pad ports against; tried again in
this run), and ``frozen``, ``rebuilt``, ``levels`` and ``record`` have nothing to judge. Sign-off
took 70 minutes, DRC 64 of them.

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 283 s
           fail slew/func/typ_1p20V_25C: 180.69 ps (at most 150), lockup_latch_2/GATE_N; 1 of 9725 pins over
           fail slew/shift/typ_1p20V_25C: 180.69 ps (at most 150), lockup_latch_2/GATE_N; 1 of 9725 pins over
   SIGNOFF FAIL gomti_tcu (not signed off): 28 passed; failed: clocks; open: routing; not applicable: frozen, rebuilt, levels, record

The clock stage hung ``lockup_latch_2/GATE_N`` straight on ``clknet_pad16130``, a tap within
400 um, to take its falling edge 0.9 ns earlier; the long branch to the one pin gives it a
181 ps edge at typical. The hold stage strengthens a clock driver only where a pin passes
0.55 ns at slow, so it left this one. Run 031 passed the check.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 033
     - Run 031
   * - func setup at slow / typical / fast
     - +0.056 / +2.960 / +3.341 ns
     - +0.106 / +3.368 / +3.772 ns
   * - worst hold (mode, corner)
     - +0.043 ns (shift, fast)
     - +0.050 ns (shift, fast)
   * - shift setup at slow
     - +7.366 ns
     - +7.413 ns
   * - DRC, LVS, router markers
     - 0, clean, 0 (Metal2 36.25%)
     - 0, clean, 0 (Metal2 36.25%)
   * - power in the workload window
     - 81.6 mW (clock 26.5, pads 30.7)
     - 80.1 mW (clock 25.0, pads 30.7)
   * - static drop VDD / VSS
     - 2.69 / 2.95 mV (0.22% / 0.25%)
     - 2.86 / 2.91 mV
   * - placed cells (sign-off)
     - 81,487
     - 80,897
   * - gatesim, faults, bench, mutants
     - 24/24, 4/4, 12/12, 28/30 and 15/20
     - the same

By the project's classes (``scripts/cell_classes.tcl``) run 033 placed 53,739 logic, 6,819
tie, 6,530 tree, 2,454 hold, 11,801 repair and 329 antenna cells (run 031: 5,974 tree,
2,446 hold, 11,785 repair, 319 antenna). The worst paths per mode and corner are in
``033_worst_paths.txt``. ``make views`` built the twelve hand-off views from the final database
and read them back in OpenSTA: func setup +0.055 ns at slow, hold +0.050 ns (func) and
+0.043 ns (shift) at fast.

Own checks
----------

On the sign-off run's database, parasitics, netlist, GDS and DEF; then the unit tests
(datapath and two-part SPI) passed, and make ended at 15:15 with an error for the two failing
own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-shift``, ``four-state`` (RTL and netlist), ``tm2-spacing``, ``capture-phase``
     - PASS; capture port hold at the pins 3.55 ns at slow and 3.70 ns at fast beyond the 2 ns
       needed (run 031: 4.47 and 4.16 ns), setup 11.09 ns at slow
   * - ``layout-figures``
     - FAIL on the shift target. clk at slow: func 0.657 ns over 9,257 registers (2.880 to
       3.537 ns), met against 0.8 ns; shift 1.083 ns over 9,725 (2.564 to 3.647 ns) against
       1.0 ns. SRAM clock pins 0.584 ns ahead of the registers' mean. ``clk_cap_fall`` at
       4.32 ns (run 031: 5.08 ns)
   * - ``clock-slew``
     - FAIL: five tree pins over 0.6 ns at slow and typical (0.754 to 0.762 ns at slow), the
       inputs of ``clkbuf_split15054`` to ``15058`` in ring controller 4, on one net
       (``clknet_pad21996``) driven by a padding ``sg13g2_buf_16`` of the first ECO round at
       (697, 1803) um, about 400 um from its loads; at fast 0.590 ns, none over
   * - ``ir-maps``, ``signal-layers``, ``bist-final``
     - PASS: worst static drop 2.69 mV (0.224%) on VDD at ``clkbuf_pad16246`` (north centre) and
       2.95 mV (0.246%) on VSS in ring RAM 4's north-west corner, maps
       ``doc/images/ir_VDD_run033.png`` and ``ir_VSS_run033.png``; 80,944 routed signal and clock
       nets on Metal1 to Metal5, 50 ports on bond pads above it; BIST on the final netlist 9 of 9
       macros

Skew of clk against run 031 (sign-off's parasitics, slow corner):

.. list-table::
   :header-rows: 1

   * - Mode
     - Run 031
     - Run 033
     - Target
   * - func
     - 1.091 ns (2.735 to 3.826 ns)
     - 0.657 ns (2.880 to 3.537 ns)
     - 0.8 ns
   * - shift
     - 1.468 ns (2.712 to 4.180 ns)
     - 1.083 ns (2.564 to 3.647 ns)
     - 1.0 ns

The func figure came out 0.09 ns better than the flow's extraction read it after the clock
stage (0.750 ns). In shift the latest are ``lockup_latch_7`` and ``lockup_latch_8`` of the
RMII and SPI chains, 3.65 ns from their falling edge; in func they hang on those pads' trees,
which the final ECO's taps of clk do not reach. The earliest are RMII receiver 1's plain
registers: the RMII branch spreads 1.12 ns on its own (rmii_ref_clk in func, 1.572 to
2.690 ns), its FIFO entry gates against its plain registers, and its mux's tap puts its mean,
not its ends, near the mean of clk.

Next steps for the clock class, none of them run yet: give a falling-edge element's far
direct tap a buffer of its own, as far taps already get (the clocks check's one pin); let the
final ECO split a clock net whose pins pass the slew bound where its driver is already an
``sg13g2_buf_16``; balance the RMII and SPI trees inside themselves (their gated FIFO entries
against their plain registers), and give their chains' lockup latches earlier taps of their
own trees.
