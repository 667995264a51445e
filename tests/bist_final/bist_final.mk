# BIST run on the final netlist with the kit's SRAM models

BIST_NETLIST ?= build/gomti_tcu/6_final.v
BIST_FAULT ?=
BIST_DIR = build/h_bist
BIST_RUN = $(BIST_DIR)/$(if $(BIST_FAULT),fault,clean)

.PHONY: bist-final

# March C- on all nine macros, started and read back over SPI
# BIST_FAULT=MACRO:ADDRESS:BIT:VALUE plants a stuck cell in a copy of that macro's model;
# MACRO:B_DOUT:BIT:VALUE and MACRO:B_ADDR:BIT:VALUE a stuck bit of a capture RAM's port B
# read data or port B address.
bist-final:
	@mkdir -p $(BIST_DIR)
	set -o pipefail; bash tests/bist_final/run.sh $(BIST_NETLIST) $(BIST_RUN) $(BIST_FAULT) 2>&1 | tee $(BIST_RUN).log
