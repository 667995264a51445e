Own checks on damaged inputs
============================

Each of the project's own checks was run once on a damaged copy of its input, to show that
it fails. The undamaged inputs were the placed database of run 009
(``build/gomti_tcu/4_place.odb``) and the RTL at the same commit. No routed database exists
yet, so the figures of the placed design are not sign-off results.

Scan shift, with the scan enable of one flop tied low:

.. code-block:: text

   FAULT_IN=build/gomti_tcu/4_place.odb FAULT_OUT=build/own_checks/faults/scan_enable_cut.odb \
     openroad -no_init -exit tests/faults/scan_enable_cut.tcl
   bash scripts/scan_shift.sh build/own_checks/faults/scan_enable_cut.odb build/own_checks/scan_fault

   scan_shift: chain 0: 1215 flops, 300 bits intact after 1214 clocks
   scan_shift: chain 1: 1215 flops, 135 of 300 bits wrong after 1215 clocks, first at bit 0
   SCAN SHIFT FAIL: 1 chains
   scan_shift: FAIL

Four-state run of the RTL, with the capture port's word counter left without reset
(``patch -p1 < tests/faults/cap_last_unknown.patch`` in a copy):

.. code-block:: text

   four_state: cap_last is x at 94000 ns
   four_state: 23361 samples, 40 words in 0 records on the capture port
   FOUR STATE FAIL: 40 unknown samples
   four_state: FAIL

Clock slew, with ``set_max_transition 0.5 -clock_path [get_clocks clk]`` appended to the
functional SDC in a copy, on the placed database with estimated parasitics:

.. code-block:: text

   clock_slew: func typ_1p20V_25C: 9697 clock tree pins, worst 97.146 ns at u_filter_ram/u_macro/A_CLK against 0.500 ns, 9695 over
   clock_slew: shift typ_1p20V_25C: no clock-path slew limit in this mode
   clock_slew: FAIL

TopMetal2 spacing, with a 6 um VSS strap 3 um below a VDD stripe
(``tests/faults/tm2_close_strap.tcl``):

.. code-block:: text

   tm2_spacing: 128 shapes wider than 5 um
   tm2_spacing: 3.000 um between (1388.2, 2382.5) and (1488.2, 2385.5)
   tm2_spacing: 1 places break TM2.bR, closest 3.000 um; all in build/own_checks/tm2_fault/report.tsv
   tm2_spacing: FAIL

Capture phase, with the ``cap_clk`` pad driven from the output registers' own clock
(``tests/faults/cap_clk_wrong_phase.tcl``) in the database after the clock tree
(``5_cts.odb``), at the slow corner. On the placed database, before the tree, the check had
also failed, with 0.008 ns of hold at the slow corner; after the tree it passes with
4.78 ns.

.. code-block:: text

   capture_phase: slow_1p08V_125C: cap_data[0]  changes 14.603 to 16.165 ns, 1.268 ns after cap_clk rises (-3.079 ns from half a cycle), setup 14.797 ns, hold -0.057 ns (hold under 2.0 ns)
   capture_phase: slow_1p08V_125C: worst setup 14.402 ns (7.0 needed), worst hold -0.097 ns (2.0 needed), 18 pins failing
   capture_phase: FAIL

Layout figures on a database cut short after 5 MB:

.. code-block:: text

   [ERROR ORD-0054] odb file build/own_checks/faults/cut_short.odb is invalid: basic_ios::clear: iostream error
   layout_figures: no figures at slow_1p08V_125C (build/own_checks/figures_fault/slow_1p08V_125C.log)
   layout_figures: FAIL

IR maps, with one core instance 30 mV below the supply in a copy of a voltage file that
``analyze_power_grid`` wrote for the placed database (``tests/faults/ir_hot_instance.sh``):

.. code-block:: text

   ir_maps: VDD: worst drop 34.09 mV (2.841%, 3.551% at 1.25 times the power), over 1.6% (2% scaled)
   ir_maps: a rail drops more than 1.6% of 1.2 V
   ir_maps: FAIL

The same checks pass on the undamaged inputs. The IR maps were not run on a sign-off run's
drop, since none exists yet.

Clock slew, rewritten to measure every clock tree pin against the SDC's limit, with the
buffer of the widest clock net swapped for ``sg13g2_buf_1``
(``tests/faults/clock_buffer_weak.tcl``) in a copy of run 017's final database. It was read
with sign-off's parasitics of run 017 and with SDC copies that limit every clock to 0.7 ns.
The undamaged database passes against the same copies in all six sessions, slowest
0.650 ns at ``u_pad_spi_sclk/p2c`` (``func``, slow).

