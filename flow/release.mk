# Pin order tables, the top's views and timing for the chip, the hand-off
# folders of both revisions, and the sign-off of a clean checkout

# This include comes ahead of partitions.mk and top.mk, so their variables
# are read in recipes only. The pin tables, the top's views and timing and the
# hand-off start no layout stage. They take what the flow has built and fail
# where that is missing.
HANDOFF_DIR := $(BUILD)/handoff
ECO_DIR := $(BUILD)/eco/fxdm_top

# Pin order

# $(call pin_rules,name,level,level folder,database): the table of a level's
# signal pins by edge, from a database in which they are final. The ECO
# revision's comes from its final database, because it has no floorplan.
define pin_rules
pins-$(1): $(3)/views/$(2)_pins.txt
.PHONY: pins-$(1)

$(3)/stamps/pins: FORCE
	$$(call stamp,$(3)/$(4) flow/pin_order.tcl,)

$(3)/views/$(2)_pins.txt: $(3)/stamps/pins
	@mkdir -p $(3)/views
	@echo "pin order of $(1)"
	@LEVEL=$(2) DATABASE=$(3)/$(4) PIN_TABLE=$$@ $$(PNR_RUN) flow/pin_order.tcl > $(3)/pins.log 2>&1 \
	  || { tail -20 $(3)/pins.log; exit 1; }
endef

$(eval $(call pin_rules,fxdm_member,fxdm_member,$(BUILD)/fxdm_member,2_floorplan.odb))
$(eval $(call pin_rules,fxdm_demux,fxdm_demux,$(BUILD)/fxdm_demux,2_floorplan.odb))
$(eval $(call pin_rules,fxdm_top,fxdm_top,$(BUILD)/fxdm_top,2_floorplan.odb))
$(eval $(call pin_rules,eco,fxdm_top,$(ECO_DIR),final.odb))

# Copies of the built tables and partition LEFs for a commit under views/
committed-views:
	cp $(foreach level,fxdm_member fxdm_demux fxdm_top,$(BUILD)/$(level)/views/$(level)_pins.txt) views/
	cp $(foreach level,fxdm_member fxdm_demux,$(BUILD)/$(level)/views/$(level).lef) views/
.PHONY: committed-views

# The top's views and timing

# $(call top_rules,name,level folder,revision): abstract and timing views
# of a routed top, each corner in a session of its own as for the
# partitions, and its timing in both modes at SS and FF, again one corner a
# session
define top_rules
views-$(1): $(2)/views/fxdm_top.lef $(foreach corner,SS FF TT,$(2)/views/fxdm_top_$(corner).lib)
timing-$(1): $(foreach mode,func shift,$(foreach corner,SS FF,$(2)/reports/timing_$(mode)_$(corner).txt))
.PHONY: views-$(1) timing-$(1)

$(2)/stamps/views: FORCE
	$$(call stamp,$(2)/final.odb $(foreach corner,SS FF TT,$(2)/views/fxdm_top_$(corner).spef) \
	  $$(fxdm_top_SDC) flow/views.tcl $$(fxdm_top_SHARED_SCRIPTS) $$(fxdm_top_LEFS) \
	  $$(fxdm_top_LIBS_SS) $$(fxdm_top_LIBS_FF) $$(fxdm_top_LIBS_TT),$(LIBS_SS) $(LIBS_FF) $(LIBS_TT))

$(2)/views/fxdm_top.lef: $(2)/stamps/views
	@echo "abstract view of the $(3) revision of fxdm_top"
	@$$(call level_env,fxdm_top) LEVEL_DIR=$(2) SDC_FILE=$$(fxdm_top_SDC) VIEW=lef \
	  $$(PNR_RUN) flow/views.tcl > $(2)/views_lef.log 2>&1 || { tail -20 $(2)/views_lef.log; exit 1; }

