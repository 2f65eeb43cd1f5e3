# VT ECO
# make eco-vt changes only Vt flavours on the routed database of the second ECO round (variant eco2_route), judged
# with the sign-off's parasitics of that database (flow/scripts/eco_vt.tcl), and writes the variant eco_vt up to its
# GDS. No cell moves and no wire changes, so those parasitics stay the sign-off's. signoff/srp.toml judges eco_vt.
ECO_VT_MARGIN ?= 5
# The parasitics here are the sign-off's own, so hold needs no margin for an estimate.
ECO_VT_HOLD_MARGIN ?= 2
ECO_VT_ORFS = $(ORFS) FLOW_VARIANT=eco_vt NUM_CORES=$(ECO_THREADS)
ECO_VT_BASE = $(WORK_HOME)/results/asap7/srp/eco2_route
ECO_VT_RESULTS = $(WORK_HOME)/results/asap7/srp/eco_vt
ECO_VT_PARASITICS = $(ECO_VT_RESULTS)/parasitics
ECO_VT_STAMPS = $(WORK_HOME)/objects/asap7/srp/eco_vt/stamps
ECO_VT_INPUTS = mk/eco_vt.mk flow/scripts/eco_vt.tcl $(ECO_VT_BASE)/6_final.odb

.PHONY: eco-vt eco-vt-parasitics eco-vt-run

eco-vt: $(ECO_VT_RESULTS)/6_final.gds

$(ECO_VT_STAMPS)/eco_vt: $(ECO_VT_BASE)/6_final.gds FORCE
	@mkdir -p $(ECO_VT_STAMPS)
	@sha256sum $(ECO_VT_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_VT_RESULTS)/6_final.gds: $(ECO_VT_STAMPS)/eco_vt
	$(MAKE) --no-print-directory eco-vt-parasitics
	$(MAKE) --no-print-directory eco-vt-run

eco-vt-parasitics:
	signoff run signoff/srp.toml --only parasitics -D variant=eco2_route -j 3 --out build/signoff/eco-vt-parasitics
	mkdir -p $(ECO_VT_PARASITICS)
	cp build/signoff/eco-vt-parasitics/parasitics/SS.spef build/signoff/eco-vt-parasitics/parasitics/FF.spef \
		$(ECO_VT_PARASITICS)/

eco-vt-run:
	mkdir -p $(ECO_VT_RESULTS) $(WORK_HOME)/logs/asap7/srp/eco_vt
	cp $(ECO_VT_BASE)/6_1_fill.odb $(ECO_VT_RESULTS)/5_route.odb
	cp $(ECO_VT_BASE)/6_1_fill.sdc $(ECO_VT_RESULTS)/5_route.sdc
	cp $(ECO_VT_BASE)/1_2_yosys.v $(ECO_VT_RESULTS)/1_2_yosys.v
	$(ECO_VT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=6_1_eco_vt \
		ECO_PARASITICS=$(ECO_VT_PARASITICS) ECO_VT_MARGIN=$(ECO_VT_MARGIN) ECO_VT_HOLD_MARGIN=$(ECO_VT_HOLD_MARGIN) \
		ECO_HOLD_MARGIN=$(ECO2_HOLD_MARGIN)
	$(ECO_VT_ORFS) do-6_final.sdc do-6_report do-gds
