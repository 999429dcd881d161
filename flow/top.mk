# Top level: its own logic is synthesized with the partitions as black boxes,
# then laid out around their abstract and timing views.

fxdm_top_RTL = $(call design_files,design.json,rtl/fxdm_pkg.sv rtl/fxdm_clock_gate.sv \
  rtl/fxdm_sync.sv rtl/fxdm_reset_sync.sv $(sort $(wildcard rtl/fxdm_top*.sv)) \
  $(wildcard rtl/fxdm_member.sv rtl/fxdm_demux.sv))
fxdm_top_SDC = $(wildcard constraints/fxdm_top_func.sdc)
fxdm_top_BLACKBOXES = fxdm_member fxdm_demux

# Partition views; another folder of views can stand in for them.
fxdm_member_VIEWS ?= $(BUILD)/fxdm_member/views
fxdm_demux_VIEWS ?= $(BUILD)/fxdm_demux/views
fxdm_top_LEFS = $(fxdm_member_VIEWS)/fxdm_member.lef $(fxdm_demux_VIEWS)/fxdm_demux.lef
fxdm_top_LIBS_SS = $(fxdm_member_VIEWS)/fxdm_member_SS.lib $(fxdm_demux_VIEWS)/fxdm_demux_SS.lib
fxdm_top_LIBS_FF = $(fxdm_member_VIEWS)/fxdm_member_FF.lib $(fxdm_demux_VIEWS)/fxdm_demux_FF.lib
fxdm_top_LIBS_TT = $(fxdm_member_VIEWS)/fxdm_member_TT.lib $(fxdm_demux_VIEWS)/fxdm_demux_TT.lib

fxdm_top_DIR := $(BUILD)/fxdm_top
fxdm_top_SHARED_SCRIPTS := flow/common.tcl flow/checks.tcl flow/scan.tcl flow/pins.tcl flow/spares.tcl \
  flow/fxdm_top/settings.tcl flow/fxdm_top/partitions.tcl
fxdm_top_FLOORPLAN_SCRIPTS := flow/floorplan.tcl $(fxdm_top_SHARED_SCRIPTS) \
  flow/fxdm_top/floorplan.tcl flow/fxdm_top/pins.tcl flow/fxdm_top/pdn.tcl
fxdm_top_PLACE_SCRIPTS := flow/report.tcl $(fxdm_top_SHARED_SCRIPTS) flow/fxdm_top/place.tcl

synth-fxdm_top: $(fxdm_top_DIR)/synth.v
floorplan-fxdm_top: $(fxdm_top_DIR)/2_floorplan.odb
place-fxdm_top: $(fxdm_top_DIR)/3_place.def
picture-fxdm_top: $(fxdm_top_DIR)/reports/3_place.png
.PHONY: synth-fxdm_top floorplan-fxdm_top place-fxdm_top picture-fxdm_top clean-fxdm_top

$(fxdm_top_DIR)/stamps/synth: FORCE
	$(call stamp,$(fxdm_top_RTL) $(fxdm_top_SDC) tools/synth.tcl,$(fxdm_top_BLACKBOXES) $(LIBS_SS) $(DONT_USE))

