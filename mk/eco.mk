# TIMING ECO
# make eco repairs the routed database of the base variant and writes the variant eco, up to its GDS. The base
# results and sign-off's parasitics of them are read from ECO_BASE_RESULTS and ECO_PARASITICS ({SS,FF}.spef).
ECO_BASE_RESULTS ?= $(WORK_HOME)/results/asap7/srp/base
ECO_PARASITICS ?= $(CURDIR)/build/signoff/srp/parasitics
ECO_THREADS ?= 8
ECO_HOLD_MARGIN ?= 5
ECO_SETUP_MARGIN ?= 15

ECO_ORFS = $(ORFS) FLOW_VARIANT=eco NUM_CORES=$(ECO_THREADS)
ECO_RESULTS = $(WORK_HOME)/results/asap7/srp/eco
ECO_LOGS = $(WORK_HOME)/logs/asap7/srp/eco
ECO_STEP = $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(2) \
	ECO_PARASITICS=$(ECO_PARASITICS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) $(3)

.PHONY: eco eco-copy eco-shift-hold eco-timing eco-final

eco:
	$(MAKE) --no-print-directory eco-copy
	$(MAKE) --no-print-directory eco-shift-hold
	$(MAKE) --no-print-directory eco-timing
	$(MAKE) --no-print-directory eco-final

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
