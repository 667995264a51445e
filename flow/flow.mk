# Gomti-TCU flow rules

BUILD_DIR ?= build/gomti_tcu
include flow/config.mk
override BUILD_DIR := $(abspath $(BUILD_DIR))
export BUILD_DIR
export FLOW_DIR

ORFS_RESULTS = $(BUILD_DIR)/orfs/results/ihp-sg13g2/gomti_tcu/base
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(BUILD_DIR)/orfs
OPENROAD = openroad -no_init -exit -threads $(NUM_CORES)
STAGE_SCRIPTS = $(FLOW_DIR)/scripts/load.tcl $(SDC_FILE) $(SHIFT_SDC_FILE)

.PHONY: synth floorplan pdn place timing route-estimate early check-floorplan

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb

# synthesis in the flow's scripts
# Yosys's ABC can hang with a long TMPDIR and no terminal, so it gets /tmp.
$(BUILD_DIR)/1_synth.v: $(VERILOG_FILES) $(FLOW_DIR)/config.mk
	mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	TMPDIR=/tmp $(ORFS) $(ORFS_RESULTS)/1_2_yosys.v >$(BUILD_DIR)/logs/1_synth.log 2>&1 || (tail -40 $(BUILD_DIR)/logs/1_synth.log; exit 1)
	cp $(BUILD_DIR)/orfs/reports/ihp-sg13g2/gomti_tcu/base/synth_stat.txt $(BUILD_DIR)/reports/1_synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# own stages, each from the previous database
$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v $(FLOW_DIR)/scripts/floorplan.tcl $(STAGE_SCRIPTS)
	set -o pipefail; $(OPENROAD) $(FLOW_DIR)/scripts/floorplan.tcl 2>&1 | tee $(BUILD_DIR)/logs/2_floorplan.log

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/2_floorplan.odb $(FLOW_DIR)/scripts/pdn.tcl $(STAGE_SCRIPTS)
	set -o pipefail; $(OPENROAD) $(FLOW_DIR)/scripts/pdn.tcl 2>&1 | tee $(BUILD_DIR)/logs/3_pdn.log

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/3_pdn.odb $(FLOW_DIR)/scripts/place.tcl $(FLOW_DIR)/scripts/macro_diodes.tcl $(STAGE_SCRIPTS)
	set -o pipefail; $(OPENROAD) $(FLOW_DIR)/scripts/place.tcl 2>&1 | tee $(BUILD_DIR)/logs/4_place.log

# placed timing in each mode
timing: $(BUILD_DIR)/reports/4_place_func.rpt $(BUILD_DIR)/reports/4_place_shift.rpt

$(BUILD_DIR)/reports/4_place_%.rpt: $(BUILD_DIR)/4_place.odb $(FLOW_DIR)/scripts/report_timing.tcl $(STAGE_SCRIPTS)
	set -o pipefail; REPORT_MODE=$* REPORT_SDC=$(FLOW_DIR)/sdc/gomti_tcu_$*.sdc \
	  $(OPENROAD) $(FLOW_DIR)/scripts/report_timing.tcl 2>&1 | tee $@.log
	mv $@.log $@

# Timing of any stage's database, one corner a session in each mode, with placement
# parasitics: make stage-timing STAGE=5_cts (runs in parallel under make -j).
STAGE ?= 5_cts
STAGE_REPORTS = $(foreach mode,func shift,$(foreach corner,slow typ fast,$(BUILD_DIR)/reports/$(STAGE).$(mode).$(corner).rpt))
.PHONY: stage-timing
stage-timing: $(STAGE_REPORTS)
	@grep -H "^worst slack\|^tns" $(STAGE_REPORTS)

$(BUILD_DIR)/reports/$(STAGE).%.rpt: $(BUILD_DIR)/$(STAGE).odb $(FLOW_DIR)/scripts/report_stage.tcl $(STAGE_SCRIPTS)
	set -o pipefail; REPORT_DB=$< REPORT_MODE=$(word 1,$(subst ., ,$*)) REPORT_CORNER=$(word 2,$(subst ., ,$*)) \
	  openroad -no_init -exit -threads 1 $(FLOW_DIR)/scripts/report_stage.tcl >$@.log 2>&1
	mv $@.log $@

# congestion of the placed design, by global routing; about 17 minutes, so not part of place
route-estimate: $(BUILD_DIR)/4_place.odb $(FLOW_DIR)/scripts/route_estimate.tcl
	set -o pipefail; $(OPENROAD) $(FLOW_DIR)/scripts/route_estimate.tcl 2>&1 | tee $(BUILD_DIR)/logs/4_route_estimate.log

