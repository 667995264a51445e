Clock skew of clk: late gated trees and the test muxes' taps
============================================================

Run 031 met setup and hold everywhere, and its own check layout-figures failed on the
specification's clk skew targets (Clocks, Clock tree targets) at the slow corner: 1.091 ns in
func against 0.8 ns, and 1.468 ns in shift against 1.0 ns. This record reads where the skew
comes from on run 031's sign-off database and tries the fix on run 031's own stage databases,
before the whole run 033. The trials ran with the scripts of the working tree that became
commit cd0a63d, in build folders of their own, at 8 threads (tree stage) and 4 threads (ECO
round); sign-off was not run on them.

Where the skew of run 031 comes from
------------------------------------

Clock arrival at every register clock pin of clk, read with sign-off's parasitics of run 031
(``build/signoff/full/parasitics``) at the slow corner, derates off as in layout-figures, and
grouped by the clock gate or tree net that drives the pin:

.. list-table::
   :header-rows: 1

   * - Mode
     - Registers
     - Earliest / mean / latest
     - What sets the latest
   * - func
     - 9,257
     - 2.735 / 2.994 / 3.826 ns
     - 64 registers behind ring controller 4's waiting-word gate of channel 1 (3.50 to
       3.83 ns), then its stamp gate of channel 1 (3.35 to 3.56 ns); every other tree ends by
       3.47 ns
   * - shift
     - 9,725
     - 2.712 / 3.012 / 4.180 ns
     - ``lockup_latch_7`` (4.180 ns), then the same waiting-word gate, then the RMII FIFO
       entry gates behind the RMII test mux (3.52 to 3.57 ns)

The waiting-word tree has two more stages than its neighbours: gate, root ``sg13g2_buf_16``
(8 loads, 0.37 pF), a buffer of the tree stage's fan-out splitting, a second
``sg13g2_buf_16`` on 0.29 pF of wire, and a second splitting buffer, 1.21 ns from the gate's
clock input to the registers against about 0.6 ns behind other gates. The tree stage's
balancing only delays early leaves, so this tree stayed late; at the tree stage its leaves
were already the latest (3.77 ns on global routes against a target of 3.25 ns).

The lockup latch is opened by the falling edge, and layout-figures measures it from that edge.
Its pin sees the rising edge at 3.561 ns, with the RMII registers, and the falling edge 0.62 ns
later relative to its edge, almost all of it in the clk pad (0.589 ns rising against 1.219 ns
falling, less the half period, at the pad buffer's output). It is late because the RMII branch
is late: the RMII test mux's best tap within 400 um was 0.33 ns after its target at the tree
stage.

The fix
-------

- Tree stage: after the two padding rounds, each clock gate whose latest leaf lies more than
  0.15 ns (``CLOCK_PULL_TOLERANCE_NS``) after the leaf target takes, on its clock input, the tap
  of the ungated clk tree whose arrival best matches its own less that lateness: one within
  400 um directly, or, where none comes within the tolerance, one up to 800 um away
  (``CLOCK_TAP_RADIUS_UM``) through an ``sg13g2_buf_8`` of its own at the tap's driver
  (0.2 ns allowed for it, ``CLOCK_TAP_BUFFER_NS``). A third padding round follows. The test
  muxes take their taps the same way.
- First ECO round: the same on the routed and extracted wires, before the round's repairs, with
  the leaf target taken again from the routed leaves (``balance_routed_clock``).

Trial 1 joined the gates straight onto taps up to 800 um away. Two CAN receivers' gates on the
trunk net ``clknet_2_2_1_clk_in`` slowed its whole subtree: 40 registers of the register file's
``g_can[2]`` data gate became the latest leaves (3.69 ns). Trial 2 gave far taps a buffer of
their own at the tap, so that the long wire loads the buffer. Trials 1 and 2 stopped with
EST-0104 (inconsistent parasitics) at the first resizer insertion after connections made in
the database; the parasitics are now estimated again before it, and the far tap's buffer is
made in the database. A third attempt stopped on a brace left over from moving the tap
procedures into ``clock_balance.tcl``.

Tree stage on run 031's scan database
-------------------------------------

Mean arrival of each leaf of clk (a net whose loads are all register clock pins), on global
routes at the slow corner, from the tree stage's log (trial 4, ``trial_cts``):

.. list-table::
   :header-rows: 1

   * - Step
     - Min / p10 / p50 / p90 / max
   * - before balancing
     - 2.48 / 2.66 / 2.97 / 3.25 / 3.84 ns
   * - after two padding rounds (as run 031)
     - 3.10 / 3.18 / 3.26 / 3.39 / 3.77 ns
   * - after 11 gates pulled forward (2 had no earlier tap)
     - 2.82 / 3.14 / 3.25 / 3.37 / 3.57 ns
   * - after the third padding round
     - 2.98 / 3.15 / 3.23 / 3.34 / 3.59 ns

The RMII mux's test input moved from 2.69 ns to a buffered tap estimated at 2.00 ns (target
1.97 ns), the SPI mux's from 2.40 to 1.85 ns (target 1.88 ns). After the stage's repairs,
func setup at slow was -1.46 ns and hold -2.63 ns on placement estimates (run 031: -1.50 and
-2.68 ns); the ECO rounds repair both.

