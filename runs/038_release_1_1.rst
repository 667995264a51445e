Layout of the changed RTL (release 1.1)
=======================================

The first layout of the RTL since release 1.0: five RTL changes, each for a bench case that
failed on the released RTL (specification, RTL freeze), and the SPI constraints timed from the
falling edge of ``spi_sclk`` with the handshake bounded to one core cycle (specification,
Timing exceptions). The flow is that of release 1.0, unchanged.

How it ran
----------

- Flow: ``make gds`` in a clean clone of commit 8e34708 (the RTL of commit 7297a75 with the
  changed constraints), with an empty HOME and only ``FLOW_HOME``, ``PDK_ROOT`` and
  ``PYTHON_EXE`` set, at the pinned 8 threads, from 15:55 to 18:20 UTC on 2026-12-27 (2 h 25
  min, exit 0).
- A first ``make signoff`` on that final database (from 18:22, in a clean clone of commit
  706b249 with the stage results copied in) failed the crossings check on one item (below);
  its other checks passed as far as it went, and it was stopped at 19:11, with DRC, LVS and
  the planted faults still running.
- The clone was then moved to commit 5a68a71, whose final ECO stages move a synchronizer's
  first stage off a lockup latch (``flow/scripts/scan_restitch.tcl``), and ``make gds`` ran
  those two stages and the GDS again (18:35 to 19:09, exit 0). Every earlier stage is the
  flow's run above; 5a68a71 changes no input of those stages.
- Sign-off, own checks and unit tests: ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a
  clean clone of commit 5a68a71 from 19:11, with the stage results copied into its build
  folder and the clone's tracked files dated before them, so that make took every stage as
  built (``make -q`` of the GDS: up to date; ``6_final.odb`` MD5 e4441909...). Commits after
  8e34708 and before 5a68a71 add bench cases, the final-netlist BIST run's port B faults and
  documents.
- Beside it, in a second such clone: ``make layout-image``, ``make bist-final`` with two
  planted port B faults and ``make views``.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Minutes
   * - synthesis
     - 15:56:24
     - 1.4
   * - floorplan, grid, placement, scan
     - 15:58:28
     - 2.1
   * - tree, then its shift hold repair
     - 16:08:57, 16:09:43
     - 10.5, 0.8
   * - routing
     - 16:41:56
     - 32.2
   * - ECO rounds 1, 2 and 3
     - 17:10:05, 17:33:13, 17:49:27
     - 28.2, 23.1, 16.2
   * - final ECO, clock stage and hold stage
     - 18:07:37, 18:18:42
     - 18.2, 11.1
   * - GDS
     - 18:20:23
     - 1.7
   * - final ECO again at 5a68a71, clock stage and hold stage
     - 18:55:35, 19:07:40
     - 20.6, 12.1
   * - GDS
     - 19:09:31
     - 1.9

Synthesis gives 58,056 cells (run 037: 58,093 by the same count). Global routing had no
overflow (Metal2 29%, Metal3 33% of resources); detailed routing ended with 0 markers.

Timing through the stages
-------------------------

The flow's own figures, func setup at slow on extracted wires, one corner a session:

.. list-table::
   :header-rows: 1

   * - After
     - Func setup, slow
     - Worst endpoints
   * - ECO round 1
     - -0.94 ns
     - ring RAM 0 and 4 data inputs (an ``o21ai_1`` driving 0.15 pF of new route);
       ``read_data`` of the SPI slave at -0.28 ns against the new one-cycle bound
   * - ECO round 2
     - -0.29 ns
     - ``u_can_rx[7]/identifier`` (below); ``read_data[0]`` -0.15 ns
   * - ECO round 3
     - -0.29 ns
     - the same
   * - final ECO, clock stage
     - +0.08 ns
     -
   * - final ECO, hold stage (first final database)
     - +0.09 ns; hold +0.16 ns (func, slow), +0.05 ns (fast); shift +7.46 ns, hold
       +0.07 / +0.05 ns
     -
   * - final ECO again, clock stage
     - +0.08 ns
     - the swap of one scan stitch (45 cells added, 149 nets rerouted)
   * - final ECO again, hold stage (final database)
     - +0.07 ns; hold +0.16 ns (func, slow), +0.05 ns (fast); shift +7.46 ns, hold
       +0.07 / +0.05 ns
     - 27 cells added, 58 nets rerouted

