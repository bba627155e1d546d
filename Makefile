# Physical design flow for fce, from RTL to a detailed-placed database

BUILD ?= build/flow
# The release build was made at 12 threads; the placer and router repeat exactly only at one count
NUM_THREADS ?= 12
DEDUP_ENTRIES ?=
export TMPDIR = /tmp

DESIGN_JSON ?= design.json
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
VERILOG_FILES ?= $(if $(DESIGN_FILES),$(DESIGN_FILES),$(sort $(wildcard rtl/*.sv)))
SDC ?= constraints/func.sdc

OPENROAD = openroad -no_init -exit
YOSYS = yosys
STAGE_ENV = BUILD=$(BUILD) NUM_THREADS=$(NUM_THREADS) SDC=$(SDC)
COMMON = flow/settings.tcl flow/load.tcl

export VERILOG_FILES DEDUP_ENTRIES

# The 133 MHz grade's core period, port and crossing budgets, read clock delays (grade/grade.mk).
# The releases leave them empty, so the scripts and constraints take the release's figures.
GRADE_SETTINGS = $(strip $(CORE_PERIOD) $(SCAN_PORT_DELAY) $(CROSSING_BOUND) $(POINTER_BOUND) $(READ_CLOCK_DELAY))
GRADE_STAMP = $(if $(GRADE_SETTINGS), $(GRADE_SETTINGS))
export CORE_PERIOD SCAN_PORT_DELAY CROSSING_BOUND POINTER_BOUND READ_CLOCK_DELAY
# The grade's repair rounds on the global routes, its diode rounds after routing and its closure
# rounds on the extracted wires, which only the stages after the tree read
ROUTE_SETTINGS = $(strip $(ROUTE_ROUNDS) $(ECO_OWN_DIODES) $(ROUTE_ADJUSTMENTS))
ROUTE_STAMP = $(if $(ROUTE_SETTINGS), route $(ROUTE_SETTINGS))
CLOSURE_STAMP = $(if $(CLOSURE_ROUNDS), closure $(CLOSURE_ROUNDS))$(if $(CLOSURE_LOAD), load $(CLOSURE_LOAD))
export ROUTE_ROUNDS ECO_OWN_DIODES CLOSURE_ROUNDS ROUTE_ADJUSTMENTS CLOSURE_LOAD
# Own antenna diodes in both repair rounds after routing, which only those two stages read
DIODE_STAMP = $(if $(OWN_DIODES), diodes $(OWN_DIODES))
export OWN_DIODES
# The area recovery stage's slack bound, where a layout sets one
RECOVER_STAMP = $(if $(RECOVER_SLACK), recover $(RECOVER_SLACK))$(if $(RECOVER_ROUNDS), rounds $(RECOVER_ROUNDS))
export RECOVER_SLACK RECOVER_ROUNDS
# The tree stage's longest unbuffered wire, where a layout sets one
WIRE_STAMP = $(if $(MAX_WIRE_LENGTH), wire $(MAX_WIRE_LENGTH))
export MAX_WIRE_LENGTH

.DELETE_ON_ERROR:

.PHONY: all synth floorplan scan pdn global_place stitch repair dpl place ci-flow check test-floorplan-check congestion clean FORCE

all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
pdn: $(BUILD)/4_pdn.odb
global_place: $(BUILD)/5_1_global_place.odb
stitch: $(BUILD)/5_2_stitch.odb
repair: $(BUILD)/6_repair.odb
dpl: $(BUILD)/7_place.odb $(BUILD)/reports/place_shift.txt
place: dpl

# Stamp files hold a hash of each stage's inputs and change only when that hash does,
# so that a fresh checkout, whose files all carry new dates, rebuilds nothing.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

$(BUILD)/1.inputs: FORCE
	$(call stamp,flow/1_synth.tcl flow/abc.script flow/settings.tcl $(VERILOG_FILES),$(VERILOG_FILES) $(DEDUP_ENTRIES)$(GRADE_STAMP))
$(BUILD)/2.inputs: $(BUILD)/1_synth.v FORCE
	$(call stamp,flow/2_floorplan.tcl $(COMMON) $(SDC) $(BUILD)/1_synth.v,$(SDC)$(GRADE_STAMP))
$(BUILD)/3.inputs: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,flow/3_scan.tcl $(COMMON) $(SDC) $(BUILD)/2_floorplan.odb,$(SDC)$(GRADE_STAMP))
$(BUILD)/4.inputs: $(BUILD)/3_scan.odb FORCE
	$(call stamp,flow/4_pdn.tcl $(COMMON) $(SDC) $(BUILD)/3_scan.odb,$(SDC)$(GRADE_STAMP))
$(BUILD)/5_1.inputs: $(BUILD)/4_pdn.odb FORCE
	$(call stamp,flow/5_1_global_place.tcl $(COMMON) $(SDC) $(BUILD)/4_pdn.odb,$(SDC)$(GRADE_STAMP))
$(BUILD)/5_2.inputs: $(BUILD)/5_1_global_place.odb FORCE
	$(call stamp,flow/5_2_stitch.tcl $(COMMON) $(SDC) $(BUILD)/5_1_global_place.odb,$(SDC)$(GRADE_STAMP))
$(BUILD)/6.inputs: $(BUILD)/5_2_stitch.odb FORCE
	$(call stamp,flow/6_repair.tcl $(COMMON) $(SDC) $(BUILD)/5_2_stitch.odb,$(SDC)$(GRADE_STAMP))
$(BUILD)/7.inputs: $(BUILD)/6_repair.odb FORCE
	$(call stamp,flow/7_detail_place.tcl flow/report.tcl $(COMMON) $(SDC) $(BUILD)/6_repair.odb,$(SDC)$(GRADE_STAMP))

$(BUILD)/1_synth.v: $(BUILD)/1.inputs
	$(STAGE_ENV) $(YOSYS) -c flow/1_synth.tcl > $(BUILD)/1_synth.log 2>&1 || { tail -20 $(BUILD)/1_synth.log; exit 1; }
$(BUILD)/2_floorplan.odb: $(BUILD)/2.inputs
	$(STAGE_ENV) $(OPENROAD) flow/2_floorplan.tcl > $(BUILD)/2_floorplan.log 2>&1 || { tail -20 $(BUILD)/2_floorplan.log; exit 1; }
$(BUILD)/3_scan.odb: $(BUILD)/3.inputs
	$(STAGE_ENV) $(OPENROAD) flow/3_scan.tcl > $(BUILD)/3_scan.log 2>&1 || { tail -20 $(BUILD)/3_scan.log; exit 1; }
$(BUILD)/4_pdn.odb: $(BUILD)/4.inputs
	$(STAGE_ENV) $(OPENROAD) flow/4_pdn.tcl > $(BUILD)/4_pdn.log 2>&1 || { tail -20 $(BUILD)/4_pdn.log; exit 1; }
$(BUILD)/5_1_global_place.odb: $(BUILD)/5_1.inputs
	$(STAGE_ENV) $(OPENROAD) flow/5_1_global_place.tcl > $(BUILD)/5_1_global_place.log 2>&1 || { tail -20 $(BUILD)/5_1_global_place.log; exit 1; }
$(BUILD)/5_2_stitch.odb: $(BUILD)/5_2.inputs
	$(STAGE_ENV) $(OPENROAD) flow/5_2_stitch.tcl > $(BUILD)/5_2_stitch.log 2>&1 || { tail -20 $(BUILD)/5_2_stitch.log; exit 1; }
$(BUILD)/6_repair.odb: $(BUILD)/6.inputs
	$(STAGE_ENV) $(OPENROAD) flow/6_repair.tcl > $(BUILD)/6_repair.log 2>&1 || { tail -20 $(BUILD)/6_repair.log; exit 1; }
# The layout picture is drawn without a display
$(BUILD)/7_place.odb: $(BUILD)/7.inputs
	$(STAGE_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/7_detail_place.tcl > $(BUILD)/7_detail_place.log 2>&1 || { tail -20 $(BUILD)/7_detail_place.log; exit 1; }
	convert $(BUILD)/7_place.bmp -resize 1200x -colors 32 $(BUILD)/7_place.png

# Shift mode timing on the placed database
SHIFT_SDC ?= constraints/shift.sdc
$(BUILD)/7_shift.inputs: $(BUILD)/7_place.odb FORCE
	$(call stamp,flow/report_mode.tcl flow/report.tcl $(COMMON) $(SHIFT_SDC) $(BUILD)/7_place.odb,$(SHIFT_SDC)$(GRADE_STAMP))
$(BUILD)/reports/place_shift.txt: $(BUILD)/7_shift.inputs
	$(STAGE_ENV) SDC=$(SHIFT_SDC) MODE=shift ODB=$(BUILD)/7_place.odb $(OPENROAD) flow/report_mode.tcl > $(BUILD)/report_shift.log 2>&1 || { tail -20 $(BUILD)/report_shift.log; exit 1; }

# CI: the flow through global placement and scan stitching, then its checks and the early
# sign-off of constraints on the stitched database. PARTIAL is the best verdict an early run
# gives, so the step fails on any other last line, on a failed item and on a nonzero exit.
EARLY_OUT ?= build/ci/early
EARLY_CONFIG ?= signoff/fce.toml
ci-flow: $(BUILD)/5_2_stitch.odb
	$(STAGE_ENV) ODB=$(BUILD)/5_2_stitch.odb $(OPENROAD) flow/ci_checks.tcl
	$(STAGE_ENV) ODB=$(BUILD)/5_2_stitch.odb $(OPENROAD) flow/check_floorplan.tcl
	$(MAKE) test-floorplan-check CHECKED_ODB=$(BUILD)/5_2_stitch.odb
	@mkdir -p $(EARLY_OUT)
	signoff run $(EARLY_CONFIG) --early $(BUILD)/5_2_stitch.odb --out $(EARLY_OUT) -j $(NUM_THREADS) > $(BUILD)/early.log 2>&1; \
	status=$$?; cat $(BUILD)/early.log; \
	test $$status -eq 0 || { echo "early sign-off exited with $$status"; exit 1; }; \
	tail -1 $(BUILD)/early.log | grep -q "^SIGNOFF PARTIAL" || { echo "early sign-off is not PARTIAL"; exit 1; }; \
	! grep -qE "^(FAIL|ERROR)" $(BUILD)/early.log || { echo "early sign-off has failed items"; exit 1; }

# Floorplan and scan targets on the placed database
check: $(BUILD)/7_place.odb
	$(STAGE_ENV) ODB=$(BUILD)/7_place.odb $(OPENROAD) flow/check_floorplan.tcl

STAGES = 1_synth 2_floorplan 3_scan 4_pdn 5_1_global_place 5_2_stitch 6_repair 7_detail_place 7_place
STAMPS = 1 2 3 4 5_1 5_2 6 7 7_shift
clean:
	rm -rf $(foreach stage,$(STAGES),$(BUILD)/$(stage).odb $(BUILD)/$(stage).log) \
	    $(foreach stamp,$(STAMPS),$(BUILD)/$(stamp).inputs) $(BUILD)/1_synth.v $(BUILD)/abc.constr \
	    $(BUILD)/7_place.def $(BUILD)/7_place.bmp $(BUILD)/7_place.png $(BUILD)/report_shift.log $(BUILD)/congestion.log $(BUILD)/early.log \
	    $(BUILD)/reports/synth_* $(BUILD)/reports/place_* $(BUILD)/reports/scan_chains.txt $(BUILD)/reports/congestion.rpt \
	    $(BUILD)/tests

# The floorplan check must reject a mirrored bank and a misplaced strobe pin
CHECKED_ODB ?= $(BUILD)/7_place.odb
test-floorplan-check: $(CHECKED_ODB)
	@mkdir -p $(BUILD)/tests
	ODB=$(CHECKED_ODB) OUTPUT=$(BUILD)/tests/floorplan_bad_macro.odb $(OPENROAD) tests/cases/floorplan_bad_macro/generate.tcl > $(BUILD)/tests/floorplan_bad_macro.log 2>&1
	$(STAGE_ENV) ODB=$(BUILD)/tests/floorplan_bad_macro.odb $(OPENROAD) flow/check_floorplan.tcl > $(BUILD)/tests/floorplan_bad_macro.check 2>&1; \
	status=$$?; cat $(BUILD)/tests/floorplan_bad_macro.check | grep -E "FAIL|check_floorplan"; \
	test $$status -ne 0 && grep -q "u_bank0.u_sram.u_macro must be R0" $(BUILD)/tests/floorplan_bad_macro.check \
	    && grep -q "stb_clk2 is not on the north edge" $(BUILD)/tests/floorplan_bad_macro.check

# Global routing estimate of the placed database, for congestion
congestion: $(BUILD)/7_place.odb
	$(STAGE_ENV) ODB=$(BUILD)/7_place.odb $(OPENROAD) flow/report_congestion.tcl > $(BUILD)/congestion.log 2>&1 || { tail -20 $(BUILD)/congestion.log; exit 1; }
	grep -E "GRT-0(096|101|102|103)|Total|overflow" $(BUILD)/congestion.log | tail -20

# Clock trees, routing and GDS, and the project's own checks
include flow/backend.mk
include checks/checks.mk
include eco/eco.mk
include grade/grade.mk
include eco/revision03.mk

# The test command: reference model, release 1.1's testbench, coverage and mutants, revision 03's
# function checks and saturation bench, the release flow through global placement with its checks and
# the early sign-off, the four-state reset check, the table reset check's bad input, the unit benches,
# and revision 03's 133 MHz function, latency and workload checks and its flow through global placement.
# ECO 1 and revision 02's 133 MHz grade are no longer part of it (make signoff-releases).
CI_OUT ?= build/ci
.PHONY: ci signoff signoff-releases
ci:
	python3 -m pytest -q tests
	@mkdir -p $(CI_OUT)
	signoff run signoff/fce.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function -j $(NUM_THREADS)
	$(MAKE) rev03-source
	signoff run signoff/fce_rev03.toml --only design,bench,coverage,mutants --out $(CI_OUT)/rev03_function -j $(NUM_THREADS)
	ECO_BUILD=$(REV03_BUILD) sh eco/saturation.sh $(CI_OUT)/rev03_saturation
	$(MAKE) ci-flow
	$(MAKE) xprop test-xprop
	$(MAKE) test-table-reset
	$(MAKE) unit
	$(MAKE) rev03-ci

# Unit benches of the AHB bridge, record writer, lane, merge and window, and the answer-path bench
.PHONY: unit
unit:
	BUILD=$(BUILD)/unit sh tests/unit/run.sh

# Sign-off from a clean checkout: revision 03's layouts at 120 and 133 MHz (releases 1.4 and 1.5),
# then for each the whole signoff run, the own checks and the hand-off views (eco/revision03.mk)
signoff: rev03-signoff

# Releases 1.1 to 1.3: release 1.1's layout to GDS, ECO 1 on it and revision 02's 133 MHz grade, then
# for each the whole signoff run, the own checks and the hand-off views. Each step runs even after an
# earlier one has failed, and the target then fails.
SIGNOFF_FLAGS ?=
ECO_SIGNOFF_FLAGS ?= --record
GRADE_SIGNOFF_FLAGS ?= --record
signoff-releases: layout eco-layout
	@failed=0; \
	signoff run signoff/fce.toml --out build/signoff/fce -j $(NUM_THREADS) $(SIGNOFF_FLAGS) || failed=1; \
	$(MAKE) own-checks || failed=1; \
	$(MAKE) views || failed=1; \
	signoff run signoff/fce_eco1.toml --out build/signoff/fce_eco1 -j $(NUM_THREADS) $(ECO_SIGNOFF_FLAGS) || failed=1; \
	$(MAKE) own-checks BUILD=$(ECO_FLOW) CHECKS=build/checks_eco1 CHECK_NETLIST=$(ECO_FLOW)/1_synth.v || failed=1; \
	$(MAKE) views BUILD=$(ECO_FLOW) || failed=1; \
	$(MAKE) grade-layout || failed=1; \
	signoff run signoff/fce_133.toml --out build/signoff/fce_133 -j $(NUM_THREADS) $(GRADE_SIGNOFF_FLAGS) || failed=1; \
	$(MAKE) grade-checks || failed=1; \
	$(MAKE) grade-views || failed=1; \
	$(MAKE) pointer-paths || failed=1; \
	test $$failed -eq 0

# Sign-off's IR-drop feed points, from the power grid (the output is committed)
power-sources: $(BUILD)/4_pdn.odb
	ODB=$(BUILD)/4_pdn.odb OUTPUT=signoff/fce.power.toml $(OPENROAD) flow/power_sources.tcl
