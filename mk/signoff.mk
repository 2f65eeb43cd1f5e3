# SIGN-OFF
# make signoff builds the GDS and then gives every check a verdict, even after a failure. make signoff-scripts runs
# the project's own checks on the current build, so that they can run beside the command. SIGNOFF_STAGE picks an
# earlier database while the flow has not reached the end.
SIGNOFF_STAGE ?= 6_final
SIGNOFF_THREADS ?= 4
SIGNOFF_JOBS ?= 4
# For example SIGNOFF_ARGS=--record, to write the whole run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=

SIGNOFF_ODB = $(RESULTS)/$(SIGNOFF_STAGE).odb
STAGE_NETLIST = $(wildcard $(RESULTS)/$(SIGNOFF_STAGE).v)
SIGNOFF_NETLIST = $(or $(STAGE_NETLIST),$(OBJECTS)/$(SIGNOFF_STAGE).v)
SIGNOFF_SPEF = $(wildcard $(RESULTS)/$(SIGNOFF_STAGE).spef)
SIGNOFF_REPORTS = $(REPORTS)/signoff
SIGNOFF_PYTHON = $(OPENROAD) -python -exit -no_splash -threads $(SIGNOFF_THREADS)
SIGNOFF_OPENROAD = $(OPENROAD) -exit -no_splash -threads $(SIGNOFF_THREADS)

OWN_CHECKS = signoff-scan-chains signoff-scan-shift signoff-clock-slow signoff-clock-fast signoff-cell-mix \
	signoff-floorplan signoff-xcheck

.PHONY: signoff signoff-scripts signoff-command $(OWN_CHECKS) signoff-bad scan-chains-bad scan-shift-bad \
	clock-report-bad cell-mix-bad

# The variant eco_metal (the second ECO round's routed database after the Vt stage and the metal ECO, mk/eco_metal.mk)
# is judged. Its views are written from sign-off's parasitics of it before the whole run, whose rebuilt check compares
# them with the committed ones.
signoff:
	@status=0; \
	for stage in final eco eco-route eco2 eco2-route eco-vt eco-metal views-parasitics views; do \
	  if ! $(MAKE) --no-print-directory $$stage; then \
	    echo "FAILED $$stage: the checks below judge whatever the build left"; \
	    status=1; \
	    break; \
	  fi; \
	done; \
	$(MAKE) --no-print-directory -k signoff-command signoff-scripts FLOW_VARIANT=eco_metal || status=1; \
	echo "make signoff: $$(test $$status -eq 0 && echo PASS || echo FAIL)"; \
	exit $$status

# Each check runs even when an earlier one fails, and the totals close the run.
signoff-scripts:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then \
	    echo "PASSED $$check"; \
	    passed=$$((passed + 1)); \
	  else \
	    echo "FAILED $$check"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "signoff-scripts: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-command:
	signoff run signoff/srp.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# SCAN
signoff-scan-chains:
	@mkdir -p $(SIGNOFF_REPORTS)
	$(SIGNOFF_PYTHON) scripts/scan_chains.py --odb $(SIGNOFF_ODB) --report $(SIGNOFF_REPORTS)/scan_chains.rpt

# The simulation takes each chain's length and inversion from the trace, so the trace must be of this database. A
# stage without a netlist of its own gets one written from its database. The database is no prerequisite, so that
# no check can start a flow stage.
write_netlist = $(if $(STAGE_NETLIST),,ODB_FILE=$(SIGNOFF_ODB) VERILOG_FILE=$(SIGNOFF_NETLIST) \
	$(SIGNOFF_OPENROAD) $(FLOW_HOME)/scripts/write_verilog.tcl)

signoff-scan-shift:
	test $(SIGNOFF_REPORTS)/scan_chains.rpt -nt $(SIGNOFF_ODB)
	$(write_netlist)
	SCAN_DIR=$(OBJECTS)/scan_shift scripts/scan_shift.sh $(SIGNOFF_NETLIST) $(SIGNOFF_REPORTS)/scan_chains.rpt \
		2>&1 | tee $(SIGNOFF_REPORTS)/scan_shift.rpt

# CLOCK TREE
# The corner's Liberty files come from the ORFS settings of the run.
signoff-clock-slow signoff-clock-fast: signoff-clock-%:
	@mkdir -p $(SIGNOFF_REPORTS)
	$(ORFS) vars > /dev/null
	export FLOW_HOME=$(FLOW_HOME) && . $(OBJECTS)/vars.sh && \
		CLOCK_CORNER=$* CLOCK_ODB=$(SIGNOFF_ODB) CLOCK_SPEF=$(SIGNOFF_SPEF) CLOCK_SDC=constraints/func.sdc \
		CLOCK_REPORT=$(SIGNOFF_REPORTS)/clock_$*.rpt $(SIGNOFF_OPENROAD) flow/scripts/clock_report.tcl

# CELLS
signoff-cell-mix:
	@mkdir -p $(SIGNOFF_REPORTS)
	$(SIGNOFF_PYTHON) scripts/cell_mix.py --odb $(SIGNOFF_ODB) --report $(SIGNOFF_REPORTS)/cell_mix.rpt

