# ----------------------------------------------------------------------------
# backend.mk : clock trees, routing, finishing, ECO and views
# ----------------------------------------------------------------------------

# Included after flow.mk, whose stage folder, stamps and timer it uses.

BACKEND_THREADS ?= 6
BACKEND_OPENROAD = openroad -exit -no_init -threads $(BACKEND_THREADS)
BACKEND_TCL      = flow/common.tcl
REPORTS          = $(STAGE_DIR)/reports
VIEWS            = $(STAGE_DIR)/views
VIEW_CORNERS     = slow typ fast
VIEW_MODES       = func bist shift capture

KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KLAYOUT_RUN = env PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz
KIT_FILLER  = $(KIT_KLAYOUT)/tech/scripts/filler.py

.PHONY: cts route route-gate finish balance eco gds views picture cts-clock-report groute-clock-report clock-report cell-origin origin-picture \
        pad-order views-check tree-report timer-compare clock-agreement

cts:    $(STAGE_DIR)/5_cts.odb
route:  $(STAGE_DIR)/7_route.odb
finish: $(STAGE_DIR)/8_finish.odb
balance: $(STAGE_DIR)/8_balance.odb
eco:    $(STAGE_DIR)/final.odb
gds:    $(STAGE_DIR)/final.gds
views:  $(VIEWS)/$(DESIGN).lef
picture: $(STAGE_DIR)/final.png

# ============================================================================
# Content stamps
# ============================================================================

$(eval $(call content_stamp,cts,$(STAGE_DIR)/4_place.odb $(BACKEND_TCL) flow/clock_arrivals.tcl flow/cts.tcl flow/corners.tcl flow/clock_pins.tcl $(CONSTRAINTS)))
$(eval $(call content_stamp,groute_be,$(STAGE_DIR)/5_cts.odb $(BACKEND_TCL) flow/route.tcl flow/corners.tcl flow/clock_pins.tcl $(CONSTRAINTS)))
$(eval $(call content_stamp,droute,$(STAGE_DIR)/6_groute.odb $(BACKEND_TCL) flow/macro_nets.tcl flow/detail_route.tcl))
$(eval $(call content_stamp,finish,$(STAGE_DIR)/7_route.odb $(BACKEND_TCL) flow/finish.tcl))
$(eval $(call content_stamp,balance,$(STAGE_DIR)/8_finish.odb $(BACKEND_TCL) flow/corners.tcl flow/clock_arrivals.tcl \
  flow/reroute.tcl flow/balance.tcl flow/balance_model.tcl scripts/balance_rounds.py scripts/clock_report.py $(CONSTRAINTS) $(REPORTS)/clock_sinks.tsv))
$(eval $(call content_stamp,eco,$(STAGE_DIR)/8_balance.odb $(BACKEND_TCL) flow/corners.tcl flow/reroute.tcl flow/eco.tcl \
  flow/port_trim.tcl flow/clock_arrivals.tcl scripts/eco_rounds.py $(CONSTRAINTS) constraints/signoff/analog_pads.sdc))
$(eval $(call content_stamp,gds,$(STAGE_DIR)/final.odb flow/gds.py flow/backend.mk))
$(eval $(call content_stamp,views,$(STAGE_DIR)/final.odb $(BACKEND_TCL) flow/corners.tcl flow/clock_arrivals.tcl flow/views.tcl $(CONSTRAINTS) \
  constraints/signoff/analog_pads.sdc $(REPORTS)/clock_sinks.tsv scripts/clock_report.py))

# ============================================================================
# Stages
# ============================================================================

# Clock pin edges at typical on a stage's estimates, with each pin's
# driver distance: a record of the tree against the ECO's 0.135 ns probe.
define clock_pins
	CLOCK_PINS_DB=$(1) CLOCK_PINS_PARASITICS=$(2) CLOCK_PINS_REPORT=$(REPORTS)/$(1)_clock_pins.tsv \
	  $(BACKEND_OPENROAD) flow/clock_pins.tcl > $(FLOW_LOGS)/$(1)_clock_pins.log 2>&1 \
	  || { echo "clock pin report on $(1) failed, see $(FLOW_LOGS)/$(1)_clock_pins.log"; exit 1; }
	@tail -n 1 $(FLOW_LOGS)/$(1)_clock_pins.log
