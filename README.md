# Gomti-TCU

Gomti-TCU is a twelve-channel vehicle bus trace capture chip on IHP SG13G2. It listens to
eight CAN FD buses, two FlexRay channels and two 100 Mb/s RMII Ethernet ports, stamps each
frame with a 48-bit time, keeps the accepted frames of each channel in a ring in SRAM, and
after a trigger streams them to a host, oldest first, over a 16-bit source-synchronous
capture port at 57.5 MHz. The host configures it over SPI. The core runs at 115 MHz in a
68-pad ring with nine SRAM macros.

<img src="doc/images/gomti_tcu_layout_run038.png" alt="Final layout of run 038" width="400">

Final layout of run 038, the layout of release 1.1.

**Release 1.1, not signed off.** Release 1.1 is commit 5a68a71 with the layout of run 038. It
lays out five RTL changes since release 1.0, each for a bench case that failed on the released
RTL: a CAN frame is judged at its sixth end-of-frame bit, a ring keeps room for a longest
record so that a frame that leaves no record frees none, an RMII frame ended by the software
reset past byte 128 keeps its length, BIST reads port B of the capture RAMs, and the FlexRay
receivers take a TSS of 1 to 16 bits (specification, RTL freeze). The SPI inputs are timed
from the falling edge of `spi_sclk` and the SPI handshake is bounded to one core cycle
(specification, Timing exceptions). Run 038 built the layout with `make gds` from a clean
checkout of commit 8e34708 and an empty HOME; its final ECO ran again at commit 5a68a71, which
moves a synchronizer's first stage off a lockup latch in the scan chains, as sign-off's
crossings check asked of the first final database. Sign-off, the own checks and the unit tests
ran with `make signoff` in a clean checkout of commit 5a68a71 on those stage results (runs/,
"Layout of the changed RTL (release 1.1)"). Its verdict is SIGNOFF OPEN, with 28 checks
passing: every check passes but the routing check's `top_layer` item, which stays under its
`tool:` row in `signoff/pending` (it counts the bond pads' ports on TopMetal2 as wires above
Metal5); `lock` had no locked limits to compare in that clone and passes in the working
checkout. Only SIGNOFF PASS signs a design off, so release 1.1 is not signed off, and `signoff
run --release` was not run. Every own check passes (Gomti-TCU own sign-off checks, Latest
results). Later commits add only documents and the records of run 038. The figures below come
from run 038 unless another run is named.

Release 1.0 (commit a4c7be8, run 037) is superseded: its RTL has the five faults above. Release
1.1's layout uses every stage script of release 1.0, with one addition to the final ECO
(`flow/scripts/scan_restitch.tcl`), so no script of an earlier ECO or metal change is left
outside the build.

