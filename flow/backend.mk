# Clock tree, routing, finishing and GDS for fce, after detailed placement

PYTHON_EXE ?= python3
BACKEND_REPORTS = flow/report_clocks.tcl

.PHONY: cts route eco electrical finish gds layout

cts: $(BUILD)/8_cts.odb
route: $(BUILD)/9_route.odb
eco: $(BUILD)/9_eco.odb
electrical: $(BUILD)/9_3_eco.odb
finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
# The layout picture in runs/; the grade writes its own
LAYOUT_PICTURE ?= runs/routed.png
layout: $(BUILD)/final.gds $(LAYOUT_PICTURE)

$(BUILD)/8.inputs: $(BUILD)/7_place.odb FORCE
	$(call stamp,flow/8_cts.tcl flow/clock_trunk.tcl $(BACKEND_REPORTS) $(COMMON) $(SDC) $(BUILD)/7_place.odb,$(SDC)$(GRADE_STAMP)$(WIRE_STAMP))
$(BUILD)/9.inputs: $(BUILD)/8_cts.odb FORCE
	$(call stamp,flow/9_route.tcl flow/route_rounds.tcl flow/clock_guides.tcl $(BACKEND_REPORTS) $(COMMON) $(SDC) $(BUILD)/8_cts.odb,$(SDC)$(GRADE_STAMP)$(ROUTE_STAMP))
$(BUILD)/9_1.inputs: $(BUILD)/9_route.odb FORCE
	$(call stamp,flow/9_1_extract.tcl $(COMMON) $(SDC) $(BUILD)/9_route.odb,$(SDC)$(GRADE_STAMP))
$(BUILD)/9_2.inputs: $(BUILD)/9_1_named.odb FORCE
	$(call stamp,flow/9_2_eco.tcl $(BACKEND_REPORTS) $(COMMON) $(SDC) $(BUILD)/9_1_named.odb,$(SDC)$(GRADE_STAMP)$(ROUTE_STAMP)$(DIODE_STAMP))
$(BUILD)/9_3.inputs: $(BUILD)/9_eco.odb FORCE
	$(call stamp,flow/9_3_electrical.tcl $(BACKEND_REPORTS) $(COMMON) $(SDC) $(BUILD)/9_eco.odb $(BUILD)/eco_after_slow.spef $(BUILD)/eco_after_fast.spef,$(SDC)$(GRADE_STAMP)$(DIODE_STAMP))
# The grade's closure rounds on the extracted wires (CLOSURE_ROUNDS) and its area recovery
# (AREA_RECOVERY); the releases finish from the second repair round
FINISH_FROM = $(if $(AREA_RECOVERY),9_5_recover,$(if $(CLOSURE_ROUNDS),9_4_eco,9_3_eco))
$(BUILD)/9_4.inputs: $(BUILD)/9_3_eco.odb FORCE
	$(call stamp,flow/9_4_closure.tcl flow/closure_nets.tcl eco/extract.tcl $(BACKEND_REPORTS) $(COMMON) $(SDC) $(BUILD)/9_3_eco.odb $(BUILD)/electrical_after_slow.spef $(BUILD)/electrical_after_fast.spef,$(SDC)$(GRADE_STAMP)$(ROUTE_STAMP)$(CLOSURE_STAMP))
$(BUILD)/9_5.inputs: $(BUILD)/9_4_eco.odb FORCE
	$(call stamp,flow/9_5_recover.tcl flow/closure_nets.tcl eco/extract.tcl $(BACKEND_REPORTS) $(COMMON) $(SDC) $(BUILD)/9_4_eco.odb $(BUILD)/closure_slow.spef $(BUILD)/closure_fast.spef,$(SDC)$(GRADE_STAMP)$(ROUTE_STAMP)$(CLOSURE_STAMP)$(RECOVER_STAMP))
$(BUILD)/10.inputs: $(BUILD)/$(FINISH_FROM).odb FORCE
	$(call stamp,flow/10_finish.tcl $(BACKEND_REPORTS) $(COMMON) $(SDC) $(BUILD)/$(FINISH_FROM).odb,$(SDC)$(GRADE_STAMP))
$(BUILD)/11.inputs: $(BUILD)/final.odb FORCE
	$(call stamp,flow/stream_gds.py $(BUILD)/final.def,)

$(BUILD)/8_cts.odb: $(BUILD)/8.inputs
	$(STAGE_ENV) $(OPENROAD) flow/8_cts.tcl > $(BUILD)/8_cts.log 2>&1 || { tail -20 $(BUILD)/8_cts.log; exit 1; }
$(BUILD)/9_route.odb: $(BUILD)/9.inputs
	$(STAGE_ENV) $(OPENROAD) flow/9_route.tcl > $(BUILD)/9_route.log 2>&1 || { tail -20 $(BUILD)/9_route.log; exit 1; }
$(BUILD)/9_1_named.odb: $(BUILD)/9_1.inputs
	$(STAGE_ENV) $(OPENROAD) flow/9_1_extract.tcl > $(BUILD)/9_1_extract.log 2>&1 || { tail -20 $(BUILD)/9_1_extract.log; exit 1; }
$(BUILD)/eco_slow.spef $(BUILD)/eco_fast.spef: $(BUILD)/9_1_named.odb
$(BUILD)/9_eco.odb: $(BUILD)/9_2.inputs
	$(STAGE_ENV) $(OPENROAD) flow/9_2_eco.tcl > $(BUILD)/9_2_eco.log 2>&1 || { tail -20 $(BUILD)/9_2_eco.log; exit 1; }
$(BUILD)/eco_after_slow.spef $(BUILD)/eco_after_fast.spef: $(BUILD)/9_eco.odb
$(BUILD)/9_3_eco.odb: $(BUILD)/9_3.inputs
	$(STAGE_ENV) $(OPENROAD) flow/9_3_electrical.tcl > $(BUILD)/9_3_electrical.log 2>&1 || { tail -20 $(BUILD)/9_3_electrical.log; exit 1; }

$(BUILD)/9_4_eco.odb: $(BUILD)/9_4.inputs
	$(STAGE_ENV) $(OPENROAD) flow/9_4_closure.tcl > $(BUILD)/9_4_closure.log 2>&1 || { tail -20 $(BUILD)/9_4_closure.log; exit 1; }
$(BUILD)/closure_slow.spef $(BUILD)/closure_fast.spef: $(BUILD)/9_4_eco.odb
$(BUILD)/9_5_recover.odb: $(BUILD)/9_5.inputs
	$(STAGE_ENV) $(OPENROAD) flow/9_5_recover.tcl > $(BUILD)/9_5_recover.log 2>&1 || { tail -20 $(BUILD)/9_5_recover.log; exit 1; }
# The layout picture is drawn without a display
$(BUILD)/final.odb: $(BUILD)/10.inputs
	$(STAGE_ENV) FINISH_FROM=$(FINISH_FROM) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/10_finish.tcl > $(BUILD)/10_finish.log 2>&1 || { tail -20 $(BUILD)/10_finish.log; exit 1; }
$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final_layout.png: $(BUILD)/final.odb

$(BUILD)/final.gds: $(BUILD)/11.inputs
	BUILD=$(BUILD) $(PYTHON_EXE) flow/stream_gds.py > $(BUILD)/11_stream.log 2>&1 || { tail -20 $(BUILD)/11_stream.log; exit 1; }

$(LAYOUT_PICTURE): $(BUILD)/final_layout.png
	convert $< -resize 900x -colors 32 $@

# Hand-off views
include flow/views.mk