$(2)/views/fxdm_top_%.lib: $(2)/stamps/views
	@echo "$$* timing view of the $(3) revision of fxdm_top"
	@$$(call level_env,fxdm_top) LEVEL_DIR=$(2) SDC_FILE=$$(fxdm_top_SDC) VIEW=$$* \
	  $$(PNR_RUN) flow/views.tcl > $(2)/views_$$*.log 2>&1 || { tail -20 $(2)/views_$$*.log; exit 1; }

$(2)/stamps/timing_%: FORCE
	$$(call stamp,$(2)/final.odb $(2)/views/fxdm_top_$$(lastword $$(subst _, ,$$*)).spef \
	  constraints/fxdm_top_$$(firstword $$(subst _, ,$$*)).sdc flow/corner_timing.tcl $$(fxdm_top_SHARED_SCRIPTS) \
	  $$(fxdm_top_LIBS_$$(lastword $$(subst _, ,$$*))),$$(LIBS_$$(lastword $$(subst _, ,$$*))))

$(2)/reports/timing_%.txt: $(2)/stamps/timing_%
	@mkdir -p $(2)/reports
	@echo "timing of the $(3) revision of fxdm_top, $$*"
	@$$(call level_env,fxdm_top) LEVEL_DIR=$(2) MODE=$$(firstword $$(subst _, ,$$*)) \
	  CORNER=$$(lastword $$(subst _, ,$$*)) SDC_FILE=constraints/fxdm_top_$$(firstword $$(subst _, ,$$*)).sdc \
	  REPORT_FILE=$$@ $$(PNR_RUN) flow/corner_timing.tcl > $(2)/timing_$$*.log 2>&1 \
	  || { tail -20 $(2)/timing_$$*.log; exit 1; }
	@grep -h "_ps " $$@ | paste -sd ' '
endef

$(eval $(call top_rules,fxdm_top,$(BUILD)/fxdm_top,base))
$(eval $(call top_rules,eco,$(ECO_DIR),ECO))

# Hand-off folders

# Files of a revision's folder as source:name pairs, the top's from the given
# folder and the partitions' from their own, the same in both revisions
handoff_files = $(1)/final.gds:fxdm_top.gds $(1)/final.v:fxdm_top.v $(1)/views/fxdm_top.lef:fxdm_top.lef \
  $(1)/views/fxdm_top_pins.txt:fxdm_top_pins.txt \
  $(foreach mode,func shift,constraints/fxdm_top_$(mode).sdc:fxdm_top_$(mode).sdc) \
  $(foreach corner,SS FF TT,$(1)/views/fxdm_top_$(corner).lib:fxdm_top_$(corner).lib \
    $(1)/views/fxdm_top_$(corner).spef:fxdm_top_$(corner).spef) \
  $(foreach mode,func shift,$(foreach corner,SS FF,$(1)/reports/timing_$(mode)_$(corner).txt:timing/fxdm_top_$(mode)_$(corner).txt)) \
  $(foreach level,fxdm_member fxdm_demux,$(call partition_files,$(level)))
partition_files = $(BUILD)/$(1)/views/$(1).lef:$(1)/$(1).lef $(BUILD)/$(1)/views/$(1).v:$(1)/$(1).v \
  $(BUILD)/$(1)/views/$(1)_pins.txt:$(1)/$(1)_pins.txt \
  $(foreach mode,func shift,constraints/$(1)_$(mode).sdc:$(1)/$(1)_$(mode).sdc) \
  $(foreach corner,SS FF TT,$(BUILD)/$(1)/views/$(1)_$(corner).lib:$(1)/$(1)_$(corner).lib \
    $(BUILD)/$(1)/views/$(1)_$(corner).spef:$(1)/$(1)_$(corner).spef)

