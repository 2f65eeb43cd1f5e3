# HAND-OFF VIEWS
# make views writes the block's views from the routed database of the variant eco_metal (the second ECO round's
# database after its routing repair, the Vt stage and the metal ECO) and sign-off's parasitics of it
# (VIEWS_PARASITICS holds {SS,FF}.spef). The small views are compared with the committed copies in views/ by the
# sign-off's rebuilt check, and make views-update copies them there.
VIEWS_RESULTS ?= $(WORK_HOME)/results/asap7/srp/eco_metal
VIEWS_PARASITICS ?= $(CURDIR)/build/views/parasitics
VIEWS_THREADS ?= 2
VIEWS_TOLERANCE_PS ?= 15
STA ?= sta

VIEWS = $(CURDIR)/build/views
VIEWS_OBJECTS = $(VIEWS)/objects
VIEWS_ODB = $(VIEWS_RESULTS)/6_final.odb
VIEWS_OPENROAD = $(OPENROAD) -exit -no_splash -threads $(VIEWS_THREADS)
VIEWS_MODES = func bist
VIEWS_CORNERS = SS FF
VIEWS_LIBERTY = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/srp_top_$(mode)_$(corner).lib))
VIEWS_SDC = $(foreach mode,func bist shift,$(VIEWS)/srp_top_$(mode).sdc)
VIEWS_SMALL = $(VIEWS)/srp_top.lef $(VIEWS)/srp_top.pins $(VIEWS_LIBERTY) $(VIEWS_SDC)
VIEWS_LARGE = $(VIEWS)/srp_top.gds $(VIEWS)/srp_top.v $(VIEWS)/srp_top_SS.spef $(VIEWS)/srp_top_FF.spef

# The headers name the last commit that changed the design's sources, so that views rebuilt from the same sources
# are equal to the committed ones. The views' own scripts are left out, or committing them would change every header.
VIEWS_SOURCES = rtl constraints flow design.json Makefile mk/eco.mk mk/eco_route.mk mk/eco2.mk mk/eco_vt.mk mk/eco_metal.mk ':(exclude)flow/scripts/views_*'

VIEWS_COMMIT = $(shell git log -1 --format=%h -- $(VIEWS_SOURCES))$(shell git diff --quiet HEAD -- $(VIEWS_SOURCES) || echo -modified)
views_header = srp_top $(1), written by make views (mk/views.mk)|from the routed database of variant $(notdir $(VIEWS_RESULTS)), sources of commit $(VIEWS_COMMIT)$(2)

corner_of = $(if $(filter SS,$(1)),slow,fast)

.PHONY: views views-update views-check views-ports views-wrapper views-bad views-ports-bad views-wrapper-bad

views: $(VIEWS_SMALL) $(VIEWS_LARGE)

# Sign-off's parasitics of the ECO variant, from a run of its parasitics check alone, in a folder of its own.
.PHONY: views-parasitics
views-parasitics:
	signoff run signoff/srp.toml --only parasitics -j 3 --out build/signoff/views-parasitics
	mkdir -p $(CURDIR)/build/views/parasitics
	cp build/signoff/views-parasitics/parasitics/SS.spef build/signoff/views-parasitics/parasitics/FF.spef \
		$(CURDIR)/build/views/parasitics/

# The ORFS settings give the corners' Liberty files and the technology.
$(VIEWS_OBJECTS)/vars.sh:
	@mkdir -p $(VIEWS_OBJECTS)
	$(ORFS) FLOW_VARIANT=eco_metal vars > /dev/null
	cp $(WORK_HOME)/objects/asap7/srp/eco_metal/vars.sh $@

VIEWS_ENV = set -a && export FLOW_HOME=$(FLOW_HOME) && . $(VIEWS_OBJECTS)/vars.sh && set +a

# ABSTRACT AND PIN ORDER
$(VIEWS)/srp_top.lef $(VIEWS)/srp_top.pins &: $(VIEWS_ODB) flow/scripts/views_abstract.tcl scripts/views_finish.py
	@mkdir -p $(VIEWS_OBJECTS)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$(VIEWS_OBJECTS)/srp_top.lef VIEWS_PINS=$(VIEWS_OBJECTS)/srp_top.pins \
		$(VIEWS_OPENROAD) flow/scripts/views_abstract.tcl 2>&1 | tee $(VIEWS_OBJECTS)/abstract.log
	$(PYTHON) scripts/views_finish.py lef --raw $(VIEWS_OBJECTS)/srp_top.lef --output $(VIEWS)/srp_top.lef \
		--header "$(call views_header,abstract)"
	$(PYTHON) scripts/views_finish.py pins --raw $(VIEWS_OBJECTS)/srp_top.pins --output $(VIEWS)/srp_top.pins \
		--header "$(call views_header,pin order)"

