# Gomti-TCU

Gomti-TCU is a twelve-channel vehicle bus trace capture chip on IHP SG13G2. It listens to
eight CAN FD buses, two FlexRay channels and two 100 Mb/s RMII Ethernet ports, stamps each
frame with a 48-bit time, keeps the accepted frames of each channel in a ring in SRAM, and
after a trigger streams them to a host, oldest first, over a 16-bit source-synchronous
capture port at 57.5 MHz. The host configures it over SPI. The core runs at 115 MHz in a
68-pad ring with nine SRAM macros.

![Final layout of run 017](doc/images/gomti_tcu_layout.png)

**Status: not signed off.** A whole `make signoff` has run to the end on the frozen RTL
(run 017): synthesis, floorplan, power grid, placement, scan, clock tree, routing, the ECO
stage, the GDS with seal ring and fill, every check of the sign-off command in both modes at
all three corners, the own checks and the unit tests. Its verdict is SIGNOFF FAIL: 18 checks
pass. Since then the bench fault of the gate-level run, the fill spacing of the GDS stage and a
fault entry are fixed, and gatesim, drc and faults pass when run again (runs 017 and 020). The
misses left (setup at the slow corner, the shift hold at `trig_in`, one routing short, a few
electrical pins and one register's shift port skew) stand in `signoff/pending` with their
figures and causes.

**RTL freeze.** The RTL is frozen from the commit that declares it here and in the
specification (Floorplan, RTL freeze); its RTL was that of commit 02f39e6, and is now that
of commit aaab9db, whose one change (the filter engine's search order) a failing workload run
asked for. The outline is fixed: die 2,780 um square (7,728,400 um2), core 2,056.32 um
square. A later RTL change needs a reason from a report, a review finding or a failing test.

## Targets and results

Figures at the slow corner include 5% derates early and late, 250 ps of setup uncertainty,
scan flops and clock gates. Figures of run 017 are the sign-off command's, on extracted
wires, one corner a session. Figures before routing rest on placement parasitics and are
estimates, not sign-off figures.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, slow corner, placed, func | 8.695 ns; WNS no worse than -0.43 ns at placement | WNS -0.12 ns, TNS -0.47 ns, ideal clocks | 009 |
| Core clock, routed, func setup | no negative slack at any corner | slow -3.12 ns (548 of 20,802 endpoints, hold delay cells on SRAM data paths); typical +1.59 ns; fast +3.77 ns | 017 |
| Hold, routed | no negative slack | func +0.134 / +0.072 / +0.008 ns at slow / typical / fast; shift -0.092 ns at slow (2 endpoints at `trig_in`), +0.071 / +0.008 ns | 017 |
| Scan shift | 40 ns | setup +7.69 ns at slow; all eight chains shift intact (own check `scan-shift`) | 017 |
| Clocks | clock pin slew 150 ps at typical; port registers within 0.6 ns (RMII) and 1.2 ns (shift) of the mean | 51 ps; RMII within 0.6 ns; in shift one register, the divider's falling-edge flop, 1.50 ns after the mean | 017 |
| Port idle cycles in the workload drain | 0 | 0 | bench `workload` |
| Capture port at the pins | 7 ns setup, 2 ns hold | 9.39 ns setup, 4.80 ns hold at the slow corner, routed | 017, own check `capture-phase` |
| Cells | about 31,000 placed (the plan's estimate) | 58,351 synthesized (sign-off's count), 80,408 placed with tie, tree, repair and antenna cells (fill excluded) | 017 |
| Merge key width | 28 to 40, nearest to 31,000 cells | 28 | 009 |
| Die | square, 52% starting utilization | 2,780 um die (7,728,400 um2), 2,056.32 um core, 50.8% at the floorplan, 62.8% with macros after the ECO | 016, 017 |
| Global route | no overflow | 0 overflow | 016, 017 |
| Detailed route | no marker | 0 after 12 passes (run 016); run 017: 3 after 30 passes, 1 short after the ECO | 016, 017 |
| Antenna | no violation | none (the ECO repairs again after its routes) | 017 |
| DRC | no marker | 0 on the GDS of run 017's final database with the fill fixed (run 020; 895 markers inside the kit's pad cells, where a bond pad meets its I/O cell, are not counted); run 017's own GDS had 518, all fill spacing | 017, 020 |
| LVS | clean | one short (the routing short); all else matches | 017 |
| Power at the workload window | figure only | 75.5 mW: 45.1 mW core, 30.4 mW pads | 017 |
| Static IR drop | 1.6% at the power-virus power | VDD 0.18%, VSS 0.15% at 45.1 mW of core power, fed at every core supply pad; maps `doc/images/ir_VDD_run017.png`, `ir_VSS_run017.png`, hot spots east of the centre (VDD, 1,985 um, 1,615 um) and at the centre (VSS); before the pad straps 0.30% (run 015, `ir_VDD.png`, `ir_VSS.png`) | 015, 017, own check `ir-maps` |
| Crossings | every crossing listed and safe by structure | 7,576 crossings, 0 unlisted | 017 |
| Equivalence, RTL to netlist | equal | pass (scan enable at 0) | 017 |
| Testbench | every run passes | 12 of 12 runs | 017 |
| Gate-level runs | every run passes | 24 of 24 on the synthesized and final netlists of run 017 with the fixed bench; before the fix 11 seed2 runs of the final netlist failed on a bench fault | 017 |
| Coverage | 90% lines and branches | 98.5% lines, 97.9% branches | 017 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 15 of 20 | 017 |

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
Murphi with each counterexample a testbench case; the RTL of every unit, now frozen; the
testbench with its twelve runs, coverage and mutants; the constraints of both modes; the flow
from synthesis to the GDS, with early sign-off and the floorplan check in CI; a whole sign-off
run of the frozen RTL.

Open, each in `signoff/pending` with its figure: setup at the slow corner, the shift hold at
`trig_in`, one routing short (also the one LVS short), the electrical pins behind
hold delay cells and the `spi_miso` pad's load, and one register's shift port skew. The
routing check's `top_layer` item counts the bond pad ports of the pad ring; it stands under a
`tool:` row, and the own check `signal-layers` takes its place for the wiring.
