# Gomti-TCU hand-off views

# signed-off database and constraints
VIEWS_ODB ?= $(BUILD_DIR)/6_final.odb
VIEWS_GDS ?= $(BUILD_DIR)/6_final.gds
VIEWS_DEF ?= $(BUILD_DIR)/6_final.def
VIEWS_NETLIST ?= $(BUILD_DIR)/6_final.v
VIEWS_SDCS ?= $(FLOW_DIR)/sdc/gomti_tcu_func.sdc $(FLOW_DIR)/sdc/gomti_tcu_shift.sdc
VIEWS_DIR ?= build/views
VIEWS_THREADS ?= 2
VIEWS_RCX_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
PYTHON_EXE ?= python3

# Sign-off's corners, each with its scale of the nominal extraction's capacitance.
VIEWS_CORNER_SCALES = slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES = $(patsubst gomti_tcu_%.sdc,%,$(notdir $(VIEWS_SDCS)))

VIEWS_OUT = $(abspath $(VIEWS_DIR))
VIEWS_SESSION = VIEWS_OUT=$(VIEWS_OUT) VIEWS_ODB=$(abspath $(VIEWS_ODB)) NUM_CORES=$(VIEWS_THREADS) \
  openroad -no_init -exit -threads $(VIEWS_THREADS) $(FLOW_DIR)/scripts/views_write.tcl
VIEWS_STEP = VIEWS_OUT=$(VIEWS_OUT) $(FLOW_DIR)/scripts/views_step.sh

VIEW_GDS = $(VIEWS_OUT)/gds/$(DESIGN_NAME).gds
VIEW_LEF = $(VIEWS_OUT)/lef/$(DESIGN_NAME).lef
VIEW_NETLISTS = $(VIEWS_OUT)/verilog/$(DESIGN_NAME).v $(VIEWS_OUT)/verilog/$(DESIGN_NAME).pg.v
VIEW_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/spef/$(DESIGN_NAME)_$(corner).spef)
VIEW_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/lib/$(DESIGN_NAME)_$(corner).lib)
VIEW_SDCS = $(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/sdc/$(DESIGN_NAME)_$(mode).sdc)
VIEW_FILES = $(VIEW_GDS) $(VIEW_LEF) $(VIEW_NETLISTS) $(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_SDCS)

# Every view is written afresh from the files named above, and none of them has a rule here, so
# that a hand-off never rebuilds the database that was signed off. One session runs at a time,
# on VIEWS_THREADS threads.
.PHONY: views views-inputs views-gds views-lef views-netlist views-spef views-lib views-sdc views-check
views: views-gds views-lef views-netlist views-spef views-lib views-sdc views-check
	@VIEWS_OUT=$(VIEWS_OUT) $(FLOW_DIR)/scripts/views_list.sh $(VIEW_FILES)

views-inputs:
	@for file in $(VIEWS_ODB) $(VIEWS_GDS) $(VIEWS_DEF) $(VIEWS_NETLIST) $(VIEWS_SDCS) $(VIEWS_RCX_RULES); do \
	  if [ ! -s $$file ]; then echo "views: no input $$file" >&2; exit 1; fi; \
	done
	rm -f $(VIEW_FILES) $(VIEWS_OUT)/views.txt $(VIEWS_OUT)/logs/*
	mkdir -p $(addprefix $(VIEWS_OUT)/,gds lef verilog spef lib sdc logs)

# GDS with the seal ring and fill, as the GDS stage wrote it
views-gds: views-inputs
	$(VIEWS_STEP) gds $(VIEW_GDS) -- bash -c "cp $(VIEWS_GDS) $(VIEW_GDS) && \
	  $(PYTHON_EXE) $(FLOW_DIR)/scripts/views_gds.py $(VIEW_GDS) $(VIEWS_DEF) $(DESIGN_NAME)"

# abstract of the chip
views-lef: views-inputs
	$(VIEWS_STEP) lef $(VIEW_LEF) -- env VIEWS_STEP=lef $(VIEWS_SESSION)

# final netlist without and with supply pins
views-netlist: views-inputs
	$(VIEWS_STEP) netlist $(VIEW_NETLISTS) -- env VIEWS_STEP=netlist VIEWS_NETLIST=$(abspath $(VIEWS_NETLIST)) $(VIEWS_SESSION)

# parasitics at each corner
views-spef: views-inputs
	$(VIEWS_STEP) spef $(VIEW_SPEFS) -- env VIEWS_STEP=spef VIEWS_RCX_RULES=$(VIEWS_RCX_RULES) \
	  VIEWS_CORNER_SCALES="$(VIEWS_CORNER_SCALES)" $(VIEWS_SESSION)

# timing model of each corner in the functional mode, the first of VIEWS_SDCS, one session a
# corner
views-lib: views-spef
	for corner in $(VIEWS_CORNERS); do \
	  $(VIEWS_STEP) lib_$$corner $(VIEWS_OUT)/lib/$(DESIGN_NAME)_$$corner.lib -- env VIEWS_STEP=model \
	    VIEWS_CORNER=$$corner VIEWS_FUNC_SDC=$(abspath $(firstword $(VIEWS_SDCS))) $(VIEWS_SESSION) || exit 1; \
	done

# constraints of each mode, with the sign-off helper's references resolved on this layout
views-sdc: views-spef
	for sdc in $(abspath $(VIEWS_SDCS)); do \
	  mode=$$(basename $$sdc .sdc); mode=$${mode#$(DESIGN_NAME)_}; \
	  $(VIEWS_STEP) sdc_$$mode $(VIEWS_OUT)/sdc/$(DESIGN_NAME)_$$mode.sdc -- env VIEWS_STEP=sdc \
	    VIEWS_MODE=$$mode VIEWS_SDC=$$sdc VIEWS_CORNERS="$(VIEWS_CORNERS)" $(VIEWS_SESSION) || exit 1; \
	done

# Read the netlist, SPEF and SDC back in OpenSTA alone at each corner in each mode, and each
# corner's timing model with them.
views-check: views-netlist views-spef views-lib views-sdc
	for mode in $(VIEWS_MODES); do \
	  for corner in $(VIEWS_CORNERS); do \
	    $(VIEWS_STEP) check_$${mode}_$$corner -- env VIEWS_MODE=$$mode VIEWS_CORNER=$$corner \
	      sta -no_init -exit -threads $(VIEWS_THREADS) $(FLOW_DIR)/scripts/views_check.tcl || exit 1; \
	  done; \
	done
