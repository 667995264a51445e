Diagnosis of run 017's short, electrical misses and CAN receiver 1
==================================================================

Three kinds of miss in run 017's sign-off were traced on its own databases (placement, clock
tree, routing and final) and on sign-off's slow parasitics, with OpenROAD sessions and scripts
that read the databases. Short trials of the proposed changes were run on copies in a build
folder of their own. No flow stage of the whole chip was rerun, so the fixes below are
proposals with trial figures, not results of a new run.

Routing short to VSS
--------------------

.. code-block:: text

   Short/Metal2: VSS and u_ring_manager/g_macro[1].u_ring_controller/net12757 at 914.400 1307.880 um

The driver ``fanout12758`` (``sg13g2_buf_1``) sits at x = 913.44 to 915.36 um in the row at
y = 1300.32 um, under the TopMetal1 VSS stripe at x = 912 to 918 um. Its output pin X is one
Metal1 shape, x = 914.74 to 915.04 um, with a single Metal2 track (x = 914.88 um) over it. The
grid's stack from Metal1 to TopMetal1 has 14 cuts on each via layer, and its Metal2, Metal3 and
Metal4 pads run x = 912.235 to 917.765 um, 0.29 um high, on every VSS rail under the stripe. No
vertical wire on the 13 Metal2 tracks (and 13 Metal4 tracks) from x = 912.00 to 917.76 um can
cross those rails, so a pin there must leave on Metal3 between two VSS rails, 7.56 um apart.
Between them, 7 of the 17 Metal3 tracks carry other nets across the whole stripe and 7 more
across part of it. The router ran Metal2 north from the pin's via at y = 1303.26 um to
1308.565 um, through the VSS pad at y = 1307.735 to 1308.025 um, and held that short for every
later pass (run 018).

The buffer was placed well. Placement put it at (951.84, 1341.90) um beside its eight scan
enable loads. The clock tree stage's legalization moved it 74 um to (919.20, 1300.32) um, and
the shift hold stage 5.8 um more, under the stripe. In a 100 um square round the short the cell
density went from 0.62 after placement to 0.91 after the tree stage, 0.95 after the shift hold
stage and 0.97 in the final layout. The tree stage moved 7,813 cells by more than 10 um and 880
by more than 80 um.

A pin under such a stack is common. In run 017's final layout 23,366 cells (48,414 signal pins)
have a signal pin whose every Metal2 access track lies within 0.31 um of a stack's Metal2 pad,
and all but this one routed. A placement blockage under the stacks would therefore take about a
fifth of the core's sites (6.6 um of each 30 um), which the placement cannot spare, and moving
the trapped cells after each detailed placement would move over 20,000 cells.

The proposed fix is in the power grid: ``add_pdn_connect -max_columns 2`` on the connection from
Metal1 to TopMetal1. The grid stage of commit 46515ac with that option, run on run 017's
floorplan, gives 1 by 2 cut stacks (12,240 under the 6 um stripes, 736 under the ring, against
1 by 14 and 1 by 24 without it) with Metal2 to Metal4 pads 0.61 um wide, centred on the stripe,
and ``check_power_grid`` finds every shape of VDD and VSS connected. Three Metal2
tracks are blocked at each rail instead of 13, so a pin under a stripe is at most two tracks
from a free one, and Metal2 and Metal4 get back about 16% of their vertical tracks across the
rails. No placement site is lost.

