# Top level of the deep derivative: its own logic is synthesized with the
# partitions as black boxes, then laid out around their abstract and timing
# views, as the release top is.

fxdm_top_deep_RTL = $(if $(wildcard designs/fxdm_top_deep.json),$(patsubst build/%,$(BUILD)/%,$(shell \
  $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/fxdm_top_deep.json)))
fxdm_top_deep_SDC = $(wildcard constraints/fxdm_top_deep_func.sdc)
fxdm_top_deep_BLACKBOXES = fxdm_member_deep fxdm_demux

# Partition views; another folder of views can stand in for them.
fxdm_member_deep_VIEWS ?= $(BUILD)/fxdm_member_deep/views
fxdm_top_deep_LEFS = $(fxdm_member_deep_VIEWS)/fxdm_member_deep.lef $(fxdm_demux_VIEWS)/fxdm_demux.lef
fxdm_top_deep_LIBS_SS = $(fxdm_member_deep_VIEWS)/fxdm_member_deep_SS.lib $(fxdm_demux_VIEWS)/fxdm_demux_SS.lib
fxdm_top_deep_LIBS_FF = $(fxdm_member_deep_VIEWS)/fxdm_member_deep_FF.lib $(fxdm_demux_VIEWS)/fxdm_demux_FF.lib
fxdm_top_deep_LIBS_TT = $(fxdm_member_deep_VIEWS)/fxdm_member_deep_TT.lib $(fxdm_demux_VIEWS)/fxdm_demux_TT.lib

fxdm_top_deep_DIR := $(BUILD)/fxdm_top_deep
fxdm_top_deep_SHARED_SCRIPTS := flow/common.tcl flow/checks.tcl flow/scan.tcl flow/pins.tcl flow/spares.tcl \
  flow/fxdm_top_deep/settings.tcl flow/fxdm_top_deep/partitions.tcl
fxdm_top_deep_FLOORPLAN_SCRIPTS := flow/floorplan.tcl $(fxdm_top_deep_SHARED_SCRIPTS) \
  flow/fxdm_top_deep/floorplan.tcl flow/fxdm_top_deep/pins.tcl flow/fxdm_top_deep/pdn.tcl
fxdm_top_deep_PLACE_SCRIPTS := flow/report.tcl $(fxdm_top_deep_SHARED_SCRIPTS) flow/fxdm_top_deep/place.tcl

synth-fxdm_top_deep: $(fxdm_top_deep_DIR)/synth.v
floorplan-fxdm_top_deep: $(fxdm_top_deep_DIR)/2_floorplan.odb
place-fxdm_top_deep: $(fxdm_top_deep_DIR)/3_place.def
picture-fxdm_top_deep: $(fxdm_top_deep_DIR)/reports/3_place.png
.PHONY: synth-fxdm_top_deep floorplan-fxdm_top_deep place-fxdm_top_deep picture-fxdm_top_deep clean-fxdm_top_deep

$(fxdm_top_deep_DIR)/stamps/synth: FORCE deep-rtl
	$(call stamp,$(fxdm_top_deep_RTL) $(fxdm_top_deep_SDC) tools/synth.tcl,$(fxdm_top_deep_BLACKBOXES) $(LIBS_SS) $(DONT_USE))

