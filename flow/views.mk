# Hand-off views of fce: make views, and make test-views for the check's bad input

# Every view is written from the final database into VIEWS and then read back by the tool that
# takes it. Each read-back leaves a verdict file, and the next one runs even after a failure.
# views-check fails on a missing or empty view and on any read-back without a pass.
VIEWS ?= $(BUILD)/views
VIEW_READ_DIR ?= $(VIEWS)/run/read
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift
VIEW_FILES = fce.gds fce.lef fce.v fce_pg.v \
    $(foreach corner,$(VIEW_CORNERS),fce_$(corner).lib fce_$(corner).spef) \
    $(foreach mode,$(VIEW_MODES),fce_$(mode).sdc fce_integration_$(mode).sdc)
VIEW_READS = lef gds netlist $(VIEW_CORNERS:%=spef-%) $(VIEW_CORNERS:%=lib-%)
VIEW_ENV = BUILD=$(BUILD) VIEWS=$(VIEWS)
VIEW_OPENROAD = openroad -no_init -exit -threads 1
VIEW_STA = sta -no_init -exit -threads 1
VIEW_MAKE_FLAGS = --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(NUM_THREADS)

VIEW_INPUTS_abstract = flow/views.tcl flow/settings.tcl $(BUILD)/final.odb
VIEW_INPUTS_spef = flow/views_spef.tcl flow/settings.tcl $(BUILD)/final.odb
VIEW_INPUTS_model = flow/views_model.tcl flow/views_libs.tcl flow/settings.tcl $(BUILD)/final.odb
VIEW_INPUTS_constraints = flow/views_constraints.tcl flow/views_libs.tcl flow/settings.tcl
VIEW_INPUTS_gds = $(BUILD)/final.gds

.PHONY: views views-write views-check test-views views-read-lef views-read-gds views-read-netlist \
    $(VIEW_CORNERS:%=views-read-spef-%) $(VIEW_CORNERS:%=views-read-lib-%)

views:
	@for input in final.odb final.gds; do \
	    test -s $(BUILD)/$$input || { echo "VIEWS FAIL $(BUILD)/$$input is missing or empty"; exit 1; }; \
	done
	@rm -f $(VIEWS)/run/times.txt $(VIEW_READ_DIR)/times.txt
	@$(MAKE) $(VIEW_MAKE_FLAGS) views-write
	@$(MAKE) $(VIEW_MAKE_FLAGS) views-check

views-write: $(addprefix $(VIEWS)/,$(VIEW_FILES))

# One writer session, with its log beside the views and its run time in the times file
define view_step
	@mkdir -p $(VIEWS)/run
	@start=$$(date +%s); $(VIEW_ENV) $(2) > $(VIEWS)/run/$(1).log 2>&1; status=$$?; \
	echo "write $(1) $$(($$(date +%s) - start)) s" >> $(VIEWS)/run/times.txt; \
	test $$status -eq 0 || { tail -20 $(VIEWS)/run/$(1).log; exit 1; }
endef

$(VIEWS)/run/%.inputs: FORCE
	$(call stamp,$(VIEW_INPUTS_$*),)

$(VIEWS)/fce.gds: $(VIEWS)/run/gds.inputs
	cp $(BUILD)/final.gds $@

$(addprefix $(VIEWS)/,fce.lef fce.v fce_pg.v run/fce_chip.v) &: $(VIEWS)/run/abstract.inputs
	$(call view_step,abstract,$(VIEW_OPENROAD) flow/views.tcl)

$(VIEW_CORNERS:%=$(VIEWS)/fce_%.spef): $(VIEWS)/fce_%.spef: $(VIEWS)/run/spef.inputs
	$(call view_step,spef_$*,CORNER=$* $(VIEW_OPENROAD) flow/views_spef.tcl)

# The 133 MHz grade's views carry its figures in place of the variables that set them
VIEW_SDC_VALUES = $(foreach name,CORE_PERIOD SCAN_PORT_DELAY CROSSING_BOUND POINTER_BOUND,\
    $(if $($(name)),-e 's/\[grade_value $(name) [^]]*\]/$($(name))/'))

$(VIEW_MODES:%=$(VIEWS)/fce_%.sdc): $(VIEWS)/fce_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed -e '' $(VIEW_SDC_VALUES) $< > $@

# The models take the functional constraints without the driving cell, because the chip's
# own driver is timed at the chip and would otherwise be counted twice on every input arc.
$(VIEWS)/run/func_model.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	sed $(VIEW_SDC_VALUES) -e '/^[[:space:]]*set_driving_cell/d' $< > $@

