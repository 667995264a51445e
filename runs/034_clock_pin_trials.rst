Trials on run 033's misses: clock pin edges and shift skew
=========================================================

Run 033 (record 033) failed sign-off's clocks check on one register clock pin and two own
checks. This record holds the trials, on run 033's databases, of the flow changes of commits
1837a55 and 6d6144b, on 2026-12-26 from 15:46 UTC, at 4 threads each beside one another.

Causes
------

.. list-table::
   :header-rows: 1

   * - Miss in run 033
     - Read in the layout and the reports
     - Change
   * - Clocks: ``lockup_latch_2/GATE_N`` 180.7 ps at typical, against 150 ps
     - The final ECO's clock stage hung the latch straight on a tap net about 400 um away, one
       long branch to one pin. The next register clock pins were lockup latches 4 and 5 at 137
       and 128 ps; flops stay near 50 ps.
     - A falling-edge element is hung straight on a tap only within ``CLOCK_FALL_DIRECT_UM``
       (150 um), and on a farther one through an ``sg13g2_buf_8`` of its own halfway to the
       tap.
   * - clock-slew: five pins at 0.754 to 0.762 ns at slow, against 0.6 ns
     - The five split buffers of ring controller 4 on ``clknet_pad21996`` stand above ring RAM
       4, their driver (a padding ``sg13g2_buf_16`` of the first ECO round, 0.07 ns at its
       output) below it. The net's guides run east along the macro to x = 1,461 um and back:
       about 1.7 mm of route for 400 um of placed distance. The wire, not the driver, makes the
       edge, and the final ECO only strengthens drivers that are not yet ``sg13g2_buf_16``.
     - Where the driver is already ``sg13g2_buf_16``, the final ECO puts a repeater at the
       centre of the guide farthest from both the driver and the loads' centre, outside the
       macros.
   * - layout-figures: shift skew 1.083 ns against 1.0 ns
     - Latest: ``lockup_latch_7`` and ``lockup_latch_8`` at the ends of the RMII and SPI chains
       (3.647 and 3.642 ns), which open on the falling edge of their own clocks and which the
       falling-edge taps of clk do not reach. Next latest: ring controller 4's clock-gated
       stamp words at 3.537 ns. Earliest: RMII receiver 1's plain registers at 2.564 ns; the
       RMII branch spread from 2.564 to 3.034 ns without the latch, its mean 2.936 ns against
       3.135 ns for clk's plain registers (run 033's database with the views' slow SPEF).
     - The final ECO gives the two latches earlier taps of their own trees below the test muxes
       (the mux's output net is a tap there). The tree stage pads the RMII and SPI trees inside
       themselves toward the 90th percentile of their own leaves before the muxes take their
       taps.

Trials
------

1. Final ECO clock stage of 1837a55 on run 033's ``6_eco3.odb``. The first attempt stopped on
   EST-0104 when the repeater went in through the resizer after a driver was resized; the
   repeater is now made in the database, as the taps' buffers are. The second attempt placed
   the repeater at (1,451, 1,904) um, 847 um by the guides from each end, and moved 10
   falling-edge elements: eight of clk (three straight, five through a buffer),
   ``lockup_latch_7`` straight onto the RMII mux's net (1.19 ns estimated against 2.13 ns), and
   ``lockup_latch_8`` through a buffer (1.41 against 2.01 ns). The clock stage added 9 cells
   and rerouted 36 nets; the hold stage after it added 14 and rerouted 30; both routed to 0
   violations and 0 antenna nets.
2. Sign-off's parasitics, slack, clocks and electrical checks on trial 1's final database
   (``signoff run --only``, its own output folder): slack, electrical and parasitics pass
   (setup +0.0560 ns at slow, hold +0.0432 ns); clocks fails on ``lockup_latch_7/GATE_N``,
   156.9 ps at typical. The mux's own net is driven by its ``sg13g2_mux2_2``, and the latch on
   it was a long load.
3. The own checks clock-slew and layout-figures on trial 1's sign-off output: clock-slew
   passes (worst 0.499 ns at slow, ``u_clock_divider/u_clk_cap_buf/A``; ring controller 4's
   split buffers at 0.494 ns); layout-figures passes, skew of clk at slow 0.582 ns in func and
   0.833 ns in shift (2.631 ns at RMII receiver 1's plain registers to 3.464 ns at ring
   controller 4's waiting words; the RMII branch 2.631 to 3.099 ns, SPI 2.997 to 3.142 ns).
4. Commit 6d6144b: below a test mux every tap is through a buffer. The clock stage and hold
   stage again on ``6_eco3.odb``: ``lockup_latch_7`` through a buffer, 1.39 ns estimated.
   Flow figures after the hold stage: func setup +0.06 ns at slow, hold +0.05 ns at fast,
   shift hold +0.08 ns at slow and +0.04 ns at fast. Sign-off's four checks as in 2: all pass,
   clocks 16 of 16, setup +0.0556 ns, hold +0.0432 ns. The own checks were not run again on
   this database.
5. Tree stage of 1837a55 on run 033's ``5_1_scan.odb``: the first attempt stopped on EST-0104,
   since the SRAM taps join their nets outside the resizer; the trees' arrivals are now read
   first and the parasitics estimated again before padding. The second attempt padded the
   RMII tree's 28 leaves (1.76 to 2.27 ns at slow in func, target 2.24 ns) with 3 buffers and
   the SPI tree's 36 (1.87 to 2.02 ns) with 2; the RMII mux's tap target moved from 1.97 ns
   (run 033) to 1.93 ns. Only this stage ran; its effect on the routed skew shows in the whole
   run (record 035).

The trials changed none of the earlier stages; each ran from a copy of the flow scripts in its
own folder.
