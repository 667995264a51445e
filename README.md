# Gomti-TCU

Gomti-TCU is a twelve-channel vehicle bus trace capture chip on IHP SG13G2. It listens to
eight CAN FD buses, two FlexRay channels and two 100 Mb/s RMII Ethernet ports, stamps each
frame with a 48-bit time, keeps the accepted frames of each channel in a ring in SRAM, and
after a trigger streams them to a host, oldest first, over a 16-bit source-synchronous
capture port at 57.5 MHz. The host configures it over SPI. The core runs at 115 MHz in a
68-pad ring with nine SRAM macros.

![Final layout of the routed trial](doc/images/gomti_tcu_layout.png)

**Status: not signed off.** The placed trial netlist meets the placement timing bar. A
first pass through the clock tree, routing, the ECO stage and the GDS (with seal ring and
fill) has been made, and the router still leaves 646 markers. The first whole sign-off run
on it (run 015) passed the function, equivalence, placement, grid and power checks and
gave figures for the rest; each miss stands in `signoff/pending` with its figure.

**RTL freeze.** The RTL is frozen from the commit that declares it here and in the
specification (Floorplan, RTL freeze); its RTL is that of commit 02f39e6. The outline is
fixed from then on: die 2,780 um square (7,728,400 um2), core 2,056.32 um square. A later
RTL change needs a reason from a report, a review finding or a failing test.

## Targets and results

Figures at the slow corner include 5% derates early and late, 250 ps of setup uncertainty,
scan flops and clock gates. Figures before routing rest on placement parasitics and are
estimates, not sign-off figures.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, slow corner, placed, func | 8.695 ns; WNS no worse than -0.43 ns at placement | WNS -0.12 ns, TNS -0.47 ns, ideal clocks | 009 |
| Core clock after the tree, func | 8.695 ns | setup -0.10 ns (`rst_n` to `spi_miso`), hold +0.05 ns at the fast corner | 011 |
| Scan shift | 40 ns | WNS +2.00 ns placed; +4.82 ns setup, +0.05 ns hold after the tree | 009, 011 |
| Port idle cycles in the workload drain | 0 | 0 | bench `workload` |
| Capture port at the pins | 7 ns setup, 2 ns hold | 9.61 ns setup, 4.78 ns hold at the slow corner after the tree | own check `capture_phase` |
| Cells | about 31,000 placed (the plan's estimate) | 53,435 synthesized, 60,948 placed, about 64,000 after the tree | 009, 011 |
| Merge key width | 28 to 40, nearest to 31,000 cells | 28 | 009 |
| Die | square, 52% starting utilization | 2,780 um die (7,728,400 um2), 2,056 um core, 50.8% at the floorplan | 009 |
| Global route | no overflow | 0 overflow | 012 |
| Detailed route | no marker | 1,258 markers after four passes; 646 after the ECO stage | 013, 014 |
| Whole sign-off, func setup at slow, extracted | no negative slack | -5.45 ns, 634 endpoints, from tie nets of up to 796 pins (18 ns ramps); the fix is in the flow, not yet routed | 015 |
| Whole sign-off, hold at fast | no negative slack | func -0.078 ns, shift -0.21 ns | 015 |
| Whole sign-off, checks passed | all | design, size, bench, coverage, equivalence, placement, grid, parasitics, corners, macros, power, IR, constrained, exceptions | 015 |
| Static IR drop | 1.6% at the power-virus power | VDD 0.30%, VSS 0.24% at 44.0 mW of workload power, before any fix; maps in `doc/images/ir_VDD.png` and `ir_VSS.png`, hot spots north of the centre (hand estimate 0.57% at an assumed 130 mW) | 015, own check `ir_maps` |
| Testbench | every run passes | 12 of 12 runs | bench |
| Coverage | 90% lines and branches | 98.5% lines, 97.9% branches | coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 15 of 20 | mutants |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking testbench with bus models, SPI host and capture receiver |
| `model/` | Reference model, and the Murphi models of the ring and merge protocol |
| `flow/` | Constraints by mode, ORFS synthesis settings and the Tcl stages |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `scripts/` | The project's own checks of what sign-off does not measure |
| `doc/` | Specification, interface, unit interfaces, protocol, design review, own checks |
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
| `make layout-image` | The layout picture above, from the final GDS |

## Closed and open

Closed: the interface and specification; the ring and merge protocol, model-checked in
Murphi with each counterexample a testbench case; the RTL of every unit; the testbench with
its twelve runs, coverage and mutants; the constraints of both modes; the flow through
placement, with early sign-off and the floorplan check in CI; placement timing within 5% of
the period.

Open: a clean detailed route (tie nets of up to 796 pins crowd Metal2), the whole sign-off
run with its timing, power, IR maps and decks, and the own checks on the final layout; the
RTL freeze, which follows the first sign-off figures. The cell count
is about twice the plan's estimate (see the specification, Units). Each open sign-off item
and its figure is in `signoff/pending`.
