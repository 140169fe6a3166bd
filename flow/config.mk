# ----------------------------------------------------------------------------
# config.mk : ORFS synthesis settings for sittellon_nb
# ----------------------------------------------------------------------------

REPO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ============================================================================
# Design
# ============================================================================

export DESIGN_NAME     = sittellon_nb
export DESIGN_NICKNAME = sittellon_nb
export PLATFORM        = ihp-sg13g2
export WORK_HOME      ?= $(REPO_ROOT)/build/sittellon_nb
export NUM_CORES      ?= 8

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REPO_ROOT)/design.json)
export VERILOG_FILES = $(addprefix $(REPO_ROOT)/,$(RTL_FILES))
export SDC_FILE      = $(REPO_ROOT)/constraints/func.sdc

# ============================================================================
# Macros and pads
# ============================================================================

SRAM_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
IO_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
SRAM_CELLS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef) \
                              $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                              $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export ADDITIONAL_SLOW_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib) \
                              $(IO_LIB_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_FAST_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib) \
                              $(IO_LIB_DIR)/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export ADDITIONAL_TYP_LIBS  = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib) \
                              $(IO_LIB_DIR)/sg13g2_io_typ_1p2V_3p3V_25C.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# ============================================================================
# Synthesis
# ============================================================================

export CORNERS                = slow fast
export LIB_FILES              = $(SLOW_LIB_FILES)
export SYNTH_HDL_FRONTEND     = slang
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7500
export REMOVE_ABC_BUFFERS     = 1
export DONT_BUFFER_PORTS      = 1

# Clock gates inferred from the RTL's register enables, then ORFS's own
# synthesis script (flow/synth.tcl).
export SYNTH_SCRIPT = $(REPO_ROOT)/flow/synth.tcl

# Pad cells are barred from mapping, because ABC otherwise takes input pads
# for buffers. The pads in the RTL are instances and stay.
export DONT_USE_CELLS        += sg13g2_IOPad*
