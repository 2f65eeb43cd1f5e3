# METAL ECO
# make eco-metal takes the Vt stage's routed database (variant eco_vt) into the variant eco_metal, removes the VDD
# via stack that the sign-off's routing check found too close to a signal's line end (flow/scripts/eco_metal.tcl),
# and writes the variant's final report and GDS. No cell and no signal wire changes. signoff/srp.toml judges
# eco_metal. make eco-metal-bad runs the stage's check without the cut, where it must fail.
ECO_METAL_BASE = $(WORK_HOME)/results/asap7/srp/eco_vt
ECO_METAL_ORFS = $(ORFS) FLOW_VARIANT=eco_metal NUM_CORES=$(ECO_THREADS)
ECO_METAL_RESULTS = $(WORK_HOME)/results/asap7/srp/eco_metal
ECO_METAL_LOGS = $(WORK_HOME)/logs/asap7/srp/eco_metal
ECO_METAL_REPORTS = $(WORK_HOME)/reports/asap7/srp/eco_metal
ECO_METAL_STAMPS = $(WORK_HOME)/objects/asap7/srp/eco_metal/stamps
ECO_METAL_INPUTS = mk/eco_metal.mk flow/scripts/eco_metal.tcl $(ECO_METAL_BASE)/6_1_fill.odb
ECO_METAL_OPENROAD = $(OPENROAD) -exit -no_splash -threads 4

.PHONY: eco-metal eco-metal-bad

eco-metal: $(ECO_METAL_RESULTS)/6_final.gds

$(ECO_METAL_STAMPS)/eco_metal: $(ECO_METAL_BASE)/6_final.gds FORCE
	@mkdir -p $(ECO_METAL_STAMPS)
	@sha256sum $(ECO_METAL_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_METAL_RESULTS)/6_final.gds: $(ECO_METAL_STAMPS)/eco_metal
	mkdir -p $(ECO_METAL_RESULTS) $(ECO_METAL_LOGS) $(ECO_METAL_REPORTS)
	rm -f $(ECO_METAL_RESULTS)/6_1_fill.odb
	cp $(ECO_METAL_BASE)/6_1_fill.odb $(ECO_METAL_RESULTS)/5_route.odb
	cp $(ECO_METAL_BASE)/6_1_fill.sdc $(ECO_METAL_RESULTS)/5_route.sdc
	cp $(ECO_METAL_BASE)/6_1_fill.sdc $(ECO_METAL_RESULTS)/6_1_fill.sdc
	cp $(ECO_METAL_BASE)/1_2_yosys.v $(ECO_METAL_RESULTS)/1_2_yosys.v
	ECO_METAL_INPUT=$(ECO_METAL_RESULTS)/5_route.odb ECO_METAL_OUTPUT=$(ECO_METAL_RESULTS)/6_1_fill.odb \
		ECO_METAL_CUT=1 ECO_METAL_REPORT=$(ECO_METAL_REPORTS)/6_1_eco_metal_drc.rpt \
		$(ECO_METAL_OPENROAD) flow/scripts/eco_metal.tcl 2>&1 | tee $(ECO_METAL_LOGS)/6_1_eco_metal.log
	$(ECO_METAL_ORFS) do-6_final.sdc do-6_report do-gds

eco-metal-bad:
	@mkdir -p $(ECO_METAL_REPORTS) $(ECO_METAL_LOGS)
	! ECO_METAL_INPUT=$(ECO_METAL_BASE)/6_1_fill.odb ECO_METAL_CUT=0 \
		ECO_METAL_REPORT=$(ECO_METAL_REPORTS)/eco_metal_bad_drc.rpt \
		$(ECO_METAL_OPENROAD) flow/scripts/eco_metal.tcl > $(ECO_METAL_LOGS)/eco_metal_bad.log 2>&1
	grep -q "eco_metal: 2 markers left" $(ECO_METAL_LOGS)/eco_metal_bad.log
	grep -q "_39150_ net:VDD" $(ECO_METAL_REPORTS)/eco_metal_bad_drc.rpt
