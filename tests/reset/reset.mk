# ----------------------------------------------------------------------------
# reset.mk : four-state reset check in Icarus
# ----------------------------------------------------------------------------

RESET_X_NETLIST ?=

.PHONY: reset-x

reset-x:
	/usr/bin/python3 scripts/reset_x.py $(RESET_X_NETLIST)
