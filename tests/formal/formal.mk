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

.PHONY: formal-gate-open

# Every register behind a gate of the channel engine keeps its value across
# an edge at which its registered enable was low, from reset with free
# inputs and resets at any cycle, and so does the completion queue's
# look-ahead word. The queue's entry gates have combinational enables, so
# their registers take those enables as loads under the model. A copy that
# clears the chip enables behind the cycle gate on a park request, and one
# whose look-ahead gate opens only on a fetch issue, must fail.
formal-gate-open:
	rm -rf $(FORMAL_BUILD)/gate_open
	mkdir -p $(FORMAL_BUILD)/gate_open
	cp tests/formal/gate_open.sv tests/formal/engine_open.sby $(FORMAL_RTL)/nb_pkg.sv $(FORMAL_BUILD)/gate_open/
	sed 's/always_ff @(negedge core_clk)/always_ff @(posedge core_clk)/' $(FORMAL_RTL)/chan_phy.sv \
	  > $(FORMAL_BUILD)/gate_open/chan_phy.sv
	python3 tests/formal/inject.py $(FORMAL_RTL)/chan_sched.sv tests/formal/sched_open.svh \
	  $(FORMAL_BUILD)/gate_open/chan_sched.sv
	python3 tests/formal/inject.py $(FORMAL_RTL)/chan_engine.sv tests/formal/engine_open.svh \
	  $(FORMAL_BUILD)/gate_open/chan_engine.sv
	perl -0pe 's/\(phase == SEQ_PARKED\) \? 4.d0 : cyc_ce;/cyc_ce;/; s/end else if \(!park_now\) begin/end else if (park_now) begin\n      cyc_ce <= 4\x27d0;\n    end else begin/' \
	  $(FORMAL_BUILD)/gate_open/chan_sched.sv > $(FORMAL_BUILD)/gate_open/chan_sched_bad.sv
	! cmp -s $(FORMAL_BUILD)/gate_open/chan_sched.sv $(FORMAL_BUILD)/gate_open/chan_sched_bad.sv
	cd $(FORMAL_BUILD)/gate_open && sby -f engine_open.sby prove > prove.log 2>&1; \
	  grep -q 'DONE (PASS' prove.log || { tail -20 prove.log; echo "FORMAL FAIL: engine gates not proved"; exit 1; }
	cd $(FORMAL_BUILD)/gate_open && sby -f engine_open.sby bad > bad.log 2>&1; \
	  grep -q 'DONE (FAIL' bad.log || { tail -20 bad.log; echo "FORMAL FAIL: bad copy not refuted"; exit 1; }
	cp tests/formal/gate_open.sv tests/formal/cpl_open.sby $(FORMAL_RTL)/nb_pkg.sv $(FORMAL_RTL)/sync_2ff.sv \
	  $(FORMAL_BUILD)/gate_open/
	sed -e "s/always_ff @(posedge main_clk) begin/always_ff @(posedge core_clk) if (append \&\& write_index == index_t'(e)) begin/" \
	  -e "s/always_ff @(posedge credit_clk) begin/always_ff @(posedge core_clk) if (fix_credits \&\& build_index == index_t'(e)) begin/" \
	  $(FORMAL_RTL)/cpl_queue.sv > $(FORMAL_BUILD)/gate_open/cpl_entries.sv
	! grep -q 'posedge main_clk\|posedge credit_clk' $(FORMAL_BUILD)/gate_open/cpl_entries.sv
	python3 tests/formal/inject.py $(FORMAL_BUILD)/gate_open/cpl_entries.sv tests/formal/cpl_open.svh \
	  $(FORMAL_BUILD)/gate_open/cpl_queue.sv
	sed 's/ahead_open <= fetch_issue || (fetch_busy \&\& !ahead_load);/ahead_open <= fetch_issue;/' \
	  $(FORMAL_BUILD)/gate_open/cpl_queue.sv > $(FORMAL_BUILD)/gate_open/cpl_queue_bad.sv
	! cmp -s $(FORMAL_BUILD)/gate_open/cpl_queue.sv $(FORMAL_BUILD)/gate_open/cpl_queue_bad.sv
	cd $(FORMAL_BUILD)/gate_open && sby -f cpl_open.sby prove > cpl_prove.log 2>&1; \
	  grep -q 'DONE (PASS' cpl_prove.log || { tail -20 cpl_prove.log; echo "FORMAL FAIL: look-ahead word gate not proved"; exit 1; }
	cd $(FORMAL_BUILD)/gate_open && sby -f cpl_open.sby bad > cpl_bad.log 2>&1; \
	  grep -q 'DONE (FAIL' cpl_bad.log || { tail -20 cpl_bad.log; echo "FORMAL FAIL: bad look-ahead copy not refuted"; exit 1; }
	@echo "FORMAL PASS: engine and look-ahead word gates proved, bad copies refuted"