# $(call handoff_folder,revision,level folder): the folder, filled in a
# scratch copy and renamed once its manifest is written
define handoff_folder
	@echo "hand-off of the $(1) revision in $(HANDOFF_DIR)/$(1)"
	@rm -rf $(HANDOFF_DIR)/$(1).partial
	@for pair in $(call handoff_files,$(2)); do \
	  source=$${pair%%:*}; target=$(HANDOFF_DIR)/$(1).partial/$${pair#*:}; \
	  test -f $$source || { echo "hand-off of the $(1) revision: no $$source"; exit 1; }; \
	  mkdir -p $$(dirname $$target) && cp $$source $$target || exit 1; \
	done
	@cd $(HANDOFF_DIR)/$(1).partial && find . -type f ! -name manifest.sha256 -printf '%P\n' | LC_ALL=C sort | xargs sha256sum > manifest.sha256
	@rm -rf $(HANDOFF_DIR)/$(1) && mv $(HANDOFF_DIR)/$(1).partial $(HANDOFF_DIR)/$(1)
	@echo "$$(wc -l < $(HANDOFF_DIR)/$(1)/manifest.sha256) files, $$(du -sh $(HANDOFF_DIR)/$(1) | cut -f1)"
endef

handoff: handoff-base handoff-eco
handoff-base: pins-fxdm_member pins-fxdm_demux pins-fxdm_top views-fxdm_top timing-fxdm_top
	$(call handoff_folder,base,$(BUILD)/fxdm_top)
handoff-eco: pins-fxdm_member pins-fxdm_demux pins-eco views-eco timing-eco
	$(call handoff_folder,eco,$(ECO_DIR))
.PHONY: handoff handoff-base handoff-eco clean-handoff

clean: clean-handoff
clean-handoff:
	rm -rf $(HANDOFF_DIR)

# Sign-off

# One whole sign-off at a time: it takes most of the machine's memory.
signoff-eco: $(ECO_DIR)/final.gds pins-eco
	@mkdir -p $(BUILD)/signoff
	@echo "sign-off of the ECO revision of fxdm_top"
	@$(SIGNOFF) run signoff/fxdm_top_eco.toml --out $(BUILD)/signoff/fxdm_top_eco $(SIGNOFF_ARGS) \
	  > $(BUILD)/signoff/fxdm_top_eco.log 2>&1; status=$$?; tail -1 $(BUILD)/signoff/fxdm_top_eco.log; exit $$status
.PHONY: signoff-eco

# $(call signoff_level,build targets,level,run name): build a level, then
# sign it off, or show what failed and stop
define signoff_level
	@$(MAKE) --no-print-directory $(1)
	@$(MAKE) --no-print-directory signoff-$(2) || { grep -E "FAIL|ERROR" $(BUILD)/signoff/$(3).log | head -30; \
	  tail -5 $(BUILD)/signoff/$(3).log; exit 1; }
endef

# From a clean checkout: every level to GDS and through its whole sign-off,
# partitions first, then the own checks and the hand-off, stopping at the
# first failure. SIGNOFF_ARGS goes to every run (--release or --record).
ECO_CHECKS ?= checks-eco check-eco-fault
signoff:
	$(call signoff_level,handoff-fxdm_member,fxdm_member,fxdm_member)
	$(call signoff_level,handoff-fxdm_demux,fxdm_demux,fxdm_demux)
	$(call signoff_level,gds-fxdm_top,fxdm_top,fxdm_top)
	$(call signoff_level,gds-eco,eco,fxdm_top_eco)
	@$(MAKE) --no-print-directory checks $(ECO_CHECKS)
	@$(MAKE) --no-print-directory handoff
	@echo "every level signed off, checks passed, hand-off in $(HANDOFF_DIR)"
.PHONY: signoff

# A release run compares its figures with runs/signoff.csv and may not write
# them, so a release takes two passes: the first records the figures of the
# layout just built, the second signs every level off again at the release
# bars. The second pass rebuilds nothing.
release:
	@$(MAKE) --no-print-directory signoff SIGNOFF_ARGS=--record
	@$(MAKE) --no-print-directory signoff SIGNOFF_ARGS=--release
.PHONY: release