endef

# The tree stage runs once for the functional mode and again for the hold
# of each scan mode, since a session holds one mode's SDC.
$(STAGE_DIR)/5_cts.odb: $(FLOW_STAMPS)/cts.sha
	@mkdir -p $(FLOW_LOGS)
	set -o pipefail; $(TIMED) $(FLOW_LOGS)/5_1_cts.time $(BACKEND_OPENROAD) flow/cts.tcl 2>&1 | tee $(FLOW_LOGS)/5_1_cts.log
	set -o pipefail; CTS_MODE=shift $(TIMED) $(FLOW_LOGS)/5_2_cts.time $(BACKEND_OPENROAD) flow/cts.tcl 2>&1 | tee $(FLOW_LOGS)/5_2_cts.log
	set -o pipefail; CTS_MODE=capture $(TIMED) $(FLOW_LOGS)/5_3_cts.time $(BACKEND_OPENROAD) flow/cts.tcl 2>&1 | tee $(FLOW_LOGS)/5_3_cts.log
	$(call clock_pins,5_cts,placement)
	@test -f $@

$(STAGE_DIR)/6_groute.odb: $(FLOW_STAMPS)/groute_be.sha
	@mkdir -p $(FLOW_LOGS)
	set -o pipefail; $(TIMED) $(FLOW_LOGS)/6_groute.time $(BACKEND_OPENROAD) flow/route.tcl 2>&1 | tee $(FLOW_LOGS)/6_groute.log
	$(call clock_pins,6_groute,global_routing)
	@test -f $@

# The detailed route's gate alone, on the global route, for CI
route-gate: $(STAGE_DIR)/6_groute.odb
	@mkdir -p $(FLOW_LOGS)
	DROUTE_GATE_ONLY=1 $(BACKEND_OPENROAD) flow/detail_route.tcl > $(FLOW_LOGS)/7_route_gate.log 2>&1 \
	  || { grep -E "^Before detailed route|^Error" $(FLOW_LOGS)/7_route_gate.log; exit 1; }
	@grep -E "^Before detailed route|^Global route ready" $(FLOW_LOGS)/7_route_gate.log

$(STAGE_DIR)/7_route.odb: $(FLOW_STAMPS)/droute.sha
	@mkdir -p $(FLOW_LOGS)
	set -o pipefail; $(TIMED) $(FLOW_LOGS)/7_route.time $(BACKEND_OPENROAD) flow/detail_route.tcl 2>&1 | tee $(FLOW_LOGS)/7_route.log
	@test -f $@

$(STAGE_DIR)/8_finish.odb: $(FLOW_STAMPS)/finish.sha
	@mkdir -p $(FLOW_LOGS)
	set -o pipefail; $(TIMED) $(FLOW_LOGS)/8_finish.time $(BACKEND_OPENROAD) flow/finish.tcl 2>&1 | tee $(FLOW_LOGS)/8_finish.log
	@test -f $@

$(REPORTS)/clock_sinks.tsv: $(STAGE_DIR)/5_cts.odb
	@test -f $@

# The clock balance runs in rounds on the routed chip. Round 0 measures
# the finished database, and each later round corrects the best database
# so far at the port register groups' and macros' own taps, routes the
# change and measures the result. A measure is an extraction, then one
# session for each corner that writes the clock report's arrival file.
# The judge keeps a round only if no corner's spread grew and the worst
# corner's shrank, and the next round starts from the best one, skipping
# the groups that a refused round took further out. It also measures each
# move against its prediction, and the next round scales its steps by
# that. The loop stops when the clock report passes with the port
# register skew within BALANCE_MARGIN at every corner, after two refused
# rounds in a row, or after BALANCE_ROUNDS repair rounds, and names the
# database that becomes 8_balance.odb.
BALANCE_ROUNDS          ?= 6
BALANCE_MARGIN          ?= 0.120
BALANCE_MEASURE_THREADS ?= 2