The CAN receiver 7 paths of rounds 2 and 3 start at ``field[4]``, whose output net carries a
delay cell (``dlygate4sd3_1``, 0.69 ns at slow; ``hold22350`` in round 2's database,
``hold21978`` in round 3's). Through it, the same net feeds the scan stitch into ``rx_byte``,
whose hold at the fast corner in func it does not need (+0.60 ns through it). Round 3 took
one costly delay cell out and its shift hold repair placed one cell in its second pass (guard
0.2 ns), so the cell is most likely a shift hold cell on a net whose estimated functional
slack was above 0.2 ns and whose routed delay then cost 0.35 ns more; this is read from the
logs and the two databases, not traced in the repair itself. The final ECO's sizing on the
extracted wires closed it. The weakness stays in the flow: the second shift hold pass may put
a delay cell on a net whose functional slack is less than the cell's own delay.

The first final database and the crossings check
------------------------------------------------

Sign-off of the first final database failed one crossings item: ``u_can_rx[6].u_sync.stage1``
fed ``lockup_latch_5`` (through the buffers of a 400 um wire) as well as its second stage.
The placement stage's stitch orders each chain by location and ends chain 6 on the register
of ``cap_data[6]``, behind a lockup latch, and this time the flop before that latch was the
synchronizer's first stage; the scan stage checks only that no chain ends on such a stage.
Run 037's stitch had no such case. The same sign-off passed slack (42 of 42), clocks, sdc,
constrained, exceptions, electrical, parasitics, corners, grid, structure, equiv, placement,
antenna, size, macros, power, ir, bench, coverage, gatesim (24 of 24), rtl and mutants, and
routing stood open on its ``tool:`` row alone.

The final ECO's stages now swap such a stage with the flop before it in its chain
(``u_ring_ram_3/rdata[63]``, 7.5 um away), which drives the latch's buffers through a new
buffer beside it, so that its own output net gains only a short branch. The scan stage
itself is unchanged, since a change there would lay the whole design out again; a new
layout from placement on would meet the same check at the final ECO.

Sign-off
--------

SIGNOFF OPEN (19:11 to 20:33, 82 minutes; DRC 67.6 of them): 28 checks pass; ``routing`` is
open on its ``tool:`` row alone (tried again: signoff 1.6d still lists the 50 bond-pad ports on
TopMetal2, ``can_rx[0]`` at 105, 930 um first); ``lock``, ``frozen``, ``rebuilt``, ``levels``
and ``record`` have nothing to judge. ``lock`` had no locked limits beside the clone;
``signoff run --only lock`` in the working checkout passes.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 038
     - Run 037
   * - func setup at slow / typical / fast
     - +0.073 / +2.978 / +3.366 ns
     - +0.067 / +2.898 / +3.306 ns
   * - worst hold (mode, corner)
     - +0.050 ns (shift, fast)
     - +0.046 ns (shift, fast)
   * - shift setup at slow
     - +7.460 ns
     - +7.386 ns
   * - crossings, clocks, electrical, parasitics
     - pass (15, 16, 19 and 3 items)
     - pass
   * - DRC, LVS, router markers
     - 0, clean, 0
     - 0, clean, 0
   * - power in the workload window
     - 82.4 mW (clock 27.0, sequential 17.0, SRAMs 4.4, pads 30.7)
     - 81.6 mW
   * - static drop VDD / VSS
     - 2.75 / 3.58 mV (0.229% / 0.298%)
     - 2.82 / 2.98 mV
   * - synthesized and placed cells (sign-off)
     - 58,029 and 81,701
     - 58,093 and 81,415
   * - utilization, wire length
     - 64.2%, 5.96 m
     - 63.9%, 5.92 m
   * - gatesim, faults, bench, coverage, mutants
     - 24/24, 4/4, 12/12, 98.9% lines and 98.1% branches, 28/30 and 15/20
     - 24/24, 4/4, 12/12, 98.5% and 97.9%, 28/30 and 15/20

The worst path of each group, per mode and corner, is in ``038_worst_paths.txt`` (made by
``scripts/worst_paths.py`` from this run's reports). The SPI handshake's paths, now bounded to
one core cycle, are the second group at slow (+0.196 ns, ``access_addr[1]`` to
``read_data[21]``); every ``spi_sclk`` path meets at every corner.

Own checks, faults, views and probe
-----------------------------------

The own checks ran on this database in the sign-off clone beside sign-off (from 19:15, once
its netlist and parasitics were written; ``ir-maps`` after its IR check) and pass; ``make
signoff`` ran them again at its end, where they pass as well, then the unit tests (datapath
and two-part SPI, pass), and ended at 20:49 with exit 0 (98 minutes). ``scan-shift``: 9,724 scan flops in 8 chains;
``capture-phase``: hold at the pins 3.797 ns at slow (2 ns needed); ``layout-figures``: clk
skew 0.684 ns at slow in both modes (9,265 and 9,733 registers), SRAM clock pins 0.511 ns
ahead of the registers' mean, short of the tree's 0.6 ns target (run 037: 0.604 ns), which
the check reports and does not judge; ``clock-slew``: worst 0.529 ns at slow;
``signal-layers``: 81,092 routed nets on Metal1 to Metal5; ``ir-maps``: the figures above;
``bist-final``: 9 of 9 macros, and port B read in every March C- read on both capture RAMs.

``make bist-final`` on the final netlist with planted port B faults, in the second clone:
``capture0:B_DOUT:17:0`` gives ``BIST_FAIL`` 0x080 (capture RAM 0, first failing address
0x000) and ``capture1:B_ADDR:2:0`` gives 0x100 (capture RAM 1, 0x004); every other macro
passes, and the run exits with an error, as it should.

``make views`` (19:14 to 19:20) built the twelve views and read them back: func setup +0.073
ns at slow, +2.978 ns at typical, +3.366 ns at fast; hold +0.051 ns (func) and +0.050 ns
(shift) at fast; shift setup +7.460 ns at slow. The Liberty models still have no arcs for the
capture port's 19 outputs.

The stricter antenna probe ('signoff help closing', four threads, 19:21 to 19:57) reports 30
items, where run 037's GDS had none: three places inside SRAM macros (ring RAM 3 at 2007,
1450 um, ring RAM 5 at 2027, 1896 um and the filter RAM at 1429, 2305 um), each a pair of
gates with antenna ratios of 0.36 and 0.18 against the limit of 200, listed on every layer
from Metal2 (or Metal4) up. Their cause was not traced. Sign-off's antenna check passes.
