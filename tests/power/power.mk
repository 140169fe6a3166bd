# ----------------------------------------------------------------------------
# power.mk : current density, drop maps and the power table
# ----------------------------------------------------------------------------

# The IR check runs on the stand-in copy (see the Makefile).
CURRENT_DENSITY_IR  ?= $(BUILD)/signoff/standin/ir
CURRENT_DENSITY_ODB ?= $(BUILD)/standin/final_noana.odb

.PHONY: current-density current-density-bist standin-bist-bank4 grid-report power-table power-estimate

current-density:
	openroad -python -exit -no_init scripts/current_density.py \
	  --ir $(CURRENT_DENSITY_IR) --odb $(CURRENT_DENSITY_ODB)

# ----------------------------------------------------------------------------
# BIST windows
# ----------------------------------------------------------------------------

CURRENT_DENSITY_BIST_IR ?= $(BUILD)/signoff/standin_bist/ir $(BUILD)/signoff/standin_bist_bank4/ir

current-density-bist:
	status=0; \
	for ir in $(CURRENT_DENSITY_BIST_IR); do \
	  openroad -python -exit -no_init scripts/current_density.py --ir $$ir --odb $(CURRENT_DENSITY_ODB) || status=1; \
	done; \
	exit $$status

# Averaged over the whole BIST run, one macro's March C- accesses are
# spread over eleven macros and mostly lost to the power check's state
# probabilities. This window lies inside bank 4's pass of the bench's bist
# run (passes of 2,570 cycles, the last ending at bist_end_ns), so one
# macro draws its full access power.
BIST_BANK4_FROM_NS = 170000
BIST_BANK4_TO_NS   = 186500
BIST_BANK4_CONFIG  = $(STANDIN)/bist_bank4/$(DESIGN).toml

standin-bist-bank4:
	test -f $(STANDIN_CONFIG) || { echo "no $(STANDIN_CONFIG), run make standin first"; exit 1; }
	@mkdir -p $(dir $(BIST_BANK4_CONFIG))
	sed -e 's|^workload *=.*|workload = "test=bist"|' \
	    -e 's|^from_ns *=.*|from_ns  = $(BIST_BANK4_FROM_NS)|' \
	    -e 's|^to_ns *=.*|to_ns    = $(BIST_BANK4_TO_NS)|' $(STANDIN_CONFIG) > $(BIST_BANK4_CONFIG)
	grep -q '^from_ns  = $(BIST_BANK4_FROM_NS)$$' $(BIST_BANK4_CONFIG)
	grep -q '^to_ns    = $(BIST_BANK4_TO_NS)$$' $(BIST_BANK4_CONFIG)
	signoff run $(BIST_BANK4_CONFIG) --only power,ir -j $(STANDIN_THREADS) --out $(BUILD)/signoff/standin_bist_bank4

# ----------------------------------------------------------------------------
# Grid report
# ----------------------------------------------------------------------------

# Windows as NAME=FOLDER, the streaming peak first
GRID_WINDOWS ?= streaming=$(BUILD)/signoff/standin bist=$(BUILD)/signoff/standin_bist \
                bist_bank4=$(BUILD)/signoff/standin_bist_bank4
GRID_ODB     ?= $(CURRENT_DENSITY_ODB)
GRID_LABEL   ?= stand-in
GRID_OUT     ?= $(BUILD)/grid_report

grid-report:
	@mkdir -p $(GRID_OUT)
	rm -f $(GRID_OUT)/drop_*.json $(GRID_OUT)/drop_*.png
	openroad -python -exit -no_init scripts/grid_report.py \
	  $(foreach window,$(GRID_WINDOWS),--window $(subst =, ,$(window))) \
	  --odb $(GRID_ODB) --label "$(GRID_LABEL)" --out $(GRID_OUT)
	for data in $(GRID_OUT)/drop_*.json; do \
	  klayout -zz -rd drop_data=$$data -rd image=$${data%.json}.png -r scripts/drop_map.py || exit 1; \
	done

# ----------------------------------------------------------------------------
# Power table
# ----------------------------------------------------------------------------

# The streaming goal is the core target of the power recovery, and bank 4's
# BIST pass may not rise above release 1.3's 46.22 mW (run R29).
BIST_BANK4_LIMIT_MW = 46.22
POWER_WINDOWS ?= $(GRID_WINDOWS)
POWER_ODB     ?= $(GRID_ODB)
POWER_GOALS   ?= streaming=$(CORE_POWER_GOAL_MW) bist_bank4=$(BIST_BANK4_LIMIT_MW)
POWER_COMPARE ?=
POWER_TABLE   ?= $(BUILD)/power_table/power_table.txt

power-table:
	@mkdir -p $(dir $(POWER_TABLE))
	openroad -python -exit -no_init scripts/power_table.py \
	  $(foreach window,$(POWER_WINDOWS),--window $(window)) \
	  $(foreach goal,$(POWER_GOALS),--goal-mw $(goal)) \
	  $(if $(POWER_COMPARE),--compare $(POWER_COMPARE)) \
	  --odb $(POWER_ODB) --output $(POWER_TABLE)

# ----------------------------------------------------------------------------
# Trial estimate
# ----------------------------------------------------------------------------

# Streaming core power of a tree stage or global route database before any
# detailed route, on sign-off's activity for that database's own netlist.
POWER_ESTIMATE_ODB ?= $(STAGE_DIR)/6_groute.odb
POWER_ESTIMATE_OUT ?= $(BUILD)/power_estimate

power-estimate:
	scripts/power_estimate.sh $(POWER_ESTIMATE_ODB) $(POWER_ESTIMATE_OUT)
