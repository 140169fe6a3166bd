# ----------------------------------------------------------------------------
# arbiter.mk : spare RAM grant in Icarus
# ----------------------------------------------------------------------------

ARBITER_RTL   ?= rtl/spare_port.sv
ARBITER_BUILD ?= build/arbiter
ARBITER_KIT   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ARBITER_FILES := tests/arbiter/tb_spare_arbiter.sv $(ARBITER_RTL) rtl/clk_gate.sv rtl/sram_256x32.sv \
                 $(ARBITER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                 $(ARBITER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(ARBITER_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(ARBITER_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: spare-arbiter

# Icarus follows the cast rules of IEEE 1800-2017 (6.24.1) and reads an
# out-of-range select as x, which Verilator does not. Its unsupported
# concurrent assertions are left out.
spare-arbiter:
	@mkdir -p $(ARBITER_BUILD)
	rm -f $(ARBITER_BUILD)/tb_spare_arbiter.vvp
	iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s tb_spare_arbiter \
	  -o $(ARBITER_BUILD)/tb_spare_arbiter.vvp $(ARBITER_FILES) > $(ARBITER_BUILD)/iverilog.log 2>&1 \
	  || (cat $(ARBITER_BUILD)/iverilog.log; exit 1)
	vvp -n $(ARBITER_BUILD)/tb_spare_arbiter.vvp | tee $(ARBITER_BUILD)/sim.log
	grep -qx "spare_arbiter: PASS" $(ARBITER_BUILD)/sim.log
