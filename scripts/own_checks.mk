# Gomti-TCU own sign-off checks

SHELL := /bin/bash

# inputs from the whole sign-off run and the final layout
OWN_SIGNOFF_OUT ?= build/signoff/full
OWN_GDS ?= build/gomti_tcu/6_final.gds
OWN_DEF ?= build/gomti_tcu/6_final.def
OWN_DIR = build/own_checks
OWN_CHECK_TARGETS = scan-shift four-state-rtl four-state-netlist clock-slew tm2-spacing capture-phase layout-figures ir-maps signal-layers bist-final antenna-strict

.PHONY: own-checks $(OWN_CHECK_TARGETS)

# Run every check, even after a failure, and list the verdicts.
own-checks:
	@mkdir -p $(OWN_DIR); \
	failed=""; \
	for check in $(OWN_CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: all passed"

# scan shift through every chain of the final netlist
scan-shift:
	@mkdir -p $(OWN_DIR)
	set -o pipefail; bash scripts/scan_shift.sh $(OWN_SIGNOFF_OUT)/layout/final.v $(OWN_DIR)/scan_shift 2>&1 | tee $(OWN_DIR)/scan_shift.log

# control outputs known after reset, on the RTL and the final netlist
four-state-rtl:
	@mkdir -p $(OWN_DIR)
	set -o pipefail; bash scripts/four_state.sh rtl $(OWN_DIR)/four_state_rtl 2>&1 | tee $(OWN_DIR)/four_state_rtl.log

four-state-netlist:
	@mkdir -p $(OWN_DIR)
	set -o pipefail; bash scripts/four_state.sh $(OWN_SIGNOFF_OUT)/layout/final.v $(OWN_DIR)/four_state_netlist 2>&1 | tee $(OWN_DIR)/four_state_netlist.log

# clock tree slew against the SDC's clock-path limit, each mode at each corner
clock-slew:
	@mkdir -p $(OWN_DIR)
	set -o pipefail; bash scripts/clock_slew.sh $(OWN_SIGNOFF_OUT)/layout/final.odb $(OWN_SIGNOFF_OUT)/parasitics $(OWN_DIR)/clock_slew 2>&1 | tee $(OWN_DIR)/clock_slew.log

# TopMetal2 wide-line spacing in the final GDS
tm2-spacing:
	@mkdir -p $(OWN_DIR)
	set -o pipefail; bash scripts/tm2_spacing.sh $(OWN_GDS) $(OWN_DIR)/tm2_spacing 2>&1 | tee $(OWN_DIR)/tm2_spacing.log

# capture port phase at the pins
capture-phase:
	@mkdir -p $(OWN_DIR)
	set -o pipefail; bash scripts/capture_phase.sh $(OWN_SIGNOFF_OUT)/layout/final.odb $(OWN_SIGNOFF_OUT)/parasitics $(OWN_DIR)/capture_phase 2>&1 | tee $(OWN_DIR)/capture_phase.log

# utilization, clock latency and skew
# clk skew targets at the slow corner (specification, Clocks: clock tree targets)
CLK_SKEW_TARGET_FUNC_NS ?= 0.8
CLK_SKEW_TARGET_SHIFT_NS ?= 1.0
layout-figures:
	@mkdir -p $(OWN_DIR)
	set -o pipefail; CLK_SKEW_TARGET_FUNC_NS=$(CLK_SKEW_TARGET_FUNC_NS) CLK_SKEW_TARGET_SHIFT_NS=$(CLK_SKEW_TARGET_SHIFT_NS) \
	  bash scripts/layout_figures.sh $(OWN_SIGNOFF_OUT)/layout/final.odb $(OWN_SIGNOFF_OUT)/parasitics $(OWN_DIR)/layout_figures 2>&1 | tee $(OWN_DIR)/layout_figures.log

# IR drop maps into doc/images, drawn by matplotlib in a virtual environment of the build folder
# (the system's Python is externally managed, and a clean machine has no matplotlib), at the
# versions that drew the committed maps
IR_MAPS_VENV = build/python
IR_MAPS_PACKAGES = matplotlib==3.11.2 numpy==2.4.6

ir-maps:
	@mkdir -p $(OWN_DIR)
	$(IR_MAPS_VENV)/bin/python -c "import matplotlib, numpy" 2>/dev/null || \
	  { rm -rf $(IR_MAPS_VENV) && python3 -m venv $(IR_MAPS_VENV) && \
	    $(IR_MAPS_VENV)/bin/pip install -q --disable-pip-version-check $(IR_MAPS_PACKAGES); }
	set -o pipefail; IR_MAPS_PYTHON=$(IR_MAPS_VENV)/bin/python bash scripts/ir_maps.sh $(OWN_SIGNOFF_OUT) $(OWN_IR_LABEL) 2>&1 | tee $(OWN_DIR)/ir_maps.log

# antennas in the final GDS with the metal and gates inside the macros, by the kit's deck made
# stricter; it takes over half an hour on one core, so the sign-off rule starts it first
antenna-strict:
	@mkdir -p $(OWN_DIR)
	set -o pipefail; ANTENNA_DEF=$(OWN_DEF) ANTENNA_LEFS="$(SC_LEF) $(ADDITIONAL_LEFS)" \
	  bash scripts/antenna_strict.sh $(OWN_GDS) $(OWN_DIR)/antenna_strict 2>&1 | tee $(OWN_DIR)/antenna_strict.log

# signal and clock wiring on Metal1 to Metal5; ports above it only on bond pads
signal-layers:
	@mkdir -p $(OWN_DIR)
	set -o pipefail; python3 scripts/signal_layers.py $(OWN_DEF) $(OWN_DIR)/signal_layers.tsv 2>&1 | tee $(OWN_DIR)/signal_layers.log