$(fxdm_top_deep_DIR)/synth.v: $(fxdm_top_deep_DIR)/stamps/synth
	@mkdir -p $(fxdm_top_deep_DIR)/reports
	@cp $(or $(fxdm_top_deep_SDC),/dev/null) $(fxdm_top_deep_DIR)/synth.sdc
	@echo "synthesis of fxdm_top_deep"
	@LEVEL=fxdm_top_deep LEVEL_DIR=$(fxdm_top_deep_DIR) THREADS=$(THREADS) SDC_READ_DIR=$(SIGNOFF_HOME) \
	  SDC_FILE="$(fxdm_top_deep_SDC)" RTL_FILES="$(fxdm_top_deep_RTL)" BLACKBOXES="$(fxdm_top_deep_BLACKBOXES)" \
	  SYNTH_LIBS="$(LIBS_SS)" DONT_USE="$(DONT_USE)" \
	  $(SYNTH_RUN) > $(fxdm_top_deep_DIR)/synth.log 2>&1 || { tail -20 $(fxdm_top_deep_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(fxdm_top_deep_DIR)/synth.log || true

# The floorplan follows the partitions' outlines, so their views are inputs.
$(fxdm_top_deep_DIR)/stamps/floorplan: FORCE $(fxdm_top_deep_DIR)/synth.v $(fxdm_top_deep_LEFS) $(fxdm_top_deep_LIBS_SS)
	$(call stamp,$(fxdm_top_deep_DIR)/synth.v $(fxdm_top_deep_DIR)/synth.sdc $(fxdm_top_deep_FLOORPLAN_SCRIPTS) \
	  $(fxdm_top_deep_LEFS) $(fxdm_top_deep_LIBS_SS),$(LEF_FILES) $(LIBS_SS))

$(fxdm_top_deep_DIR)/2_floorplan.odb: $(fxdm_top_deep_DIR)/stamps/floorplan
	@echo "floorplan of fxdm_top_deep"
	@$(call level_env,fxdm_top_deep) $(PNR_RUN) flow/floorplan.tcl > $(fxdm_top_deep_DIR)/2_floorplan.log 2>&1 \
	  || { grep -E "ERROR|FAILED|Error" $(fxdm_top_deep_DIR)/2_floorplan.log | tail -20; exit 1; }
	@grep -h "^Outline:\|^Partition:\|^Utilization\|^Power grid:" $(fxdm_top_deep_DIR)/2_floorplan.log

$(fxdm_top_deep_DIR)/stamps/place: FORCE $(fxdm_top_deep_DIR)/2_floorplan.odb
	$(call stamp,$(fxdm_top_deep_DIR)/2_floorplan.odb $(fxdm_top_deep_PLACE_SCRIPTS) $(fxdm_top_deep_LIBS_SS),$(LIBS_SS))

$(fxdm_top_deep_DIR)/3_place.def: $(fxdm_top_deep_DIR)/stamps/place
	@echo "place of fxdm_top_deep"
	@$(call level_env,fxdm_top_deep) $(PNR_RUN) flow/fxdm_top_deep/place.tcl > $(fxdm_top_deep_DIR)/3_place.log 2>&1 \
	  || { grep -E "ERROR|FAILED|Error" $(fxdm_top_deep_DIR)/3_place.log | tail -20; exit 1; }
	@cat $(fxdm_top_deep_DIR)/reports/place_summary.txt

$(fxdm_top_deep_DIR)/reports/3_place.png: $(fxdm_top_deep_DIR)/3_place.def flow/fxdm_top_deep/picture.tcl
	@echo "picture of fxdm_top_deep"
	@LEVEL=fxdm_top_deep LEVEL_DIR=$(fxdm_top_deep_DIR) LEF_FILES="$(LEF_FILES) $(fxdm_top_deep_LEFS)" \
	  QT_QPA_PLATFORM=offscreen STAGE=3_place STAGE_DEF=3_place.def \
	  openroad -no_init -no_splash -exit flow/fxdm_top_deep/picture.tcl > $(fxdm_top_deep_DIR)/picture.log 2>&1 \
	  || { tail -20 $(fxdm_top_deep_DIR)/picture.log; exit 1; }

# Back end: clock tree, routing, final database, GDS and picture. The clock
# branches of the partitions follow the insertion delays that their own
# final stages report. The partitions' GDS are merged into the top's.
fxdm_member_deep_LATENCY ?= $(BUILD)/fxdm_member_deep/reports/clock_latency.txt
fxdm_member_deep_GDS ?= $(fxdm_member_deep_VIEWS)/fxdm_member_deep.gds

fxdm_top_deep_LATENCIES = $(wildcard $(fxdm_member_deep_LATENCY) $(fxdm_demux_LATENCY))
fxdm_top_deep_LIBS = $(fxdm_top_deep_LIBS_SS) $(fxdm_top_deep_LIBS_FF)
fxdm_top_deep_CTS_SCRIPTS := flow/report.tcl $(fxdm_top_deep_SHARED_SCRIPTS) flow/fxdm_top_deep/clock.tcl \
  flow/fxdm_top_deep/cts.tcl
fxdm_top_deep_ROUTE_SCRIPTS := flow/fxdm_top_deep/route.tcl flow/report.tcl $(fxdm_top_deep_SHARED_SCRIPTS)
fxdm_top_deep_FINAL_SCRIPTS := flow/finish.tcl flow/report.tcl $(fxdm_top_deep_SHARED_SCRIPTS) \
  flow/fxdm_top_deep/clock.tcl flow/fxdm_top_deep/finish.tcl
# The top's tree stage balances the partition branches against arrivals
# estimated as extraction will give them: on the release's estimate the top's
# mean arrival came out 45 ps early once extracted (run deep-top-1). Its hooks
# say how.
fxdm_top_deep_env = $(call level_env,fxdm_top_deep) PNR_HOOKS=$(PNR_HOOKS_TOP_DEEP) MEMBER_CLOCK_LATENCY=$(wildcard $(fxdm_member_deep_LATENCY)) \
  DEMUX_CLOCK_LATENCY=$(wildcard $(fxdm_demux_LATENCY))

fxdm_top_deep_PARTITION_GDS = $(abspath $(fxdm_member_deep_GDS) $(fxdm_demux_GDS))

cts-fxdm_top_deep: $(fxdm_top_deep_DIR)/4_cts.odb
route-fxdm_top_deep: $(fxdm_top_deep_DIR)/5_route.odb
final-fxdm_top_deep: $(fxdm_top_deep_DIR)/final.def
gds-fxdm_top_deep: $(fxdm_top_deep_DIR)/final.gds $(fxdm_top_deep_DIR)/reports/6_final.png
.PHONY: cts-fxdm_top_deep route-fxdm_top_deep final-fxdm_top_deep gds-fxdm_top_deep signoff-fxdm_top_deep

$(fxdm_top_deep_DIR)/stamps/cts: FORCE $(fxdm_top_deep_DIR)/3_place.def $(fxdm_top_deep_LIBS)
	$(call stamp,$(fxdm_top_deep_DIR)/3_place.odb $(fxdm_top_deep_DIR)/synth.sdc $(fxdm_top_deep_CTS_SCRIPTS) \
	  $(fxdm_top_deep_LIBS) $(fxdm_top_deep_LATENCIES) $(PNR_HOOKS) $(PNR_HOOKS_TOP_DEEP),$(LIBS_SS) $(LIBS_FF) $(PNR_DONT_USE))

$(fxdm_top_deep_DIR)/4_cts.odb: $(fxdm_top_deep_DIR)/stamps/cts
	@echo "clock tree of fxdm_top_deep"
	@$(fxdm_top_deep_env) $(PNR_RUN) flow/fxdm_top_deep/cts.tcl > $(fxdm_top_deep_DIR)/4_cts.log 2>&1 \
	  || { grep -E "ERROR|FAILED|Error" $(fxdm_top_deep_DIR)/4_cts.log | tail -20; exit 1; }
	@cat $(fxdm_top_deep_DIR)/reports/cts_summary.txt

$(fxdm_top_deep_DIR)/stamps/route: FORCE $(fxdm_top_deep_DIR)/4_cts.odb
	$(call stamp,$(fxdm_top_deep_DIR)/4_cts.odb $(fxdm_top_deep_DIR)/synth.sdc $(fxdm_top_deep_ROUTE_SCRIPTS) \
	  $(fxdm_top_deep_LIBS) $(PNR_HOOKS) $(PNR_HOOKS_TOP_DEEP),$(LIBS_SS) $(LIBS_FF) $(PNR_DONT_USE))

$(fxdm_top_deep_DIR)/5_route.odb: $(fxdm_top_deep_DIR)/stamps/route
	@echo "routing of fxdm_top_deep"
	@$(fxdm_top_deep_env) $(PNR_RUN) flow/fxdm_top_deep/route.tcl > $(fxdm_top_deep_DIR)/5_route.log 2>&1 \
	  || { grep -E "ERROR|FAILED|Error" $(fxdm_top_deep_DIR)/5_route.log | tail -20; exit 1; }
	@cat $(fxdm_top_deep_DIR)/reports/route_summary.txt

$(fxdm_top_deep_DIR)/stamps/final: FORCE $(fxdm_top_deep_DIR)/5_route.odb
	$(call stamp,$(fxdm_top_deep_DIR)/5_route.odb $(fxdm_top_deep_DIR)/synth.sdc $(fxdm_top_deep_FINAL_SCRIPTS) \
	  $(fxdm_top_deep_LIBS) $(fxdm_top_deep_LATENCIES) $(PNR_HOOKS) $(PNR_HOOKS_TOP_DEEP),$(LIBS_SS) $(LIBS_FF))

$(fxdm_top_deep_DIR)/final.def: $(fxdm_top_deep_DIR)/stamps/final
	@echo "final database of fxdm_top_deep"
	@$(fxdm_top_deep_env) $(PNR_RUN) flow/fxdm_top_deep/finish.tcl > $(fxdm_top_deep_DIR)/6_final.log 2>&1 \
	  || { grep -E "ERROR|FAILED|Error" $(fxdm_top_deep_DIR)/6_final.log | tail -20; exit 1; }
	@cat $(fxdm_top_deep_DIR)/reports/final_summary.txt
	@grep -h "_ps_" $(fxdm_top_deep_DIR)/reports/clock_arrivals.txt

# The LEFs go by their full paths: the layer technology reads them from the
# DEF's folder otherwise.
$(fxdm_top_deep_DIR)/stamps/gds: FORCE $(fxdm_top_deep_DIR)/final.def $(fxdm_member_deep_GDS) $(fxdm_demux_GDS)
	$(call stamp,$(fxdm_top_deep_DIR)/final.def flow/gds.py flow/fxdm_top_deep/gds_fold.py $(fxdm_top_deep_LEFS) \
	  $(fxdm_top_deep_PARTITION_GDS),$(LEF_FILES) $(CELL_GDS) $(LAYER_TECH) $(BLACK_BOXES))

$(fxdm_top_deep_DIR)/final.gds: $(fxdm_top_deep_DIR)/stamps/gds
	@echo "GDS of fxdm_top_deep"
	@$(KLAYOUT) -zz -r flow/gds.py -rd def=$(fxdm_top_deep_DIR)/final.def -rd top=fxdm_top_deep \
	  -rd out=$(fxdm_top_deep_DIR)/final.merged.gds -rd lefs="$(abspath $(LEF_FILES) $(fxdm_top_deep_LEFS))" \
	  -rd gds="$(CELL_GDS) $(fxdm_top_deep_PARTITION_GDS)" -rd tech=$(LAYER_TECH) \
	  -rd black_boxes="$(BLACK_BOXES)" > $(fxdm_top_deep_DIR)/gds.log 2>&1 \
	  || { tail -20 $(fxdm_top_deep_DIR)/gds.log; exit 1; }
	@$(KLAYOUT) -zz -r flow/fxdm_top_deep/gds_fold.py -rd gds=$(fxdm_top_deep_DIR)/final.merged.gds \
	  -rd top=fxdm_top_deep -rd out=$(fxdm_top_deep_DIR)/final.partial.gds >> $(fxdm_top_deep_DIR)/gds.log 2>&1 \
	  || { tail -20 $(fxdm_top_deep_DIR)/gds.log; exit 1; }
	@rm $(fxdm_top_deep_DIR)/final.merged.gds
	@mv $(fxdm_top_deep_DIR)/final.partial.gds $@
	@grep -h "^GDS of" $(fxdm_top_deep_DIR)/gds.log

$(fxdm_top_deep_DIR)/reports/6_final.png: $(fxdm_top_deep_DIR)/final.def flow/fxdm_top_deep/picture.tcl
	@echo "picture of the final fxdm_top_deep"
	@LEVEL=fxdm_top_deep LEVEL_DIR=$(fxdm_top_deep_DIR) LEF_FILES="$(LEF_FILES) $(fxdm_top_deep_LEFS)" \
	  QT_QPA_PLATFORM=offscreen STAGE=6_final STAGE_DEF=final.def \
	  openroad -no_init -no_splash -exit flow/fxdm_top_deep/picture.tcl > $(fxdm_top_deep_DIR)/picture_final.log 2>&1 \
	  || { tail -20 $(fxdm_top_deep_DIR)/picture_final.log; exit 1; }

# Pin order, from the floorplan, where the pins are final
pins-fxdm_top_deep: $(fxdm_top_deep_DIR)/views/fxdm_top_deep_pins.txt
.PHONY: pins-fxdm_top_deep

$(fxdm_top_deep_DIR)/stamps/pins: FORCE
	$(call stamp,$(fxdm_top_deep_DIR)/2_floorplan.odb flow/pin_order.tcl,)

$(fxdm_top_deep_DIR)/views/fxdm_top_deep_pins.txt: $(fxdm_top_deep_DIR)/stamps/pins
	@mkdir -p $(fxdm_top_deep_DIR)/views
	@echo "pin order of fxdm_top_deep"
	@LEVEL=fxdm_top_deep DATABASE=$(fxdm_top_deep_DIR)/2_floorplan.odb PIN_TABLE=$@ \
	  $(PNR_RUN) flow/pin_order.tcl > $(fxdm_top_deep_DIR)/pins.log 2>&1 \
	  || { tail -20 $(fxdm_top_deep_DIR)/pins.log; exit 1; }

# Abstract and timing views of the routed top, each corner in a session of
# its own; the abstract's session also writes the spare table.
views-fxdm_top_deep: $(fxdm_top_deep_DIR)/views/fxdm_top_deep.lef \
  $(foreach corner,SS FF TT,$(fxdm_top_deep_DIR)/views/fxdm_top_deep_$(corner).lib)
spares-fxdm_top_deep: $(fxdm_top_deep_DIR)/views/fxdm_top_deep_spares.txt
.PHONY: views-fxdm_top_deep spares-fxdm_top_deep

$(fxdm_top_deep_DIR)/stamps/views: FORCE $(fxdm_top_deep_DIR)/final.def
	$(call stamp,$(fxdm_top_deep_DIR)/final.odb $(foreach corner,SS FF TT,$(fxdm_top_deep_DIR)/views/fxdm_top_deep_$(corner).spef) \
	  $(fxdm_top_deep_SDC) flow/views.tcl $(fxdm_top_deep_SHARED_SCRIPTS) $(fxdm_top_deep_LEFS) \
	  $(fxdm_top_deep_LIBS_SS) $(fxdm_top_deep_LIBS_FF) $(fxdm_top_deep_LIBS_TT),$(LIBS_SS) $(LIBS_FF) $(LIBS_TT))

$(fxdm_top_deep_DIR)/views/fxdm_top_deep.lef: $(fxdm_top_deep_DIR)/stamps/views
	@echo "abstract view of fxdm_top_deep"
	@$(call level_env,fxdm_top_deep) VIEW=lef $(PNR_RUN) flow/views.tcl > $(fxdm_top_deep_DIR)/views_lef.log 2>&1 \
	  || { tail -20 $(fxdm_top_deep_DIR)/views_lef.log; exit 1; }

$(fxdm_top_deep_DIR)/views/fxdm_top_deep_spares.txt: $(fxdm_top_deep_DIR)/views/fxdm_top_deep.lef
	@test -f $@ || { echo "no spare table $@ beside $<"; exit 1; }

$(fxdm_top_deep_DIR)/views/fxdm_top_deep_%.lib: $(fxdm_top_deep_DIR)/stamps/views
	@echo "$* timing view of fxdm_top_deep"
	@$(call level_env,fxdm_top_deep) VIEW=$* $(PNR_RUN) flow/views.tcl > $(fxdm_top_deep_DIR)/views_$*.log 2>&1 \
	  || { tail -20 $(fxdm_top_deep_DIR)/views_$*.log; exit 1; }

# Copies of the built tables for a commit under views/
committed-views-fxdm_top_deep: $(fxdm_top_deep_DIR)/views/fxdm_top_deep_pins.txt \
  $(fxdm_top_deep_DIR)/views/fxdm_top_deep_spares.txt
	cp $^ views/
.PHONY: committed-views-fxdm_top_deep

# One whole sign-off at a time: it takes most of the machine's memory.
signoff-fxdm_top_deep: $(fxdm_top_deep_DIR)/final.gds pins-fxdm_top_deep $(fxdm_top_deep_DIR)/views/fxdm_top_deep_spares.txt \
  $(fxdm_member_deep_GDS)
	@mkdir -p $(BUILD)/signoff
	@echo "sign-off of fxdm_top_deep"
	@$(SIGNOFF) run signoff/fxdm_top_deep.toml --out $(BUILD)/signoff/fxdm_top_deep $(SIGNOFF_ARGS) \
	  > $(BUILD)/signoff/fxdm_top_deep.log 2>&1; status=$$?; tail -1 $(BUILD)/signoff/fxdm_top_deep.log; exit $$status

clean: clean-fxdm_top_deep
clean-fxdm_top_deep:
	rm -rf $(fxdm_top_deep_DIR)

# Static drop estimate on the routed top, with the partitions at their
# planned power. Sign-off's own analysis runs on the workload's power.
ir-fxdm_top_deep: $(fxdm_top_deep_DIR)/reports/ir_estimate.txt
.PHONY: ir-fxdm_top_deep

$(fxdm_top_deep_DIR)/reports/ir_estimate.txt: $(fxdm_top_deep_DIR)/5_route.odb flow/fxdm_top_deep/ir.tcl \
  flow/fxdm_top_deep/settings.tcl
	@echo "drop estimate of fxdm_top_deep"
	@$(fxdm_top_deep_env) $(PNR_RUN) flow/fxdm_top_deep/ir.tcl > $(fxdm_top_deep_DIR)/ir.log 2>&1 \
	  || { grep -E "ERROR|FAILED|Error" $(fxdm_top_deep_DIR)/ir.log | tail -20; exit 1; }
	@grep -h "^IR drop estimate" $(fxdm_top_deep_DIR)/ir.log
