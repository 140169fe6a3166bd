# ============================================================================
# model.mk    Murphi protocol model runs
# ============================================================================

MODEL_DIR     := model
MODEL_BUILD   := build/model
MODEL_LIMIT   := 300
MODEL_THREADS := 4
MODEL_CC      := cc -O2 -mcx16

# protocol.m configurations as name:HOST_ERRORS,DIE_FAULTS,LINK_RESET,CORE_RESET,BIST_ENTRY
MODEL_PROTOCOL_RUNS := \
  faults:true,true,false,false,false \
  link:true,false,true,false,true \
  link_faults:false,true,true,false,true \
  core:false,true,true,true,true

.PHONY: model
model:
	@mkdir -p $(MODEL_BUILD)
	@status=0; \
	for entry in $(MODEL_PROTOCOL_RUNS) pipeline; do \
	  name=$${entry%%:*}; \
	  if [ "$$name" = pipeline ]; then \
	    run=pipeline; \
	    cp $(MODEL_DIR)/pipeline.m $(MODEL_BUILD)/$$run.m; \
	    deadlock=off; \
	  else \
	    run=protocol_$$name; \
	    set -- $$(echo $${entry#*:} | tr , ' '); \
	    sed -e "s/^\(  HOST_ERRORS *:\) true;/\1 $$1;/" \
	        -e "s/^\(  DIE_FAULTS *:\) true;/\1 $$2;/" \
	        -e "s/^\(  LINK_RESET *:\) true;/\1 $$3;/" \
	        -e "s/^\(  CORE_RESET *:\) true;/\1 $$4;/" \
	        -e "s/^\(  BIST_ENTRY *:\) true;/\1 $$5;/" \
	        $(MODEL_DIR)/protocol.m > $(MODEL_BUILD)/$$run.m; \
	    deadlock=stuttering; \
	  fi; \
	  log=$(MODEL_BUILD)/$$run.log; \
	  if ! rumur --threads $(MODEL_THREADS) --deadlock-detection $$deadlock \
	         --output $(MODEL_BUILD)/$$run.c $(MODEL_BUILD)/$$run.m > $$log 2>&1 \
	     || ! $(MODEL_CC) -o $(MODEL_BUILD)/$$run $(MODEL_BUILD)/$$run.c -lpthread >> $$log 2>&1; then \
	    echo "model: $$run does not build, see $$log"; status=1; continue; \
	  fi; \
	  start=$$(date +%s); \
	  timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$run > $$log 2>&1; code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E "^[[:space:]]*[0-9]+ states, " $$log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ $$code -eq 124 ]; then \
	    echo "model: $$run FAILED, past $(MODEL_LIMIT) s"; status=1; \
	  elif [ $$code -ne 0 ] || ! grep -q "No error found" $$log; then \
	    echo "model: $$run FAILED after $$seconds s, see $$log"; \
	    grep -A2 "error trace for" $$log | tail -1; status=1; \
	  else \
	    echo "model: $$run passed in $$seconds s, $$states"; \
	  fi; \
	done; \
	exit $$status