# constraints and taps of the placed design
early: $(BUILD_DIR)/4_place.odb
	signoff run signoff/gomti_tcu.toml --early $<

# floorplan and scan targets of the placed design
check-floorplan: $(BUILD_DIR)/4_place.odb
	set -o pipefail; $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/logs/check_floorplan.log

# clock tree, routing, ECO and GDS
.PHONY: scan cts route final gds

scan: $(BUILD_DIR)/5_1_scan.odb
cts: $(BUILD_DIR)/5_cts.odb
route: $(BUILD_DIR)/6_route.odb
final: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds

$(BUILD_DIR)/5_1_scan.odb: $(BUILD_DIR)/4_place.odb $(FLOW_DIR)/scripts/scan.tcl $(STAGE_SCRIPTS)
	set -o pipefail; $(OPENROAD) $(FLOW_DIR)/scripts/scan.tcl 2>&1 | tee $(BUILD_DIR)/logs/5_1_scan.log

$(BUILD_DIR)/5_2_cts.odb: $(BUILD_DIR)/5_1_scan.odb $(FLOW_DIR)/scripts/cts.tcl $(FLOW_DIR)/scripts/hold.tcl $(FLOW_DIR)/scripts/clock_balance.tcl $(STAGE_SCRIPTS)
	set -o pipefail; $(OPENROAD) $(FLOW_DIR)/scripts/cts.tcl 2>&1 | tee $(BUILD_DIR)/logs/5_2_cts.log

$(BUILD_DIR)/6_route.odb: $(BUILD_DIR)/5_cts.odb $(FLOW_DIR)/scripts/route.tcl $(FLOW_DIR)/scripts/macro_diodes.tcl $(STAGE_SCRIPTS)
	set -o pipefail; $(OPENROAD) $(FLOW_DIR)/scripts/route.tcl 2>&1 | tee $(BUILD_DIR)/logs/6_route.log

$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/5_2_cts.odb $(FLOW_DIR)/scripts/cts_shift.tcl $(FLOW_DIR)/scripts/hold.tcl $(STAGE_SCRIPTS)
	set -o pipefail; $(OPENROAD) $(FLOW_DIR)/scripts/cts_shift.tcl 2>&1 | tee $(BUILD_DIR)/logs/5_3_cts_shift.log

# ECO on the routed database in three rounds, each on the wires and extraction of the one
# before: the first balances clk on the extracted wires and repairs what routing changed, the next ones what the previous round's own
# routes changed (func setup at slow after each round: runs 027 and 028 -1.64, -2.89 and
# -0.95 ns at a placement density of 0.62; run 030 -0.29, -0.11 and +0.04 ns at 0.48).
ECO_SCRIPTS = $(FLOW_DIR)/scripts/eco.tcl $(FLOW_DIR)/scripts/macro_diodes.tcl $(FLOW_DIR)/scripts/hold.tcl $(FLOW_DIR)/scripts/clock_balance.tcl $(STAGE_SCRIPTS)
$(BUILD_DIR)/6_eco1.odb: $(BUILD_DIR)/6_route.odb $(ECO_SCRIPTS)
	set -o pipefail; ECO_IN=$(BUILD_DIR)/6_route.odb ECO_OUT=$(BUILD_DIR)/6_eco1 ECO_TAG=$(BUILD_DIR)/6_eco ECO_CLOCK_BALANCE=1 \
	  $(OPENROAD) $(FLOW_DIR)/scripts/eco.tcl 2>&1 | tee $(BUILD_DIR)/logs/7_eco.log

$(BUILD_DIR)/6_eco2.odb: $(BUILD_DIR)/6_eco1.odb $(ECO_SCRIPTS)
	set -o pipefail; ECO_IN=$(BUILD_DIR)/6_eco1.odb ECO_OUT=$(BUILD_DIR)/6_eco2 ECO_TAG=$(BUILD_DIR)/6_eco2 \
	  $(OPENROAD) $(FLOW_DIR)/scripts/eco.tcl 2>&1 | tee $(BUILD_DIR)/logs/7_eco2.log

