# ROUTING REPAIR AFTER THE ECO
# make eco-route takes the ECO variant's routed database into the variant eco_route, lets the router finish it in
# sessions of its own (flow/scripts/eco_route.tcl, at most ECO_ROUTE_ATTEMPTS of them, each after a DRT-1231), and
# writes the variant's final report and GDS. It runs again when the content of the ECO's database or of its own
# inputs changes. signoff/srp.toml judges this variant.
# When the ECO's own routing ended with no violation, its database is taken as it is. In trial-9 the router's first
# pass over such a database ripped up and rerouted the whole block (32 minutes, 12 new spacing violations) and needed
# three more passes to return to none, 74 minutes for no change in the result.
ECO_ROUTE_ATTEMPTS ?= 4
ECO_ROUTE_ORFS = $(ORFS) FLOW_VARIANT=eco_route NUM_CORES=$(ECO_THREADS)
ECO_ROUTE_RESULTS = $(WORK_HOME)/results/asap7/srp/eco_route
ECO_ROUTE_LOGS = $(WORK_HOME)/logs/asap7/srp/eco_route
ECO_ROUTE_STAMPS = $(WORK_HOME)/objects/asap7/srp/eco_route/stamps
ECO_ROUTE_INPUTS = mk/eco_route.mk flow/scripts/eco_route.tcl $(ECO_RESULTS)/6_1_fill.odb $(ECO_LOGS)/6_1_eco_timing.log

.PHONY: eco-route
eco-route: $(ECO_ROUTE_RESULTS)/6_final.gds

$(ECO_ROUTE_STAMPS)/eco_route: $(ECO_RESULTS)/6_final.gds FORCE
	@mkdir -p $(ECO_ROUTE_STAMPS)
	@sha256sum $(ECO_ROUTE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_ROUTE_RESULTS)/6_final.gds: $(ECO_ROUTE_STAMPS)/eco_route
	mkdir -p $(ECO_ROUTE_RESULTS) $(ECO_ROUTE_LOGS)
	rm -f $(ECO_ROUTE_RESULTS)/6_1_fill.odb $(ECO_ROUTE_RESULTS)/eco_route.retry
	cp $(ECO_RESULTS)/6_1_fill.odb $(ECO_ROUTE_RESULTS)/5_route.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_ROUTE_RESULTS)/5_route.sdc
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_ROUTE_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/1_2_yosys.v $(ECO_ROUTE_RESULTS)/1_2_yosys.v
	@left=$$(grep -o 'Number of violations = [0-9]*' $(ECO_LOGS)/6_1_eco_timing.log | tail -1 | grep -o '[0-9]*$$'); \
	if test "$$left" = 0; then \
	  echo "eco-route: the ECO's detailed routing ended with 0 violations, its database is taken as routed"; \
	  cp $(ECO_RESULTS)/6_1_fill.odb $(ECO_ROUTE_RESULTS)/6_1_fill.odb; \
	  exit 0; \
	fi; \
	for attempt in $$(seq 1 $(ECO_ROUTE_ATTEMPTS)); do \
	  rm -f $(ECO_ROUTE_RESULTS)/eco_route.retry; \
	  $(ECO_ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=6_1_eco_route_$$attempt; \
	  if test -f $(ECO_ROUTE_RESULTS)/6_1_fill.odb; then exit 0; fi; \
	  if ! test -f $(ECO_ROUTE_RESULTS)/eco_route.retry; then echo "eco-route: attempt $$attempt failed"; exit 1; fi; \
	done; \
	echo "eco-route: no routed database after $(ECO_ROUTE_ATTEMPTS) attempts"; exit 1
	$(ECO_ROUTE_ORFS) do-6_final.sdc do-6_report do-gds
