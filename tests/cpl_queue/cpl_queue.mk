# ----------------------------------------------------------------------------
# cpl_queue.mk : completion queue alone around a link reset
# ----------------------------------------------------------------------------

CPL_RTL   ?= rtl/cpl_queue.sv
CPL_BUILD ?= build/cpl_queue
CPL_FILES := rtl/nb_pkg.sv rtl/clk_gate.sv rtl/sync_2ff.sv model/mutants/cells.sv $(CPL_RTL) \
             tests/cpl_queue/tb_cpl_queue.sv

.PHONY: cpl-queue

# The clock gate cell is the behavioural stand-in of the quick runs. The
# sweep of each channel runs in its own process.
cpl-queue:
	@mkdir -p $(CPL_BUILD)
	rm -f $(CPL_BUILD)/vtb $(CPL_BUILD)/channel_*.log
	verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top tb_cpl_queue -Mdir $(CPL_BUILD)/obj -o ../vtb $(CPL_FILES) > $(CPL_BUILD)/build.log 2>&1 \
	  || (grep -A3 Error $(CPL_BUILD)/build.log; exit 1)
	$(CPL_BUILD)/vtb +channel=0 > $(CPL_BUILD)/channel_a.log 2>&1 & \
	$(CPL_BUILD)/vtb +channel=1 > $(CPL_BUILD)/channel_b.log 2>&1; wait
	@grep -h "^cpl_queue" $(CPL_BUILD)/channel_a.log $(CPL_BUILD)/channel_b.log
	grep -qx "cpl_queue: PASS" $(CPL_BUILD)/channel_a.log
	grep -qx "cpl_queue: PASS" $(CPL_BUILD)/channel_b.log
