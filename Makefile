SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

NUM_CORES ?= 8
ROUTE_CORES ?= 12
# Detailed routing held up to 44.5 GB at two lanes (trial-5), however many threads it runs, so the 47 GB machine
# needs swap beside its memory.
DRT_CORES ?= 12
FLOW_VARIANT ?= base
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON ?= python3

WORK_HOME = $(CURDIR)/build/flow
RESULTS = $(WORK_HOME)/results/asap7/srp/$(FLOW_VARIANT)
OBJECTS = $(WORK_HOME)/objects/asap7/srp/$(FLOW_VARIANT)
REPORTS = $(WORK_HOME)/reports/asap7/srp/$(FLOW_VARIANT)
LOGS = $(WORK_HOME)/logs/asap7/srp/$(FLOW_VARIANT)

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' $(FLOW_ARGS)
ORFS_ROUTE = $(ORFS) NUM_CORES=$(ROUTE_CORES)
OPENROAD_RUN = $(OPENROAD) -exit -no_splash -threads $(NUM_CORES)
ODB_PYTHON = $(OPENROAD) -python -exit -no_splash -threads $(NUM_CORES)

# Settings that the flow's own steps share with ORFS are read from its configuration.
SETTINGS = $(wildcard flow/settings/*.mk)
setting = $(shell sed -n 's/^export $(1) *= *//p' $(SETTINGS))

RTL = $(wildcard rtl/*.sv) $(wildcard design.json)
SDC = $(wildcard constraints/flow.sdc)

# STAGE INPUTS
# A stage is run again when the content of its inputs changes, not their dates, so that a fresh checkout reuses
# the stages of a build folder that it shares. Each stamp holds the checksums of one stage's inputs and is rewritten
# only when they change.
STAMPS = $(OBJECTS)/stamps
SYNTH_INPUTS = $(RTL) $(SDC) flow/config.mk flow/settings/design.mk flow/settings/synth.mk flow/scripts/synth_units.tcl
FLOORPLAN_INPUTS = flow/settings/floorplan.mk flow/scripts/floorplan.tcl flow/scripts/floorplan.py \
	flow/scripts/scan_swap.py flow/scripts/pdn.tcl
PLACE_INPUTS = flow/settings/place.mk flow/scripts/pins.tcl flow/scripts/scan_stitch.py flow/scripts/place_region.tcl \
	flow/scripts/place_region_remove.tcl flow/scripts/port_buffers.tcl
CTS_INPUTS = flow/settings/cts.mk flow/scripts/cts_prepare.tcl flow/scripts/cts_macros.tcl flow/scripts/post_cts.tcl \
	flow/scripts/cts_leaves.tcl flow/scripts/cts_skew.tcl \
	flow/scripts/cts_divider.tcl flow/scripts/cts_repair.tcl flow/scripts/hold_crossing.tcl flow/scripts/clock_wires.tcl flow/scripts/stage_report.tcl
DETAIL_ROUTE_INPUTS = flow/settings/detail_route.mk flow/scripts/net_names.tcl
ROUTE_INPUTS = flow/settings/route.mk flow/scripts/global_route.tcl flow/scripts/post_global_route.tcl \
	flow/scripts/layer_rc.tcl

define stamp
$(STAMPS)/$(1): $(2) FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call stamp,synth,$(SYNTH_INPUTS)))
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call stamp,place,$(PLACE_INPUTS)))
$(eval $(call stamp,cts,$(CTS_INPUTS)))
$(eval $(call stamp,route,$(ROUTE_INPUTS)))
$(eval $(call stamp,detail_route,$(DETAIL_ROUTE_INPUTS)))

.PHONY: FORCE
FORCE:

.PHONY: synth floorplan place cts grt route final ci-flow flow-picture check-floorplan-bad clean-flow

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds

# SYNTHESIS
$(RESULTS)/1_synth.odb: $(STAMPS)/synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

# FLOORPLAN
# The scan swap edits the floorplan database between the ORFS steps, because an ORFS hook runs in Tcl.
SCAN_CELL = $(call setting,SCAN_CELL)
SCAN_ENABLE = $(call setting,SCAN_ENABLE)

$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan
	$(ORFS) do-2_1_floorplan
	$(ODB_PYTHON) flow/scripts/scan_swap.py --odb $@ --scan-cell $(SCAN_CELL) --scan-enable $(SCAN_ENABLE) \
		2>&1 | tee $(LOGS)/2_1_scan_swap.log

$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_1_floorplan.odb
	$(ORFS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# PLACEMENT
# The chains are stitched in the global placement's order, on its database, before resizing.
SCAN_CHAINS = $(call setting,SCAN_CHAINS)
SCAN_CHAIN_LENGTH = $(call setting,SCAN_CHAIN_LENGTH)
SCAN_ASYNC_INPUTS = $(call setting,SCAN_ASYNC_INPUTS)

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(ODB_PYTHON) flow/scripts/scan_stitch.py --odb $@ --report $(REPORTS)/3_3_scan_chains.rpt \
		--chains $(SCAN_CHAINS) --max-length $(SCAN_CHAIN_LENGTH) --scan-cell $(SCAN_CELL) \
		--async-inputs $(SCAN_ASYNC_INPUTS) \
		2>&1 | tee $(LOGS)/3_3_scan_stitch.log

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# CLOCK TREE
# The tree itself is built by ORFS. The divider's balance and the hold between the two clocks are judged in sessions
# of one corner, because with both corners loaded the generated clock's latency mixes them.
RUN_STEP = $(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(2) $(3)

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts
	$(ORFS_ROUTE) do-4_1_cts
	$(call RUN_STEP,cts_divider,4_2_cts_divider,CORNERS=slow)
	$(call RUN_STEP,cts_repair,4_3_cts_repair)
	$(call RUN_STEP,hold_crossing,4_4_hold_slow,CORNERS=slow HOLD_INPUT=4_3_cts_repair.odb HOLD_OUTPUT=4_4_hold_slow.odb)
	$(call RUN_STEP,hold_crossing,4_4_hold_fast,CORNERS=fast HOLD_INPUT=4_4_hold_slow.odb HOLD_OUTPUT=4_cts.odb)

# ROUTING
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route
	$(ORFS_ROUTE) do-5_1_grt

# The detailed routing settings are read by this Makefile and reach ORFS through the environment, so that they
# change no input of the earlier stages.
include flow/settings/detail_route.mk

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb $(STAMPS)/detail_route
	$(ORFS) NUM_CORES=$(DRT_CORES) do-5_2_route
	$(ORFS_ROUTE) do-5_3_fillcell do-5_route do-5_route.sdc

# FINAL
$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ORFS_ROUTE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

flow-picture: $(RESULTS)/3_place.odb
	PICTURE_ODB=$< PICTURE_PNG=$(REPORTS)/3_place.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD_RUN) flow/scripts/picture.tcl

# CI
# The checks read the ORFS settings of the run, which ORFS writes out as a shell script.
ci-flow: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) vars
	. $(OBJECTS)/vars.sh && cd $(FLOW_HOME) && CHECK_ODB=$< \
		$(OPENROAD_RUN) $(CURDIR)/flow/scripts/ci_checks.tcl 2>&1 | tee $(LOGS)/3_3_ci_checks.log
	$(ODB_PYTHON) scripts/check_floorplan.py --config $(SETTINGS) --floorplan $(RESULTS)/2_floorplan.odb \
		--placed $< 2>&1 | tee $(LOGS)/3_3_check_floorplan.log

# A rotated macro and a 10 um channel in a copy of the placed database must fail the floorplan check.
check-floorplan-bad: $(RESULTS)/3_3_place_gp.odb
	$(ODB_PYTHON) tests/cases/floorplan_bad/damage.py --odb $< --output $(OBJECTS)/floorplan_bad.odb
	! $(ODB_PYTHON) scripts/check_floorplan.py --config $(SETTINGS) --floorplan $(RESULTS)/2_floorplan.odb \
		--placed $(OBJECTS)/floorplan_bad.odb

clean-flow:
	rm -rf $(RESULTS) $(OBJECTS) $(REPORTS) $(LOGS)

# The ECO's repair and routing ran on 12 threads in trial-7; a run repeats exactly only at the same count.
ECO_THREADS ?= 12
-include mk/*.mk
