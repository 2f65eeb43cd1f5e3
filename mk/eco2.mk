# SECOND ECO ROUND
# make eco2 repairs the variant eco_route (the first round's database after its routing repair) into the variant
# eco2, with the same scripts as the first round (mk/eco.mk) and the sign-off's parasitics of eco_route, and make
# eco2-route finishes its routing into the variant eco2_route, which signoff/srp.toml judges.
# The first round times its changes with the global-routing estimate, which read about 15 ps more setup slack and
# 5 ps more hold slack than the sign-off on the paths that it repaired in trial-10 (+1.5 ps repaired, -13.4 ps
# signed off at SS; +5.0 and -0.004 ps at FF). It read a leaf that it had split at 290.7 ps and delayed it, and
# that leaf's registers were the latest of the block at sign-off (334.7 ps, clk skew 82.2 ps against 80). In the
# second round every net that it does not change is timed with the sign-off's own parasitics, so its margins cover
# only the estimate of the nets that it changes.
# Named here, since make reads this file before mk/eco_route.mk.
ECO2_BASE_RESULTS = $(WORK_HOME)/results/asap7/srp/eco_route
ECO2_SETUP_MARGIN ?= 15
ECO2_HOLD_MARGIN ?= 5

ECO2_ORFS = $(ORFS) FLOW_VARIANT=eco2 NUM_CORES=$(ECO_THREADS)
ECO2_RESULTS = $(WORK_HOME)/results/asap7/srp/eco2
ECO2_PARASITICS = $(ECO2_RESULTS)/parasitics
ECO2_STAMPS = $(WORK_HOME)/objects/asap7/srp/eco2/stamps
ECO2_INPUTS = mk/eco2.mk flow/scripts/eco_shift_hold.tcl flow/scripts/eco_timing.tcl flow/scripts/eco_skew.tcl \
	$(ECO2_BASE_RESULTS)/6_final.odb
ECO2_LOGS = $(WORK_HOME)/logs/asap7/srp/eco2
ECO2_STEP = $(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(2) \
	ECO_PARASITICS=$(ECO2_PARASITICS) ECO_HOLD_MARGIN=$(ECO2_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO2_SETUP_MARGIN) \
	ECO_ROUND=2 $(3)

.PHONY: eco2 eco2-parasitics eco2-copy eco2-shift-hold eco2-timing eco2-final eco2-route

eco2: $(ECO2_RESULTS)/6_final.gds

$(ECO2_STAMPS)/eco2: $(ECO2_BASE_RESULTS)/6_final.gds FORCE
	@mkdir -p $(ECO2_STAMPS)
	@sha256sum $(ECO2_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_RESULTS)/6_final.gds: $(ECO2_STAMPS)/eco2
	$(MAKE) --no-print-directory eco2-parasitics
	$(MAKE) --no-print-directory eco2-copy
	$(MAKE) --no-print-directory eco2-shift-hold
	$(MAKE) --no-print-directory eco2-timing
	$(MAKE) --no-print-directory eco2-final

eco2-parasitics:
	signoff run signoff/srp.toml --only parasitics -D variant=eco_route -j 3 --out build/signoff/eco2-parasitics
	mkdir -p $(ECO2_PARASITICS)
	cp build/signoff/eco2-parasitics/parasitics/SS.spef build/signoff/eco2-parasitics/parasitics/FF.spef \
		$(ECO2_PARASITICS)/

eco2-copy:
	mkdir -p $(ECO2_RESULTS) $(ECO2_LOGS)
	cp $(ECO2_BASE_RESULTS)/6_1_fill.odb $(ECO2_RESULTS)/5_route.odb
	cp $(ECO2_BASE_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/5_route.sdc
	cp $(ECO2_BASE_RESULTS)/1_2_yosys.v $(ECO2_RESULTS)/1_2_yosys.v

eco2-shift-hold:
	$(call ECO2_STEP,eco_shift_hold,6_0_eco_shift_hold,CORNERS=fast)

eco2-timing:
	$(call ECO2_STEP,eco_timing,6_1_eco_timing)

eco2-final:
	$(ECO2_ORFS) do-6_final.sdc do-6_report do-gds

# ROUTING REPAIR AFTER THE SECOND ROUND
# As make eco-route (mk/eco_route.mk): the round's database is taken as routed when its own router ended at zero.
ECO2_ROUTE_ORFS = $(ORFS) FLOW_VARIANT=eco2_route NUM_CORES=$(ECO_THREADS)
ECO2_ROUTE_RESULTS = $(WORK_HOME)/results/asap7/srp/eco2_route
ECO2_ROUTE_LOGS = $(WORK_HOME)/logs/asap7/srp/eco2_route
ECO2_ROUTE_STAMPS = $(WORK_HOME)/objects/asap7/srp/eco2_route/stamps
ECO2_ROUTE_INPUTS = mk/eco2.mk flow/scripts/eco_route.tcl $(ECO2_RESULTS)/6_1_fill.odb $(ECO2_LOGS)/6_1_eco_timing.log

eco2-route: $(ECO2_ROUTE_RESULTS)/6_final.gds

$(ECO2_ROUTE_STAMPS)/eco2_route: $(ECO2_RESULTS)/6_final.gds FORCE
	@mkdir -p $(ECO2_ROUTE_STAMPS)
	@sha256sum $(ECO2_ROUTE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_ROUTE_RESULTS)/6_final.gds: $(ECO2_ROUTE_STAMPS)/eco2_route
	mkdir -p $(ECO2_ROUTE_RESULTS) $(ECO2_ROUTE_LOGS)
	rm -f $(ECO2_ROUTE_RESULTS)/6_1_fill.odb $(ECO2_ROUTE_RESULTS)/eco_route.retry
	cp $(ECO2_RESULTS)/6_1_fill.odb $(ECO2_ROUTE_RESULTS)/5_route.odb
	cp $(ECO2_RESULTS)/6_1_fill.sdc $(ECO2_ROUTE_RESULTS)/5_route.sdc
	cp $(ECO2_RESULTS)/6_1_fill.sdc $(ECO2_ROUTE_RESULTS)/6_1_fill.sdc
	cp $(ECO2_RESULTS)/1_2_yosys.v $(ECO2_ROUTE_RESULTS)/1_2_yosys.v
	@left=$$(grep -o 'Number of violations = [0-9]*' $(ECO2_LOGS)/6_1_eco_timing.log | tail -1 | grep -o '[0-9]*$$'); \
	if test "$$left" = 0; then \
	  echo "eco2-route: the round's detailed routing ended with 0 violations, its database is taken as routed"; \
	  cp $(ECO2_RESULTS)/6_1_fill.odb $(ECO2_ROUTE_RESULTS)/6_1_fill.odb; \
	  exit 0; \
	fi; \
	for attempt in $$(seq 1 $(ECO_ROUTE_ATTEMPTS)); do \
	  rm -f $(ECO2_ROUTE_RESULTS)/eco_route.retry; \
	  $(ECO2_ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=6_1_eco_route_$$attempt; \
	  if test -f $(ECO2_ROUTE_RESULTS)/6_1_fill.odb; then exit 0; fi; \
	  if ! test -f $(ECO2_ROUTE_RESULTS)/eco_route.retry; then echo "eco2-route: attempt $$attempt failed"; exit 1; fi; \
	done; \
	echo "eco2-route: no routed database after $(ECO_ROUTE_ATTEMPTS) attempts"; exit 1
	$(ECO2_ROUTE_ORFS) do-6_final.sdc do-6_report do-gds
