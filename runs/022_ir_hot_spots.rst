Static IR hot spots and grid fixes
==================================

The static drop of run 017 is taken from its sign-off output: the voltage at every instance
supply pin from ``analyze_power_grid`` at the workload's power (45.1 mW of core power, 37.6 mA
per rail), with the kit's resistances and each rail fed at its pad straps' ends. The layout is
run 017's final database. The limit is 1.6% of 1.2 V (19.2 mV) at the power-virus power, which
is 2% at 1.25 times that power.

.. code-block:: text

   VDD  Worstcase IR drop: 2.15e-03 V   Average IR drop: 1.51e-03 V   Percentage drop: 0.18 %
   VSS  Worstcase IR drop: 1.74e-03 V   Average IR drop: 1.20e-03 V   Percentage drop: 0.15 %

Hot spots of run 017
--------------------

Each figure is the worst pin drop in the region named, in mV and in percent of 1.2 V.

.. list-table:: VDD, run 017
   :header-rows: 1

   * - Region
     - Worst pin
     - Drop
     - Against 1.6%
   * - Clock buffers on the row above ``u_ring_ram_3`` (x 1,830 to 2,030 um, y 1,610 um)
     - ``clkbuf_6_56_0_clk_in_regs`` at (1,984, 1,615)
     - 2.15 mV, 0.179%
     - 11% of the limit
   * - Core centre, 200 um square at (1,388, 1,391)
     - ``u_ring_manager/g_macro[3].u_ring_controller/_4825_`` at (1,412, 1,326)
     - 1.98 mV, 0.165%
     - 10%
   * - Clock root ``clkbuf_0_clk_in``
     - at (1,326, 1,305)
     - 1.89 mV, 0.158%
     - 10%
   * - South band (y below 484 um)
     - ``u_clock_divider/resampled`` at (1,344, 366)
     - 1.57 mV, 0.131%
     - 8%
   * - Capture port output registers
     - ``u_capture_port/cap_valid_q`` at (1,152, 367)
     - 1.40 mV, 0.117%
     - 7%
   * - Capture RAMs, supply pins
     - ``u_capture_ram_0`` at (996, 663)
     - 1.41 mV, 0.117%
     - 7%

.. list-table:: VSS, run 017
   :header-rows: 1

   * - Region
     - Worst pin
     - Drop
     - Against 1.6%
   * - West edge of ``u_ring_ram_3``'s halo (x 1,598 to 1,621 um)
     - ``wire17157`` at (1,610, 1,527)
     - 1.74 mV, 0.145%
     - 9%
   * - Clock buffers on the row above ``u_ring_ram_3``
     - ``clkbuf_7_113_0_clk_in_regs`` at (1,943, 1,611)
     - 1.67 mV, 0.139%
     - 9%
   * - Core centre, 200 um square at (1,388, 1,391)
     - ``u_ring_manager/g_macro[4].u_ring_controller/wire10860`` at (1,477, 1,490)
     - 1.64 mV, 0.137%
     - 9%
   * - Clock root ``clkbuf_0_clk_in``
     - at (1,326, 1,307)
     - 1.52 mV, 0.127%
     - 8%
   * - South band (y below 484 um)
     - ``u_clock_divider/u_rst_sync/stage1`` at (1,344, 371)
     - 1.17 mV, 0.098%
     - 6%
   * - Capture port output registers
     - ``u_capture_port/cap_data_q[8]`` at (1,728, 370)
     - 1.04 mV, 0.087%
     - 5%

Causes
------

Most of the drop is the path from the pads to the core centre on the two top metals. The
core supply pads sit on the west and east edges between y 630 and 1,360 um and on the north
edge, so the centre lies about 1,000 um from every pad, and the drop rises smoothly from
0.2 to 0.5 mV beside the pads to a plateau of 1.6 to 2.0 mV (VDD) over the middle of the
core. With TopMetal1, TopMetal2 and their vias made ideal, the rest of the grid leaves a
mean of 0.03 mV and 0.62 mV at the worst pin. Halving the sheet resistance of TopMetal2
lowers the worst VDD drop by 0.26 mV, and of TopMetal1 by 0.32 mV.

The west and east pads fed the core mesh through few stripes. pdngen carried only 8 of the
34 VDD TopMetal2 stripes (20 of 34 for VSS) on to the west and east ring sides and stopped
the others at the outermost TopMetal1 stripes, 17 to 62 um short of their ring side. Current
from those pads had to run along the ring to the north and south sides first.

The deepest points are local. The worst VDD pin lies on the Metal1 rail of the first row
above ``u_ring_ram_3``, where the tree placed four clock buffers within 150 um
(``clkbuf_4_15_1_clk_in``, ``clkbuf_7_112_0``, ``clkbuf_7_113_0`` and ``clkbuf_6_56_0``).
``clkbuf_4_15_1_clk_in`` draws 59 uA, which the rail carries 36 um from the via stack at
x 2,025 um at 0.31 ohm/um, so that row adds 0.6 mV to the plateau. The worst VSS pin lies
on rails that end at the west side of ``u_ring_ram_3``'s halo, 46 um past the last VSS via
stack (the next VSS stripe runs over the macro, where no rail is). Three buffers there
(``wire17157``, ``clkbuf_7_103_0_clk_in_regs``, ``u_stamp_filter/clkbuf_split14349``) add
0.31 mV. The clock root at the core centre is not a hot spot of its own.