$(STAGE_DIR)/8_balance.odb: $(FLOW_STAMPS)/balance.sha
	@mkdir -p $(FLOW_LOGS) $(REPORTS)
	rm -f $(STAGE_DIR)/8_balance* $(REPORTS)/8_balance* $(FLOW_LOGS)/8_balance*
	set -o pipefail; round=0; \
	while true; do \
	  if [ $$round -gt 0 ]; then \
	    BALANCE_STEP=repair BALANCE_ROUND=$$round $(TIMED) $(FLOW_LOGS)/8_balance_round$${round}_repair.time \
	      $(BACKEND_OPENROAD) flow/balance.tcl 2>&1 | tee -a $(FLOW_LOGS)/8_balance.log || exit 1; \
	  fi; \
	  BALANCE_STEP=extract BALANCE_ROUND=$$round $(BACKEND_OPENROAD) flow/balance.tcl 2>&1 | tee -a $(FLOW_LOGS)/8_balance.log || exit 1; \
	  echo $(VIEW_CORNERS) | tr ' ' '\n' | BALANCE_ROUND=$$round xargs -P 3 -I{} sh -c 'BALANCE_STEP=measure BALANCE_CORNER={} \
	    openroad -exit -no_init -threads $(BALANCE_MEASURE_THREADS) flow/balance.tcl > $(FLOW_LOGS)/8_balance_round$${BALANCE_ROUND}_{}.log 2>&1 \
	    || { echo "clock balance measurement {} of round $$BALANCE_ROUND failed"; exit 255; }' || exit 1; \
	  python3 scripts/balance_rounds.py $(REPORTS) $$round --rounds $(BALANCE_ROUNDS) --margin $(BALANCE_MARGIN) \
	    | tee -a $(FLOW_LOGS)/8_balance.log || exit 1; \
	  next=$$(cat $(REPORTS)/8_balance_next.txt); \
	  [ "$$next" = repair ] || break; \
	  round=$$((round + 1)); \
	done; \
	cp $(STAGE_DIR)/$$next.def $(STAGE_DIR)/8_balance.def && cp $(STAGE_DIR)/$$next.odb $@
	@tail -n 1 $(REPORTS)/8_balance.txt

# The ECO runs in rounds. Round 0 measures the balanced database, and
# each later round repairs the database before it, routes the repair and
# measures the result, every step in a session of its own. A measure is
# an extraction with the antenna check, then one timing session for each
# mode and corner. The judge stops the loop when a database is clean,
# when a round does not improve on the one before, or after ECO_ROUNDS
# repair rounds, and names the database that becomes final.odb. A
# database that keeps misses still becomes final.odb, so that GDS and
# sign-off go on, and the report's last line says ECO FAILED.
ECO_ROUNDS         ?= 3
ECO_TIMING_JOBS    ?= 3
ECO_TIMING_THREADS ?= 2
ECO_MODES           = func bist shift capture
ECO_CORNERS         = slow typ fast
ECO_SESSIONS        = $(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),$(mode):$(corner)))
ECO_RUN             = ECO_MODES="$(ECO_MODES)" ECO_CORNERS="$(ECO_CORNERS)"
ECO_JUDGE           = python3 scripts/eco_rounds.py $(REPORTS) --rounds $(ECO_ROUNDS) \
                      --modes "$(ECO_MODES)" --corners "$(ECO_CORNERS)"

