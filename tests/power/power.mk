# ----------------------------------------------------------------------------
# power.mk : current density of the supply grid
# ----------------------------------------------------------------------------

# The IR check runs on the stand-in copy (see the Makefile).
CURRENT_DENSITY_IR  ?= $(BUILD)/signoff/standin/ir
CURRENT_DENSITY_ODB ?= $(BUILD)/standin/final_noana.odb

.PHONY: current-density

current-density:
	openroad -python -exit -no_init scripts/current_density.py \
	  --ir $(CURRENT_DENSITY_IR) --odb $(CURRENT_DENSITY_ODB)
