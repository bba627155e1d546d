# The 133 MHz grade (release 1.3): revision 02 laid out afresh from synthesis with core_clk at 7.5 ns,
# by the release's scripts with the grade's settings

GRADE_BUILD ?= build/fce133
GRADE_SOURCE = $(GRADE_BUILD)/src
GRADE_PERIOD = 7.5
GRADE_PATCHES = $(ECO_PATCHES) $(sort $(wildcard grade/timing/*.patch))
GRADE_VARS = CORE_PERIOD=$(GRADE_PERIOD) SCAN_PORT_DELAY=3.0 CROSSING_BOUND=7.0 POINTER_BOUND=3.5 READ_CLOCK_DELAY="0.15 0.3" \
    ROUTE_ROUNDS=3 ECO_OWN_DIODES=1 CLOSURE_ROUNDS=4 AREA_RECOVERY=1
GRADE_FILES = python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_BUILD)/design.json"))["files"]))'
GRADE_MAKE = $(MAKE) BUILD=$(GRADE_BUILD) DESIGN_JSON=$(GRADE_BUILD)/design.json VERILOG_FILES="$$($(GRADE_FILES))" \
    LAYOUT_PICTURE=runs/routed_133.png $(GRADE_VARS)

.PHONY: grade-source grade-place grade-layout grade-checks grade-views grade-ci pointer-paths

grade-source: $(GRADE_BUILD)/design.json

# Revision 02's patches, then the grade's own timing patches (grade/timing), on a copy of the released sources
$(GRADE_BUILD)/source.inputs: FORCE
	$(call stamp,$(GRADE_PATCHES) grade/design.py design.json $(sort $(wildcard rtl/*.sv tb/*.sv)),$(GRADE_PERIOD))

$(GRADE_BUILD)/design.json: $(GRADE_BUILD)/source.inputs
	rm -rf $(GRADE_SOURCE)
	mkdir -p $(GRADE_SOURCE)
	cp -r rtl tb $(GRADE_SOURCE)/
	for patch in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_SOURCE) < $$patch || exit 1; done
	python3 grade/design.py design.json $(GRADE_SOURCE) $@ $(GRADE_PERIOD)

grade-place: grade-source
	$(GRADE_MAKE) place

grade-layout: grade-source
	$(GRADE_MAKE) layout

grade-checks: grade-source
	$(GRADE_MAKE) own-checks CHECKS=build/checks_133 CHECK_NETLIST=$(GRADE_BUILD)/1_synth.v

grade-views: grade-source
	$(GRADE_MAKE) views

# Longest Gray pointer bit paths of a routed database against its bound: release 1.1 at 8.0 ns, the grade at 3.5 ns
# (POINTER_VARS: the grade's constraint settings by default, empty for a release database)
POINTER_ODB ?= $(GRADE_BUILD)/final.odb
POINTER_OUT ?= $(GRADE_BUILD)/reports/pointer_paths.txt
POINTER_VARS ?= CORE_PERIOD=$(GRADE_PERIOD) SCAN_PORT_DELAY=3.0 CROSSING_BOUND=7.0 POINTER_BOUND=3.5
pointer-paths:
	@mkdir -p $(dir $(POINTER_OUT))
	$(POINTER_VARS) ODB=$(POINTER_ODB) SDC=constraints/func.sdc CORNER=slow OUT=$(POINTER_OUT) NUM_THREADS=4 \
	    openroad -no_init -exit grade/pointer_paths.tcl > $(POINTER_OUT:.txt=.log) 2>&1 || { tail -20 $(POINTER_OUT:.txt=.log); exit 1; }
	@tail -1 $(POINTER_OUT:.txt=.log)

# CI: revision 02's bench at 7.5 ns on the grade's copy, with coverage and mutants since the copy
# carries the grade's timing patch, the offered rate of each workload stretch (and the rate check
# on a workload that offers too little), the worst-phase latency bench, then the grade's flow
# through global placement with its checks and early sign-off
GRADE_CI_OUT = $(CI_OUT)/grade
grade-ci: grade-source
	signoff run signoff/fce_133.toml --only design,bench,coverage,mutants --out $(GRADE_CI_OUT)/function -j $(NUM_THREADS)
	python3 grade/workload_rate.py "$(GRADE_CI_OUT)/function/bench/run.test=workload.log"
	! python3 grade/workload_rate.py tests/cases/grade_workload_thin/workload_run.txt
	BUILD=$(GRADE_CI_OUT)/latency sh tests/grade/run.sh
	$(GRADE_MAKE) ci-flow EARLY_CONFIG=signoff/fce_133.toml EARLY_OUT=$(GRADE_CI_OUT)/early

# The grade's placement picture in runs/, until it has a routed database
runs/placed_133.png: $(GRADE_BUILD)/7_place.png
	convert $< -resize 900x -colors 32 $@