First ECO round on run 031's routed database
--------------------------------------------

The round's func step on run 031's ``6_route.odb`` with its extraction (``trial_eco``):

.. list-table::
   :header-rows: 1

   * - Step
     - Leaves' mean arrival, min / p10 / p50 / p90 / max
   * - routed, as run 031 left it
     - 2.85 / 2.98 / 3.10 / 3.30 / 3.93 ns
   * - after 7 gates pulled forward and both test muxes moved
     - 2.85 / 2.97 / 3.10 / 3.25 / 3.43 ns
   * - after 540 padding buffers
     - 3.06 / 3.17 / 3.21 / 3.27 / 3.43 ns

Func setup at slow moved from -2.39 to -2.49 ns with the balancing; after the round's repairs
both setup and hold were +0.05 ns, as in run 031's first round. Two lane gates of ring
controller 4 had been the latest (3.39 ns at their clock input): the tree stage had hung them
on the same net as ring RAM 4's clock pins, whose 0.93 ns edge the final ECO of run 031 mended
only by upsizing the driver.

The round was then routed (3,724 nets, 0 router markers after two antenna rounds, 15 min at
4 threads; the first attempt stopped after routing only because the trial folder had no
reports folder for the marker file) and extracted. Layout-figures on that database, with the
flow's own extraction (about 0.07 ns faster than sign-off's at slow, run 031), still failed:

.. list-table::
   :header-rows: 1

   * - Mode, slow corner
     - Earliest
     - Latest
     - Skew
   * - func
     - 2.678 ns, the waiting-word registers of ring controller 4, now early
     - 3.812 ns, ``lockup_latch_0/GATE_N``; then three more lockup latches and the clock
       divider's ``resampled`` flop, 3.73 to 3.78 ns
     - 1.134 ns
   * - shift
     - 2.515 ns, RMII receiver 1's plain registers behind the moved RMII mux
     - 3.812 ns, the same latch
     - 1.297 ns

Two causes remain. The elements that act on the falling edge of clk are measured from that
edge, and the clk pad passes it about 0.63 ns later than the rising edge at the slow corner, so
they sit 0.6 to 0.9 ns after the registers' mean whatever the tree does; in run 031 they were
at up to 3.78 ns, just under the waiting-word registers. And a pulled gate's tree keeps its own
spread, so pulling it by its latest leaf can leave its earliest leaves before every other
register.

Final ECO stage: falling-edge elements
--------------------------------------

The final ECO stage now gives each falling-edge element of clk that comes more than 0.15 ns
after the mean an earlier tap, on its clock pin or, for the divider's flop, on the input of
the inverter in front of it. On run 031's third-round database (``trial_final``, 4 threads) it
moved the divider flop's inverter input from 3.15 ns to a buffered tap estimated at 2.26 ns and
the eight lockup latches of clk from 3.00 to 3.21 ns to taps estimated at 2.26 to 2.36 ns
(the mean of clk there 2.97 ns; each came 0.69 to 0.92 ns late from its falling edge).

Each final-stage trial ran the whole stage (taps, strengthening, sizing, hold in both modes,
routing, extraction) on run 031's third-round database; layout-figures then read the result
with the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Final stage, slow corner, flow's extraction
     - Func skew
     - Shift skew
     - Hold after routing (flow's report)
   * - falling-edge taps only (``trial_final``)
     - 0.813 ns (2.599 to 3.412 ns)
     - 1.524 ns (latest ``lockup_latch_7`` of the RMII chain, 4.122 ns)
     - func -0.11 ns slow, -0.02 ns fast; shift -0.11 ns slow, -0.04 ns fast
   * - balancing of the whole tree as in the first round, then the falling-edge taps
       (``trial_final2``, 568 padding buffers)
     - 1.103 ns (2.697 to 3.800 ns)
     - 1.254 ns
     - func -0.05 ns slow; shift -0.49 ns slow, -0.20 ns fast

With the taps alone, ``clk_cap_fall`` moved from 5.15 to 4.17 ns at slow (capture port data
about 0.9 ns earlier against ``cap_clk``). The second balancing pulled ring controller 4's
waiting-word gate 0.67 ns forward on its estimate, and its registers then came first
(2.697 ns); so the final stage keeps only the falling-edge taps. Hold that the stage repairs on
the estimates of its new clock nets misses once they are routed, in both trials, so the final
ECO now runs twice: a clock stage with the taps, and a hold stage on the clock stage's routed
and extracted wires without clock changes.

Shift keeps two causes that no final-stage tap of clk reaches: the lockup latches of the RMII
and SPI chains (``lockup_latch_7`` and ``lockup_latch_8``) are clocked from those pads' trees in
func and from clk through the test muxes in shift, 4.12 and 3.74 ns from their falling edge;
and the RMII branch spreads 1.07 ns on its own (its FIFO entry gates against its plain
registers), so in shift its plain registers came first (2.55 ns) once its mux took an earlier
tap.

The whole run with these changes is run 033.
