# The project's own checks, beside sign-off: make own-checks, or one of them by name

BUILD ?= build/flow
CHECKS ?= build/checks
CHECK_THREADS = 4
CHECK_ODB ?= $(BUILD)/final.odb
CHECK_NETLIST ?= $(BUILD)/1_synth.v
CHECK_OPENROAD = openroad -no_init -exit -threads $(CHECK_THREADS)

.PHONY: own-checks scan-shift xprop lane-window clock-report utilization antenna test-own-checks \
    test-scan-shift test-xprop test-lane-window test-clock-report test-utilization test-antenna

scan-shift:
	NUM_THREADS=$(CHECK_THREADS) checks/scan_shift $(CHECK_ODB) $(CHECKS)/scan_shift
xprop:
	checks/xprop $(CHECK_NETLIST) $(CHECKS)/xprop
lane-window:
	NUM_THREADS=$(CHECK_THREADS) checks/lane_window $(CHECK_ODB) $(CHECKS)/lane_window
clock-report:
	NUM_THREADS=$(CHECK_THREADS) checks/clock_report $(CHECK_ODB) $(CHECKS)/clock_report
utilization:
	@mkdir -p $(CHECKS)/utilization
	ODB=$(CHECK_ODB) OUT=$(CHECKS)/utilization/table.txt $(CHECK_OPENROAD) checks/utilization.tcl \
	    > $(CHECKS)/utilization/utilization.log 2>&1; status=$$?; \
	sed -n '/^kind/,/^used/p' $(CHECKS)/utilization/utilization.log; \
	grep '^UTILIZATION ' $(CHECKS)/utilization/utilization.log || echo "UTILIZATION FAIL no result (see $(CHECKS)/utilization/utilization.log)"; \
	test $$status -eq 0 && grep -q '^UTILIZATION PASS' $(CHECKS)/utilization/utilization.log

antenna:
	@mkdir -p $(CHECKS)/antenna
	@test -f $(CHECK_ODB) || { echo "ANTENNA FAIL database $(CHECK_ODB) is missing"; exit 1; }
	ODB=$(CHECK_ODB) OUT=$(CHECKS)/antenna/antenna.rpt $(CHECK_OPENROAD) checks/antenna.tcl \
	    > $(CHECKS)/antenna/antenna.log 2>&1; status=$$?; \
	grep '^ANTENNA ' $(CHECKS)/antenna/antenna.log || echo "ANTENNA FAIL no result (see $(CHECKS)/antenna/antenna.log)"; \
	test $$status -eq 0 && grep -q '^ANTENNA PASS' $(CHECKS)/antenna/antenna.log

# Every check runs even after one has failed; the summary lists each verdict
OWN_CHECKS = scan-shift xprop lane-window clock-report utilization antenna
own-checks:
	@mkdir -p $(CHECKS)
	@test -f $(CHECK_ODB) || echo "OWN-CHECKS FAIL database $(CHECK_ODB) is missing, so every check on it fails"
	@rm -f $(CHECKS)/summary.txt; failed=0; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory -f checks/checks.mk $$check CHECK_ODB=$(CHECK_ODB) > $(CHECKS)/$$check.out 2>&1 || failed=$$((failed + 1)); \
	    grep -E '^[A-Z_]+ (PASS|FAIL)' $(CHECKS)/$$check.out | tail -1 | tee -a $(CHECKS)/summary.txt; \
	done; \
	test $$failed -eq 0 && echo "OWN-CHECKS PASS" || { echo "OWN-CHECKS FAIL $$failed of $(words $(OWN_CHECKS)) checks failed"; exit 1; }

# Bad inputs, each of which its check must reject with the named fault
TEST_CHECKS = $(CHECKS)/tests
PLACED_ODB ?= $(BUILD)/7_place.odb
TREE_ODB ?= $(firstword $(wildcard $(BUILD)/final.odb $(BUILD)/8_cts.odb) $(BUILD)/final.odb)

