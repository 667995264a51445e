# Gomti-TCU

Gomti-TCU is a twelve-channel vehicle bus trace capture chip on IHP SG13G2. It listens to
eight CAN FD buses, two FlexRay channels and two 100 Mb/s RMII Ethernet ports, stamps each
frame with a 48-bit time, keeps the accepted frames of each channel in a ring in SRAM, and
after a trigger streams them to a host, oldest first, over a 16-bit source-synchronous
capture port at 57.5 MHz. The host configures it over SPI. The core runs at 115 MHz in a
68-pad ring with nine SRAM macros.

<img src="doc/images/gomti_tcu_layout_run033.png" alt="Final layout of run 033" width="400">

Final layout of run 033.

**Status: not signed off, and not released.** Run 033 ran `make signoff` from a clean
checkout of commit cd0a63d (the frozen RTL of commit aaab9db) through the third ECO round; the
checkout was moved forward for the final ECO stage only, to commit 7e731a3, with the earlier
stages' outputs kept (runs/ has the record of what ran at which commit). The figures below come from run 033 unless another run is
named. Its verdict is SIGNOFF FAIL: 28 checks pass; the clocks check fails on one
register clock pin, `lockup_latch_2/GATE_N`, whose edge is 180.7 ps at the typical corner
against 150 ps (the final ECO hung it straight on a tap 400 um away); and the routing check's
`top_layer` stays under its `tool:` row in `signoff/pending` (it counts the bond pads' ports as
wires above Metal5). Run 031, the run before, had SIGNOFF OPEN with only that `tool:` row
open, and remains the best verdict; its layout is `doc/images/gomti_tcu_layout_run031.png`.
Only SIGNOFF PASS is signed off, so the design is not signed off and release 1.0 is not
marked. The own checks `layout-figures` (the shift skew target) and `clock-slew` (five tree
pins) fail, so `make signoff` fails as a whole; every other own check passes (Gomti-TCU own
sign-off checks, Latest results).