$(BUILD_DIR)/6_eco3.odb: $(BUILD_DIR)/6_eco2.odb $(ECO_SCRIPTS)
	set -o pipefail; ECO_IN=$(BUILD_DIR)/6_eco2.odb ECO_OUT=$(BUILD_DIR)/6_eco3 ECO_TAG=$(BUILD_DIR)/6_eco3 \
	  $(OPENROAD) $(FLOW_DIR)/scripts/eco.tcl 2>&1 | tee $(BUILD_DIR)/logs/7_eco3.log

# The last misses of the third round, fixed by resizing cells where they stand (run 031), routed
# by the ECO's routing step, in two stages: the clock stage also balances clk once more and gives
# its falling-edge elements earlier taps; the hold stage then repairs sizing and hold on the clock
# stage's routed wires and writes the final database, DEF and netlist.
$(BUILD_DIR)/6_eco4.odb: $(BUILD_DIR)/6_eco3.odb $(FLOW_DIR)/scripts/eco_final.tcl $(FLOW_DIR)/scripts/scan_restitch.tcl $(ECO_SCRIPTS)
	set -o pipefail; ECO_IN=$(BUILD_DIR)/6_eco3.odb ECO_OUT=$(BUILD_DIR)/6_eco4 ECO_TAG=$(BUILD_DIR)/6_eco4 \
	  $(OPENROAD) $(FLOW_DIR)/scripts/eco_final.tcl 2>&1 | tee $(BUILD_DIR)/logs/7_eco4.log

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_eco4.odb $(FLOW_DIR)/scripts/eco_final.tcl $(FLOW_DIR)/scripts/scan_restitch.tcl $(ECO_SCRIPTS)
	set -o pipefail; ECO_IN=$(BUILD_DIR)/6_eco4.odb ECO_OUT=$(BUILD_DIR)/6_final ECO_TAG=$(BUILD_DIR)/6_eco5 ECO_FINAL_CLOCK=0 \
	  $(OPENROAD) $(FLOW_DIR)/scripts/eco_final.tcl 2>&1 | tee $(BUILD_DIR)/logs/7_eco5.log

# GDS of the final database, with the seal ring and fill
# KLayout exits with 0 after a script error, so the log is read for one.
GDS_FILES = $(KIT_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb $(FLOW_DIR)/scripts/gds.py
	set -o pipefail; PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	  klayout -n sg13g2 -zz -r $(FLOW_DIR)/scripts/gds.py -rd lyt_file=$(KIT_DIR)/sg13g2.lyt \
	  -rd map_file=$(KIT_DIR)/sg13g2.map -rd "lef_files=$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  -rd "gds_files=$(GDS_FILES)" -rd def_file=$(BUILD_DIR)/6_final.def -rd top=$(DESIGN_NAME) \
	  -rd gds_out=$(BUILD_DIR)/6_final.part.gds 2>&1 | tee $(BUILD_DIR)/logs/7_gds.log
	! grep -q "^ERROR" $(BUILD_DIR)/logs/7_gds.log
	mv $(BUILD_DIR)/6_final.part.gds $@

# Sign-off: every stage from synthesis to the final GDS, then every check of the command in both
# modes at all three corners, then the project's own checks, each a make target in OWN_CHECKS;
# the strict antenna check, the longest, runs beside the command from the start.
# The own checks run after a failed sign-off too, and the rule fails if either does.
SIGNOFF_THREADS ?= 8
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_ARGS ?=
OWN_CHECKS ?= own-checks
.PHONY: signoff-flow
signoff-flow: $(BUILD_DIR)/6_final.gds
	status=0; \
	mkdir -p $(OWN_DIR); \
	$(MAKE) --no-print-directory antenna-strict >$(OWN_DIR)/antenna_strict.make.log 2>&1 & antenna=$$!; \
	signoff run signoff/gomti_tcu.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out build/signoff/full || status=1; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target OWN_CHECK_TARGETS="$(filter-out antenna-strict,$(OWN_CHECK_TARGETS))" || status=1; \
	done; \
	wait $$antenna || { echo "own check failed: antenna-strict"; status=1; }; \
	tail -5 $(OWN_DIR)/antenna_strict.make.log; \
	exit $$status

# picture of the final layout for the documents
.PHONY: layout-image
layout-image: $(BUILD_DIR)/6_final.gds $(FLOW_DIR)/scripts/layout_image.py
	mkdir -p doc/images
	klayout -zz -r $(FLOW_DIR)/scripts/layout_image.py -rd gds_file=$< -rd lyp_file=$(KIT_DIR)/sg13g2.lyp \
	  -rd image_file=doc/images/gomti_tcu_layout.png -rd size=800