.. list-table:: Stack from Metal1 to TopMetal1, per rail crossing
   :header-rows: 1

   * - Figure
     - Run 017
     - Two cuts
   * - Metal2 to Metal4 pad width
     - 5.53 um
     - 0.61 um
   * - Metal2 tracks blocked per stripe
     - 13
     - 3
   * - Cells with a signal pin whose every track is blocked
     - 23,366
     - 7,245 (estimate, run 017's placement on the narrow pads)
   * - Resistance of the stack (cuts at sign-off's 20 ohm, TopVia1 4 ohm)
     - 6.4 ohm
     - 42 ohm
   * - Added drop at 1.25 times the workload's 45.1 mW, 7.2 uA a stack
     - 
     - about 0.26 mV (estimate)

The added drop is a hand estimate from the mean current of a stack (47 mA on each net over
6,488 stacks). Run 017 measured 2.15 mV (0.18%) on VDD against the specification's limit of 2%,
of which the core level keeps 1.6%. The IR check and the DRC decks were not run on the narrow
stacks.

Electrical misses at slow
-------------------------

Sign-off's slow parasitics were read on run 017's final database in one session (95 slew and
58 capacitance pins over, the same as sign-off; 21 pad pins are not judged). Every miss has a
driver without ``dont_touch``. The two clock gate enables are ordinary data nets for repair,
and their miss comes from the route, like the others.

.. list-table::
   :header-rows: 1

   * - Class
     - Slew pins
     - Cap pins
     - Example
     - Cause
   * - Route round a ring RAM
     - 52
     - 8
     - ``g_lane[5].u_lane_gate`` GATE 4.15 ns; ``return_data[56]`` 3.67 ns
     - pins on both sides of a 784 um wide SRAM; placed 209 to 590 um apart, routed 0.73 to
       1.82 mm round its end (1.9 to 7.2 times)
   * - Scan enable and test mode nets
     - 8
     - 
     - ``fanout12925`` to six buffers, 2.64 ns; ``u_pad_test_mode`` p2c 1.92 ns
     - constant nets, left alone by repair after placement; the first is also routed round
       ring RAM 0
   * - Hold cells of the ECO
     - 5
     - 2
     - ``hold22003`` 557 fF, ``hold22104`` 432 fF
     - placed after the ECO's last ``repair_design``; the ECO's incremental global route gave
       guides 1,150 by 460 um for pins 87 by 15 um apart (3,141 um and 2,668 um of wire)
   * - Rerouted longer by the ECO
     - 
     - 2
     - ``rx_data[9]`` 336 fF
     - 396 um routed before the ECO, 1,638 um after
   * - SRAM outputs
     - 
     - 25
     - ``u_ring_ram_2`` A_DOUT[8] 92 fF (64)
     - read flops 250 to 720 um from the macro; routed length equals the placed length, and
       the ECO saw 12% less capacitance than sign-off
   * - SRAM inputs
     - 7
     - 
     - ``u_ring_ram_5`` A_ADDR[1] 0.62 ns (0.595)
     - sign-off's limit is the last index of the macros' tables, their Liberty allows 1 ns
   * - Weak driver on a long net
     - 2
     - 
     - ``u_mbist/_1173_`` (nor4_1, 376 um) 2.58 ns
     - within the limit on placement estimates
   * - The SPI output pad
     - 
     - 1
     - ``u_pad_spi_miso`` 10.35 pF
     - board load and bond pad (known)

The routing stage made the long routes: the nets of the first two classes have the same length
in the routed database as in the final one. On its extracted wires the ECO's resizer found 37
slew and 21 capacitance violations against 92 and 42 pins in the timer (pads included),
inserted 6 buffers and left 57 and 41, most likely because it sizes its buffering on placement
estimates, which see the straight line. The 13 RAM 4 data buffers (``wire7250`` to
``wire7263``) were placed by placement's repair on the straight line over the macro and
legalized to its north side, while every pin of the macro is on its south edge.

Proposed fixes, each a step of the flow:

- ECO, functional repair: after ``repair_design``, put a ``sg13g2_buf_4`` at each SRAM input
  whose ramp is over 0.55 ns (``insert_buffer -location`` at the pin, which legalization then
  keeps on the pin's side of the macro).
- ECO: since commit d08c293 it reads the extraction at sign-off's capacitance scale, and its
  shift step runs ``repair_design`` after the functional hold cells are in, which covers the
  SRAM outputs' missing 12% and the hold cells' own nets before the route.
- Placement and the clock tree stage (not tried): repair on global routes (``global_route``,
  then ``estimate_parasitics -global_routing`` before ``repair_design``), so that a net round a
  ring RAM is buffered at its routed length, and keep the cell density of the ring controllers
  below about 0.85 after the tree stage's additions.
- ECO, route (not tried): list every rerouted net whose guides reach more than 100 um beyond
  its pins, as the two hold cells' nets did.

ECO trials
^^^^^^^^^^

The functional step of run 017's ECO (the script of commit 2b98ab9) ran on run 017's shift copy
and routing extraction, 2 threads, with the SRAM input buffers and a second ``repair_design``
after the hold repair. It buffered 23 SRAM inputs, and the timer's count after repair fell from
57 slew pins to 48 (capacitance 41 both), with setup (-2.59 ns, TNS -39.4 ns) and the hold
figures unchanged. With the slow extraction scaled by 1.12 as well, the timer counted 115 slew
and 53 capacitance pins before repair, closer to sign-off's 95 and 58, but the hold repair then
stopped on a buffer of the capture port, with or without the SRAM input buffers:

.. code-block:: text

   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_capture_port/wire17850/X'.

The ECO of commit d08c293 (functional step first, extraction at sign-off's scale) stops at the
same place on run 017's routed database with or without the SRAM input buffers (657 and 661
setup endpoints, 525 and 513 hold endpoints before its hold repair), so the buffers were not
measured on that script.

CAN receiver 1's spread
-----------------------

.. list-table:: CAN receivers after placement (run 017), cells' 10 to 90% box
   :header-rows: 1

   * - Receiver
     - Box (um)
     - Area (mm2)
     - Internal nets over 200 um
     - Internal HPWL (mm)
   * - 0
     - 105 by 956
     - 0.10
     - 11
     - 33.5
   * - 1
     - 625 by 741
     - 0.46
     - 29
     - 38.1
   * - 2
     - 370 by 442
     - 0.16
     - 13
     - 32.7
   * - 3
     - 538 by 336
     - 0.18
     - 20
     - 34.5
   * - 4
     - 140 by 869
     - 0.12
     - 9
     - 33.5
   * - 5
     - 359 by 850
     - 0.31
     - 25
     - 37.0
   * - 6
     - 460 by 484
     - 0.22
     - 25
     - 34.8
   * - 7
     - 375 by 329
     - 0.12
     - 23
     - 34.4

Receiver 1 is split round ring RAM 0: 52% of its cells lie south of the west column of ring
RAMs, with ring controller 0, and 48% in the column between the west and east ring RAMs
(x = 1,154 to 1,622 um). Receiver 5 is split the same way round ring RAM 2 (51% and 49%).
Receivers 0 and 4 lie wholly in that column, as tall strips. Receiver 1's worst path, from
``field[1]`` at (939, 909) um to ``position[3]`` at (1,235, 1,589) um, crosses the split.

In the synthesized netlist every receiver has the same interface: 52 nets to the stamp filter,
40 nets to the register file's configuration registers (two to four pins each) and one to its
pad. There is no fence or region, the pad is one net, and the scan chains are stitched after
global placement (their links to ring controller 0 in the placed database follow the split).
Global placement alone, 22 s on one thread, gives receiver 1 the same 625 by 741 um box, so the
cause is there. The stamp filter pulls the receivers south and the register file, at
(1,300, 1,680) um, pulls them north, both into the column between the SRAMs, which cannot take
four receivers, the stamp filter and the merge tree at the placement density of 0.62. The one
left over is split. Gathering receivers 1 and 5 and placing again splits receiver 0 instead
(0.43 to 0.56 mm2), and a density of 0.75 only narrows receiver 1 to 0.38 mm2. Timing-driven
placement gives 0.43 mm2, and OpenROAD's global placement ignores net weights and a region
without a group.

.. list-table:: Global placement trials (one thread, 22 to 83 s each)
   :header-rows: 1

   * - Trial
     - Receiver 1 (mm2)
     - Largest other receiver (mm2)
     - Receiver 1's internal HPWL (mm)
     - Configuration nets' HPWL (mm)
   * - As run 017 (global placement alone)
     - 0.46
     - 0.30 (receiver 5)
     - 32.2
     - 16.9
   * - Density 0.75
     - 0.38
     - 0.14
     - 28.3
     - 
   * - Timing-driven
     - 0.43
     - 0.24
     - 36.8
     - 
   * - Receivers 1 and 5 gathered, then placed again
     - 0.07 to 0.13
     - 0.43 to 0.56 (receiver 0)
     - 27.2 to 27.3
     - 
   * - Configuration nets off the receivers in global placement
     - 0.03
     - 0.16 (receiver 5)
     - 24.0
     - 499

The proposed fix is the last trial: take the receivers' pins off the 320 configuration nets of
the register file while global placement runs, and put them back before repair. Every receiver
then stays in one piece near its stamp filter slice (receiver 1 at (735, 898) um, 312 by 101 um,
10 internal nets over 200 um). The cost is wire on nets that hold their value in operation: the
configuration nets grow from 16.9 mm to 499 mm of HPWL, about 1.5 mm each, which repair must
buffer (about 1,000 buffers at the 400 um wire limit, estimate), while the placer's own total,
which leaves those pins out, falls from 2.61 m to 2.52 m. Whether Metal2 takes that wire, and
what it gives at slow after routing, needs a run of the whole flow.

Not run
-------

Only the grid stage, the global placement step and the ECO's functional step ran with the
changes. Repair after placement, the tree stage, routing, the ECO's route and sign-off were not
rerun, so no miss above is shown cleared. The IR check, the DRC decks and LVS were not run on
the two-cut stacks. The receivers were measured after global placement only.
