Fourth ECO round, placement density, grid cuts and tree splitting
=================================================================

Run 028 left func setup at -0.95 ns at slow (29 endpoints) and 12 slew, 1 capacitance and 4
fan-out pins over their limits. This record takes the remaining causes in turn, each judged at
the stage where it shows, before the next whole run (030). All steps ran with the scripts of
commit 46e3e14 or, for the tree and placement trials, of the working trees that became commits
ad64947 and 9d6b61d, in build folders of their own, at 6 or 8 threads. The flow figures are the
flow's own (extracted at sign-off's scale where so marked, else placed or global-route
estimates); sign-off was not run on these builds.

Worst path of run 028, read in sign-off's report
-------------------------------------------------

Sign-off's worst func setup path at slow (run 028, u_ring_manager/g_macro[1] frame_state[3] to
u_ring_ram_1/u_macro/A_DIN[16], -0.949 ns) spends 2.37 ns in one stage: the sg13g2_o21ai_1
``_4483_`` drives 195 fF with a 2.91 ns ramp into a sg13g2_buf_8 that an earlier ECO round put
at the driver to strengthen it. The two cells stand 146 um apart, (1183, 1429) and (1172, 1283),
and the routed net runs east to x = 1488 and back, about 600 um of detour (the DEF's route of
``long_net20742_wire``). The same pattern carries the remaining slew pins: a buf_1 fan-out net
spanning 1,000 um north to south with three antenna diodes (3.12 ns).

Fourth ECO round on run 028's database
--------------------------------------

The unchanged ECO, run once more on run 028's final database (round4 folder, 8 threads):
119 cells added, 13 resized or moved, 265 nets rerouted, 0 antenna nets; route step 18 min.