# The port trim then puts clock buffers ahead of the port registers that
# flow/port_trim.tcl lists, on the database that the judge chose.
$(STAGE_DIR)/final.odb: $(FLOW_STAMPS)/eco.sha
	@mkdir -p $(FLOW_LOGS) $(REPORTS)
	rm -f $(STAGE_DIR)/9_eco_* $(REPORTS)/9_eco* $(FLOW_LOGS)/9_eco* $@ $(STAGE_DIR)/final.def
	set -o pipefail; round=0; \
	while true; do \
	  if [ $$round -gt 0 ]; then \
	    ECO_STEP=repair ECO_ROUND=$$round $(ECO_RUN) $(TIMED) $(FLOW_LOGS)/9_eco_round$${round}_repair.time \
	      $(BACKEND_OPENROAD) flow/eco.tcl 2>&1 | tee -a $(FLOW_LOGS)/9_eco.log || exit 1; \
	    ECO_STEP=route ECO_ROUND=$$round $(ECO_RUN) $(TIMED) $(FLOW_LOGS)/9_eco_round$${round}_route.time \
	      $(BACKEND_OPENROAD) flow/eco.tcl 2>&1 | tee -a $(FLOW_LOGS)/9_eco.log || exit 1; \
	  fi; \
	  ECO_STEP=extract ECO_ROUND=$$round $(ECO_RUN) $(BACKEND_OPENROAD) flow/eco.tcl 2>&1 | tee -a $(FLOW_LOGS)/9_eco.log || exit 1; \
	  echo $(ECO_SESSIONS) | tr ' ' '\n' | ECO_ROUND=$$round $(ECO_RUN) xargs -P $(ECO_TIMING_JOBS) -I{} sh -c 'session={}; \
	    ECO_STEP=timing ECO_MODE=$${session%%:*} ECO_CORNER=$${session##*:} \
	    openroad -exit -no_init -threads $(ECO_TIMING_THREADS) flow/eco.tcl \
	      > $(FLOW_LOGS)/9_eco_round$${ECO_ROUND}_$${session%%:*}_$${session##*:}.log 2>&1 \
	    || { echo "ECO timing session {} of round $$ECO_ROUND failed"; exit 255; }' || exit 1; \
	  $(ECO_JUDGE) $$round | tee -a $(FLOW_LOGS)/9_eco.log || exit 1; \
	  next=$$(cat $(REPORTS)/9_eco_next.txt); \
	  [ "$$next" = repair ] || break; \
	  round=$$((round + 1)); \
	done; \
	cp $(STAGE_DIR)/$$next.def $(STAGE_DIR)/final.def && cp $(STAGE_DIR)/$$next.odb $@
	@tail -n 1 $(REPORTS)/9_eco.txt
	set -o pipefail; $(BACKEND_OPENROAD) flow/port_trim.tcl 2>&1 | tee $(FLOW_LOGS)/9_trim.log || { rm -f $@; exit 1; }

# The picture of the final database, as kept in the run records.
$(STAGE_DIR)/final.png: $(STAGE_DIR)/final.odb flow/layout_image.py
	klayout -zz -rd def_file=$(STAGE_DIR)/final.def -rd lefs="$(FLOW_LEFS)" -rd image=$@ -rd size=800 -r flow/layout_image.py

# ============================================================================
# GDS
# ============================================================================

# Stream-out and seal ring, keep-out markers, the kit's metal fill on the
# chip with a denser fill of our own on Metal2 to Metal5, the kit's Activ
# and GatPoly fill on a blockage layout, and the merge of both fills.
GDS_STEPS = $(STAGE_DIR)/gds

$(STAGE_DIR)/final.gds: $(FLOW_STAMPS)/gds.sha
	@mkdir -p $(GDS_STEPS) $(FLOW_LOGS)
	set -o pipefail; $(KLAYOUT_RUN) -r flow/gds.py -rd step=stream -rd def_file=$(STAGE_DIR)/final.def \
	  -rd output=$(GDS_STEPS)/1_stream.gds 2>&1 | tee $(FLOW_LOGS)/10_gds.log
	set -o pipefail; $(KLAYOUT_RUN) -r flow/gds.py -rd step=keepout -rd input=$(GDS_STEPS)/1_stream.gds \
	  -rd def_file=$(STAGE_DIR)/final.def -rd output=$(GDS_STEPS)/2_keepout.gds 2>&1 | tee -a $(FLOW_LOGS)/10_gds.log
	set -o pipefail; $(TIMED) $(FLOW_LOGS)/10_metal_fill.time $(KLAYOUT_RUN) -r $(KIT_FILLER) -rd output_file=$(GDS_STEPS)/3_metal_fill.gds \
	  -rd no_activ $(GDS_STEPS)/2_keepout.gds 2>&1 | tee -a $(FLOW_LOGS)/10_gds.log
	set -o pipefail; $(TIMED) $(FLOW_LOGS)/10_metal_refill.time $(KLAYOUT_RUN) -r flow/gds.py -rd step=metal_fill \
	  -rd input=$(GDS_STEPS)/3_metal_fill.gds -rd output=$(GDS_STEPS)/3_metal_refill.gds 2>&1 | tee -a $(FLOW_LOGS)/10_gds.log
	set -o pipefail; $(KLAYOUT_RUN) -r flow/gds.py -rd step=blockage -rd input=$(GDS_STEPS)/2_keepout.gds \
	  -rd output=$(GDS_STEPS)/4_blockage.gds 2>&1 | tee -a $(FLOW_LOGS)/10_gds.log
	set -o pipefail; $(TIMED) $(FLOW_LOGS)/10_front_fill.time $(KLAYOUT_RUN) -r $(KIT_FILLER) -rd output_file=$(GDS_STEPS)/5_front_fill.gds \
	  -rd no_metal -rd no_topmetal $(GDS_STEPS)/4_blockage.gds 2>&1 | tee -a $(FLOW_LOGS)/10_gds.log
	set -o pipefail; $(KLAYOUT_RUN) -r flow/gds.py -rd step=merge -rd input=$(GDS_STEPS)/3_metal_refill.gds \
	  -rd fill=$(GDS_STEPS)/5_front_fill.gds -rd output=$@ 2>&1 | tee -a $(FLOW_LOGS)/10_gds.log
	@test -f $@

