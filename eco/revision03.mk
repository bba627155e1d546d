# Revision 03: revision 02 with one bank slot for a failing start word and the table ports' flops
# reset at a clock edge, as patches on a copy. It is laid out afresh from synthesis for each clock
# grade: 120 MHz (release 1.4, the release's settings) and 133 MHz (release 1.5, the grade's).
# Each layout is pinned to its own thread count, since the placer and router repeat exactly only at one.

REV03_PATCHES = $(ECO_PATCHES) eco/revision03_rtl.patch eco/revision03_tb.patch
REV03_BUILD ?= build/rev03
REV03_SOURCE = $(REV03_BUILD)/src
REV03_THREADS = 6
REV03_GRADE_BUILD ?= build/rev03_133
REV03_GRADE_SOURCE = $(REV03_GRADE_BUILD)/src
REV03_GRADE_THREADS = 7
REV03_GRADE_PATCHES = $(REV03_PATCHES) $(sort $(wildcard grade/timing/*.patch))
REV03_SOURCES = $(sort $(wildcard rtl/*.sv tb/*.sv))

.PHONY: rev03-source rev03-layout rev03-checks rev03-views rev03-grade-source rev03-grade-layout \
    rev03-grade-checks rev03-grade-views rev03-pointer-paths rev03-frozen-start rev03-signoff rev03-ci

rev03-source: $(REV03_BUILD)/design.json
rev03-grade-source: $(REV03_GRADE_BUILD)/design.json

$(REV03_BUILD)/source.inputs: FORCE
	$(call stamp,$(REV03_PATCHES) eco/design.py design.json $(REV03_SOURCES),)
$(REV03_BUILD)/design.json: $(REV03_BUILD)/source.inputs
	rm -rf $(REV03_SOURCE)
	mkdir -p $(REV03_SOURCE)
	cp -r rtl tb $(REV03_SOURCE)/
	for patch in $(REV03_PATCHES); do patch -s -p1 -d $(REV03_SOURCE) < $$patch || exit 1; done
	python3 eco/design.py design.json $(REV03_SOURCE) $@

$(REV03_GRADE_BUILD)/source.inputs: FORCE
	$(call stamp,$(REV03_GRADE_PATCHES) grade/design.py design.json $(REV03_SOURCES),$(GRADE_PERIOD))
$(REV03_GRADE_BUILD)/design.json: $(REV03_GRADE_BUILD)/source.inputs
	rm -rf $(REV03_GRADE_SOURCE)
	mkdir -p $(REV03_GRADE_SOURCE)
	cp -r rtl tb $(REV03_GRADE_SOURCE)/
	for patch in $(REV03_GRADE_PATCHES); do patch -s -p1 -d $(REV03_GRADE_SOURCE) < $$patch || exit 1; done
	python3 grade/design.py design.json $(REV03_GRADE_SOURCE) $@ $(GRADE_PERIOD)

# The layouts, by the release's make rules on their own folders. The 120 MHz layout also runs the
# closure rounds after routing, since the stitch stage can leave a synchronizer's first stage in front
# of a lockup latch, which sign-off's crossing check rejects, and only those rounds move it. Both
# derate Metal3 less than the release's 40% in global routing. With 40%, the 120 MHz placement left
# 67 overflowing edges in one column under the east end of lane 1's table, and it routes with none
# at 25%. The 133 MHz placement left 5 at 40% and 4 at 25%, in one column north of lane 1's table,
# and routes with none at 15%. Its third repair round on the global routes left overflowing edges,
# which detailed routing refuses (DRT-0352), and setup at -1.057 ns against -0.506 ns after the
# second, so it takes two rounds where the grade's settings give three. The 120 MHz layout puts its
# own antenna diodes in both repair rounds after routing (OWN_DIODES): its first repair round, with
# the repair command's diodes, stopped on DRT-0352 (congested guides) as the grade's had.
# Both buffer long wires in the tree stage from MAX_WIRE_LENGTH rather than 400 um. With 400 um the
# 120 MHz layout filled 61.6% of the core, over the 60% band, about 94,000 um2 of it repeaters; with
# 1,000 um its closed database fills 59.6% without the area recovery stage. The 133 MHz layout takes
# 700 um, and its closure rounds buffer nets on failing paths from 0.03 pF (CLOSURE_LOAD), since at
# 0.05 pF they ended at -0.156 ns with no net left to buffer. Its closed database fills 61.1% of the
# core, and the grade's area recovery gives data cells with 0.2 ns of setup slack a smaller drive
# (RECOVER_SLACK; 0.5 ns left 60.07% with the diodes that it needed) and repairs in up to six rounds
# after routing (RECOVER_ROUNDS), since the reroute of the resized cells' nets costs neighbouring paths
# up to 0.3 ns.
REV03_ROUTE = ROUTE_ADJUSTMENTS="Metal3 0.25 Metal4 0.0 Metal5 0.0" OWN_DIODES=1
REV03_GRADE_ROUTE = ROUTE_ADJUSTMENTS="Metal3 0.15 Metal4 0.0 Metal5 0.0" ROUTE_ROUNDS=2
REV03_FILES = python3 -c 'import json; print(" ".join(json.load(open("$(REV03_BUILD)/design.json"))["files"]))'
REV03_MAKE = $(MAKE) BUILD=$(REV03_BUILD) DESIGN_JSON=$(REV03_BUILD)/design.json VERILOG_FILES="$$($(REV03_FILES))" \
    LAYOUT_PICTURE=runs/routed_rev03.png NUM_THREADS=$(REV03_THREADS) CLOSURE_ROUNDS=4 MAX_WIRE_LENGTH=1000 $(REV03_ROUTE)
REV03_GRADE_FILES = python3 -c 'import json; print(" ".join(json.load(open("$(REV03_GRADE_BUILD)/design.json"))["files"]))'
REV03_GRADE_MAKE = $(MAKE) BUILD=$(REV03_GRADE_BUILD) DESIGN_JSON=$(REV03_GRADE_BUILD)/design.json \
    VERILOG_FILES="$$($(REV03_GRADE_FILES))" LAYOUT_PICTURE=runs/routed_rev03_133.png NUM_THREADS=$(REV03_GRADE_THREADS) $(GRADE_VARS) MAX_WIRE_LENGTH=700 CLOSURE_LOAD=0.03 \
    RECOVER_SLACK=0.2 RECOVER_ROUNDS=6 $(REV03_GRADE_ROUTE)

rev03-layout: rev03-source
	$(REV03_MAKE) layout
# The own checks, then the table reset check on the final database
rev03-checks: rev03-source
	@failed=0; \
	$(REV03_MAKE) own-checks CHECKS=build/checks_rev03 CHECK_NETLIST=$(REV03_BUILD)/1_synth.v || failed=1; \
	$(MAKE) table-reset TABLE_RESET_ODB=$(REV03_BUILD)/final.odb CHECKS=build/checks_rev03 || failed=1; \
	test $$failed -eq 0
rev03-views: rev03-source
	$(REV03_MAKE) views

rev03-grade-layout: rev03-grade-source
	$(REV03_GRADE_MAKE) layout
rev03-grade-checks: rev03-grade-source
	@failed=0; \
	$(REV03_GRADE_MAKE) own-checks CHECKS=build/checks_rev03_133 CHECK_NETLIST=$(REV03_GRADE_BUILD)/1_synth.v || failed=1; \
	$(MAKE) table-reset TABLE_RESET_ODB=$(REV03_GRADE_BUILD)/final.odb CHECKS=build/checks_rev03_133 || failed=1; \
	test $$failed -eq 0
rev03-grade-views: rev03-grade-source
	$(REV03_GRADE_MAKE) views
rev03-pointer-paths:
	$(MAKE) pointer-paths POINTER_ODB=$(REV03_GRADE_BUILD)/final.odb POINTER_OUT=$(REV03_GRADE_BUILD)/reports/pointer_paths.txt

# Both layouts keep the outline, ports and pins that release 1.1's floorplan fixed at RTL freeze
rev03-frozen-start:
	$(MAKE) floorplan BUILD=build/flow

# Sign-off of both layouts, then the own checks and views of each; every step runs after a failure
REV03_SIGNOFF_FLAGS ?= --record
rev03-signoff: rev03-frozen-start rev03-layout rev03-grade-layout
	@failed=0; \
	signoff run signoff/fce_rev03.toml --out build/signoff/fce_rev03 -j $(NUM_THREADS) $(REV03_SIGNOFF_FLAGS) || failed=1; \
	$(MAKE) rev03-checks || failed=1; \
	$(MAKE) rev03-views || failed=1; \
	signoff run signoff/fce_rev03_133.toml --out build/signoff/fce_rev03_133 -j $(NUM_THREADS) $(REV03_SIGNOFF_FLAGS) || failed=1; \
	$(MAKE) rev03-grade-checks || failed=1; \
	$(MAKE) rev03-grade-views || failed=1; \
	$(MAKE) rev03-pointer-paths || failed=1; \
	test $$failed -eq 0

# CI: the 133 MHz copy's bench with coverage and mutants (it carries the grade's timing patch), the
# offered rate of each workload stretch and the rate check on a workload that offers too little, the
# latency bench of both copies, then the 133 MHz flow through global placement with its checks, the
# early sign-off and the table reset check on the stitched database
REV03_CI_OUT = $(CI_OUT)/rev03_133
rev03-ci: rev03-source rev03-grade-source
	signoff run signoff/fce_rev03_133.toml --only design,bench,coverage,mutants --out $(REV03_CI_OUT)/function -j $(NUM_THREADS)
	python3 grade/workload_rate.py "$(REV03_CI_OUT)/function/bench/run.test=workload.log"
	! python3 grade/workload_rate.py tests/cases/grade_workload_thin/workload_run.txt
	BUILD=$(REV03_CI_OUT)/latency DESIGN=$(REV03_GRADE_BUILD)/design.json SOURCE=$(REV03_GRADE_SOURCE) PERIOD=7.5 sh tests/grade/run.sh
	BUILD=$(CI_OUT)/rev03_latency DESIGN=$(REV03_BUILD)/design.json SOURCE=$(REV03_SOURCE) PERIOD=8.333 sh tests/grade/run.sh
	$(REV03_GRADE_MAKE) ci-flow EARLY_CONFIG=signoff/fce_rev03_133.toml EARLY_OUT=$(REV03_CI_OUT)/early
	$(MAKE) table-reset TABLE_RESET_ODB=$(REV03_GRADE_BUILD)/5_2_stitch.odb CHECKS=$(REV03_CI_OUT)/checks
