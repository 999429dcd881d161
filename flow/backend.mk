# Partitions from placement to GDS: clock tree, routing, final database,
# GDS, hand-off views, picture and sign-off

KLAYOUT ?= klayout
OPENROAD ?= openroad
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYER_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# The kit has no layout for its SRAMs, so they stay black boxes in the GDS.
BLACK_BOXES := fakeram.*
SIGNOFF_ARGS ?=

define backend_rules
cts-$(1): $(BUILD)/$(1)/4_cts.odb
route-$(1): $(BUILD)/$(1)/5_route.odb
final-$(1): $(BUILD)/$(1)/final.def
gds-$(1): $(BUILD)/$(1)/final.gds
handoff-$(1): $(BUILD)/$(1)/views/$(1).gds $(BUILD)/$(1)/reports/6_final.png
	@$$(MAKE) --no-print-directory views-$(1)
.PHONY: cts-$(1) route-$(1) final-$(1) gds-$(1) handoff-$(1) signoff-$(1)

$(BUILD)/$(1)/stamps/cts: FORCE $(BUILD)/$(1)/3_place.def
	$$(call stamp,$(BUILD)/$(1)/3_place.odb $(BUILD)/$(1)/synth.sdc flow/cts.tcl $$($(1)_STAGE_SCRIPTS) \
	  $(PNR_HOOKS),$(LIBS_SS) $(LIBS_FF) $(PNR_DONT_USE))

$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/stamps/cts
	@echo "clock tree of $(1)"
	@$$(call level_env,$(1)) $(PNR_RUN) flow/cts.tcl > $(BUILD)/$(1)/4_cts.log 2>&1 \
	  || { grep -E "ERROR|FAILED|Error" $(BUILD)/$(1)/4_cts.log | tail -20; exit 1; }
	@cat $(BUILD)/$(1)/reports/cts_summary.txt

$(BUILD)/$(1)/stamps/route: FORCE $(BUILD)/$(1)/4_cts.odb
	$$(call stamp,$(BUILD)/$(1)/4_cts.odb $(BUILD)/$(1)/synth.sdc flow/route.tcl $$($(1)_STAGE_SCRIPTS) \
	  $(PNR_HOOKS),$(LIBS_SS) $(LIBS_FF) $(PNR_DONT_USE))

$(BUILD)/$(1)/5_route.odb: $(BUILD)/$(1)/stamps/route
	@echo "routing of $(1)"
	@$$(call level_env,$(1)) $(PNR_RUN) flow/route.tcl > $(BUILD)/$(1)/5_route.log 2>&1 \
	  || { grep -E "ERROR|FAILED|Error" $(BUILD)/$(1)/5_route.log | tail -20; exit 1; }
	@cat $(BUILD)/$(1)/reports/route_summary.txt

$(BUILD)/$(1)/stamps/final: FORCE $(BUILD)/$(1)/5_route.odb
	$$(call stamp,$(BUILD)/$(1)/5_route.odb $(BUILD)/$(1)/synth.sdc flow/finish.tcl $$($(1)_STAGE_SCRIPTS) \
	  $(PNR_HOOKS),$(LIBS_SS) $(LIBS_FF))

$(BUILD)/$(1)/final.def: $(BUILD)/$(1)/stamps/final
	@echo "final database of $(1)"
	@$$(call level_env,$(1)) $(PNR_RUN) flow/finish.tcl > $(BUILD)/$(1)/6_final.log 2>&1 \
	  || { grep -E "ERROR|FAILED|Error" $(BUILD)/$(1)/6_final.log | tail -20; exit 1; }
	@cat $(BUILD)/$(1)/reports/final_summary.txt

$(BUILD)/$(1)/stamps/gds: FORCE $(BUILD)/$(1)/final.def
	$$(call stamp,$(BUILD)/$(1)/final.def flow/gds.py,$(LEF_FILES) $(CELL_GDS) $(LAYER_TECH) $(BLACK_BOXES))

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/stamps/gds
	@echo "GDS of $(1)"
	@$(KLAYOUT) -zz -r flow/gds.py -rd def=$(BUILD)/$(1)/final.def -rd top=$(1) \
	  -rd out=$(BUILD)/$(1)/final.partial.gds -rd lefs="$(LEF_FILES)" -rd gds="$(CELL_GDS)" \
	  -rd tech=$(LAYER_TECH) -rd black_boxes="$(BLACK_BOXES)" > $(BUILD)/$(1)/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/gds.log; exit 1; }
	@mv $(BUILD)/$(1)/final.partial.gds $$@
	@tail -1 $(BUILD)/$(1)/gds.log

$(BUILD)/$(1)/views/$(1).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $(BUILD)/$(1)/views
	cp $$< $$@

# The views also follow the level's parasitics.
$(BUILD)/$(1)/stamps/views: private $(1)_STAGE_SCRIPTS += $$(wildcard $(BUILD)/$(1)/final.odb \
  $(foreach corner,SS FF TT,$(BUILD)/$(1)/views/$(1)_$(corner).spef))

$(BUILD)/$(1)/reports/6_final.png: $(BUILD)/$(1)/final.def
	@echo "picture of the final $(1)"
	@printf '%s\n' 'foreach lef $$$$::env(LEF_FILES) { read_lef $$$$lef }' \
	  'read_def $$$$::env(LEVEL_DIR)/final.def' \
	  'save_image -resolution 0.05 $$$$::env(LEVEL_DIR)/reports/6_final.png' \
	  | LEVEL_DIR=$(BUILD)/$(1) LEF_FILES="$(LEF_FILES)" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit /dev/stdin > $(BUILD)/$(1)/picture_final.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/picture_final.log; exit 1; }

# One whole sign-off at a time: it takes most of the machine's memory.
# SIGNOFF_ARGS=--record renews the level's row in runs/signoff.csv.
signoff-$(1): $(BUILD)/$(1)/final.gds pins-$(1) $(BUILD)/$(1)/views/$(1)_spares.txt
	@mkdir -p $(BUILD)/signoff
	@echo "sign-off of $(1)"
	@$(SIGNOFF) run signoff/$(1).toml --out $(BUILD)/signoff/$(1) $(SIGNOFF_ARGS) > $(BUILD)/signoff/$(1).log 2>&1; \
	  status=$$$$?; tail -1 $(BUILD)/signoff/$(1).log; exit $$$$status
endef

$(eval $(call backend_rules,fxdm_member))
$(eval $(call backend_rules,fxdm_demux))

all: handoff-fxdm_member handoff-fxdm_demux
