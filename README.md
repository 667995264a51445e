# Gomti-TCU

Gomti-TCU is a twelve-channel vehicle bus trace capture chip on IHP SG13G2. It listens to
eight CAN FD buses, two FlexRay channels and two 100 Mb/s RMII Ethernet ports, stamps each
frame with a 48-bit time, keeps the accepted frames of each channel in a ring in SRAM, and
after a trigger streams them to a host, oldest first, over a 16-bit source-synchronous
capture port at 57.5 MHz. The host configures it over SPI. The core runs at 115 MHz in a
68-pad ring with nine SRAM macros.

<img src="doc/images/gomti_tcu_layout_run031.png" alt="Final layout of run 031" width="400">

Final layout of run 031, the release candidate run.

**Status: SIGNOFF OPEN; not signed off, and not released.** Run 031 ran `make signoff` from
a clean checkout of commit 9d6b61d (the frozen RTL of commit aaab9db) through the third ECO
round. Its first sign-off found one setup endpoint 0.078 ns short and ring RAM 4's clock
pins over their slew limit, and run 030 had found Metal2 below the kit's global density. The
checkout was then moved forward to commit 7dbed75, which adds a final ECO stage that resizes
cells where they stand and the GDS stage's larger Metal2 fill, and `make signoff` ran again
in the same build folder: make ran only the final ECO stage, the GDS and sign-off (runs/ has
the record of what ran at which commit). The figures below come from that sign-off, at
commit 7dbed75, unless another run is named. Its verdict is SIGNOFF OPEN: 29 checks pass,
and the one open item is the routing check's `top_layer`, which stands under a `tool:` row
in `signoff/pending` (it counts the bond pads' ports as wires above Metal5). Only SIGNOFF
PASS is signed off, so the design is not signed off and release 1.0 is not marked. The own
check `layout-figures` fails on the project's clk skew targets, so `make signoff` fails as a
whole.

**RTL freeze.** The RTL is frozen from the commit that declares it here and in the
specification (Floorplan, RTL freeze); its RTL was that of commit 02f39e6, and is now that
of commit aaab9db, whose one change (the filter engine's search order) a failing workload run
asked for. The outline is fixed: die 2,780 um square (7,728,400 um2), core 2,056.32 um
square. A later RTL change needs a reason from a report, a review finding or a failing test.

## Targets and results

Figures at the slow corner include 5% derates early and late, 250 ps of setup uncertainty,
scan flops and clock gates. Sign-off's figures are on extracted wires, one corner a session.
Run 031 is the release candidate run (final database of commit 7dbed75's final ECO stage on
the third round of commit 9d6b61d); run 030 is the whole run at commit ad64947, and run 027
the last whole run before the placement density change.

| Target | Specification | Result | Run |
|---|---|---|---|
| Func setup, slow corner | no negative slack | +0.106 ns over 20,802 endpoints (third ECO round: -0.078 ns at one endpoint; run 030: +0.036 ns; run 027: -2.89 ns) | 031 |
| Func setup, typical and fast | no negative slack | +3.37 ns and +3.77 ns | 031 |
| Hold, both modes, every corner | no negative slack | worst +0.050 ns (shift, fast); func +0.051 ns at fast, +0.120 ns at slow | 031 |
| Scan shift | 40 ns | setup +7.41 ns at slow | 031 |
| Clocks | clock pin slew 150 ps at typical; port registers near their mean arrival | pass (run 030: port skew 1.75 ns in shift from a clock gate across a ring RAM from its root) | 031, 030 |
| Clock tree targets | clk skew 0.8 ns (func), 1.0 ns (shift) at slow; SRAM clock pins 0.6 ns ahead; 0.6 ns clock-path transition | func skew 1.09 ns at slow over 9,257 registers (2.74 to 3.83 ns), a miss; shift 1.47 ns, a miss; SRAM clock pins 0.55 ns ahead of the registers' mean; worst clock-path slew 0.47 ns at slow, none over (own checks layout-figures and clock-slew) | 031 |
| Electrical | Liberty's and the SDC's limits | pass, no pin over (third ECO round: ring RAM 4's clock pins at 0.93 ns; run 027: 22 slew, 3 capacitance, 4 fan-out pins) | 031 |
| Parasitics | every loaded net extracted | pass | 031 |
| Cells | about 31,000 placed (the plan's estimate) | 58,093 synthesized and 80,897 placed (sign-off's counts); by the project's classes (scripts/cell_classes.tcl): 53,739 logic, 6,819 tie, 5,974 tree, 2,446 hold, 11,785 repair, 319 antenna cells (run 027: 1,754 hold) | 031 |
| Die | fixed at the RTL freeze | 2,780 um square (7,728,400 um2), core 2,056.32 um, 63.5% utilization; placement density 0.48 | 031 |
| Detailed route | no marker | 0 markers; routing stage 30 min | 031 |
| Antenna | no violation | pass | 031 |
| DRC | no marker | 0 markers; Metal2 covers 36.25% of the die (run 030: 34.44% against the kit's 35%, fixed in the GDS stage's fill; run 027: 1,364 TopVia2 markers, fixed in the grid) | 031 |
| LVS | clean | clean | 031 |
| Power, IR | figure only; 1.6% at the power-virus power | 80.1 mW in the workload window at the typical corner, 49.5 mW of it in the core (clock 25.0, sequential 16.9, SRAMs 4.3 mW) and 30.7 mW in the pads; static drop 2.86 mV (0.24%) on VDD, 2.91 mV (0.24%) on VSS, maps `doc/images/ir_VDD_run031.png`, `ir_VSS_run031.png` (run 028: 0.19% and 0.20%) | 031 |
| Testbench | every run passes | 12 of 12, the workload run with all CAN channels started together | 031 |
| Coverage | 90% lines and branches | 98.5% lines, 97.9% branches | 031 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93.3%), 15 of 20 (75%); every survivor argued in the specification, Verification | 031 |
| Workload window | the power-virus case | every channel at 99.9% (CAN) or 100% of its bus maximum, 364 of 364 filter hits, 0 idle port cycles | bench `workload` |
| Equivalence, structure, crossings, gate-level runs | equal; safe by structure; every run passes | pass; gatesim 24 of 24; planted faults 4 of 4 | 031 |
| Own checks | each passes | on run 031: scan-shift (9,716 flops in 8 chains), four-state (RTL and netlist), clock-slew (0.47 ns worst, none over), tm2-spacing, capture-phase, IR maps, signal-layers and BIST on the final netlist (9 of 9 macros) pass; layout-figures fails on the clk skew targets above | 031 |
| Timing correlation | the flow's extraction within a few percent of sign-off's | the flow's final figures equal sign-off's: func setup +0.11 ns at slow, hold +0.05 ns at fast (run 025: the five worst endpoints of run 017 to the picosecond) | 031, 025 |
| Hand-off views | built from the final database | twelve views of run 031 in `build/views/` of its clone, read back in OpenSTA: func setup +0.106 ns at slow, hold +0.050 ns at fast | 031 |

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
corner (run 031); the electrical limits; the clocks check; a placement density that leaves
the ECO room (0.48); the ECO's timing equal to sign-off's; routing without marker or short;
DRC, with the grid's TopVia2 arrays and the Metal2 density fixed; LVS; power and static IR;
the BIST run on the final netlist; the hand-off views of run 031; the integration notes.

Open:

- the routing check's `top_layer` item counts the 50 bond pads of the pad ring, the ports of
  this wire-bonded chip on TopMetal2, as nets above Metal5; it stands under a `tool:` row in
  `signoff/pending`, and the own check `signal-layers` takes its place for the wiring (every
  signal and clock wire on Metal1 to Metal5). It keeps the verdict at SIGNOFF OPEN, so
  `signoff run --release` was not run;
- the project's own clk skew targets (specification, Clocks, Clock tree targets): 1.09 ns in
  func and 1.47 ns in shift at slow, against 0.8 and 1.0 ns; the latest registers are ring
  controller 4's waiting words behind their clock gate (3.83 ns) and, in shift, the RMII
  branch's lockup latch (4.18 ns); setup and hold still pass everywhere. The SRAM clock pins
  lead the registers' mean by 0.55 ns against 0.6 ns. `layout-figures` fails on them.