The south region is not the worst. Its band is within 120 um of the south ring side, which
every TopMetal1 stripe joins, so the capture port registers, the capture clock divider and
the ``cap_clk`` buffers see 1.0 to 1.6 mV. The Metal5 straps over the SRAMs add under
0.02 mV at the macros' pins at the nine macros' 4.3 mW, so they need no more Metal5.

Fixes
-----

Both fixes change only TopMetal2 and TopVia2 (commit 46515ac). Metal1 to Metal5 and their
vias are the same shape for shape as before, so placement and routing see the same grid.

- The TopMetal2 stripes are 10 um wide (were 4.8 um). No signal is routed above Metal5, and
  20 um stays between the nets, four times the 5 um of TM2.bR. The TopVia2 arrays at the
  crossings with TopMetal1 grow with them.
- Each TopMetal2 stripe that pdngen leaves short of the west or east ring side is carried on
  to it and joined to the ring by a 5 by 5 TopVia2 array, where the extension keeps 5 um
  from the other net's TopMetal2 (the pad ring's supply straps) and from any TopMetal2 that
  it does not touch. 9 VDD and 15 VSS stripes get both ends, so 17 of 34 VDD stripes and
  32 of 34 VSS stripes now reach both sides. Each of the rest would pass within 5 um of a
  supply strap of the pad ring, mostly one of the other net.

The grid stage alone on run 017's floorplan (``flow/scripts/pdn.tcl`` with the flow's
settings, 2 threads, 23 s) gives no pdngen error, and check_power_grid finds both nets
connected. The pad straps keep every feed point of the sign-off configuration on them.
The own check ``tm2-spacing`` on the new grid:

.. code-block:: text

   pdn: every supply pin connected
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   48 TopMetal2 stripe ends carried to the ring
   tm2_spacing: 144 shapes wider than 5 um
   tm2_spacing: 0 places under 5 um beside a wide line over more than 50 um
   tm2_spacing: PASS

Denser TopMetal1 stripes would cut the local drops too, and so would a short VSS strap
beside each macro's halo at the rail ends. Each brings a via stack through Metal2 to Metal5
at every rail and takes tracks there for 0.3 to 0.6 mV, so both were left out. The
clustered clock buffers belong to the clock tree stage, which can spread them or place
them under a stripe.

Estimate
--------

The new grid was put in place of run 017's own in a copy of its final database, and the
sign-off's script was run again with its instance powers, resistances and feed points. With
run 017's own grid put back the same way, that script gives the sign-off figures exactly
(VDD 2.147 mV worst, 1.416 mV mean), so the comparison holds. The figures are an estimate,
since run 017's placement and currents are kept.

.. list-table::
   :header-rows: 1

   * - Place
     - VDD, run 017
     - VDD, estimate
     - VSS, run 017
     - VSS, estimate
   * - Worst pin
     - 2.15 mV (0.179%)
     - 1.53 mV (0.128%)
     - 1.74 mV (0.145%)
     - 1.18 mV (0.098%)
   * - Mean of the core's pins
     - 1.42 mV
     - 0.78 mV
     - 1.13 mV
     - 0.68 mV
   * - Core centre
     - 1.98 mV
     - 1.20 mV
     - 1.64 mV
     - 1.06 mV
   * - South band
     - 1.57 mV
     - 0.75 mV
     - 1.17 mV
     - 0.65 mV

The worst VDD pin stays at the clock buffers above ``u_ring_ram_3``, whose 0.6 mV on the
Metal1 rail the top metals do not reach. The worst VSS pin is the same case as before beside
``u_ring_ram_5`` (``wire16768`` at (1,619, 1,905)), on a rail that ends 46 um past its last
via stack. The stripe ends alone, with 4.8 um stripes, gave
1.87 mV (VDD) and 1.61 mV (VSS).

After the next run
------------------

Run 028 (the third ECO round on run 027's final database; sign-off's power and IR checks on it)
took this grid together with the via stacks two cuts wide of run 023. It measured 46.3 mW of
core power in the workload window, whose workload now starts all CAN channels together. Maps
``doc/images/ir_VDD_run028.png`` and ``ir_VSS_run028.png`` (own check ir-maps):

.. list-table::
   :header-rows: 1

   * - Rail
     - Run 017
     - Run 028
     - Hot regions, run 028
   * - VDD
     - 2.15 mV (0.18%) at 45.1 mW
     - 2.27 mV (0.19%; 0.24% at 1.25 times the power) at 46.3 mW
     - north-centre, x 900 to 1,100 and 1,400 to 1,500 um, y 1,700 to 1,900 um
   * - VSS
     - 1.74 mV (0.15%)
     - 2.36 mV (0.20%; 0.25% at 1.25 times the power)
     - north-centre, x 1,000 to 1,100 and 1,400 to 1,600 um, y 1,700 to 1,900 um

Both rails stay far inside the 1.6% (2% at 1.25 times the power). The drop did not fall as the
estimate above gave: the stacks to the rails went from the stripe's width to two cuts in the
same run (about 0.3 mV by hand estimate, run 023), the power rose by 1.2 mW, and 46 of the 49
stripe-end arrays sat offset over pdngen's own cuts on the ring sides (the TopVia2 DRC markers
of run 027), which the grid stage no longer draws; their pieces join the ring through the
overlapping shapes of the net. The hot regions now lie in the north centre, the farthest from
the west and east pads and above the ring RAMs' row. No local strap or via array has been
added for them, since the drop is a seventh of the limit, and no whole run with the corrected
grid has been made.

Not run here: the whole flow, DRC and LVS of the new grid (only the TopMetal2 spacing check
ran), and the drop at the power-virus power itself, since both figures above are at the
workload's power that sign-off uses.