.. list-table::
   :header-rows: 1

   * - Flow figure, extracted at sign-off's scale, propagated clocks
     - Run 028 (after round 3)
     - After round 4
   * - func setup at slow, WNS / TNS
     - -0.95 ns / -13.5 ns
     - -1.30 ns / -4.93 ns
   * - func hold at fast
     - +0.05 ns
     - +0.05 ns
   * - shift setup / hold at slow
     - met
     - +6.75 ns / +0.12 ns
   * - slew / capacitance / fan-out violations (flow's count, pads included)
     - 22 / 26 / 4
     - 21 / 22 / 4

The round repaired every path it saw (+0.05 ns on its own estimate) and its own reroutes made a
new worst path: a sg13g2_nand4_1 in the stamp filter drives 90 fF (1.62 ns ramp) to the
sg13g2_buf_8 placed for it, which legalization had put 105 um away. A fourth round therefore
stays out of the flow.

Placement density
-----------------

Every ECO round so far legalized its new cells up to 150 to 214 um from where it put them
(``max displacement`` of the func step: 187 and 204 um in run 027's rounds, 209 um in run 028,
214 um in the fourth round). Cell area in 100 um bins of the final database shows why: the logic
bands between the ring RAM rows were 0.90 to 1.01 full, with no free site near a driver. The
bins were measured on the placed and tree databases of two development builds that differ only
in the target density (dev4 at 0.62, dev5 at 0.48; both with the tree and test_mode changes
below):

.. list-table::
   :header-rows: 1

   * - Figure
     - Density 0.62 (dev4)
     - Density 0.48 (dev5)
   * - fullest 100 um bin after placement
     - 0.75
     - 0.60
   * - bins 0.8-0.9 / 0.9-1.0 full after the tree
     - 23 / 15
     - 2 / 0
   * - fullest bin after the tree
     - 0.99
     - 0.89
   * - placed wire (HPWL after legalization)
     - 3.72 m
     - 4.14 m (+11%)
   * - func setup at slow after the tree stage (placed wires), WNS / TNS
     - -1.87 ns / -23.2 ns
     - -1.46 ns / -19.9 ns
   * - clk insertion at slow (registers' mean), leaf target
     - 2.58 ns, 2.79 ns
     - 3.12 ns, 3.36 ns
   * - leaves of clk after balancing
     - 1,919
     - 2,370
   * - hold delay cells of the tree stage
     - 430
     - 851
   * - repair buffers of the tree stage
     - 2,875
     - 3,522

The cells take 39% of the free core at placement, so 0.48 still leaves the placer room. The
target density is now 0.48 (commit ad64947). The deeper tree and its hold cells are the cost.

Grid cuts at the TopMetal2 stripe ends
--------------------------------------

Run 027's DRC found TopVia2 width (390) and spacing (974) markers where the grid stage's own via
arrays at the stripe ends lay over pdngen's. The fix of commit 3482cae was measured on the grid
database before the next whole run, as a diagnostic and not as a check: the TopVia2 cuts of the
special nets were read from the database, merged, and counted where a merged shape is not a
0.9 um square or two shapes stand closer than 1.06 um. Run 027's grid gives 390 and 974, the
counts of its DRC; dev5's grid gives 0 and 0. Run 030's DRC decides.

Tree splitting and the test_mode net
------------------------------------

- The tree stage's net splitting grouped the loads of a net over the fan-out limit by the
  60 um cluster diameter, so a gated root whose loads lay far apart got 9 or 10 new buffers
  (run 027: three rounds with 19, 8 and 4 nets over; 4 left at sign-off). The groups of such a
  net are now capped at 8 by doubling the diameter, and the stage counts the clock nets still
  over: dev4 and dev5 split once and count 0.
- The test_mode pad drove its 13 loads over 2 mm of unbuffered wire (1.90 ns at the pad at
  slow), since repair leaves a constant net alone. Placement now lifts the case on test_mode,
  as on scan_en, while repair builds their fan-out trees: the pad now drives two buffers.

Global route of dev5
--------------------

.. list-table::
   :header-rows: 1

   * - Figure at the routing stage
     - Run 027 (density 0.62)
     - dev5 (density 0.48)
   * - global route overflow
     - 0
     - 0
   * - global wire
     - 6.90 m
     - 7.29 m
   * - func setup at slow on global routes before / after repair, WNS
     - -2.02 / +0.12 ns
     - -2.44 / +0.09 ns
   * - TNS before repair
     - -63.6 ns
     - -273.7 ns
   * - func hold (both corners, before the ECO), worst
     - -0.12 ns
     - -0.79 ns

The func hold figure of the routing stage came from three clock gates (next section), not from
data paths.

Clock gates across a ring RAM from their trees
----------------------------------------------

On dev5's routed database, with the routing stage's extraction at the slow corner, eight clock
pins are over the 0.6 ns clock-path limit. Two are the board side of the capture clock's pad and its
bond pad, which carry the 10 pF board load and which sign-off holds to the pad's tables as a
macro pin (the clock-slew check leaves them out likewise). The other six are three sg13g2_slgcp_1 clock gates
and the root buffers that they drive: ring controller 4's waiting-word gate (1.22 ns), ring
controller 5's header gate (1.68 ns) and the stamp filter's channel 11 header gate (1.69 ns). The
tree builder put each root among the gate's registers, which at the lower density lie on both
sides of a ring RAM. The root then stood on the macro's far side, 220 um from the gate and about
850 um away by wire round the macro: 0.19 pF on the gate. The same gate cost 1.41 ns of func hold
at slow on ring controller 4's waiting words, since their tree started 0.98 ns late.

The tree stage now puts each clock gate beside its root buffer where the two stand more than
30 um apart; the gate's clock input, driven by a tree buffer, takes the distance (commit
9d6b61d). On the same placement (dev6, from dev5's scan database):

.. list-table::
   :header-rows: 1

   * - Figure
     - dev5
     - dev6 (gates moved)
   * - clock gates moved
     - 0
     - 28
   * - clk leaves' mean arrival at slow after balancing, min to max
     - 3.16 to 4.52 ns
     - 3.10 to 3.77 ns
   * - hold delay cells of the tree stage
     - 851
     - 682
   * - func setup at slow after the tree stage (placed wires), WNS / TNS
     - -1.46 / -19.9 ns
     - -1.50 / -20.6 ns
   * - clock pins over 0.6 ns on global routes, slow or fast
     - 18 (the three gates and their roots, 0.91 to 1.17 ns)
     - 13 (none at a gate)
   * - func setup at slow on global routes after repair
     - +0.09 ns
     - +0.20 ns
   * - func hold on global routes, worst
     - -0.79 ns
     - -0.43 ns

On global routes both builds show a CAN receiver's bit-clock tree at 0.65 to 0.73 ns; on dev5's
routed and extracted wires those pins were under the limit. dev6 shows ring RAM 4's clock pin at
0.82 ns on global routes, which only a routed database can confirm or clear.

Decision
--------

Run 030 is the whole run of commit ad64947 (density 0.48, without the gate move), begun before
the gate finding and left running for its ECO and DRC figures. After its first ECO round the flow
read func setup at slow -0.29 ns, TNS -0.79 ns, against run 027's -1.64 ns after the same round.
Run 031 is the whole run of commit 9d6b61d, the release candidate.