# FLOORPLAN AND RESET
# The floorplan and global placement are the base variant's, which the ECO starts from.
signoff-floorplan:
	$(SIGNOFF_PYTHON) scripts/check_floorplan.py --config $(SETTINGS) --floorplan $(ECO_BASE_RESULTS)/2_floorplan.odb \
		--placed $(ECO_BASE_RESULTS)/3_3_place_gp.odb

signoff-xcheck:
	XCHECK_DIR=$(OBJECTS)/xcheck scripts/xcheck.sh

# BAD INPUTS
# Each own check must fail on a copy of the database or netlist with a known fault, and name that fault. The clock
# report must also fail on a copy of the SDC without its OCV derates.
signoff-bad:
	@failed=0; \
	for case in scan-chains-bad scan-shift-bad clock-report-bad cell-mix-bad; do \
	  echo "=== $$case"; \
	  if $(MAKE) --no-print-directory $$case; then echo "PASSED $$case"; else echo "FAILED $$case"; failed=1; fi; \
	done; \
	test $$failed -eq 0

BAD = $(OBJECTS)/bad

scan-chains-bad:
	@mkdir -p $(BAD)
	$(SIGNOFF_PYTHON) tests/cases/scan_chains_bad/damage.py --odb $(SIGNOFF_ODB) --output $(BAD)/scan_chains.odb
	! $(SIGNOFF_PYTHON) scripts/scan_chains.py --odb $(BAD)/scan_chains.odb --report $(BAD)/scan_chains.rpt
	grep -q "FAIL chain 3 forks or breaks" $(BAD)/scan_chains.rpt
	grep -q "FAIL chain 5 ends on u_core_rst" $(BAD)/scan_chains.rpt

scan-shift-bad:
	@mkdir -p $(BAD)
	test $(SIGNOFF_REPORTS)/scan_chains.rpt -nt $(SIGNOFF_ODB)
	$(write_netlist)
	$(PYTHON) tests/cases/scan_shift_bad/damage.py --netlist $(SIGNOFF_NETLIST) \
		--chains $(SIGNOFF_REPORTS)/scan_chains.rpt --output $(BAD)/scan_shift.v
	! SCAN_DIR=$(BAD)/scan_shift scripts/scan_shift.sh $(BAD)/scan_shift.v $(SIGNOFF_REPORTS)/scan_chains.rpt
	grep -q "^ERROR chain 4 " $(BAD)/scan_shift/scan.log

clock-report-bad:
	@mkdir -p $(BAD)
	$(SIGNOFF_PYTHON) tests/cases/clock_report_bad/damage.py --odb $(SIGNOFF_ODB) --output $(BAD)/clock_report.odb
	$(ORFS) vars > /dev/null
	! (export FLOW_HOME=$(FLOW_HOME) && . $(OBJECTS)/vars.sh && \
		CLOCK_CORNER=slow CLOCK_ODB=$(BAD)/clock_report.odb CLOCK_SDC=constraints/func.sdc \
		CLOCK_REPORT=$(BAD)/clock_report.rpt $(SIGNOFF_OPENROAD) flow/scripts/clock_report.tcl)
	grep -q "FAIL clk skew" $(BAD)/clock_report.rpt
	sed '/set_timing_derate/d' constraints/func.sdc > $(BAD)/clock_report_no_derate.sdc
	! (export FLOW_HOME=$(FLOW_HOME) && . $(OBJECTS)/vars.sh && \
		CLOCK_CORNER=slow CLOCK_ODB=$(SIGNOFF_ODB) CLOCK_SDC=$(BAD)/clock_report_no_derate.sdc \
		CLOCK_REPORT=$(BAD)/clock_report_no_derate.rpt $(SIGNOFF_OPENROAD) flow/scripts/clock_report.tcl)
	grep -q "FAIL clk insertion delay is 0.0% above nominal" $(BAD)/clock_report_no_derate.rpt

cell-mix-bad:
	@mkdir -p $(BAD)
	$(SIGNOFF_PYTHON) tests/cases/cell_mix_bad/damage.py --odb $(SIGNOFF_ODB) --output $(BAD)/cell_mix.odb
	! $(SIGNOFF_PYTHON) scripts/cell_mix.py --odb $(BAD)/cell_mix.odb --report $(BAD)/cell_mix.rpt
	grep -q "FAIL SLVT" $(BAD)/cell_mix.rpt

# GRID ESTIMATE
# make ir-estimate IR_STAGE=3_place judges a grid before routing, with the instance power of an earlier sign-off
# run. Instances that the report lacks draw nothing, and the script counts them.
IR_STAGE ?= 3_place
IR_POWER ?= build/signoff/srp/power/instances.tsv
IR_MACRO_MW = $(shell $(PYTHON) -c 'import tomllib; limits = tomllib.load(open("signoff/srp.limits.toml", "rb")); \
	print(" ".join(f"{name} {value}" for name, value in limits.get("power", {}).get("macro_mw", {}).items()))')

.PHONY: ir-estimate
ir-estimate:
	IR_ODB=$(RESULTS)/$(IR_STAGE).odb IR_POWER=$(IR_POWER) IR_MACRO_MW="$(IR_MACRO_MW)" IR_VOLTS=0.7 \
		IR_DIR=$(REPORTS)/ir_estimate $(SIGNOFF_OPENROAD) flow/scripts/ir_estimate.tcl \
		2>&1 | tee $(LOGS)/ir_estimate.log
