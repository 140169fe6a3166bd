# ----------------------------------------------------------------------------
# flow.mk : synthesis and own stages to global route
# ----------------------------------------------------------------------------

BUILD   ?= build
DESIGN  ?= sittellon_nb
THREADS ?= 8

STAGE_DIR    := $(BUILD)/$(DESIGN)
FLOW_STAMPS  := $(STAGE_DIR)/stamps
FLOW_LOGS    := $(STAGE_DIR)/flow_logs
FLOW_RESULTS := $(STAGE_DIR)/results/ihp-sg13g2/$(DESIGN)/base

export FLOW_BUILD := $(abspath $(STAGE_DIR))
export FLOW_SDC   := $(abspath constraints/func.sdc)

ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(STAGE_DIR)) NUM_CORES=$(THREADS)
OPENROAD = openroad -exit -no_init -threads $(THREADS)
TIMED    = /usr/bin/time -f "%e s, %M kB" -o

CONSTRAINTS = $(wildcard constraints/*.sdc constraints/*.tcl)
STAGE_TCL   = flow/common.tcl

.PHONY: synth floorplan pdn place groute ci-flow floorplan-check FORCE

synth:     $(STAGE_DIR)/synth.v
floorplan: $(STAGE_DIR)/2_floorplan.odb
pdn:       $(STAGE_DIR)/3_pdn.odb
place:     $(STAGE_DIR)/4_place.odb
groute:    $(STAGE_DIR)/5_groute.odb

# ============================================================================
# Content stamps
# ============================================================================

# A stamp holds the hash of its inputs' contents, without their paths, and
# is rewritten only when that hash changes, so a stage reruns on new
# content and never on a new date or a moved build folder alone. A
# missing input stops the build.
define content_stamp
$(FLOW_STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) | cut -d' ' -f1 | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call content_stamp,synth,flow/config.mk flow/synth.tcl flow/change_enable.v design.json $(wildcard rtl/*.sv)))
$(eval $(call content_stamp,floorplan,$(STAGE_DIR)/synth.v $(STAGE_TCL) flow/floorplan.tcl))
$(eval $(call content_stamp,pdn,$(STAGE_DIR)/2_floorplan.odb $(STAGE_TCL) flow/pdn.tcl))
$(eval $(call content_stamp,place,$(STAGE_DIR)/3_pdn.odb $(STAGE_TCL) flow/place.tcl flow/scan_stitch.tcl $(CONSTRAINTS)))
$(eval $(call content_stamp,groute,$(STAGE_DIR)/4_place.odb $(STAGE_TCL) flow/groute.tcl flow/layout_image.py $(CONSTRAINTS)))

# ============================================================================
# Stages
# ============================================================================

# ORFS tracks dates and not the settings file, so synthesis starts clean.
$(STAGE_DIR)/synth.v: $(FLOW_STAMPS)/synth.sha
	@mkdir -p $(FLOW_LOGS)
	$(ORFS) clean_synth
	$(TIMED) $(FLOW_LOGS)/1_synth.time $(ORFS) $(abspath $(FLOW_RESULTS))/1_2_yosys.v
	cp $(FLOW_RESULTS)/1_2_yosys.v $@

define openroad_stage
$(STAGE_DIR)/$(1).odb: $(FLOW_STAMPS)/$(2).sha
	@mkdir -p $(FLOW_LOGS)
	set -o pipefail; $(TIMED) $(FLOW_LOGS)/$(1).time $(OPENROAD) flow/$(2).tcl 2>&1 | tee $(FLOW_LOGS)/$(1).log
	@test -f $$@
endef

$(eval $(call openroad_stage,2_floorplan,floorplan))
$(eval $(call openroad_stage,3_pdn,pdn))
$(eval $(call openroad_stage,4_place,place))

# The judging stage also leaves two pictures, the placed layout alone and
# with the global router's overflow on top.
FLOW_LEFS = $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef) \
            $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/,RM_IHPSG13_1P_256x64_c2_bm_bist.lef RM_IHPSG13_1P_256x32_c2_bm_bist.lef)
KLAYOUT   = klayout -zz -rd def_file=$(STAGE_DIR)/5_groute.def -rd lefs="$(FLOW_LEFS)" -r flow/layout_image.py

$(STAGE_DIR)/5_groute.odb: $(FLOW_STAMPS)/groute.sha
	@mkdir -p $(FLOW_LOGS)
	set -o pipefail; $(TIMED) $(FLOW_LOGS)/5_groute.time $(OPENROAD) flow/groute.tcl 2>&1 | tee $(FLOW_LOGS)/5_groute.log
	$(KLAYOUT) -rd image=$(STAGE_DIR)/layout.png
	$(KLAYOUT) -rd image=$(STAGE_DIR)/congestion.png -rd markers=$(STAGE_DIR)/reports/congestion.rpt
	@test -f $@

FORCE:

# ============================================================================
# Checks
# ============================================================================

ci-flow: $(STAGE_DIR)/4_place.odb
	@mkdir -p $(FLOW_LOGS)
	set -o pipefail; $(OPENROAD) flow/check.tcl 2>&1 | tee $(FLOW_LOGS)/check.log

floorplan-check: $(STAGE_DIR)/4_place.odb
	openroad -python -exit -no_init scripts/check_floorplan.py $(STAGE_DIR)/4_place.odb
