# ECO revision of the top: its RTL tree, synthesis, the change on the base
# revision's routed database, and GDS

# This include comes ahead of top.mk, so the top's variables are read in
# recipes only. The base revision's database is an input by content: a new
# base reruns the ECO, and the ECO never starts a layout of the base.
eco_DIR := $(BUILD)/eco
eco_top_DIR := $(eco_DIR)/fxdm_top
eco_base_DIR := $(BUILD)/fxdm_top
eco_RTL_FILES = $(patsubst rtl/%,$(eco_DIR)/rtl/%,$(fxdm_top_RTL))
eco_PATCHES := $(sort $(wildcard eco/[0-9][0-9]_*.patch))
eco_SCRIPTS = flow/eco/layout.tcl flow/eco/procs.tcl flow/eco/timing.tcl flow/eco/cones.py \
  $(fxdm_top_SHARED_SCRIPTS) flow/report.tcl
eco_env = $(fxdm_top_env) LEVEL_DIR=$(eco_top_DIR) BASE_DIR=$(eco_base_DIR) PYTHON=$(PYTHON)

eco-rtl: $(eco_DIR)/rtl/fxdm_top.sv
synth-eco: $(eco_top_DIR)/synth.v
eco-fxdm_top: $(eco_top_DIR)/final.def
gds-eco: $(eco_top_DIR)/final.gds $(eco_top_DIR)/reports/6_final.png
.PHONY: eco-rtl synth-eco eco-fxdm_top gds-eco clean-eco

$(eco_DIR)/stamps/rtl: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv)) $(eco_PATCHES) eco/apply.sh,)

$(eco_DIR)/rtl/fxdm_top.sv: $(eco_DIR)/stamps/rtl
	@echo "RTL of the ECO revision"
	@eco/apply.sh $(eco_DIR)

# Same script and settings as the base top, on the patched tree
$(eco_top_DIR)/stamps/synth: FORCE $(eco_DIR)/rtl/fxdm_top.sv
	$(call stamp,$(eco_RTL_FILES) $(fxdm_top_SDC) tools/synth.tcl,$(fxdm_top_BLACKBOXES) $(LIBS_SS) $(DONT_USE))

