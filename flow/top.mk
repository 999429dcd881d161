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
fxdm_top_SHARED_SCRIPTS := flow/common.tcl flow/checks.tcl flow/scan.tcl flow/pins.tcl \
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
	  openroad -no_init -no_splash -exit flow/fxdm_top/picture.tcl > $(fxdm_top_DIR)/picture.log 2>&1 \
	  || { tail -20 $(fxdm_top_DIR)/picture.log; exit 1; }

clean: clean-fxdm_top
clean-fxdm_top:
	rm -rf $(fxdm_top_DIR)
