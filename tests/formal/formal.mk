# ----------------------------------------------------------------------------
# formal.mk : small proofs of the registered gate enables
# ----------------------------------------------------------------------------

FORMAL_RTL   ?= rtl
FORMAL_BUILD ?= $(BUILD)/formal

.PHONY: formal-phy-ahead

# The proof must pass on the RTL and fail on a copy whose boundary
# look-ahead ignores a bus cycle starting in the same cycle.
formal-phy-ahead:
	rm -rf $(FORMAL_BUILD)/phy_ahead
	mkdir -p $(FORMAL_BUILD)/phy_ahead
	cp tests/formal/phy_ahead.sv tests/formal/phy_ahead.sby $(FORMAL_RTL)/nb_pkg.sv $(FORMAL_RTL)/chan_phy.sv \
	  $(FORMAL_BUILD)/phy_ahead/
	sed 's/assign boundary_ahead = !cycle_ready \&\& /assign boundary_ahead = /' $(FORMAL_RTL)/chan_phy.sv \
	  > $(FORMAL_BUILD)/phy_ahead/chan_phy_bad.sv
	! cmp -s $(FORMAL_RTL)/chan_phy.sv $(FORMAL_BUILD)/phy_ahead/chan_phy_bad.sv
	cd $(FORMAL_BUILD)/phy_ahead && sby -f phy_ahead.sby prove > prove.log 2>&1; \
	  grep -q 'DONE (PASS' prove.log || { tail -20 prove.log; echo "FORMAL FAIL: phy look-ahead not proved"; exit 1; }
	cd $(FORMAL_BUILD)/phy_ahead && sby -f phy_ahead.sby bad > bad.log 2>&1; \
	  grep -q 'DONE (FAIL' bad.log || { tail -20 bad.log; echo "FORMAL FAIL: bad copy not refuted"; exit 1; }
	@echo "FORMAL PASS: phy look-ahead proved, bad copy refuted"