$(eco_top_DIR)/synth.v: $(eco_top_DIR)/stamps/synth
	@mkdir -p $(eco_top_DIR)/reports
	@cp $(or $(fxdm_top_SDC),/dev/null) $(eco_top_DIR)/synth.sdc
	@echo "synthesis of the ECO revision of fxdm_top"
	@LEVEL=fxdm_top LEVEL_DIR=$(eco_top_DIR) THREADS=$(THREADS) SDC_READ_DIR=$(SIGNOFF_HOME) \
	  SDC_FILE="$(fxdm_top_SDC)" RTL_FILES="$(eco_RTL_FILES)" BLACKBOXES="$(fxdm_top_BLACKBOXES)" \
	  SYNTH_LIBS="$(LIBS_SS)" DONT_USE="$(DONT_USE)" \
	  $(SYNTH_RUN) > $(eco_top_DIR)/synth.log 2>&1 || { tail -20 $(eco_top_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(eco_top_DIR)/synth.log || true

# The change is made on the base revision's final database and timed in both
# modes.
$(eco_top_DIR)/stamps/layout: FORCE $(eco_top_DIR)/synth.v
	$(call stamp,$(eco_top_DIR)/synth.v $(eco_base_DIR)/final.odb $(eco_SCRIPTS) $(fxdm_top_LIBS) \
	  constraints/fxdm_top_func.sdc constraints/fxdm_top_shift.sdc $(PNR_HOOKS),$(LIBS_SS) $(LIBS_FF) $(PNR_DONT_USE))

$(eco_top_DIR)/final.def: $(eco_top_DIR)/stamps/layout
	@echo "ECO of fxdm_top on $(eco_base_DIR)/final.odb"
	@$(eco_env) SDC_FILE=constraints/fxdm_top_func.sdc ECO_NETLIST=$(eco_top_DIR)/synth.v \
	  $(PNR_RUN) flow/eco/layout.tcl > $(eco_top_DIR)/layout.log 2>&1 \
	  || { grep -E "ERROR|FAILED|Error" $(eco_top_DIR)/layout.log | tail -20; exit 1; }
	@$(eco_env) SDC_FILE=constraints/fxdm_top_shift.sdc MODE=shift \
	  $(PNR_RUN) flow/eco/timing.tcl > $(eco_top_DIR)/timing_shift.log 2>&1 \
	  || { grep -E "ERROR|FAILED|Error" $(eco_top_DIR)/timing_shift.log | tail -20; exit 1; }
	@cat $(eco_top_DIR)/reports/final_summary.txt $(eco_top_DIR)/reports/summary_shift.txt

# The LEFs go by their full paths: the layer technology reads them from the
# DEF's folder otherwise.
$(eco_top_DIR)/stamps/gds: FORCE $(eco_top_DIR)/final.def
	$(call stamp,$(eco_top_DIR)/final.def flow/gds.py flow/fxdm_top/gds_fold.py $(fxdm_top_LEFS) \
	  $(fxdm_top_PARTITION_GDS),$(LEF_FILES) $(CELL_GDS) $(LAYER_TECH) $(fxdm_top_BLACK_BOXES))

$(eco_top_DIR)/final.gds: $(eco_top_DIR)/stamps/gds
	@echo "GDS of the ECO revision of fxdm_top"
	@$(KLAYOUT) -zz -r flow/gds.py -rd def=$(eco_top_DIR)/final.def -rd top=fxdm_top \
	  -rd out=$(eco_top_DIR)/final.merged.gds -rd lefs="$(abspath $(LEF_FILES) $(fxdm_top_LEFS))" \
	  -rd gds="$(CELL_GDS) $(fxdm_top_PARTITION_GDS)" -rd tech=$(LAYER_TECH) \
	  -rd black_boxes="$(fxdm_top_BLACK_BOXES)" > $(eco_top_DIR)/gds.log 2>&1 \
	  || { tail -20 $(eco_top_DIR)/gds.log; exit 1; }
	@$(KLAYOUT) -zz -r flow/fxdm_top/gds_fold.py -rd gds=$(eco_top_DIR)/final.merged.gds -rd top=fxdm_top \
	  -rd out=$(eco_top_DIR)/final.partial.gds >> $(eco_top_DIR)/gds.log 2>&1 \
	  || { tail -20 $(eco_top_DIR)/gds.log; exit 1; }
	@rm $(eco_top_DIR)/final.merged.gds
	@mv $(eco_top_DIR)/final.partial.gds $@
	@grep -h "^GDS of" $(eco_top_DIR)/gds.log

$(eco_top_DIR)/reports/6_final.png: $(eco_top_DIR)/final.def flow/fxdm_top/picture.tcl
	@echo "picture of the ECO revision of fxdm_top"
	@LEVEL=fxdm_top LEVEL_DIR=$(eco_top_DIR) LEF_FILES="$(LEF_FILES) $(fxdm_top_LEFS)" QT_QPA_PLATFORM=offscreen \
	  STAGE=6_final STAGE_DEF=final.def \
	  openroad -no_init -no_splash -exit flow/fxdm_top/picture.tcl > $(eco_top_DIR)/picture_final.log 2>&1 \
	  || { tail -20 $(eco_top_DIR)/picture_final.log; exit 1; }

clean: clean-eco
clean-eco:
	rm -rf $(eco_DIR)

# The frozen-layer check must reject a base net that lost its wire.
check-eco-fault:
	@mkdir -p $(eco_DIR)
	@$(eco_env) $(PNR_RUN) flow/eco/frozen_fault.tcl > $(eco_DIR)/frozen_fault.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "the frozen-layer check accepted a net without its wire"; exit 1; fi
	@grep -q "^CHECK FAILED: 1 nets lost shapes" $(eco_DIR)/frozen_fault.log
	@echo "fault case rejected as it should be"
.PHONY: check-eco-fault