.. code-block:: text

   FAULT_IN=build/gomti_tcu/6_final_run017.odb FAULT_OUT=build/h_clk/clock_buffer_weak.odb \
     openroad -no_init -exit tests/faults/clock_buffer_weak.tcl
   OWN_SDC_FUNC=build/h_clk/gomti_tcu_func_limit07.sdc OWN_SDC_SHIFT=build/h_clk/gomti_tcu_shift_limit07.sdc \
     bash scripts/clock_slew.sh build/h_clk/clock_buffer_weak.odb build/signoff/full/parasitics build/h_clk/slew_bad_07

   clkbuf_1_1_1_u_rmii_rx\[1\]\/u_fifo\/g_entry\[5\].entry_clk (sg13g2_buf_8, net 1063 um in half perimeter) swapped for sg13g2_buf_1
   clock_slew: func slow_1p08V_125C: 1.826 ns rising at u_rmii_rx[1]/u_fifo/clkbuf_split15038/A (sg13g2_buf_8, rmii_ref_clk), limit 0.700 ns
   clock_slew:   func slow_1p08V_125C: 20018 clock tree pins (8 pad pins on the board side left out), worst 1.826 ns at u_rmii_rx[1]/u_fifo/clkbuf_split15038/A, 6 over
   clock_slew:   func typ_1p20V_25C: 20018 clock tree pins (8 pad pins on the board side left out), worst 1.097 ns at u_rmii_rx[1]/u_fifo/clkbuf_split15038/A, 6 over
   clock_slew:   shift slow_1p08V_125C: 20005 clock tree pins (4 pad pins on the board side left out), worst 1.826 ns at u_rmii_rx[1]/u_fifo/clkbuf_split15038/A, 6 over
   clock_slew: a pin over its limit, a clock without a limit, or a session that did not finish: func/slow_1p08V_125C func/typ_1p20V_25C shift/slow_1p08V_125C shift/typ_1p20V_25C
   clock_slew: FAIL

On the undamaged database the same script failed on the SDCs as they stood before they set
a clock-path limit (commit 9170065), in every session, and on a database cut short:

.. code-block:: text

   clock_slew: func slow_1p08V_125C: clk has no clock-path slew limit in the SDC
   clock_slew: a pin over its limit, a clock without a limit, or a session that did not finish: func/slow_1p08V_125C func/typ_1p20V_25C func/fast_1p32V_m40C shift/slow_1p08V_125C shift/typ_1p20V_25C shift/fast_1p32V_m40C
   clock_slew: FAIL

   [ERROR ORD-0054] odb file build/own_checks/faults/cut_short.odb is invalid: basic_ios::clear: iostream error
   clock_slew: func slow_1p08V_125C: the session measured nothing (exit 139, build/h_clk/slew_cut/func_slow_1p08V_125C.log)
   clock_slew: FAIL

Layout figures with the ``clk`` skew target, on the same damaged database, with both targets
at 2.2 ns. The undamaged database meets them (2.112 ns in ``func``, 2.121 ns in ``shift`` at
slow). The weak buffer feeds an RMII FIFO entry, which takes ``clk`` through ``u_mux_rmii``
in ``shift`` only, so ``func`` still passes.

.. code-block:: text

   CLK_SKEW_TARGET_FUNC_NS=2.2 CLK_SKEW_TARGET_SHIFT_NS=2.2 \
     bash scripts/layout_figures.sh build/h_clk/clock_buffer_weak.odb build/signoff/full/parasitics build/h_clk/figures_bad_22

   layout_figures: shift slow_1p08V_125C: clk branch test mux u_mux_rmii          357 pins, arrival min 3.136, mean 3.592, max 5.850 ns
   layout_figures: shift slow_1p08V_125C: clk latest 5.500 ns at u_rmii_rx[1]/u_fifo/g_entry[5].value[7]$_DFF_P_/CLK (test mux u_mux_rmii)
   layout_figures:   func slow_1p08V_125C: clk skew 2.112 ns over 9257 registers, target 2.200 ns, met
   layout_figures:   shift slow_1p08V_125C: clk skew 3.057 ns over 9725 registers, target 2.200 ns, over
   layout_figures: FAIL

Strict antenna check, on a small layout of its own (``tests/faults/antenna_plate.py``): one
``sg13g2_inv_1`` whose input carries a 100 um square Metal1 plate, and the same with an
``sg13g2_antennanp`` joined to the plate on Metal1 (``--diode``). The first fails on both
gates of the inverter, the second passes, so the edits of the deck's copy take and the
report is read. Run on 2026-12-28 with the scripts of the commit that adds this record, 3 to 4
seconds of KLayout each:

.. code-block:: text

   python3 tests/faults/antenna_plate.py build/antenna_fault/bad.gds
   bash scripts/antenna_strict.sh build/antenna_fault/bad.gds build/antenna_fault/out_bad antenna_plate

   antenna_strict: Ant.b_Metal1: ratio 41365.5 against 200.0 at (0.71, 0.96): FAILS
   antenna_strict: Ant.b_Metal1: ratio 41365.5 against 200.0 at (0.71, 2.63): FAILS
   antenna_strict: 2 gates over a cumulative limit, 2 of them above 220; 0 items of other rules
   ANTENNA STRICT FAIL
   antenna_strict: FAIL

   python3 tests/faults/antenna_plate.py build/antenna_fault/good.gds --diode
   bash scripts/antenna_strict.sh build/antenna_fault/good.gds build/antenna_fault/out_good antenna_plate

   antenna_strict: 0 gates over a cumulative limit, 0 of them above 220; 0 items of other rules
   antenna_strict: PASS