**RTL freeze.** The RTL is frozen from the commit that declares it here and in the
specification (Floorplan, RTL freeze); its RTL was that of commit 02f39e6, then that of commit
aaab9db (the filter engine's search order, for a failing workload run), and is now that of
commit 7297a75 (the five changes above, each for a failing bench case). The outline is fixed:
die 2,780 um square (7,728,400 um2), core 2,056.32 um square. A later RTL change needs a
reason from a report, a review finding or a failing test.

## Targets and results

Figures at the slow corner include 5% derates early and late, 250 ps of setup uncertainty,
scan flops and clock gates. Sign-off's figures are on extracted wires, one corner a session.
Run 038 is the layout of release 1.1. Run 037 is the release run of release 1.0, with the RTL
before the five changes (a clean checkout of commit a4c7be8); runs 036 and 035 gave its
database and figures too. Run 033 is the whole run before those (SIGNOFF FAIL on one register
clock pin), run 031 the one before that (SIGNOFF OPEN), and run 027 the last whole run before
the placement density change.

| Target | Specification | Result | Run |
|---|---|---|---|
| Func setup, slow corner | no negative slack | +0.073 ns, on the stamp filter's clear broadcast; the SPI handshake's paths, now bounded to one core cycle, +0.196 ns (run 037: +0.067 ns; run 033: +0.056 ns; run 027: -2.89 ns) | 038 |
| Func setup, typical and fast | no negative slack | +2.98 ns and +3.37 ns; every `spi_sclk` path, with `spi_mosi` and `spi_cs_n` timed from the falling edge, met at every corner (worst +2.46 ns at slow, `rst_n` to `spi_miso`; `spi_mosi` +4.21 ns at fast) | 038 |
| Hold, both modes, every corner | no negative slack | worst +0.050 ns (shift, fast); func +0.051 ns at fast, +0.159 ns at slow | 038 |
| Scan shift | 40 ns | setup +7.46 ns at slow | 038 |
| Clocks | clock pin slew 150 ps at typical; port registers near their mean arrival | pass, 16 of 16 items | 038 |
| Clock tree targets | clk skew 0.8 ns (func), 1.0 ns (shift) at slow; SRAM clock pins 0.6 ns ahead; 0.6 ns clock-path transition | func skew 0.684 ns at slow over 9,265 registers (2.835 to 3.519 ns), shift 0.684 ns over 9,733, both met (run 037: 0.517 and 0.581 ns); SRAM clock pins 0.51 ns ahead of the registers' mean, short of the 0.6 ns target (run 037: 0.60 ns); clock-path slew worst 0.529 ns at slow, none over 0.6 ns (own checks layout-figures and clock-slew) | 038 |
| Electrical | Liberty's and the SDC's limits | pass, no pin over | 038 |
| Parasitics | every loaded net extracted | pass | 038 |
| Cells | about 31,000 placed (the plan's estimate) | 58,029 synthesized and 81,701 placed (sign-off's counts); by the project's classes (scripts/cell_classes.tcl): 53,640 logic, 6,795 tie, 6,802 tree, 2,414 hold, 11,886 repair, 349 antenna cells (run 037: 58,093 and 81,415) | 038 |
| Die | fixed at the RTL freeze | 2,780 um square (7,728,400 um2), core 2,056.32 um, 64.2% utilization (sign-off's figure); placement density 0.48 | 038 |
| Detailed route | no marker | 0 markers, no open or short; routing stage 32 min | 038 |
| Antenna | no violation | pass; a probe with the kit's antenna deck made stricter (no diode credit, as 'signoff help closing' gives it) reports 30 items inside three SRAM macros with ratios of 0.36 (Open, below; run 037: 0 items) | 038 |
| DRC | no marker | 0 markers (run 030: Metal2 density 34.44% against the kit's 35%, fixed in the GDS stage's fill; run 027: 1,364 TopVia2 markers, fixed in the grid); DRC took 67.6 minutes of the sign-off run | 038 |
| LVS | clean | clean | 038 |
| Power, IR | figure only; 1.6% at the power-virus power | 82.4 mW in the workload window at the typical corner, 51.7 mW of it in the core (clock 27.0, sequential 17.0, SRAMs 4.4 mW) and 30.7 mW in the pads; static drop 2.75 mV (0.229%) on VDD, 3.58 mV (0.298%) on VSS, maps `doc/images/ir_VDD_run038.png`, `ir_VSS_run038.png` (run 037: 81.6 mW, 0.235% and 0.248%) | 038 |
| Testbench | every run passes | 12 of 12, the workload run with all CAN channels started together; the cases of the five RTL changes sit in the runs `bus_corners`, `errors`, `reset`, `bist`, `full_rings` and `ethernet_drain` | 038 |
| Coverage | 90% lines and branches | 98.9% lines, 98.1% branches | 038 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93.3%), 15 of 20 (75%); every survivor argued in the specification, Verification | 038 |
| Workload window | the power-virus case | every channel at 99.9% (CAN) or 100% of its bus maximum, 340 of 340 filter hits, 0 idle port cycles, over 197.6 us | bench `workload` |
| Equivalence, structure, crossings, gate-level runs | equal; safe by structure; every run passes | pass; crossings 15 of 15 after the final ECO's scan change (the first final database failed one item); gatesim 24 of 24; planted faults 4 of 4 | 038 |
| Own checks | each passes | on run 038 every own check passes: scan-shift (9,724 flops in 8 chains), four-state (RTL and netlist), clock-slew, tm2-spacing, capture-phase (hold at the pins 3.80 ns at slow beyond the 2 ns needed), layout-figures, IR maps, signal-layers and BIST on the final netlist (9 of 9 macros; planted port B faults in capture RAMs 0 and 1 seen to fail) | 038 |
| Timing correlation | the flow's extraction within a few percent of sign-off's | the flow's final figures against sign-off's: func setup +0.07 ns at slow against +0.073 ns, hold +0.05 ns at fast in shift against +0.050 ns; clock arrivals read about 0.07 ns earlier in the flow's extraction at slow (run 031) | 038, 031 |
| Hand-off views | built from the final database | twelve views of run 038 in `build/views/` of a clone of its checkout, read back in OpenSTA: func setup +0.073 ns at slow, +2.978 ns at typical, +3.366 ns at fast; hold +0.051 ns (func) and +0.050 ns (shift) at fast | 038 |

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
on the final netlist, with planted port B faults seen to fail; the hand-off views and the
integration notes of release 1.1.

Open:

- the routing check's `top_layer` item counts the 50 bond pads of the pad ring, the ports of
  this wire-bonded chip on TopMetal2, as nets above Metal5; it stands under a `tool:` row in
  `signoff/pending`, and the own check `signal-layers` takes its place for the wiring (every
  signal and clock wire on Metal1 to Metal5). signoff 1.6d still counts them (tried again in
  runs 036, 037 and 038). The locked limit states a routing rule for a block, where this
  chip's ports must lie on its top metal. It keeps the verdict at SIGNOFF OPEN, so the design
  is not signed off and `signoff run --release` was not run.
- the SRAM clock pins come 0.51 ns ahead of the registers' mean arrival of `clk` at the slow
  corner in run 038, against the tree's 0.6 ns target (run 037: 0.60 ns); sign-off's hold and
  setup at the macros pass, and the tree stage was not changed for it.
- the placement stage's scan stitch can still put a synchronizer's first stage before a
  lockup latch; the final ECO moves it (`flow/scripts/scan_restitch.tcl`), as it did for chain
  6 in run 038.
- the rounds' second shift hold pass may put a delay cell on a net whose functional slack is
  less than the cell's delay (run 038: 0.69 ns on `u_can_rx[7]/field[4]`, which the final
  ECO's sizing then covered).
- the stricter antenna probe ('signoff help closing') reports 30 items in run 038's GDS (0 in
  run 037's), at three places inside SRAM macros (ring RAMs 3 and 5 and the filter RAM), each
  a pair of gates with an antenna ratio of 0.36 against the limit of 200; their cause was not
  traced. Sign-off's antenna check passes.
