# Gomti-TCU build

SHELL := /bin/bash
CONFIG := signoff/gomti_tcu.toml
THREADS ?= 8

.PHONY: all bench mutants coverage ci model signoff unit-tests clean

all: place

# testbench on the RTL
bench:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/bench

# testbench, coverage and mutants, as CI runs them
mutants:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# datapath unit bench and the two-part shared SPI test
unit-tests:
	tests/datapath/run.sh build/datapath_unit
	tests/two_part_spi/run.sh build/two_part_spi

# protocol models, outside CI
model:
	model/murphi/run_models.sh build/murphi

# flow stages: synthesis, floorplan, placement, early sign-off, floorplan check
include flow/flow.mk

# own checks of what sign-off does not measure
include scripts/own_checks.mk

# BIST run on the final netlist with the kit's SRAM models
include tests/bist_final/bist_final.mk

# hand-off views of the final database
include flow/views.mk

# everything from a clean checkout to the GDS, the whole sign-off run and the own checks
signoff:
	status=0; \
	$(MAKE) signoff-flow || status=1; \
	$(MAKE) unit-tests || status=1; \
	exit $$status

# what CI runs
ci: mutants place early check-floorplan

clean:
	rm -rf build/gomti_tcu build/signoff
