# Gomti-TCU

Gomti-TCU is a twelve-channel vehicle bus trace capture chip on IHP SG13G2. It listens to
eight CAN FD buses, two FlexRay channels and two 100 Mb/s RMII Ethernet ports, stamps each
frame with a 48-bit time, keeps the accepted frames of each channel in a ring in SRAM, and
after a trigger streams them to a host, oldest first, over a 16-bit source-synchronous
capture port at 57.5 MHz. The host configures it over SPI. The core runs at 115 MHz in a
68-pad ring with nine SRAM macros.

<img src="doc/images/gomti_tcu_layout_run037.png" alt="Final layout of run 037" width="400">

Final layout of run 037, the release run of release 1.0.

**Release 1.0, not signed off.** Release 1.0 is commit a4c7be8 with the layout of run 037.
Run 037 ran `make signoff` once from a clean checkout of that commit (the frozen RTL of
commit aaab9db, with the flow of commit 2d1f925), with an empty HOME, and every stage,
sign-off, the own checks and the unit tests ran at that commit. Its verdict is SIGNOFF OPEN,
with 29 checks passing: every check passes but the routing check's `top_layer` item, which
stays under its `tool:` row in `signoff/pending` (it counts the bond pads' ports on TopMetal2
as wires above Metal5). Only SIGNOFF PASS signs a design off, so release 1.0 is not signed
off, and `signoff run --release` was not run. Every own check passes (Gomti-TCU own sign-off
checks, Latest results). Run 037's database, stage logs and sign-off figures equal those of
run 036, the run before it, whose `ir-maps` check had failed in the clean environment for
want of matplotlib (runs/ has the record of both, with the time each stage took). The figures
below come from run 037 unless another run is named. Later commits add only the records of
run 037.