test-own-checks: test-scan-shift test-xprop test-lane-window test-clock-report test-utilization test-antenna

# The bad database lies in its own folder, so the check is given the placed build's chain report.
# Chain 3 must fail one flop short of its length, whatever that length is.
test-scan-shift:
	@mkdir -p $(TEST_CHECKS)/scan_shift_bypass
	ODB=$(PLACED_ODB) OUTPUT=$(TEST_CHECKS)/scan_shift_bypass/bad.odb $(CHECK_OPENROAD) tests/cases/scan_shift_bypass/generate.tcl \
	    > $(TEST_CHECKS)/scan_shift_bypass/generate.log 2>&1
	CHAIN_REPORT=$(dir $(PLACED_ODB))reports/scan_chains.txt NUM_THREADS=$(CHECK_THREADS) \
	    checks/scan_shift $(TEST_CHECKS)/scan_shift_bypass/bad.odb $(TEST_CHECKS)/scan_shift_bypass/out \
	    > $(TEST_CHECKS)/scan_shift_bypass/check.out 2>&1; status=$$?; cat $(TEST_CHECKS)/scan_shift_bypass/check.out; \
	test $$status -ne 0 && awk '$$1 == 3 && $$3 == $$2 - 1 && /FAIL/ {found = 1} END {exit !found}' $(TEST_CHECKS)/scan_shift_bypass/check.out \
	    && grep -q '^SCAN_SHIFT FAIL 7 of 8' $(TEST_CHECKS)/scan_shift_bypass/check.out

test-xprop:
	@mkdir -p $(TEST_CHECKS)/xprop_no_reset
	NETLIST=$(CHECK_NETLIST) OUTPUT=$(TEST_CHECKS)/xprop_no_reset/netlist.v tclsh tests/cases/xprop_no_reset/generate.tcl
	checks/xprop $(TEST_CHECKS)/xprop_no_reset/netlist.v $(TEST_CHECKS)/xprop_no_reset/out \
	    > $(TEST_CHECKS)/xprop_no_reset/check.out 2>&1; status=$$?; cat $(TEST_CHECKS)/xprop_no_reset/check.out; \
	test $$status -ne 0 && grep -q '^XPROP FAIL all .*rec_valid=x' $(TEST_CHECKS)/xprop_no_reset/check.out

test-lane-window:
	@mkdir -p $(TEST_CHECKS)/lane_window_shrunk
	SDC=constraints/func.sdc OUTPUT=$(TEST_CHECKS)/lane_window_shrunk/func.sdc tclsh tests/cases/lane_window_shrunk/generate.tcl
	SDC=$(TEST_CHECKS)/lane_window_shrunk/func.sdc NUM_THREADS=$(CHECK_THREADS) checks/lane_window $(TREE_ODB) \
	    $(TEST_CHECKS)/lane_window_shrunk/out > $(TEST_CHECKS)/lane_window_shrunk/check.out 2>&1; status=$$?; \
	cat $(TEST_CHECKS)/lane_window_shrunk/check.out; \
	test $$status -ne 0 && test $$(grep -c ',FAIL setup$$' $(TEST_CHECKS)/lane_window_shrunk/out/lane_window.csv) -eq 8

test-clock-report:
	@mkdir -p $(TEST_CHECKS)/clock_report_late_flop
	ODB=$(TREE_ODB) OUTPUT=$(TEST_CHECKS)/clock_report_late_flop/bad.odb $(CHECK_OPENROAD) tests/cases/clock_report_late_flop/generate.tcl \
	    > $(TEST_CHECKS)/clock_report_late_flop/generate.log 2>&1
	NUM_THREADS=$(CHECK_THREADS) checks/clock_report $(TEST_CHECKS)/clock_report_late_flop/bad.odb $(TEST_CHECKS)/clock_report_late_flop/out \
	    > $(TEST_CHECKS)/clock_report_late_flop/check.out 2>&1; status=$$?; cat $(TEST_CHECKS)/clock_report_late_flop/check.out; \
	test $$status -ne 0 && grep -q 'stb_clk2 insertion' $(TEST_CHECKS)/clock_report_late_flop/check.out \
	    && grep -q 'stb_clk2 capture skew' $(TEST_CHECKS)/clock_report_late_flop/check.out

