# ----------------------------------------------------------------------------
# Makefile : build, test and sign-off of sittellon_nb
# ----------------------------------------------------------------------------

SHELL   := /bin/bash
DESIGN  := sittellon_nb
BUILD   := build
CONFIG  := signoff/$(DESIGN).toml
THREADS ?= 8
PYTEST  := /usr/bin/python3 -m pytest

export TMPDIR := /tmp

.PHONY: ci test lock bench mutants coverage early signoff model clean

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: bench ci-flow floorplan-check early test

# Own tests; the scan shift test reads the stitched database of ci-flow
test:
	$(PYTEST) -q tests

lock:
	signoff lock

bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci

early: $(BUILD)/$(DESIGN)/4_place.odb
	signoff run $(CONFIG) --early $< --out $(BUILD)/signoff/early

# ----------------------------------------------------------------------------
# Full sign-off from a clean checkout
# ----------------------------------------------------------------------------

# The project's own checks of the final database run even where sign-off
# fails elsewhere: current density on the current files of the ir check,
# skew and offsets at the port registers and macro clock pins, the scan
# shift through every chain and the four-state reset run on the final
# netlist, and utilization, keep-out and pad order on the final database.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
SIGNOFF_FLAGS ?=
signoff: gds views
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(DESIGN); status=$$?; \
	$(MAKE) --no-print-directory current-density || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_NETLIST=$(STAGE_DIR)/final.odb || status=1; \
	$(MAKE) --no-print-directory reset-x RESET_X_NETLIST=$(STAGE_DIR)/views/$(DESIGN).v || status=1; \
	openroad -python -exit -no_init scripts/check_floorplan.py $(STAGE_DIR)/final.odb || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

-include flow/flow.mk
-include flow/backend.mk
-include model/model.mk
-include tests/reset/reset.mk
-include tb/bench.mk
-include tests/scan/scan.mk
-include tests/power/power.mk

clean:
	rm -rf $(BUILD)/*
