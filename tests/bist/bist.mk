# ----------------------------------------------------------------------------
# bist.mk : memory BIST over SPI on the final netlist
# ----------------------------------------------------------------------------

BIST_NETLIST ?= $(BUILD)/$(DESIGN)/views/$(DESIGN).v

.PHONY: bist-netlist

bist-netlist:
	/usr/bin/python3 scripts/bist_netlist.py $(BIST_NETLIST)