test-utilization:
	@mkdir -p $(TEST_CHECKS)/utilization_extra_macros
	ODB=$(PLACED_ODB) OUTPUT=$(TEST_CHECKS)/utilization_extra_macros/bad.odb $(CHECK_OPENROAD) tests/cases/utilization_extra_macros/generate.tcl \
	    > $(TEST_CHECKS)/utilization_extra_macros/generate.log 2>&1
	ODB=$(TEST_CHECKS)/utilization_extra_macros/bad.odb OUT=$(TEST_CHECKS)/utilization_extra_macros/table.txt \
	    $(CHECK_OPENROAD) checks/utilization.tcl > $(TEST_CHECKS)/utilization_extra_macros/check.out 2>&1; status=$$?; \
	sed -n '/^kind/,$$p' $(TEST_CHECKS)/utilization_extra_macros/check.out; \
	test $$status -ne 0 && grep -q '^UTILIZATION FAIL 6[0-9.]*% ' $(TEST_CHECKS)/utilization_extra_macros/check.out

test-antenna:
	@mkdir -p $(TEST_CHECKS)/antenna_no_diodes
	ODB=$(CHECK_ODB) OUTPUT=$(TEST_CHECKS)/antenna_no_diodes/bad.odb $(CHECK_OPENROAD) tests/cases/antenna_no_diodes/generate.tcl \
	    > $(TEST_CHECKS)/antenna_no_diodes/generate.log 2>&1
	ODB=$(TEST_CHECKS)/antenna_no_diodes/bad.odb OUT=$(TEST_CHECKS)/antenna_no_diodes/antenna.rpt $(CHECK_OPENROAD) checks/antenna.tcl \
	    > $(TEST_CHECKS)/antenna_no_diodes/check.out 2>&1; status=$$?; cat $(TEST_CHECKS)/antenna_no_diodes/check.out | grep '^ANTENNA'; \
	test $$status -ne 0 && grep -q '^ANTENNA FAIL [0-9]* nets over the ratio' $(TEST_CHECKS)/antenna_no_diodes/check.out

# Revision 03: registers in front of the tables' enables and address take the core reset at an edge.
# The bad input is release 1.1's own floorplan database, whose table registers reset asynchronously.
TABLE_RESET_ODB ?= $(CHECK_ODB)
TABLE_RESET_BAD_ODB ?= build/flow/2_floorplan.odb
.PHONY: table-reset test-table-reset
table-reset:
	@mkdir -p $(CHECKS)/table_reset
	ODB=$(TABLE_RESET_ODB) $(CHECK_OPENROAD) checks/table_reset.tcl > $(CHECKS)/table_reset/check.out 2>&1; status=$$?; \
	grep '^TABLE_RESET ' $(CHECKS)/table_reset/check.out || echo "TABLE_RESET FAIL no result (see $(CHECKS)/table_reset/check.out)"; \
	test $$status -eq 0 && grep -q '^TABLE_RESET PASS' $(CHECKS)/table_reset/check.out
test-table-reset:
	@mkdir -p $(TEST_CHECKS)/table_reset_async
	ODB=$(TABLE_RESET_BAD_ODB) $(CHECK_OPENROAD) checks/table_reset.tcl > $(TEST_CHECKS)/table_reset_async/check.out 2>&1; status=$$?; \
	grep '^TABLE_RESET' $(TEST_CHECKS)/table_reset_async/check.out; \
	test $$status -ne 0 && grep -q '^TABLE_RESET FAIL [0-9]* start points' $(TEST_CHECKS)/table_reset_async/check.out && \
	    grep -q 'u_bridge.table_pulse.* has RESET_B on core_reset_n' $(TEST_CHECKS)/table_reset_async/check.out