# ============================================================================
# Views
# ============================================================================

# Each corner's Liberty and SPEF, and each mode's SDC at each corner, come
# from a session of their own, so that no view mixes two corners or two
# modes. The LEF, which names the target, is written last.
$(VIEWS)/$(DESIGN).lef: $(FLOW_STAMPS)/views.sha
	@mkdir -p $(VIEWS) $(FLOW_LOGS)
	rm -f $@ $(VIEWS)/$(DESIGN)_*.sdc
	set -o pipefail; for corner in $(VIEW_CORNERS); do \
	  VIEW=corner VIEW_CORNER=$$corner $(BACKEND_OPENROAD) flow/views.tcl 2>&1 | tee -a $(FLOW_LOGS)/11_views.log || exit 1; \
	done
	set -o pipefail; for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  VIEW=mode VIEW_MODE=$$mode VIEW_CORNER=$$corner $(BACKEND_OPENROAD) flow/views.tcl 2>&1 | tee -a $(FLOW_LOGS)/11_views.log || exit 1; \
	done; done
	python3 scripts/clock_report.py $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/clock_$(corner).tsv) \
	  > $(REPORTS)/final_clock.txt || echo "clock report failed, see $(REPORTS)/final_clock.txt"
	set -o pipefail; VIEW=abstract $(BACKEND_OPENROAD) flow/views.tcl 2>&1 | tee -a $(FLOW_LOGS)/11_views.log
	@test -f $@

# The views against the netlist's ports, corners and modes, the netlists
# linked in OpenSTA, and the GDS's seal ring and fill.
views-check: $(VIEWS)/$(DESIGN).lef $(STAGE_DIR)/final.gds
	python3 scripts/check_views.py $(VIEWS) --gds $(STAGE_DIR)/final.gds

# The pad order table of the integration notes, committed with its
# generator. PAD_ORDER_RUN names the run in the table's header.
PAD_ORDER_ODB ?= $(STAGE_DIR)/final.odb
PAD_ORDER_RUN ?=

pad-order:
	@test -f $(PAD_ORDER_ODB) || { echo "no database $(PAD_ORDER_ODB)"; exit 1; }
	openroad -python -exit -no_init -threads 1 scripts/pad_order.py $(PAD_ORDER_ODB) \
	  --run "$(PAD_ORDER_RUN)" --output doc/pad_order.rst

# The tree stage's own figures rest on placement parasitics. The views
# give the judged ones, from extracted parasitics at every corner.
cts-clock-report: $(STAGE_DIR)/5_cts.odb
	set -o pipefail; python3 scripts/clock_report.py $(REPORTS)/5_cts_clock_slow.tsv | tee $(REPORTS)/5_cts_clock.txt