**RTL freeze.** The RTL is frozen from the commit that declares it here and in the
specification (Floorplan, RTL freeze); its RTL was that of commit 02f39e6, and is now that
of commit aaab9db, whose one change (the filter engine's search order) a failing workload run
asked for. The outline is fixed: die 2,780 um square (7,728,400 um2), core 2,056.32 um
square. A later RTL change needs a reason from a report, a review finding or a failing test.

## Targets and results

Figures at the slow corner include 5% derates early and late, 250 ps of setup uncertainty,
scan flops and clock gates. Sign-off's figures are on extracted wires, one corner a session.
Run 033 is the whole run of commit cd0a63d with the final ECO stage of commit 7e731a3; run 031
is the run before it (commit 9d6b61d with the final ECO stage of commit 7dbed75, SIGNOFF OPEN),
and run 027 the last whole run before the placement density change.

| Target | Specification | Result | Run |
|---|---|---|---|
| Func setup, slow corner | no negative slack | +0.056 ns, on the stamp filter's clear broadcast (run 031: +0.106 ns; run 027: -2.89 ns) | 033 |
| Func setup, typical and fast | no negative slack | +2.96 ns and +3.34 ns | 033 |
| Hold, both modes, every corner | no negative slack | worst +0.043 ns (shift, fast); func +0.050 ns at fast, +0.138 ns at slow | 033 |
| Scan shift | 40 ns | setup +7.37 ns at slow | 033 |
| Clocks | clock pin slew 150 ps at typical; port registers near their mean arrival | fails on one pin: `lockup_latch_2/GATE_N` 180.7 ps at typical in both modes, the other 9,724 under 150 ps (run 031: pass) | 033 |
| Clock tree targets | clk skew 0.8 ns (func), 1.0 ns (shift) at slow; SRAM clock pins 0.6 ns ahead; 0.6 ns clock-path transition | func skew 0.657 ns at slow over 9,257 registers (2.88 to 3.54 ns), met (run 031: 1.09 ns); shift 1.083 ns (2.56 to 3.65 ns), a miss by 0.083 ns (run 031: 1.47 ns); SRAM clock pins 0.58 ns ahead of the registers' mean; clock-path slew: 5 pins over 0.6 ns at slow, worst 0.762 ns at split buffer inputs in ring controller 4 (own checks layout-figures and clock-slew; run 031: none over) | 033 |
| Electrical | Liberty's and the SDC's limits | pass, no pin over (run 031: pass; its third ECO round: ring RAM 4's clock pins at 0.93 ns) | 033 |
| Parasitics | every loaded net extracted | pass | 033 |
| Cells | about 31,000 placed (the plan's estimate) | 58,093 synthesized and 81,487 placed (sign-off's counts); by the project's classes (scripts/cell_classes.tcl): 53,739 logic, 6,819 tie, 6,530 tree, 2,454 hold, 11,801 repair, 329 antenna cells (run 031: 5,974 tree and 2,446 hold of 80,897; run 027: 1,754 hold) | 033 |
| Die | fixed at the RTL freeze | 2,780 um square (7,728,400 um2), core 2,056.32 um, 63.9% utilization (sign-off's figure); placement density 0.48 | 033 |
| Detailed route | no marker | 0 markers, no open or short; routing stage 30 min | 033 |
| Antenna | no violation | pass | 033 |
| DRC | no marker | 0 markers; Metal2 covers 36.25% of the die (run 030: 34.44% against the kit's 35%, fixed in the GDS stage's fill; run 027: 1,364 TopVia2 markers, fixed in the grid) | 033 |
| LVS | clean | clean | 033 |
| Power, IR | figure only; 1.6% at the power-virus power | 81.6 mW in the workload window at the typical corner, 50.9 mW of it in the core (clock 26.5, sequential 16.9, SRAMs 4.3 mW) and 30.7 mW in the pads; static drop 2.69 mV (0.22%) on VDD, 2.95 mV (0.25%) on VSS, maps `doc/images/ir_VDD_run033.png`, `ir_VSS_run033.png` (run 031: 80.1 mW, 0.24% on each rail) | 033 |
| Testbench | every run passes | 12 of 12, the workload run with all CAN channels started together | 033 |
| Coverage | 90% lines and branches | 98.5% lines, 97.9% branches | 033 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93.3%), 15 of 20 (75%); every survivor argued in the specification, Verification | 033 |
| Workload window | the power-virus case | every channel at 99.9% (CAN) or 100% of its bus maximum, 364 of 364 filter hits, 0 idle port cycles | bench `workload` |
| Equivalence, structure, crossings, gate-level runs | equal; safe by structure; every run passes | pass; gatesim 24 of 24; planted faults 4 of 4 | 033 |
| Own checks | each passes | on run 033: scan-shift (9,716 flops in 8 chains), four-state (RTL and netlist), tm2-spacing, capture-phase, IR maps, signal-layers and BIST on the final netlist (9 of 9 macros) pass; layout-figures fails on the shift skew target and clock-slew on five tree pins (above) | 033 |
| Timing correlation | the flow's extraction within a few percent of sign-off's | the flow's final figures against sign-off's: func setup +0.06 ns at slow against +0.056 ns, hold +0.04 ns at fast in shift against +0.043 ns; clock arrivals read about 0.07 ns earlier in the flow's extraction at slow (run 031) | 033, 031 |
| Hand-off views | built from the final database | twelve views of run 033 in `build/views/` of its clone, read back in OpenSTA: func setup +0.055 ns at slow, hold +0.050 ns (func) and +0.043 ns (shift) at fast | 033 |

The cell count is about twice the plan's estimate (see the specification, Units).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking testbench with bus models, SPI host and capture receiver |
| `model/` | Reference model, and the Murphi models of the ring and merge protocol |
| `flow/` | Constraints by mode, ORFS synthesis settings and the Tcl stages |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `scripts/` | The project's own checks of what sign-off does not measure |
| `doc/` | Specification, interface, unit interfaces, protocol, design review, own checks, integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/` | Unit bench, two-part SPI test, protocol counterexample cases, planted faults |

## Tools

The project needs the `signoff` command, which is the project's sign-off: only its verdict
SIGNOFF PASS signs the design off. It also uses OpenROAD, OpenROAD-flow-scripts, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit as installed on the
build machine, and Debian's `rumur` for the protocol models.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: testbench, coverage and mutants, the flow through placement, early sign-off of the placed database, and the floorplan check |
| `make bench` | The testbench alone |
| `make unit-tests` | The capture datapath unit bench and the two-part shared SPI test |
| `make model` | The Murphi models of the ring and merge protocol (outside CI) |
| `make place` | Synthesis, floorplan, power grid and placement |
| `make own-checks` | The own checks, on the results of a whole sign-off run |
| `make signoff` | Everything from a clean checkout to the GDS, the whole sign-off run, the own checks and the unit tests |
| `make signoff SIGNOFF_ARGS=--record` | The same, and the sign-off run renews `runs/signoff.csv`, which it writes |
| `make stage-timing STAGE=5_cts` | Timing of a stage's database in both modes, one corner a session, with placement parasitics |
| `make layout-image` | The layout picture above, from the final GDS |
| `make bist-final` | The memory BIST run on the final netlist with the kit's SRAM models, pass or fail for each of the nine macros; `BIST_NETLIST` names another netlist, `BIST_FAULT=MACRO:ADDRESS:BIT:VALUE` plants a stuck cell in a copy of one macro's model |
| `make views` | The hand-off views of the final database in `build/views/`, read back in OpenSTA at every corner and mode; `VIEWS_ODB`, `VIEWS_GDS`, `VIEWS_DEF`, `VIEWS_NETLIST` and `VIEWS_DIR` name other files |

## Hand-off views

`make views` builds these from the final database and commits none of them.

| View | Lands in |
|---|---|
| GDS with seal ring and fill | `build/views/gds/gomti_tcu.gds` |
| LEF abstract | `build/views/lef/gomti_tcu.lef` |
| Netlist without and with supply pins | `build/views/verilog/gomti_tcu.v`, `gomti_tcu.pg.v` |
| SPEF per corner | `build/views/spef/gomti_tcu_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.spef` |
| Liberty timing model per corner (functional mode) | `build/views/lib/gomti_tcu_CORNER.lib` |
| SDC per mode | `build/views/sdc/gomti_tcu_func.sdc`, `gomti_tcu_shift.sdc` |
| Sizes, times and read-back slacks | `build/views/views.txt` |

The Liberty models have no arcs for the capture port: its data launch on internal divided
clocks, which the model writer does not relate to a port. The integration notes give the
capture port's timing at the pins instead.

## Closed and open

Closed: the interface and specification; the ring and merge protocol, model-checked in
Murphi; the RTL, frozen, with one change since the freeze (the filter engine's search order)
for the failing workload case of all CAN channels started together; the testbench with its
twelve runs, coverage and mutants, every survivor argued; the constraints of both modes with
per-port board loads and a clock-path transition limit; setup and hold in both modes at every
corner (runs 031 and 033); the electrical limits; a placement density that leaves the ECO room
(0.48); the ECO's timing equal to sign-off's; routing without marker or short; DRC, with the
grid's TopVia2 arrays and the Metal2 density fixed; LVS; power and static IR; the BIST run on
the final netlist; the hand-off views of run 033; the integration notes.

Open:

- the routing check's `top_layer` item counts the 50 bond pads of the pad ring, the ports of
  this wire-bonded chip on TopMetal2, as nets above Metal5; it stands under a `tool:` row in
  `signoff/pending`, and the own check `signal-layers` takes its place for the wiring (every
  signal and clock wire on Metal1 to Metal5). signoff 1.6d still counts them (run 033). It
  keeps the best verdict at SIGNOFF OPEN, so `signoff run --release` was not run;
- sign-off's clocks check in run 033: `lockup_latch_2/GATE_N` has a 180.7 ps edge at the
  typical corner against 150 ps. The final ECO's clock stage hung it straight on a tree net
  about 400 um away to take its falling edge earlier, and the hold stage strengthens clock
  drivers only by the slow corner's 0.55 ns bound. A buffer of its own at the tap, as far taps
  already get, or a typical-corner bound in the hold stage, would mend it; neither has run yet.
  Run 031 passed this check;
- the project's own clk skew target in shift (specification, Clocks, Clock tree targets):
  1.083 ns at slow in run 033 against 1.0 ns (func 0.657 ns against 0.8 ns is met). The latest
  are the lockup latches of the RMII and SPI chains (3.65 ns from their falling edge), which in
  func hang on those pads' trees where the final ECO's taps of clk do not reach; the earliest
  are RMII receiver 1's plain registers (2.56 ns), since the RMII branch spreads 1.1 ns on its
  own (its FIFO entry gates against its plain registers). `layout-figures` fails on it;
- the own check `clock-slew` in run 033: five clock-tree pins over the 0.6 ns clock-path limit
  at slow (0.754 to 0.762 ns), the inputs of five split buffers of ring controller 4 on one net
  that a padding buffer of the first ECO round drives from 400 um away; the final ECO
  strengthens only drivers smaller than `sg13g2_buf_16`, which this one already is. Sign-off's
  electrical check passes these pins.
