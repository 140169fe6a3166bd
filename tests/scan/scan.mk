# ----------------------------------------------------------------------------
# scan.mk : scan shift simulation through every chain
# ----------------------------------------------------------------------------

SCAN_SHIFT_NETLIST ?=

.PHONY: scan-shift

scan-shift:
	/usr/bin/python3 scripts/scan_shift.py $(SCAN_SHIFT_NETLIST)
