# ----------------------------------------------------------------------------
# lockstep.mk : testbench runs with the RTL beside release 1.3's
# ----------------------------------------------------------------------------

LOCKSTEP_REFERENCE ?= fcd9b6c
LOCKSTEP_MODULES   ?= nb_core chan_engine chan_sched chan_phy cpl_queue
LOCKSTEP_RTL       ?= .
LOCKSTEP_RUNS      ?= $(TB_RUNS)
LOCKSTEP_BUILD     ?= $(BUILD)/lockstep

.PHONY: lockstep

# Every run of the testbench drives the current RTL, and each listed module
# is shadowed by its reference copy on the same inputs, every output
# compared at both clock edges. A run fails on any mismatch, on a wrapper
# that compared nothing, or without BENCH PASS.
lockstep: $(TB_BUILD)/cells.v
	rm -rf $(LOCKSTEP_BUILD)
	python3 tests/lockstep/lockstep.py --reference $(LOCKSTEP_REFERENCE) --rtl $(LOCKSTEP_RTL) \
	  --wrap $(LOCKSTEP_MODULES) --out $(LOCKSTEP_BUILD)/src
	verilator --binary --timing -j $(TB_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	  -DFUNCTIONAL --top tb_sittellon_nb -Mdir $(LOCKSTEP_BUILD)/obj -o ../vbench \
	  $$(cat $(LOCKSTEP_BUILD)/src/files.txt) $(TB_BUILD)/cells.v $(TB_MODELS) $(TB_FILES) \
	  > $(LOCKSTEP_BUILD)/build.log 2>&1 || (grep -A3 Error $(LOCKSTEP_BUILD)/build.log; exit 1)
	@echo $(LOCKSTEP_RUNS) | tr ' ' '\n' | xargs -P $(TB_JOBS) -I{} sh -c \
	  '$(LOCKSTEP_BUILD)/vbench +test={} +period_ns=$(TB_PERIOD) > $(LOCKSTEP_BUILD)/{}.log 2>&1; true'
	@status=0; \
	for run in $(LOCKSTEP_RUNS); do \
	  log=$(LOCKSTEP_BUILD)/$$run.log; \
	  pass=$$(grep -c '^BENCH PASS' $$log); \
	  wrappers=$$(grep -c '^LOCKSTEP .*samples' $$log); \
	  empty=$$(grep -c '^LOCKSTEP .*: 0 samples' $$log); \
	  bad=$$(grep -c 'LOCKSTEP MISMATCH' $$log); \
	  printf '%-10s bench pass %s, wrappers %s, mismatch lines %s\n' $$run $$pass $$wrappers $$bad; \
	  grep -m 5 'LOCKSTEP MISMATCH' $$log; \
	  if [ $$pass -ne 1 ] || [ $$wrappers -eq 0 ] || [ $$empty -ne 0 ] || [ $$bad -ne 0 ]; then status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "LOCKSTEP PASS"; else echo "LOCKSTEP FAIL"; fi; \
	exit $$status

.PHONY: lockstep-handoff

# Channel A hands a page to the completion queue in the second strobe cycle
# of an address byte for another die, which the testbench never does, and
# in three more runs takes a park request at each strobe phase of a
# data-out. The engine runs beside release 1.3's on the same inputs.
lockstep-handoff: $(TB_BUILD)/cells.v
	rm -rf $(LOCKSTEP_BUILD)_handoff
	python3 tests/lockstep/lockstep.py --reference $(LOCKSTEP_REFERENCE) --rtl $(LOCKSTEP_RTL) \
	  --wrap chan_engine --out $(LOCKSTEP_BUILD)_handoff/src
	verilator --binary --timing -j $(TB_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	  --top tb_engine_handoff -Mdir $(LOCKSTEP_BUILD)_handoff/obj -o ../vbench \
	  $$(cat $(LOCKSTEP_BUILD)_handoff/src/files.txt) $(TB_BUILD)/cells.v $(TB_MODELS) \
	  tests/lockstep/tb_engine_handoff.sv \
	  > $(LOCKSTEP_BUILD)_handoff/build.log 2>&1 || (grep -A3 Error $(LOCKSTEP_BUILD)_handoff/build.log; exit 1)
	@status=0; \
	for run in handoff quiesce_delay=0 quiesce_delay=1 quiesce_delay=2; do \
	  log=$(LOCKSTEP_BUILD)_handoff/$$run.log; \
	  $(LOCKSTEP_BUILD)_handoff/vbench +$$run > $$log 2>&1; \
	  grep -E 'hand-off|park|BENCH' $$log | head -3; \
	  grep -m 3 'LOCKSTEP MISMATCH' $$log; \
	  if grep -q '^BENCH PASS' $$log && grep -q '^LOCKSTEP .*[1-9][0-9]* samples, 0 mismatches' $$log \
	     && ! grep -q 'LOCKSTEP MISMATCH' $$log; then echo "$$run: pass"; else echo "$$run: FAIL"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "LOCKSTEP HANDOFF PASS"; else echo "LOCKSTEP HANDOFF FAIL"; fi; \
	exit $$status