# Port register arrivals at global route, each corner on the route
# stage's own estimate, read by the clock report as the views are. The
# balance's round 0 files give the same on the finished chip.
groute-clock-report: $(STAGE_DIR)/6_groute.odb
	@mkdir -p $(FLOW_LOGS)
	for corner in $(VIEW_CORNERS); do \
	  STAGE_ARRIVALS_CORNER=$$corner STAGE_ARRIVALS_DB=$(abspath $(STAGE_DIR))/6_groute.odb \
	  STAGE_ARRIVALS_REPORT=$(REPORTS)/6_groute_clock_$$corner.tsv \
	    $(BACKEND_OPENROAD) flow/stage_arrivals.tcl > $(FLOW_LOGS)/6_groute_clock_$$corner.log 2>&1 \
	    || { echo "arrivals at $$corner failed, see $(FLOW_LOGS)/6_groute_clock_$$corner.log"; exit 1; }; \
	  tail -n 1 $(FLOW_LOGS)/6_groute_clock_$$corner.log; \
	done
	set -o pipefail; python3 scripts/clock_report.py $(foreach corner,$(VIEW_CORNERS),$(REPORTS)/6_groute_clock_$(corner).tsv) \
	  | tee $(REPORTS)/6_groute_clock.txt

clock-report: $(VIEWS)/$(DESIGN).lef
	python3 scripts/clock_report.py $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/clock_$(corner).tsv)

# The balance stage's last measurement against the views' own sessions
# run on the same database, sink by sink, in a folder of its own.
AGREEMENT = $(STAGE_DIR)/agreement

clock-agreement: $(STAGE_DIR)/8_balance.odb
	rm -rf $(AGREEMENT) && mkdir -p $(AGREEMENT)/reports
	ln -s ../8_balance.odb $(AGREEMENT)/final.odb
	cp $(REPORTS)/clock_sinks.tsv $(AGREEMENT)/reports/
	for corner in $(VIEW_CORNERS); do \
	  FLOW_BUILD=$(abspath $(AGREEMENT)) VIEW=corner VIEW_CORNER=$$corner $(BACKEND_OPENROAD) flow/views.tcl \
	    > $(AGREEMENT)/$$corner.log 2>&1 || { echo "views session $$corner failed, see $(AGREEMENT)/$$corner.log"; exit 1; }; \
	done
	set -o pipefail; python3 scripts/clock_agreement.py $(REPORTS) $(AGREEMENT)/views | tee $(REPORTS)/clock_agreement.txt

# The ECO's own timing of its final round against sign-off's, on the 20
# worst setup and hold endpoints of each mode and corner.
timer-compare:
	@test -f $(REPORTS)/9_eco.txt || { echo "no ECO report $(REPORTS)/9_eco.txt"; exit 1; }
	set -o pipefail; final=$$(sed -n 's/^Final database: //p' $(REPORTS)/9_eco.txt); \
	case "$$final" in 8_balance) round=0 ;; 9_eco_*) round=$${final#9_eco_} ;; *) echo "no final ECO database"; exit 1 ;; esac; \
	python3 scripts/timer_compare.py $(REPORTS) $$round $(BUILD)/signoff/$(DESIGN)/timing \
	  --modes "$(ECO_MODES)" --corners "$(ECO_CORNERS)" --output $(REPORTS)/timer_compare.txt

# The core_clk tree by purpose and level, with every driver's load on
# placement estimates, or on TREE_SPEF (a slow-corner SPEF) when given.
# TREE_ODB=$(STAGE_DIR)/final.odb reports the finished chip.
TREE_ODB  ?= $(STAGE_DIR)/5_cts.odb
TREE_SPEF ?=

tree-report: $(TREE_ODB)
	@mkdir -p $(REPORTS)
	openroad -python -exit -no_init -threads 1 scripts/tree_report.py $(TREE_ODB) \
	  $(if $(TREE_SPEF),--spef $(TREE_SPEF)) --cells $(REPORTS)/tree_$(basename $(notdir $(TREE_ODB))).tsv \
	  --output $(REPORTS)/tree_$(basename $(notdir $(TREE_ODB))).txt

# Placed cells by origin, for the run records
cell-origin: $(STAGE_DIR)/final.odb
	@mkdir -p $(REPORTS)
	openroad -python -exit -no_init scripts/cell_origin.py $< --out $(REPORTS)/cell_origin.txt

# Placed cells coloured by origin, the supply grid left out
origin-picture: $(STAGE_DIR)/final.odb flow/origin_image.py
	klayout -zz -rd def_file=$(STAGE_DIR)/final.def -rd lefs="$(FLOW_LEFS)" -rd image=$(STAGE_DIR)/final_origins.png \
	  -rd size=900 -r flow/origin_image.py
