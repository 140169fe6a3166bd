# ----------------------------------------------------------------------------
# capture.mk : capture through the clock gates against an ungated netlist
# ----------------------------------------------------------------------------

UNGATED_DIR     := $(BUILD)/$(DESIGN)_ungated
UNGATED_RESULTS := $(UNGATED_DIR)/results/ihp-sg13g2/$(DESIGN)/base

CAPTURE_NETLIST   ?= $(STAGE_DIR)/views/$(DESIGN).v
CAPTURE_CHAINS    ?= $(STAGE_DIR)/scan_chains.txt
CAPTURE_REFERENCE ?= $(UNGATED_DIR)/synth.v
CAPTURE_OUT       ?= $(BUILD)/capture
CAPTURE_TIE_GATE  ?=

.PHONY: synth-ungated capture-check

synth-ungated: $(UNGATED_DIR)/synth.v

# ============================================================================
# Reference netlist
# ============================================================================

# Same RTL and script as synth.v, with the clockgate step skipped, so every
# register keeps its name and loads through a multiplexer. The check turns
# the RTL gates of this netlist into load enables of their registers.
ORFS_UNGATED = env SYNTH_CLOCK_GATES=0 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(UNGATED_DIR)) NUM_CORES=$(THREADS)

$(UNGATED_DIR)/synth.v: $(FLOW_STAMPS)/synth.sha
	@mkdir -p $(UNGATED_DIR)
	$(ORFS_UNGATED) clean_synth
	$(TIMED) $(UNGATED_DIR)/1_synth.time $(ORFS_UNGATED) $(abspath $(UNGATED_RESULTS))/1_2_yosys.v
	! grep -q 'cgate_[0-9]' $(UNGATED_RESULTS)/1_2_yosys.v
	cp $(UNGATED_RESULTS)/1_2_yosys.v $@

# ============================================================================
# Check
# ============================================================================

# CAPTURE_TIE_GATE ties one gate's enable high in a copy of the netlist,
# which the check must then fail: cgate_N, or an RTL gate instance such as
# u_core.u_chan_a.u_sched.u_gate_die, which ties every copy of its cell.
# The gate must be closed at the capture edge with a register behind it
# whose D differs from its Q (see capture_gates.txt of a passing run).
capture-check: $(CAPTURE_REFERENCE)
	/usr/bin/python3 scripts/capture_check.py $(CAPTURE_NETLIST) $(CAPTURE_REFERENCE) \
	  --chains $(CAPTURE_CHAINS) --out $(CAPTURE_OUT) $(if $(CAPTURE_TIE_GATE),--tie-gate '$(CAPTURE_TIE_GATE)')