$(VIEW_CORNERS:%=$(VIEWS)/fce_%.lib): $(VIEWS)/fce_%.lib: $(VIEWS)/fce_%.spef $(VIEWS)/run/func_model.sdc $(VIEWS)/run/model.inputs
	$(call view_step,model_$*,CORNER=$* MODEL_SDC=$(VIEWS)/run/func_model.sdc $(VIEW_OPENROAD) flow/views_model.tcl)

$(VIEW_MODES:%=$(VIEWS)/fce_integration_%.sdc): $(VIEWS)/fce_integration_%.sdc: $(VIEWS)/fce_%.sdc $(VIEWS)/fce.v $(VIEWS)/run/constraints.inputs
	$(call view_step,constraints_$*,MODE=$* $(VIEW_STA) flow/views_constraints.tcl)

# One read-back, with its verdict, log and run time in VIEW_READ_DIR
define view_read
	@mkdir -p $(VIEW_READ_DIR)
	@rm -f $(VIEW_READ_DIR)/$(1).result
	@start=$$(date +%s); $(VIEW_ENV) RESULT=$(VIEW_READ_DIR)/$(1).result $(2) > $(VIEW_READ_DIR)/$(1).log 2>&1; status=$$?; \
	echo "read $(1) $$(($$(date +%s) - start)) s" >> $(VIEW_READ_DIR)/times.txt; \
	test $$status -eq 0 || echo "FAIL $(1) ended with status $$status" >> $(VIEW_READ_DIR)/$(1).result
endef

views-check: $(VIEW_READS:%=views-read-%)
	@$(VIEW_ENV) VIEW_READ_DIR=$(VIEW_READ_DIR) VIEW_FILES="$(VIEW_FILES)" VIEW_READS="$(VIEW_READS)" tclsh flow/views_check.tcl

views-read-lef:
	$(call view_read,lef,$(VIEW_OPENROAD) flow/views_read_lef.tcl)
views-read-gds:
	$(call view_read,gds,$(PYTHON_EXE) flow/read_views.py)
views-read-netlist:
	$(call view_read,netlist,$(VIEW_OPENROAD) flow/views_read_netlist.tcl)
$(VIEW_CORNERS:%=views-read-spef-%): views-read-spef-%:
	$(call view_read,spef-$*,CORNER=$* $(VIEW_STA) flow/views_read_spef.tcl)
$(VIEW_CORNERS:%=views-read-lib-%): views-read-lib-%:
	$(call view_read,lib-$*,CORNER=$* $(VIEW_STA) flow/views_read_lib.tcl)

# The check must reject an empty abstract among good views, and nothing else
VIEWS_TEST ?= $(BUILD)/tests/views_empty_lef
test-views:
	@test -s $(VIEWS)/fce.lef || { echo "TEST-VIEWS FAIL no views in $(VIEWS)"; exit 1; }
	@rm -rf $(VIEWS_TEST)
	@mkdir -p $(VIEWS_TEST)/views
	@for view in $(VIEW_FILES) run; do ln -s $(abspath $(VIEWS))/$$view $(VIEWS_TEST)/views/$$view; done
	@rm $(VIEWS_TEST)/views/fce.lef
	cp tests/cases/views_empty_lef/fce.lef $(VIEWS_TEST)/views/fce.lef
	@$(MAKE) $(VIEW_MAKE_FLAGS) views-check VIEWS=$(VIEWS_TEST)/views VIEW_READ_DIR=$(VIEWS_TEST)/read \
	    > $(VIEWS_TEST)/check.out 2>&1; status=$$?; \
	grep -E "^(VIEWS|PASS|FAIL)" $(VIEWS_TEST)/check.out; \
	test $$status -ne 0 && grep -q "^VIEWS FAIL fce.lef is empty" $(VIEWS_TEST)/check.out \
	    && grep -q "^VIEWS FAIL read-back lef: " $(VIEWS_TEST)/check.out \
	    && grep -q "^VIEWS FAIL read-back gds: " $(VIEWS_TEST)/check.out \
	    && ! grep "^VIEWS FAIL" $(VIEWS_TEST)/check.out | grep -v -e "fce.lef is empty" -e "read-back lef: " \
	        -e "read-back gds: " -e " faults in " \
	    && echo "TEST-VIEWS PASS the empty abstract fails the check, and nothing else does" \
	    || { echo "TEST-VIEWS FAIL the check did not reject the empty abstract alone (see $(VIEWS_TEST)/check.out)"; exit 1; }
