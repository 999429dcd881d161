# ECO revision of the top: its RTL trees, synthesis, the changes on the base
# revision's routed database, and GDS

# This include comes ahead of top.mk, so the top's variables are read in
# recipes only. The base revision's database is an input by content: a new
# base reruns the ECO, and the ECO never starts a layout of the base.
#
# The revision is made in two steps, one change each, so that every change is
# measured alone. Step 1 applies the first patch to the base revision's
# database; step 2 applies both patches to step 1's database. Step 2 is the ECO
# revision itself, under the folders that its design file and sign-off name.
eco_DIR := $(BUILD)/eco
eco_base_DIR := $(BUILD)/fxdm_top
eco_PATCHES := $(sort $(wildcard eco/[0-9][0-9]_*.patch))
eco_SCRIPTS = flow/eco/layout.tcl flow/eco/procs.tcl flow/eco/timing.tcl flow/eco/cones.py \
  $(fxdm_top_SHARED_SCRIPTS) flow/report.tcl
eco_COMMIT := $(shell git rev-parse --short HEAD 2>/dev/null)
# A run name for the steps' rows of the runs table, such as ECO_RUN=eco-2
ECO_RUN ?=

eco_step1_DIR := $(eco_DIR)/step1
eco_step2_DIR := $(eco_DIR)
eco_top_DIR := $(eco_step2_DIR)/fxdm_top

# $(call eco_step_rules,step,folder,patches applied,start folder,start target)
define eco_step_rules
$(1)_RTL_FILES = $$(patsubst rtl/%,$(2)/rtl/%,$$(fxdm_top_RTL))
$(1)_env = $$(fxdm_top_env) LEVEL_DIR=$(2)/fxdm_top BASE_DIR=$(4) PYTHON=$(PYTHON) ECO_STEP=$(1) \
  ECO_PATCHES="$$(notdir $$(wordlist 1,$(3),$$(eco_PATCHES)))" ECO_COMMIT=$$(eco_COMMIT) ECO_RUN=$$(ECO_RUN)

eco-rtl-$(1): $(2)/rtl/fxdm_top.sv
synth-eco-$(1): $(2)/fxdm_top/synth.v
eco-$(1): $(2)/fxdm_top/final.def
.PHONY: eco-rtl-$(1) synth-eco-$(1) eco-$(1)

$(2)/stamps/rtl: FORCE
	$$(call stamp,$$(sort $$(wildcard rtl/*.sv)) $$(wordlist 1,$(3),$$(eco_PATCHES)) eco/apply.sh,$(3))

$(2)/rtl/fxdm_top.sv: $(2)/stamps/rtl
	@echo "RTL of ECO $(1)"
	@eco/apply.sh $(2) $(3)

# Same script and settings as the base top, on the patched tree
$(2)/fxdm_top/stamps/synth: FORCE $(2)/rtl/fxdm_top.sv
	$$(call stamp,$$($(1)_RTL_FILES) $$(fxdm_top_SDC) tools/synth.tcl,$$(fxdm_top_BLACKBOXES) $$(LIBS_SS) $$(DONT_USE))

$(2)/fxdm_top/synth.v: $(2)/fxdm_top/stamps/synth
	@mkdir -p $(2)/fxdm_top/reports
	@cp $$(or $$(fxdm_top_SDC),/dev/null) $(2)/fxdm_top/synth.sdc
	@echo "synthesis of ECO $(1) of fxdm_top"
	@LEVEL=fxdm_top LEVEL_DIR=$(2)/fxdm_top THREADS=$$(THREADS) SDC_READ_DIR=$$(SIGNOFF_HOME) \
	  SDC_FILE="$$(fxdm_top_SDC)" RTL_FILES="$$($(1)_RTL_FILES)" BLACKBOXES="$$(fxdm_top_BLACKBOXES)" \
	  SYNTH_LIBS="$$(LIBS_SS)" DONT_USE="$$(DONT_USE)" \
	  $$(SYNTH_RUN) > $(2)/fxdm_top/synth.log 2>&1 || { tail -20 $(2)/fxdm_top/synth.log; exit 1; }
	@grep -h "FLOW-040" $(2)/fxdm_top/synth.log || true

# The change is made on the start database and timed in both modes.
$(2)/fxdm_top/stamps/layout: FORCE $(2)/fxdm_top/synth.v $(5)
	$$(call stamp,$(2)/fxdm_top/synth.v $(4)/final.odb $$(eco_SCRIPTS) $$(fxdm_top_LIBS) \
	  constraints/fxdm_top_func.sdc constraints/fxdm_top_shift.sdc $$(PNR_HOOKS),$$(LIBS_SS) $$(LIBS_FF) $$(PNR_DONT_USE))

$(2)/fxdm_top/final.def: $(2)/fxdm_top/stamps/layout
	@echo "ECO $(1) of fxdm_top on $(4)/final.odb"
	@$$($(1)_env) SDC_FILE=constraints/fxdm_top_func.sdc ECO_NETLIST=$(2)/fxdm_top/synth.v \
	  $$(PNR_RUN) flow/eco/layout.tcl > $(2)/fxdm_top/layout.log 2>&1 \
	  || { grep -E "ERROR|FAILED|Error" $(2)/fxdm_top/layout.log | tail -20; exit 1; }
	@$$($(1)_env) SDC_FILE=constraints/fxdm_top_shift.sdc MODE=shift \
	  $$(PNR_RUN) flow/eco/timing.tcl > $(2)/fxdm_top/timing_shift.log 2>&1 \
	  || { grep -E "ERROR|FAILED|Error" $(2)/fxdm_top/timing_shift.log | tail -20; exit 1; }
	@grep -v "^ " $(2)/fxdm_top/reports/eco_step.txt
	@cat $(2)/fxdm_top/reports/summary_shift.txt

# Equivalence of the step's final netlist with its RTL
$$(eval $$(call eco_equiv_rules,$(1),$(2)))
endef

$(eval $(call eco_step_rules,step1,$(eco_step1_DIR),1,$(eco_base_DIR),))
$(eval $(call eco_step_rules,step2,$(eco_step2_DIR),2,$(eco_step1_DIR)/fxdm_top,$(eco_step1_DIR)/fxdm_top/final.def))

$(eval $(call eco_equiv_fault_rules,step1,$(eco_step1_DIR),step2,$(eco_step2_DIR)))

eco-rtl: eco-rtl-step2
synth-eco: synth-eco-step2
eco-fxdm_top: eco-step2
gds-eco: $(eco_top_DIR)/final.gds $(eco_top_DIR)/reports/6_final.png
equiv-eco: equiv-eco-step1 equiv-eco-step2
.PHONY: eco-rtl synth-eco eco-fxdm_top gds-eco equiv-eco clean-eco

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
	@$(step1_env) $(PNR_RUN) flow/eco/frozen_fault.tcl > $(eco_DIR)/frozen_fault.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "the frozen-layer check accepted a net without its wire"; exit 1; fi
	@grep -q "^CHECK FAILED: 1 nets lost shapes" $(eco_DIR)/frozen_fault.log
	@echo "fault case rejected as it should be"
.PHONY: check-eco-fault
