# Gomti-TCU

Gomti-TCU is a twelve-channel vehicle bus trace capture chip on IHP SG13G2. It listens to
eight CAN FD buses, two FlexRay channels and two 100 Mb/s RMII Ethernet ports, stamps each
frame with a 48-bit time, keeps the accepted frames of each channel in a ring in SRAM, and
after a trigger streams them to a host, oldest first, over a 16-bit source-synchronous
capture port at 57.5 MHz. The host configures it over SPI. The core runs at 115 MHz in a
68-pad ring with nine SRAM macros.

<img src="doc/images/gomti_tcu_layout_run040.png" alt="Final layout of run 040" width="400">

Final layout of run 040, the layout of release 1.2.

**Release 1.2, not signed off.** Release 1.2 is the RTL and constraints of release 1.1 with
antenna diodes at the SRAM macros: each of the 2,610 signal input pins of the nine macros has a
diode of its own beside it, and each gate that a macro output drives has one within 50 um
(specification, Floorplan). The GDS of release 1.1 broke the kit's antenna rule at a pin of
ring RAM 5 once the metal and gates inside the macro were counted, which sign-off's antenna
check does not do; the own check `antenna-strict` now runs the kit's antenna deck, made
stricter so that a driver or diode counts only from the metal that joins it, on the whole GDS.
Run 039 built the layout with `make gds` from synthesis in a clean checkout (commit 640ebd5);
its sign-off failed on a fan-out buffer's slew at ring RAM 5, Metal4 density in one window and
the `clk` skew target, all three brought about by the diodes. Run 040 ran the final ECO and the
GDS again on run 039's third-round database with the flow of commit 22cabfa, which mends the
three (runs/, "Final ECO after the antenna diodes (release 1.2)"); a clean `make` runs every
stage again, since `flow/config.mk` changed, and that whole run was not made. Sign-off, the own
checks and the unit tests ran with `make signoff` in a clean checkout of commit 9c92e99 on run
040's stage results. Its verdict is SIGNOFF OPEN, with 28 checks passing: every check passes
but the routing check's `top_layer` item, which stays under its `tool:` row in
`signoff/pending` (it counts the bond pads' ports on TopMetal2 as wires above Metal5); `lock`
had no locked limits to compare in that clone and passes in the working checkout. Only SIGNOFF
PASS signs a design off, so release 1.2 is not signed off, and `signoff run --release` was not
run. Every own check passes, the strict antenna check with two gate polygons at 200.1 against
the limit of 200, where the check lets up to 220 stand (Gomti-TCU own sign-off checks,
Latest results). Later commits add only documents and the records of run 040. The figures
below come from run 040 unless another run is named.

Release 1.1 (commit 5a68a71, run 038) and release 1.0 (commit a4c7be8, run 037) are
superseded: release 1.1's GDS has the antenna fault above, and release 1.0's RTL the five
faults that release 1.1 mends (specification, RTL freeze).

**RTL freeze.** The RTL is frozen from the commit that declares it here and in the
specification (Floorplan, RTL freeze); its RTL was that of commit 02f39e6, then that of commit
aaab9db (the filter engine's search order, for a failing workload run), and is now that of
commit 7297a75 (the five changes above, each for a failing bench case). The outline is fixed:
die 2,780 um square (7,728,400 um2), core 2,056.32 um square. A later RTL change needs a
reason from a report, a review finding or a failing test.

## Targets and results

Figures at the slow corner include 5% derates early and late, 250 ps of setup uncertainty,
scan flops and clock gates. Sign-off's figures are on extracted wires, one corner a session.
Run 040 is the layout of release 1.2, run 039 the run before its final ECO was mended (SIGNOFF
FAIL), and run 038 the layout of release 1.1. Run 037 is the release run of release 1.0, with the RTL
before the five changes (a clean checkout of commit a4c7be8); runs 036 and 035 gave its
database and figures too. Run 033 is the whole run before those (SIGNOFF FAIL on one register
clock pin), run 031 the one before that (SIGNOFF OPEN), and run 027 the last whole run before
the placement density change.

| Target | Specification | Result | Run |
|---|---|---|---|
| Func setup, slow corner | no negative slack | +0.112 ns, on the merge tree's head key; the SPI handshake's paths, bounded to one core cycle, +0.164 ns (run 038: +0.073 ns; run 037: +0.067 ns) | 040 |
| Func setup, typical and fast | no negative slack | +2.96 ns and +3.34 ns (views read back); every `spi_sclk` path, with `spi_mosi` and `spi_cs_n` timed from the falling edge, met at every corner (run 038) | 040, 038 |
| Hold, both modes, every corner | no negative slack | worst +0.050 ns (func and shift, fast) | 040 |
| Scan shift | 40 ns | setup +7.53 ns at slow (views read back) | 040 |
| Clocks | clock pin slew 150 ps at typical; port registers near their mean arrival | pass, 16 of 16 items | 040 |
| Clock tree targets | clk skew 0.8 ns (func), 1.0 ns (shift) at slow; SRAM clock pins 0.6 ns ahead; 0.6 ns clock-path transition | func skew 0.706 ns at slow over 9,265 registers (2.774 to 3.481 ns), shift 0.706 ns over 9,733, both met (run 039: 0.869 ns in func, over; run 038: 0.684 ns); SRAM clock pins 0.46 ns ahead of the registers' mean, short of the 0.6 ns target (run 038: 0.51 ns); clock-path slew worst 0.505 ns at slow, none over 0.6 ns (own checks layout-figures and clock-slew) | 040 |
| Electrical | Liberty's and the SDC's limits | pass, no pin over (run 039: five BIST data pins of ring RAM 5 at 0.702 ns against 0.595 ns) | 040 |
| Parasitics | every loaded net extracted | pass | 040 |
| Cells | about 31,000 placed (the plan's estimate) | 58,029 synthesized (sign-off's count) and 86,147 placed (own check layout-figures); by the project's classes (scripts/cell_classes.tcl): 53,638 logic, 6,795 tie, 6,842 tree, 2,966 hold, 12,282 repair, 3,809 antenna cells (2,610 at the macro input pins, 885 at gates that the macros drive, the rest the router's repair; run 038: 349 antenna cells, 81,701 placed) | 040 |
| Die | fixed at the RTL freeze | 2,780 um square (7,728,400 um2), core 2,056.32 um, 64.9% utilization (own check layout-figures); placement density 0.48 | 040 |
| Detailed route | no marker | 0 markers, no open or short; routing stage 50.5 min in run 039, whose routes run 040 keeps but for the 410 and 39 nets that its two final ECO stages rerouted | 040, 039 |
| Antenna | no violation | sign-off's check passes; the own check antenna-strict (the kit's deck made stricter, on the whole GDS with the macros' own metal and gates) passes: two gate polygons of `u_reg_file/_2774_` at 200.1 on Metal4 against 200 stand, where up to 220 may, 0 above 220, no item at a macro pin (release 1.1's GDS: 259 at ring RAM 5's `A_BIST_ADDR[5]`) | 040 |
| DRC | no marker | 0 markers (run 039: Metal4 24.897% in one 800 um window against 25%, fixed in the GDS stage's fill; run 030: Metal2 density; run 027: TopVia2); DRC took 77.3 minutes of the sign-off run | 040 |
| LVS | clean | clean | 040 |
| Power, IR | figure only; 1.6% at the power-virus power | 81.3 mW in the workload window at the typical corner; static drop 3.18 mV (0.265%) on VDD, 3.22 mV (0.268%) on VSS, maps `doc/images/ir_VDD_run040.png`, `ir_VSS_run040.png` (run 038: 82.4 mW, 0.229% and 0.298%) | 040 |
| Testbench | every run passes | 12 of 12, the workload run with all CAN channels started together; the cases of release 1.1's five RTL changes sit in the runs `bus_corners`, `errors`, `reset`, `bist`, `full_rings` and `ethernet_drain` | 040 |
| Coverage | 90% lines and branches | 98.9% lines, 98.1% branches (the RTL of run 038) | 040 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93.3%), 15 of 20 (75%); every survivor argued in the specification, Verification | 040 |
| Workload window | the power-virus case | every channel at 99.9% (CAN) or 100% of its bus maximum, 340 of 340 filter hits, 0 idle port cycles, over 197.6 us | bench `workload` |
| Equivalence, structure, crossings, gate-level runs | equal; safe by structure; every run passes | pass; crossings 15 of 15; gatesim 24 of 24; planted faults 4 of 4 | 040 |
| Own checks | each passes | on run 040 every own check passes: antenna-strict, scan-shift (9,724 flops in 8 chains), four-state (RTL and netlist), clock-slew, tm2-spacing, capture-phase (hold at the pins 3.71 ns at slow beyond the 2 ns needed), layout-figures, IR maps, signal-layers and BIST on the final netlist (9 of 9 macros); the planted port B faults were seen to fail on run 038's final netlist | 040 |
| Timing correlation | the flow's extraction within a few percent of sign-off's | the flow's final figures against sign-off's: func setup +0.11 ns at slow against +0.112 ns, hold +0.05 ns at fast against +0.050 ns; the skew of clk in func at slow 0.706 ns in the flow's extraction of the clock stage's database and in sign-off's of the final one | 040 |
| Hand-off views | built from the final database | twelve views of run 040 in `build/views/` of a clone of its checkout, read back in OpenSTA: func setup +0.112 ns at slow, +2.958 ns at typical, +3.340 ns at fast; hold +0.050 ns (func and shift) at fast | 040 |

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
Murphi; the RTL, frozen, with the filter engine's search order and the five changes of
release 1.1, each for a failing bench case; the testbench with its twelve runs, coverage and
mutants, every survivor argued; the constraints of both modes with per-port board loads, a
clock-path transition limit, the SPI inputs timed from the falling edge of `spi_sclk` and the
SPI handshake bounded to one core cycle; setup and hold in both modes at every corner; the
clocks check; the skew targets of both modes and the clock-path transition limit; the
electrical limits; a placement density that leaves the ECO room (0.48); the ECO's timing
equal to sign-off's; routing without marker or short; the scan chains' crossings (no
synchronizer first stage launches a lockup latch); DRC; LVS; power and static IR; the BIST run
on the final netlist, with planted port B faults seen to fail; antenna diodes at every SRAM
input pin and at the gates that the SRAMs drive, with the strict antenna check on the whole GDS;
the hand-off views of release 1.2 and the integration notes (figures of run 038 where the notes
say so).

Open:

- the routing check's `top_layer` item counts the 50 bond pads of the pad ring, the ports of
  this wire-bonded chip on TopMetal2, as nets above Metal5; it stands under a `tool:` row in
  `signoff/pending`, and the own check `signal-layers` takes its place for the wiring (every
  signal and clock wire on Metal1 to Metal5). signoff 1.6d still counts them (tried again in
  runs 036, 037, 038 and 040). The locked limit states a routing rule for a block, where this
  chip's ports must lie on its top metal. It keeps the verdict at SIGNOFF OPEN, so the design
  is not signed off and `signoff run --release` was not run.
- the SRAM clock pins come 0.46 ns ahead of the registers' mean arrival of `clk` at the slow
  corner in run 040, against the tree's 0.6 ns target (run 038: 0.51 ns; run 037: 0.60 ns); sign-off's hold and
  setup at the macros pass, and the tree stage was not changed for it.
- the placement stage's scan stitch can still put a synchronizer's first stage before a
  lockup latch; the final ECO moves it (`flow/scripts/scan_restitch.tcl`), as it did for chain
  6 in run 038.
- the rounds' second shift hold pass may put a delay cell on a net whose functional slack is
  less than the cell's delay (run 038: 0.69 ns on `u_can_rx[7]/field[4]`, which the final
  ECO's sizing then covered).
- the strict antenna check lets two gate polygons of `u_reg_file/_2774_` stand at 200.1 on
  Metal4 against the limit of 200 (the check lets a ratio up to 220 stand); they are not repaired.
- run 040's stages up to the third ECO round are run 039's: the flow of commit 22cabfa was not
  run from synthesis, which a clean `make` does, since `flow/config.mk` changed. The changes of
  22cabfa act in the final ECO and the GDS stage only.
- the ECO rounds 1 to 3 still repair fan-out with the pin diodes on their nets, so each round's
  shift step splits six BIST data nets again behind a new `sg13g2_buf_1` (2,260 fan-out
  buffers after round 3); the final ECO's stages take the diodes off first, and its routed
  slew check makes a weak driver of a slow macro input a `sg13g2_buf_8`.
- a macro input over 0.55 ns behind a driver that is not a buffer is listed by the final ECO
  and left; none was in run 040.
