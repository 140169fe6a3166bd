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

.PHONY: ci test lock bench mutants coverage early signoff model mutant-proofs rtl-equiv clean

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The detailed route's gate comes last, after the tree and global route
ci: bench ci-flow floorplan-check early test route-gate

# Own tests; the scan shift test reads the stitched database of ci-flow
test:
	$(PYTEST) -q tests

lock:
	signoff lock

# Equivalence proofs of the surviving mutants, outside CI
mutant-proofs:
	python3 model/mutants/prove.py

# Gated modules against release 1.3 at their ports, with their bad-input
# controls, outside CI
rtl-equiv:
	python3 model/equiv/equiv.py --build $(BUILD)/equiv

bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci

early: $(BUILD)/$(DESIGN)/4_place.odb
	signoff run $(CONFIG) --early $< --out $(BUILD)/signoff/early

# ----------------------------------------------------------------------------
# Full sign-off from a clean checkout
# ----------------------------------------------------------------------------

# The project's own checks of the final database run even where sign-off
# fails elsewhere: current density on the current files of the ir checks,
# the grid report and the power table against run R29's, skew and offsets at the port registers and macro
# clock pins, the ECO's timing against sign-off's, the scan shift through every chain, scan capture
# through the clock gates against the ungated netlist, the four-state reset
# run and the memory BIST over SPI on the final netlist, and utilization,
# keep-out and pad order on the final database.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
SIGNOFF_FLAGS ?=
signoff: gds views
	$(MAKE) --no-print-directory standin > $(BUILD)/standin.log 2>&1 & standin=$$!; \
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(DESIGN); status=$$?; \
	wait $$standin || { echo "stand-in checks failed, see $(BUILD)/standin.log"; status=1; }; \
	$(MAKE) --no-print-directory current-density || status=1; \
	$(MAKE) --no-print-directory current-density-bist || status=1; \
	$(MAKE) --no-print-directory grid-report || status=1; \
	$(MAKE) --no-print-directory power-table POWER_COMPARE=runs/R29_power_table.txt || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory timer-compare || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_NETLIST=$(STAGE_DIR)/final.odb || status=1; \
	$(MAKE) --no-print-directory capture-check CAPTURE_NETLIST=$(STAGE_DIR)/views/$(DESIGN).v || status=1; \
	$(MAKE) --no-print-directory reset-x RESET_X_NETLIST=$(STAGE_DIR)/views/$(DESIGN).v || status=1; \
	$(MAKE) --no-print-directory bist-netlist BIST_NETLIST=$(STAGE_DIR)/views/$(DESIGN).v || status=1; \
	$(MAKE) --no-print-directory cell-origin || status=1; \
	$(MAKE) --no-print-directory views-check || status=1; \
	openroad -python -exit -no_init scripts/check_floorplan.py $(STAGE_DIR)/final.odb || status=1; \
	exit $$status

# The power, IR and final gate-level benches do not build with the analog
# pads joined (signoff/pending). The same checks, and the BIST workload's
# power and IR, run on a copy of the final database without those nets.
STANDIN         = $(BUILD)/standin
STANDIN_ODB     = $(STANDIN)/final_noana.odb
STANDIN_CONFIG  = $(STANDIN)/$(DESIGN).toml
STANDIN_THREADS ?= 4

# Core power of the streaming window, judged on the stand-in as a goal of
# its own configuration: the power-recovery target against run R27's
# 44.06 mW. The limits' own goals need the bench and placement checks.
CORE_POWER_GOAL_MW = 33.0

.PHONY: standin
standin: $(BUILD)/$(DESIGN)/final.odb
	@mkdir -p $(STANDIN)
	FINAL_ODB=$(BUILD)/$(DESIGN)/final.odb STANDIN_ODB=$(STANDIN_ODB) openroad -exit -no_init flow/standin.tcl
	sed 's|^odb *=.*|odb   = "$(STANDIN_ODB)"|' $(CONFIG) > $(STANDIN_CONFIG)
	grep -q '^odb   = "$(STANDIN_ODB)"' $(STANDIN_CONFIG)
	printf '\n[[goal]]\nfigure = "core_power_mw"\nvalue  = "power_mw - pad_power_mw"\nmax    = %s\n' $(CORE_POWER_GOAL_MW) >> $(STANDIN_CONFIG)
	signoff run $(STANDIN_CONFIG) --only power,ir,gatesim,bench,placement,goals -j $(STANDIN_THREADS) --out $(BUILD)/signoff/standin; status=$$?; \
	signoff run $(STANDIN_CONFIG) --only power,ir -D power_run=test=bist -D power_from=bist_start_ns -D power_to=bist_end_ns -j $(STANDIN_THREADS) --out $(BUILD)/signoff/standin_bist || status=1; \
	$(MAKE) --no-print-directory standin-bist-bank4 || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

-include flow/flow.mk
-include flow/backend.mk
-include model/model.mk
-include tests/reset/reset.mk
-include tests/arbiter/arbiter.mk
-include tests/cpl_queue/cpl_queue.mk
-include tb/bench.mk
-include tests/scan/scan.mk
-include tests/power/power.mk
-include tests/bist/bist.mk
-include tests/capture/capture.mk
-include tests/lockstep/lockstep.mk
-include tests/formal/formal.mk

# ----------------------------------------------------------------------------
# Generated documents
# ----------------------------------------------------------------------------

# Scan chain table of the integration notes, from the stitching's listing
SCAN_CHAINS_LISTING ?= $(BUILD)/$(DESIGN)/scan_chains.txt
SCAN_CHAINS_RUN     ?=

.PHONY: scan-chains
scan-chains:
	/usr/bin/python3 scripts/scan_chains.py $(SCAN_CHAINS_LISTING) --run "$(SCAN_CHAINS_RUN)" \
	  --output doc/scan_chains.rst

clean:
	rm -rf $(BUILD)/*
