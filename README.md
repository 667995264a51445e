# Gomti-TCU

Gomti-TCU is a twelve-channel vehicle bus trace capture chip on IHP SG13G2. It listens to
eight CAN FD buses, two FlexRay channels and two 100 Mb/s RMII Ethernet ports, stamps each
frame with a 48-bit time, keeps the accepted frames of each channel in a ring in SRAM, and
after a trigger streams them to a host, oldest first, over a 16-bit source-synchronous
capture port at 57.5 MHz. The host configures it over SPI. The core runs at 115 MHz in a
68-pad ring with nine SRAM macros.

<img src="doc/images/gomti_tcu_layout_run027.png" alt="Final layout of run 027" width="400">

Final layout of run 027, the whole run from a clean checkout.

**Status: not signed off, and not released.** Release 1.0 is not marked: sign-off is not
SIGNOFF PASS. Run 027 ran `make signoff` from a clean checkout of commit 030725f (the frozen
RTL of commit aaab9db); the checkout was moved forward before its routing stage to 0886f26
(repair on global routes) and before its ECO to 5e768e1, and after the ECO's first round to
b9d3f80 for a second round (runs/ has the record of what ran at which commit). Its verdict is
SIGNOFF FAIL. Run 028 then took run 027's final database through a third ECO round (commit
40f32fa) and ran sign-off's timing, parasitics, routing, netlist, power and IR checks on it, not
DRC or LVS. The flow now has that third round, and its grid stage a fix for run 027's DRC; no
whole run of the present flow has been made. What is open stands in `signoff/pending` with
its figure and cause.

**RTL freeze.** The RTL is frozen from the commit that declares it here and in the
specification (Floorplan, RTL freeze); its RTL was that of commit 02f39e6, and is now that
of commit aaab9db, whose one change (the filter engine's search order) a failing workload run
asked for. The outline is fixed: die 2,780 um square (7,728,400 um2), core 2,056.32 um
square. A later RTL change needs a reason from a report, a review finding or a failing test.

## Targets and results

Figures at the slow corner include 5% derates early and late, 250 ps of setup uncertainty,
scan flops and clock gates. Sign-off's figures are on extracted wires, one corner a session.
Run 027 is the whole run (sign-off at commit b9d3f80's flow on the database of the ECO's second
round); run 028 is its third ECO round under the checks named. Figures of run 017 (the last
whole run before this closure) are given where they show the change.

| Target | Specification | Result | Run |
|---|---|---|---|
| Func setup, slow corner | no negative slack | -0.95 ns, 29 of 20,807 endpoints (run 027: -2.89 ns, 41; run 017: -3.12 ns, 548), nets round the ring RAMs | 028, 027, 017 |
| Func setup, typical and fast | no negative slack | +1.70 ns and +3.89 ns | 027 |
| Hold, both modes, every corner | no negative slack | worst +0.045 ns (fast); shift hold at slow +0.10 ns (run 017: -0.092 ns at `trig_in`) | 027, 028 |
| Scan shift | 40 ns | setup +6.75 ns at slow | 027 |
| Clocks | clock pin slew 150 ps at typical; port registers near their mean arrival | pass; the divider's falling-edge flop is within the shift window (run 017: 1.50 ns against 1.2) | 027, 028 |
| Clock tree targets | clk skew 0.8 ns (func), 1.0 ns (shift) at slow; 0.6 ns clock-path transition | func skew 1.06 ns at slow over 9,257 registers, 2.54 to 3.60 ns, a miss (run 017: 2.11 ns); SRAM clock pins 0.48 ns ahead of the registers' mean (target 0.6); worst clock-path slew 0.42 ns at slow, none over (own checks layout-figures and clock-slew) | 028 |
| Electrical | Liberty's and the SDC's limits | 12 slew, 1 capacitance and 4 fan-out pins over at slow (run 027: 22, 3, 4; run 017: 74 slew, 38 capacitance); spi_miso's pad now within its 9.5 pF rating | 028, 027 |
| Parasitics | every loaded net extracted | pass (run 027: 630 nets whose names equalled their buffers', fixed) | 028 |
| Cells | about 31,000 placed (the plan's estimate) | 58,093 synthesized (sign-off's count); 79,309 placed: 53,712 logic, 6,820 tie, 5,732 tree, 1,754 hold, 11,183 repair, 293 antenna cells (run 017: 4,498 hold) | 027 |
| Die | fixed at the RTL freeze | 2,780 um square (7,728,400 um2), core 2,056.32 um, 62.8% utilization | 027 |
| Detailed route | no marker | 0 after 11 passes (44 min); no short (run 017: one short) | 027 |
| Antenna | no violation | pass | 027 |
| DRC | no marker | 1,364 TopVia2 markers (TV2.a, TV2.b) at the grid stage's stripe-end arrays; fixed in the grid stage, not yet run | 027 |
| LVS | clean | clean | 027 |
| Power, IR | figure only; 1.6% at the power-virus power | 46.3 mW of core power in the workload window; static drop 2.27 mV (0.19%) on VDD, 2.36 mV (0.20%) on VSS; maps `doc/images/ir_VDD_run028.png`, `ir_VSS_run028.png` (run 017: 45.1 mW, 0.18% and 0.15%) | 028, 017 |
| Testbench | every run passes | 12 of 12, the workload run now with all CAN channels started together | 027 |
| Coverage | 90% lines and branches | 98.5% lines, 97.9% branches | 027 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93.3%), 15 of 20 (75%); every survivor argued in the specification, Verification | 027 |
| Workload window | the power-virus case | every channel at 99.9% (CAN) or 100% of its bus maximum, 364 of 364 filter hits, 0 idle port cycles | bench `workload` |
| Equivalence, structure, crossings, gate-level runs | equal; safe by structure; every run passes | pass; gatesim 24 of 24; planted faults 4 of 4 | 028 |
| Own checks | each passes | on run 028: scan-shift, four-state, clock-slew, BIST on the final netlist (9 of 9 macros), IR maps pass; layout-figures fails on the clk skew above; on run 027 the netlist checks stopped on the name clash | 028, 027 |
| Timing correlation | the flow's extraction within a few percent of sign-off's | the five worst endpoints equal to the picosecond (run 017's ECO read 0.65 ns optimistic) | 025, 028 |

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
per-port board loads and a clock-path transition limit; a clock tree balanced on global routes
with the SRAM clocks ahead of the registers, which took the hold delay cells from 4,498 (run
017) to 1,754; hold repair that keeps off setup-critical nets; the ECO's timing equal to
sign-off's; routing without marker or short; LVS; the BIST run on the final netlist; the
hand-off views; the integration notes.

Open, each in `signoff/pending` with its figure and cause:

- func setup at the slow corner, -0.95 ns after the third ECO round (run 028): the ring
  controllers' logic lies north of their ring RAMs and each macro's pins on its south edge,
  so their data nets route round the macros;
- electrical: 12 slew, 1 capacitance and 4 fan-out pins at slow (nets round the ring RAMs,
  the constant test_mode pad net, and gated clock roots that the tree stage split into 9 or
  10 groups);
- DRC: run 027's TopVia2 markers, fixed in the grid stage and not yet through a whole run;
- the routing check's `top_layer` item counts the bond pad ports of the pad ring; it stands
  under a `tool:` row, and the own check `signal-layers` takes its place for the wiring.

Power and static IR were last measured whole in run 017 (75.5 mW, 0.18% on VDD); the IR maps
after the grid changes and the release run of `make signoff` from a clean checkout of the
present flow are still to be made.
