# TIMING ECO
# make eco repairs the routed database of the base variant with sign-off's parasitics of it, and writes the variant
# eco up to its GDS. It runs again when the content of the base database or of the ECO's scripts changes.
ECO_BASE_RESULTS = $(WORK_HOME)/results/asap7/srp/base
ECO_THREADS ?= 8
# Hold at sign-off read 5 ps below the first round's estimate in trial-10 (+5.0 ps repaired, -0.004 ps signed off at
# FF); the second round (mk/eco2.mk) repairs it with the sign-off's parasitics.
ECO_HOLD_MARGIN ?= 5
ECO_SETUP_MARGIN ?= 35

ECO_ORFS = $(ORFS) FLOW_VARIANT=eco NUM_CORES=$(ECO_THREADS)
ECO_RESULTS = $(WORK_HOME)/results/asap7/srp/eco
ECO_PARASITICS = $(ECO_RESULTS)/parasitics
ECO_STAMPS = $(WORK_HOME)/objects/asap7/srp/eco/stamps
ECO_INPUTS = mk/eco.mk flow/scripts/eco_shift_hold.tcl flow/scripts/eco_timing.tcl flow/scripts/eco_skew.tcl $(ECO_BASE_RESULTS)/6_final.odb
ECO_LOGS = $(WORK_HOME)/logs/asap7/srp/eco
ECO_STEP = $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(2) \
	ECO_PARASITICS=$(ECO_PARASITICS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	ECO_ROUND=1 $(3)

.PHONY: eco eco-parasitics eco-copy eco-shift-hold eco-timing eco-final

eco: $(ECO_RESULTS)/6_final.gds

$(ECO_STAMPS)/eco: $(ECO_INPUTS) FORCE
	@mkdir -p $(ECO_STAMPS)
	@sha256sum $(ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_RESULTS)/6_final.gds: $(ECO_STAMPS)/eco
	$(MAKE) --no-print-directory eco-parasitics
	$(MAKE) --no-print-directory eco-copy
	$(MAKE) --no-print-directory eco-shift-hold
	$(MAKE) --no-print-directory eco-timing
	$(MAKE) --no-print-directory eco-final

# The sign-off command extracts the base database, and a run of its parasitics check alone keeps them, in a folder
# of its own, since a run empties its folder first.
eco-parasitics:
	signoff run signoff/srp.toml --only parasitics -D variant=base -j 3 --out build/signoff/eco-parasitics
	mkdir -p $(ECO_PARASITICS)
	cp build/signoff/eco-parasitics/parasitics/SS.spef build/signoff/eco-parasitics/parasitics/FF.spef $(ECO_PARASITICS)/

eco-copy:
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(ECO_BASE_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/5_route.odb
	cp $(ECO_BASE_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(ECO_BASE_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v

# Shift-mode hold is measured with the shift constraints at the fast corner alone.
eco-shift-hold:
	$(call ECO_STEP,eco_shift_hold,6_0_eco_shift_hold,CORNERS=fast)

eco-timing:
	$(call ECO_STEP,eco_timing,6_1_eco_timing)

# The final report and the GDS are the stock ORFS steps of the variant.
eco-final:
	$(ECO_ORFS) do-6_final.sdc do-6_report do-gds

# ESTIMATES AGAINST THE SIGN-OFF
# make estimate-compare times the routed base database with the resizer's estimates and with the sign-off's SS
# parasitics of it (the ECO's copy), and prints how far each estimate lies from the sign-off's on the endpoints that
# the sign-off's parasitics rank worst (flow/scripts/estimate_compare.tcl, scripts/estimate_compare.py). The named
# path is trial-8's and trial-9's worst at sign-off.
COMPARE_DIR = $(WORK_HOME)/objects/asap7/srp/base/estimate_compare
COMPARE_STARTPOINT = gen_lane[0].u_lane/u_mac.real_product_q[2]$$_SDFF_PP0_/CLK
COMPARE_ENDPOINT = gen_lane[0].u_lane/u_mac.real_accumulator[97]$$_SDFF_PP0_/D

.PHONY: estimate-compare
estimate-compare:
	COMPARE_ODB=$(ECO_BASE_RESULTS)/6_final.odb COMPARE_SPEF=$(ECO_PARASITICS)/SS.spef COMPARE_DIR=$(COMPARE_DIR) \
		COMPARE_STARTPOINT='$(COMPARE_STARTPOINT)' COMPARE_ENDPOINT='$(COMPARE_ENDPOINT)' \
		$(ORFS) FLOW_VARIANT=base NUM_CORES=4 run RUN_SCRIPT=$(CURDIR)/flow/scripts/estimate_compare.tcl \
		RUN_LOG_NAME_STEM=estimate_compare
	$(PYTHON) scripts/estimate_compare.py --dir $(COMPARE_DIR) --endpoint '$(COMPARE_ENDPOINT)' \
		| tee $(COMPARE_DIR)/summary.txt
