# ----------------------------------------------------------------------------
# power.mk : current density of the supply grid
# ----------------------------------------------------------------------------

CURRENT_DENSITY_IR  ?= $(BUILD)/signoff/$(DESIGN)/ir
CURRENT_DENSITY_ODB ?= $(BUILD)/$(DESIGN)/final.odb

.PHONY: current-density

current-density:
	openroad -python -exit -no_init scripts/current_density.py \
	  --ir $(CURRENT_DENSITY_IR) --odb $(CURRENT_DENSITY_ODB)
