# Gomti-TCU flow settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = gomti_tcu
export DESIGN_NICKNAME = gomti_tcu
export PLATFORM = ihp-sg13g2
export NUM_CORES ?= 8

# sources, in design.json's order
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))"))
export SDC_FILE = $(FLOW_DIR)/sdc/gomti_tcu_func.sdc
export SHIFT_SDC_FILE = $(FLOW_DIR)/sdc/gomti_tcu_shift.sdc
# The RTL's own merge key width holds unless a trial sets another on make's command line.
ifdef MERGE_KEY_WIDTH
export VERILOG_TOP_PARAMS = MERGE_KEY_WIDTH $(MERGE_KEY_WIDTH)
endif

# kit views for the own stages, timed at the slow corner until the clock tree
export KIT_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF = $(KIT_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(KIT_DIR)/lef/sg13g2_stdcell.lef
export SC_SLOW_LIB = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SC_FAST_LIB = $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export SC_TYP_LIB = $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# kit SRAMs and pads
# The two-port macro has views only in the kit, not in the flow's platform, so every SRAM is
# taken from the kit for one consistent set.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export MACRO_NAMES = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(SRAM_DIR)/lef/$(macro).lef) \
  $(KIT_DIR)/lef/sg13g2_io.lef $(KIT_DIR)/lef/bondpad_70x70.lef
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(MACRO_NAMES),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib) \
  $(KIT_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(MACRO_NAMES),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib) \
  $(KIT_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(MACRO_NAMES),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib) \
  $(KIT_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export ADDITIONAL_GDS = $(foreach macro,$(MACRO_NAMES),$(SRAM_DIR)/gds/$(macro).gds) \
  $(KIT_DIR)/gds/sg13g2_io.gds $(KIT_DIR)/gds/bondpad_70x70.gds

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_HIER_SEPARATOR = /
# Map for delay: the area script of ABC gives faster logic on this kit than its speed script.
export ABC_AREA = 1
# Keep ABC off the pad cells, which it would otherwise take for buffers.
export DONT_USE_CELLS += sg13g2_IOPad*
export DONT_BUFFER_PORTS = 1

# floorplan
export CORE_UTILIZATION = 0.52
# RTL freeze: the core and die outline that the 52% starting utilization gave the frozen RTL
# (core 2,056.32 um square, die 2,780 um square) are fixed from the freeze on.
export FROZEN_CORE_SIDE_UM = 2056.32
# Tie cells sit beside their loads.
export TIE_SEPARATION_UM = 0
export SEAL_AND_BONDPAD_UM = 140
export IO_CELL_UM = 180
export CORE_RING_SPACE_UM = 40
export SOUTH_BAND_UM = 120
export CAPTURE_GAP_UM = 100
export MACRO_HALO_UM = 10

# power grid, sized by hand for at most 19 mV of static drop at the power-virus power
export RING_WIDTH_UM = 10.0
export RING_SPACING_UM = 5.0
export RING_OFFSET_UM = 4.5
export TOP1_WIDTH_UM = 6.0
export TOP1_PITCH_UM = 60.0
# 10 um TopMetal2 stripes keep 20 um between the nets, four times the 5 um of TM2.bR.
export TOP2_WIDTH_UM = 10.0
export TOP2_PITCH_UM = 60.0
export MACRO_STRAP_WIDTH_UM = 2.0
export MACRO_STRAP_PITCH_UM = 40.0

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
# The cells fill 39% of the free core at placement. At a target density of 0.62 the placer packed
# the logic bands between the ring RAM rows to 0.75, and the tree, scan and repairs took them to
# 0.95 to 1.0 in 100 um bins, so that the ECO's buffers were legalized up to 146 um from their
# drivers and its reroutes detoured round the full bins (run 029). At 0.48 no bin passes 0.6 at
# placement or 0.9 after the tree, for 11% more wire.
export PLACE_DENSITY = 0.48

# clock tree
# Liberty's fan-out limit of 8 holds on clock nets too.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
# Buffers every 300 um along the H-tree: at 100 um the register tree of clk was 19 buf_8 stages
# deep, 3.4 to 4.5 ns at the slow corner after routing (run 017); at 300 um its placed estimate
# falls by 0.8 ns and its spread by a third (clock tree trials, run 024).
export CTS_BUF_DISTANCE = 300
# SRAM clock pins are tapped this much ahead of the balanced register leaves of clk at the slow
# corner: the macros' input hold (1.05 ns) less a register's clock-to-output (0.47 ns), so that a
# register at the macro's pins meets it without delay cells (specification, Clocks).
export SRAM_CLOCK_ADVANCE_NS = 0.6
# Leaves of clk earlier than this percentile of all leaves' arrival, on global routes at the slow
# corner, get buffers in front of their registers, one for each step of lag.
export CLOCK_BALANCE_PERCENTILE = 90
export CLOCK_BALANCE_STEP_NS = 0.12
# A clock gate whose latest leaf comes more than this after the leaf target takes an earlier
# tap of clk on its clock input; gates and test muxes whose taps within 400 um miss their target
# by more look as far as CLOCK_TAP_RADIUS_UM through a buffer (specification, Clock tree targets).
export CLOCK_PULL_TOLERANCE_NS = 0.15
export CLOCK_TAP_RADIUS_UM = 800
# delay of the buffer that drives a far tap's wire: an sg13g2_buf_8 with a short load at the slow
# corner takes 0.17 to 0.20 ns (run 031, routed)
export CLOCK_TAP_BUFFER_NS = 0.2
# A clock net that the final ECO gives a repeater keeps on its driver each load within this
# distance with no macro between them; the repeater takes the loads beyond (eco_final.tcl)
export CLOCK_REPEAT_KEEP_UM = 300
# The final ECO hangs a falling-edge element straight on a tap only within this distance, and a
# farther one through a buffer of its own: a lockup latch hung straight on a tap net about
# 400 um away saw a 180.7 ps edge at the typical corner, over sign-off's 150 ps (run 033).
export CLOCK_FALL_DIRECT_UM = 150

# timing repair after the tree, at the slow and fast corners
export SETUP_MARGIN_NS = 0.2
export HOLD_MARGIN_NS = 0.05
# Hold repair adds no delay where setup slack would fall below this margin: after the tree, where
# routing still costs setup paths about half a nanosecond, and in the ECO on extracted wires.
export CTS_HOLD_SETUP_MARGIN_NS = 0.6
export HOLD_SETUP_MARGIN_NS = 0.2
# Shift hold repair, which cannot see functional setup, first keeps off nets with less than this
# functional setup slack at the slow corner (a delay cell costs up to 1.5 ns there), then off
# nets below the hold repair's setup margin.
export FUNC_GUARD_NS = 1.5
# The ECO takes out earlier delay cells on nets with less functional setup slack than this, and
# repairs their hold again where it costs no setup.
export HOLD_REMOVE_SLACK_NS = 0.3
# extra hold margin at the tester's inputs in shift (the tester holds 2 ns after clk at the pin)
export TESTER_HOLD_MARGIN_NS = 0.3
# The ECO gives a buf_8 at its driver to each data net whose ramp there is over this at the slow
# corner on extracted wires: the nets that route round an SRAM.
export LONG_NET_SLEW_NS = 1.0
# Wires longer than this are buffered after the tree.
export MAX_WIRE_UM = 400

# routing
# Global-route adjustments that leave Metal2 and Metal3 room for pin access.
export GRT_ADJUST_METAL2 = 0.3
export GRT_ADJUST_METAL3 = 0.3
export GRT_ADJUST_UPPER = 0.1
export GRT_CONGESTION_ITERATIONS = 20
export ANTENNA_MARGIN_PCT = 30
# A diode on an SRAM output's net within this distance of a gate on that net serves the gate
# (flow/scripts/macro_diodes.tcl); legalization beside the read registers moved some new diodes
# 25 to 90 um from their gates in a trial on the clock tree's database.
export DIODE_RADIUS_UM = 50
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
# Metal2 is crowded at these adjustments: the detailed router's first three passes leave about
# 44,000, 23,000 and 23,000 markers at about ten minutes each, and the fourth 1,258 in five
# minutes (run 013). Later passes work only round the markers left, so the router runs on until
# it is clean or reaches this cap.
export DETAILED_ROUTE_ITERATIONS = 30
# The ECO routes its changed nets and antenna diodes until clean; on a copy of run 013's routed
# database each of its three routes stopped by itself at no marker, after 9, 7 and 4 passes.
export ECO_ROUTE_ITERATIONS = 20

# scan chains
# A chain stitched in placement order steps about a flop pitch; a chain cut across the core
# steps hundreds of microns.
export SCAN_HOP_UM = 40