# TIMING MODELS
# One session for each mode and corner. The model is written without the SDC's driving cells.
$(VIEWS_OBJECTS)/model_%.lib $(VIEWS_OBJECTS)/model_%.facts &: $(VIEWS_ODB) $(VIEWS_OBJECTS)/vars.sh \
		flow/scripts/views_timing.tcl constraints/func.sdc constraints/bist.sdc
	$(eval mode = $(word 1,$(subst _, ,$*)))
	$(eval corner = $(word 2,$(subst _, ,$*)))
	$(VIEWS_ENV) && VIEWS_TASK=model VIEWS_CORNER=$(call corner_of,$(corner)) VIEWS_ODB=$(VIEWS_ODB) \
		VIEWS_SPEF=$(VIEWS_PARASITICS)/$(corner).spef VIEWS_SDC=constraints/$(mode).sdc \
		VIEWS_LIBRARY=srp_top_$(mode)_$(corner) VIEWS_MODEL=$(VIEWS_OBJECTS)/model_$*.lib \
		VIEWS_FACTS=$(VIEWS_OBJECTS)/model_$*.facts \
		$(VIEWS_OPENROAD) flow/scripts/views_timing.tcl > $(VIEWS_OBJECTS)/model_$*.log 2>&1

$(VIEWS)/srp_top_%.lib: $(VIEWS_OBJECTS)/model_%.lib $(VIEWS_OBJECTS)/model_%.facts scripts/views_finish.py
	$(PYTHON) scripts/views_finish.py liberty --raw $< --facts $(VIEWS_OBJECTS)/model_$*.facts --output $@ \
		--header "$(call views_header,timing model $*,|with sign-off's extracted parasitics at $(lastword $(subst _, ,$*)))"

# CONSTRAINTS
# The SDC of each mode is written at SS as the session read it, with the port budgets resolved to their reference
# registers. The same session gives the block's own port slack for the wrapper check.
$(VIEWS_OBJECTS)/constraints_%.sdc $(VIEWS_OBJECTS)/constraints_%.facts &: $(VIEWS_ODB) $(VIEWS_OBJECTS)/vars.sh \
		flow/scripts/views_timing.tcl constraints/%.sdc
	$(VIEWS_ENV) && VIEWS_TASK=constraints VIEWS_CORNER=slow VIEWS_ODB=$(VIEWS_ODB) \
		VIEWS_SPEF=$(VIEWS_PARASITICS)/SS.spef VIEWS_SDC=constraints/$*.sdc \
		VIEWS_SDC_OUT=$(VIEWS_OBJECTS)/constraints_$*.sdc VIEWS_FACTS=$(VIEWS_OBJECTS)/constraints_$*.facts \
		$(VIEWS_OPENROAD) flow/scripts/views_timing.tcl > $(VIEWS_OBJECTS)/constraints_$*.log 2>&1

$(VIEWS)/srp_top_%.sdc: $(VIEWS_OBJECTS)/constraints_%.sdc constraints/%.sdc scripts/views_finish.py
	$(PYTHON) scripts/views_finish.py sdc --raw $< --source constraints/$*.sdc --output $@ \
		--header "$(call views_header,constraints of mode $*)"

# LARGE VIEWS
$(VIEWS)/srp_top.gds: $(VIEWS_RESULTS)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/srp_top.v: $(VIEWS_RESULTS)/6_final.v
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/srp_top_%.spef: $(VIEWS_PARASITICS)/%.spef
	@mkdir -p $(VIEWS)
	cp $< $@

views-update: $(VIEWS_SMALL)
	@mkdir -p views
	cp $(VIEWS_SMALL) views/

# CHECKS
VIEWS_CHECKS = $(VIEWS)/check

views-check:
	@failed=0; \
	for check in views-ports views-wrapper; do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then echo "PASSED $$check"; else echo "FAILED $$check"; failed=1; fi; \
	done; \
	test $$failed -eq 0

views-ports: $(VIEWS_SMALL)
	@mkdir -p $(VIEWS_CHECKS)
	$(PYTHON) scripts/check_views.py ports --rtl rtl/srp_top.sv --lef $(VIEWS)/srp_top.lef \
		--pins $(VIEWS)/srp_top.pins --liberty $(VIEWS_LIBERTY) --report $(VIEWS_CHECKS)/ports.rpt