$(fxdm_top_DIR)/synth.v: $(fxdm_top_DIR)/stamps/synth
	@mkdir -p $(fxdm_top_DIR)/reports
	@cp $(or $(fxdm_top_SDC),/dev/null) $(fxdm_top_DIR)/synth.sdc
	@echo "synthesis of fxdm_top"
	@LEVEL=fxdm_top LEVEL_DIR=$(fxdm_top_DIR) THREADS=$(THREADS) SDC_READ_DIR=$(SIGNOFF_HOME) \
	  SDC_FILE="$(fxdm_top_SDC)" RTL_FILES="$(fxdm_top_RTL)" BLACKBOXES="$(fxdm_top_BLACKBOXES)" \
	  SYNTH_LIBS="$(LIBS_SS)" DONT_USE="$(DONT_USE)" \
	  $(SYNTH_RUN) > $(fxdm_top_DIR)/synth.log 2>&1 || { tail -20 $(fxdm_top_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(fxdm_top_DIR)/synth.log || true

# The floorplan follows the partitions' outlines, so their views are inputs.
$(fxdm_top_DIR)/stamps/floorplan: FORCE $(fxdm_top_DIR)/synth.v $(fxdm_top_LEFS) $(fxdm_top_LIBS_SS)
	$(call stamp,$(fxdm_top_DIR)/synth.v $(fxdm_top_DIR)/synth.sdc $(fxdm_top_FLOORPLAN_SCRIPTS) \
	  $(fxdm_top_LEFS) $(fxdm_top_LIBS_SS),$(LEF_FILES) $(LIBS_SS))

$(fxdm_top_DIR)/2_floorplan.odb: $(fxdm_top_DIR)/stamps/floorplan
	@echo "floorplan of fxdm_top"
	@$(call level_env,fxdm_top) $(PNR_RUN) flow/floorplan.tcl > $(fxdm_top_DIR)/2_floorplan.log 2>&1 \
	  || { grep -E "ERROR|FAILED|Error" $(fxdm_top_DIR)/2_floorplan.log | tail -20; exit 1; }
	@grep -h "^Outline:\|^Partition:\|^Utilization" $(fxdm_top_DIR)/2_floorplan.log

$(fxdm_top_DIR)/stamps/place: FORCE $(fxdm_top_DIR)/2_floorplan.odb
	$(call stamp,$(fxdm_top_DIR)/2_floorplan.odb $(fxdm_top_PLACE_SCRIPTS) $(fxdm_top_LIBS_SS),$(LIBS_SS))

$(fxdm_top_DIR)/3_place.def: $(fxdm_top_DIR)/stamps/place
	@echo "place of fxdm_top"
	@$(call level_env,fxdm_top) $(PNR_RUN) flow/fxdm_top/place.tcl > $(fxdm_top_DIR)/3_place.log 2>&1 \
	  || { grep -E "ERROR|FAILED|Error" $(fxdm_top_DIR)/3_place.log | tail -20; exit 1; }
	@cat $(fxdm_top_DIR)/reports/place_summary.txt

$(fxdm_top_DIR)/reports/3_place.png: $(fxdm_top_DIR)/3_place.def flow/fxdm_top/picture.tcl
	@echo "picture of fxdm_top"
	@LEVEL=fxdm_top LEVEL_DIR=$(fxdm_top_DIR) LEF_FILES="$(LEF_FILES) $(fxdm_top_LEFS)" QT_QPA_PLATFORM=offscreen \
	  STAGE=3_place STAGE_DEF=3_place.def \
	  openroad -no_init -no_splash -exit flow/fxdm_top/picture.tcl > $(fxdm_top_DIR)/picture.log 2>&1 \
	  || { tail -20 $(fxdm_top_DIR)/picture.log; exit 1; }

# Back end: clock tree, routing, final database, GDS and picture. The clock
# branches of the partitions follow the insertion delays that their own
# final stages report; a partition without a report counts as the settings'
# default. The partitions' GDS are merged into the top's.
fxdm_member_LATENCY ?= $(BUILD)/fxdm_member/reports/clock_latency.txt
fxdm_demux_LATENCY ?= $(BUILD)/fxdm_demux/reports/clock_latency.txt
fxdm_member_GDS ?= $(fxdm_member_VIEWS)/fxdm_member.gds
fxdm_demux_GDS ?= $(fxdm_demux_VIEWS)/fxdm_demux.gds

fxdm_top_LATENCIES = $(wildcard $(fxdm_member_LATENCY) $(fxdm_demux_LATENCY))
fxdm_top_LIBS = $(fxdm_top_LIBS_SS) $(fxdm_top_LIBS_FF)
fxdm_top_CTS_SCRIPTS := flow/report.tcl $(fxdm_top_SHARED_SCRIPTS) flow/fxdm_top/clock.tcl flow/fxdm_top/cts.tcl
fxdm_top_ROUTE_SCRIPTS := flow/route.tcl flow/report.tcl $(fxdm_top_SHARED_SCRIPTS)
fxdm_top_FINAL_SCRIPTS := flow/finish.tcl flow/report.tcl $(fxdm_top_SHARED_SCRIPTS) flow/fxdm_top/clock.tcl \
  flow/fxdm_top/finish.tcl
fxdm_top_env = $(call level_env,fxdm_top) MEMBER_CLOCK_LATENCY=$(wildcard $(fxdm_member_LATENCY)) \
  DEMUX_CLOCK_LATENCY=$(wildcard $(fxdm_demux_LATENCY))

fxdm_top_PARTITION_GDS = $(abspath $(fxdm_member_GDS) $(fxdm_demux_GDS))
fxdm_top_BLACK_BOXES = $(BLACK_BOXES)

cts-fxdm_top: $(fxdm_top_DIR)/4_cts.odb
route-fxdm_top: $(fxdm_top_DIR)/5_route.odb
final-fxdm_top: $(fxdm_top_DIR)/final.def
gds-fxdm_top: $(fxdm_top_DIR)/final.gds $(fxdm_top_DIR)/reports/6_final.png
.PHONY: cts-fxdm_top route-fxdm_top final-fxdm_top gds-fxdm_top signoff-fxdm_top

$(fxdm_top_DIR)/stamps/cts: FORCE $(fxdm_top_DIR)/3_place.def $(fxdm_top_LIBS)
	$(call stamp,$(fxdm_top_DIR)/3_place.odb $(fxdm_top_DIR)/synth.sdc $(fxdm_top_CTS_SCRIPTS) $(fxdm_top_LIBS) \
	  $(fxdm_top_LATENCIES) $(PNR_HOOKS),$(LIBS_SS) $(LIBS_FF) $(PNR_DONT_USE))

$(fxdm_top_DIR)/4_cts.odb: $(fxdm_top_DIR)/stamps/cts
	@echo "clock tree of fxdm_top"
	@$(fxdm_top_env) $(PNR_RUN) flow/fxdm_top/cts.tcl > $(fxdm_top_DIR)/4_cts.log 2>&1 \
	  || { grep -E "ERROR|FAILED|Error" $(fxdm_top_DIR)/4_cts.log | tail -20; exit 1; }
	@cat $(fxdm_top_DIR)/reports/cts_summary.txt

$(fxdm_top_DIR)/stamps/route: FORCE $(fxdm_top_DIR)/4_cts.odb
	$(call stamp,$(fxdm_top_DIR)/4_cts.odb $(fxdm_top_DIR)/synth.sdc $(fxdm_top_ROUTE_SCRIPTS) $(fxdm_top_LIBS) \
	  $(PNR_HOOKS),$(LIBS_SS) $(LIBS_FF) $(PNR_DONT_USE))

$(fxdm_top_DIR)/5_route.odb: $(fxdm_top_DIR)/stamps/route
	@echo "routing of fxdm_top"
	@$(fxdm_top_env) $(PNR_RUN) flow/route.tcl > $(fxdm_top_DIR)/5_route.log 2>&1 \
	  || { grep -E "ERROR|FAILED|Error" $(fxdm_top_DIR)/5_route.log | tail -20; exit 1; }
	@cat $(fxdm_top_DIR)/reports/route_summary.txt

$(fxdm_top_DIR)/stamps/final: FORCE $(fxdm_top_DIR)/5_route.odb
	$(call stamp,$(fxdm_top_DIR)/5_route.odb $(fxdm_top_DIR)/synth.sdc $(fxdm_top_FINAL_SCRIPTS) $(fxdm_top_LIBS) \
	  $(fxdm_top_LATENCIES) $(PNR_HOOKS),$(LIBS_SS) $(LIBS_FF))

$(fxdm_top_DIR)/final.def: $(fxdm_top_DIR)/stamps/final
	@echo "final database of fxdm_top"
	@$(fxdm_top_env) $(PNR_RUN) flow/fxdm_top/finish.tcl > $(fxdm_top_DIR)/6_final.log 2>&1 \
	  || { grep -E "ERROR|FAILED|Error" $(fxdm_top_DIR)/6_final.log | tail -20; exit 1; }
	@cat $(fxdm_top_DIR)/reports/final_summary.txt
	@grep -h "_ps_" $(fxdm_top_DIR)/reports/clock_arrivals.txt

# The LEFs go by their full paths: the layer technology reads them from the
# DEF's folder otherwise.
$(fxdm_top_DIR)/stamps/gds: FORCE $(fxdm_top_DIR)/final.def $(fxdm_member_GDS) $(fxdm_demux_GDS)
	$(call stamp,$(fxdm_top_DIR)/final.def flow/gds.py flow/fxdm_top/gds_fold.py $(fxdm_top_LEFS) \
	  $(fxdm_top_PARTITION_GDS),$(LEF_FILES) $(CELL_GDS) $(LAYER_TECH) $(fxdm_top_BLACK_BOXES))

$(fxdm_top_DIR)/final.gds: $(fxdm_top_DIR)/stamps/gds
	@echo "GDS of fxdm_top"
	@$(KLAYOUT) -zz -r flow/gds.py -rd def=$(fxdm_top_DIR)/final.def -rd top=fxdm_top \
	  -rd out=$(fxdm_top_DIR)/final.merged.gds -rd lefs="$(abspath $(LEF_FILES) $(fxdm_top_LEFS))" \
	  -rd gds="$(CELL_GDS) $(fxdm_top_PARTITION_GDS)" -rd tech=$(LAYER_TECH) \
	  -rd black_boxes="$(fxdm_top_BLACK_BOXES)" > $(fxdm_top_DIR)/gds.log 2>&1 \
	  || { tail -20 $(fxdm_top_DIR)/gds.log; exit 1; }
	@$(KLAYOUT) -zz -r flow/fxdm_top/gds_fold.py -rd gds=$(fxdm_top_DIR)/final.merged.gds -rd top=fxdm_top \
	  -rd out=$(fxdm_top_DIR)/final.partial.gds >> $(fxdm_top_DIR)/gds.log 2>&1 \
	  || { tail -20 $(fxdm_top_DIR)/gds.log; exit 1; }
	@rm $(fxdm_top_DIR)/final.merged.gds
	@mv $(fxdm_top_DIR)/final.partial.gds $@
	@grep -h "^GDS of" $(fxdm_top_DIR)/gds.log

$(fxdm_top_DIR)/reports/6_final.png: $(fxdm_top_DIR)/final.def flow/fxdm_top/picture.tcl
	@echo "picture of the final fxdm_top"
	@LEVEL=fxdm_top LEVEL_DIR=$(fxdm_top_DIR) LEF_FILES="$(LEF_FILES) $(fxdm_top_LEFS)" QT_QPA_PLATFORM=offscreen \
	  STAGE=6_final STAGE_DEF=final.def \
	  openroad -no_init -no_splash -exit flow/fxdm_top/picture.tcl > $(fxdm_top_DIR)/picture_final.log 2>&1 \
	  || { tail -20 $(fxdm_top_DIR)/picture_final.log; exit 1; }

# One whole sign-off at a time: it takes most of the machine's memory.
signoff-fxdm_top: $(fxdm_top_DIR)/final.gds pins-fxdm_top $(fxdm_top_DIR)/views/fxdm_top_spares.txt
	@mkdir -p $(BUILD)/signoff
	@echo "sign-off of fxdm_top"
	@$(SIGNOFF) run signoff/fxdm_top.toml --out $(BUILD)/signoff/fxdm_top $(SIGNOFF_ARGS) > $(BUILD)/signoff/fxdm_top.log 2>&1; \
	  status=$$?; tail -1 $(BUILD)/signoff/fxdm_top.log; exit $$status

clean: clean-fxdm_top
clean-fxdm_top:
	rm -rf $(fxdm_top_DIR)