**RTL freeze.** The RTL is frozen from the commit that declares it here and in the
specification (Floorplan, RTL freeze); its RTL was that of commit 02f39e6, and is now that
of commit aaab9db, whose one change (the filter engine's search order) a failing workload run
asked for. The outline is fixed: die 2,780 um square (7,728,400 um2), core 2,056.32 um
square. A later RTL change needs a reason from a report, a review finding or a failing test.

## Targets and results

Figures at the slow corner include 5% derates early and late, 250 ps of setup uncertainty,
scan flops and clock gates. Sign-off's figures are on extracted wires, one corner a session.
Run 037 is the release run (a clean checkout of commit a4c7be8). Runs 036 and 035 had the
same flow and RTL and gave the same database and figures. Run 033 is the whole run before
those (SIGNOFF FAIL on one register clock pin), run 031 the one before that (SIGNOFF OPEN),
and run 027 the last whole run before the placement density change.

| Target | Specification | Result | Run |
|---|---|---|---|
| Func setup, slow corner | no negative slack | +0.067 ns, on the stamp filter's clear broadcast (run 033: +0.056 ns; run 031: +0.106 ns; run 027: -2.89 ns) | 037 |
| Func setup, typical and fast | no negative slack | +2.90 ns and +3.31 ns | 037 |
| Hold, both modes, every corner | no negative slack | worst +0.046 ns (shift, fast); func +0.049 ns at fast, +0.073 ns at slow | 037 |
| Scan shift | 40 ns | setup +7.39 ns at slow | 037 |
| Clocks | clock pin slew 150 ps at typical; port registers near their mean arrival | pass, 16 of 16 items (run 033: `lockup_latch_2/GATE_N` 180.7 ps at typical) | 037 |
| Clock tree targets | clk skew 0.8 ns (func), 1.0 ns (shift) at slow; SRAM clock pins 0.6 ns ahead; 0.6 ns clock-path transition | func skew 0.517 ns at slow over 9,257 registers (2.870 to 3.387 ns), shift 0.581 ns over 9,725 (2.806 to 3.387 ns), both met (run 033: 0.657 and 1.083 ns; run 031: 1.09 and 1.47 ns); SRAM clock pins 0.60 ns ahead of the registers' mean; clock-path slew worst 0.508 ns at slow, none over 0.6 ns (run 033: 5 pins at up to 0.762 ns) (own checks layout-figures and clock-slew) | 037 |
| Electrical | Liberty's and the SDC's limits | pass, no pin over | 037 |
| Parasitics | every loaded net extracted | pass | 037 |
| Cells | about 31,000 placed (the plan's estimate) | 58,093 synthesized and 81,415 placed (sign-off's counts); by the project's classes (scripts/cell_classes.tcl): 53,739 logic, 6,819 tie, 6,551 tree, 2,324 hold, 11,829 repair, 338 antenna cells (run 033: 6,530 tree, 2,454 hold of 81,487; run 027: 1,754 hold) | 037 |
| Die | fixed at the RTL freeze | 2,780 um square (7,728,400 um2), core 2,056.32 um, 63.9% utilization (sign-off's figure); placement density 0.48 | 037 |
| Detailed route | no marker | 0 markers, no open or short; routing stage 34 min | 037 |
| Antenna | no violation | pass; a probe with the kit's antenna deck made stricter (no diode credit, as 'signoff help closing' gives it) found 0 violations in the final GDS of run 037 (and of run 035) | 037 |
| DRC | no marker | 0 markers; Metal2 covers 36.25% of the die (run 030: 34.44% against the kit's 35%, fixed in the GDS stage's fill; run 027: 1,364 TopVia2 markers, fixed in the grid); DRC took 93.5 minutes of the sign-off run | 037 |
| LVS | clean | clean | 037 |
| Power, IR | figure only; 1.6% at the power-virus power | 81.6 mW in the workload window at the typical corner, 50.9 mW of it in the core (clock 26.4, sequential 16.9, SRAMs 4.3 mW) and 30.7 mW in the pads; static drop 2.82 mV (0.235%) on VDD, 2.98 mV (0.248%) on VSS, maps `doc/images/ir_VDD_run037.png`, `ir_VSS_run037.png` (run 033: 81.6 mW, 0.22% and 0.25%) | 037 |
| Testbench | every run passes | 12 of 12, the workload run with all CAN channels started together | 037 |
| Coverage | 90% lines and branches | 98.5% lines, 97.9% branches | 037 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93.3%), 15 of 20 (75%); every survivor argued in the specification, Verification | 037 |
| Workload window | the power-virus case | every channel at 99.9% (CAN) or 100% of its bus maximum, 364 of 364 filter hits, 0 idle port cycles | bench `workload` |
| Equivalence, structure, crossings, gate-level runs | equal; safe by structure; every run passes | pass; gatesim 24 of 24; planted faults 4 of 4 | 037 |
| Own checks | each passes | on run 037 every own check passes: scan-shift (9,716 flops in 8 chains), four-state (RTL and netlist), clock-slew, tm2-spacing, capture-phase (hold at the pins 3.70 ns at slow beyond the 2 ns needed), layout-figures, IR maps, signal-layers and BIST on the final netlist (9 of 9 macros) | 037 |
| Timing correlation | the flow's extraction within a few percent of sign-off's | the flow's final figures against sign-off's: func setup +0.07 ns at slow against +0.067 ns, hold +0.05 ns at fast in shift against +0.046 ns; clock arrivals read about 0.07 ns earlier in the flow's extraction at slow (run 031) | 037, 031 |
| Hand-off views | built from the final database | twelve views of run 037 in `build/views/` of its clone, read back in OpenSTA: func setup +0.067 ns at slow, hold +0.049 ns (func) and +0.046 ns (shift) at fast | 037 |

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
build machine, and Debian's `rumur` for the protocol models. The own check `ir-maps` draws its
maps with matplotlib 3.11.2 and numpy 2.4.6, which it installs from PyPI into a virtual
environment in `build/python` (Debian's `python3-venv`), since the system's Python is externally
managed.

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
| `make bist-final` | The memory BIST run on the final netlist with the kit's SRAM models, pass or fail for each of the nine macros; `BIST_NETLIST` names another netlist, `BIST_FAULT=MACRO:ADDRESS:BIT:VALUE` plants a stuck cell in a copy of one macro's model, and `MACRO:B_DOUT:BIT:VALUE` or `MACRO:B_ADDR:BIT:VALUE` a stuck bit of port B's read data or address in a capture RAM (`capture0`, `capture1`) |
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
corner; the clocks check; the clock tree targets of both modes and the clock-path transition
limit (run 037); the electrical limits; a placement density that leaves the ECO room (0.48);
the ECO's timing equal to sign-off's; routing without marker or short; DRC, with the grid's
TopVia2 arrays and the Metal2 density fixed; LVS; power and static IR; the BIST run on the final
netlist; the hand-off views and the integration notes of release 1.0.

Open:

- the routing check's `top_layer` item counts the 50 bond pads of the pad ring, the ports of
  this wire-bonded chip on TopMetal2, as nets above Metal5; it stands under a `tool:` row in
  `signoff/pending`, and the own check `signal-layers` takes its place for the wiring (every
  signal and clock wire on Metal1 to Metal5). signoff 1.6d still counts them (tried again in
  runs 036 and 037). The locked limit states a routing rule for a block, where this chip's
  ports must lie on its top metal. It keeps the verdict at SIGNOFF OPEN, so the design is not
  signed off and `signoff run --release` was not run.