# The wrapper reads only the views and the kit's buffer, and is judged at SS in each modelled mode.
views_wrapper = rm -f $(3) && for pass in derated nominal; do \
	($(VIEWS_ENV) && VIEWS_CELL_LIBS="$$(echo $$SLOW_LIB_FILES | tr ' ' '\n' | grep INVBUF)" \
	VIEWS_MODEL=$(1) VIEWS_WRAPPER=tests/cases/views_wrapper VIEWS_MODE=$(2) VIEWS_PASS=$$pass \
	VIEWS_BLOCK_FACTS=$(VIEWS_OBJECTS)/constraints_$(2).facts VIEWS_FACTS=$(3) \
	$(STA) -no_splash -exit scripts/views_wrapper.tcl > $(3:.facts=_$$pass.log) 2>&1) || exit 1; done

views-wrapper: $(VIEWS_LIBERTY) $(foreach mode,$(VIEWS_MODES),$(VIEWS_OBJECTS)/constraints_$(mode).facts)
	@mkdir -p $(VIEWS_CHECKS)
	@failed=0; \
	for mode in $(VIEWS_MODES); do \
	  $(call views_wrapper,$(VIEWS)/srp_top_$${mode}_SS.lib,$$mode,$(VIEWS_CHECKS)/wrapper_$$mode.facts) || failed=1; \
	  $(PYTHON) scripts/check_views.py wrapper --block $(VIEWS_OBJECTS)/constraints_$$mode.facts \
	    --wrapper $(VIEWS_CHECKS)/wrapper_$$mode.facts --rtl rtl/srp_top.sv --tolerance-ps $(VIEWS_TOLERANCE_PS) \
	    --report $(VIEWS_CHECKS)/wrapper_$$mode.rpt || failed=1; \
	done; \
	test $$failed -eq 0

# BAD VIEWS
# Each check must fail on a damaged copy of the views, and name the damage.
VIEWS_BAD = $(VIEWS)/bad

views-bad:
	@failed=0; \
	for case in views-ports-bad views-wrapper-bad; do \
	  echo "=== $$case"; \
	  if $(MAKE) --no-print-directory $$case; then echo "PASSED $$case"; else echo "FAILED $$case"; failed=1; fi; \
	done; \
	test $$failed -eq 0

views-ports-bad: $(VIEWS_SMALL)
	@mkdir -p $(VIEWS_BAD)
	$(PYTHON) tests/cases/views_bad/damage.py --views $(VIEWS) --output $(VIEWS_BAD)
	! $(PYTHON) scripts/check_views.py ports --rtl rtl/srp_top.sv --lef $(VIEWS_BAD)/srp_top.lef \
		--pins $(VIEWS_BAD)/srp_top.pins --liberty $(VIEWS_BAD)/srp_top_func_SS.lib --report $(VIEWS_BAD)/ports.rpt
	grep -q "FAIL LEF pin sch_cmd_valid is OUTPUT, RTL input" $(VIEWS_BAD)/ports.rpt
	grep -q "FAIL LEF obstruction on M7 covers" $(VIEWS_BAD)/ports.rpt
	grep -q "FAIL srp_top_func_SS.lib bus gram_index is \[15:0\]" $(VIEWS_BAD)/ports.rpt
	grep -q "FAIL pin order row west .* gram_valid is not in the LEF" $(VIEWS_BAD)/ports.rpt
	grep -q "FAIL pin clk on the east edge" $(VIEWS_BAD)/ports.rpt

views-wrapper-bad: $(VIEWS_SMALL) $(VIEWS_OBJECTS)/constraints_func.facts
	@mkdir -p $(VIEWS_BAD)
	$(PYTHON) tests/cases/views_bad/damage.py --views $(VIEWS) --output $(VIEWS_BAD)
	$(call views_wrapper,$(VIEWS_BAD)/srp_top_func_SS_setup.lib,func,$(VIEWS_BAD)/wrapper_func.facts)
	! $(PYTHON) scripts/check_views.py wrapper --block $(VIEWS_OBJECTS)/constraints_func.facts \
		--wrapper $(VIEWS_BAD)/wrapper_func.facts --rtl rtl/srp_top.sv --tolerance-ps $(VIEWS_TOLERANCE_PS) \
		--report $(VIEWS_BAD)/wrapper_func.rpt
	grep -q "FAIL max slack of sch_cmd_data\[5\]" $(VIEWS_BAD)/wrapper_func.rpt
	grep -q "FAIL max slack .* at sch_cmd_data\[5\] in the wrapper with derates" $(VIEWS_BAD)/wrapper_func.rpt
	grep -q "FAIL min slack of s_axi_arvalid: .* through the model, .* in the block (.* without CRPR)" $(VIEWS_BAD)/wrapper_func.rpt
