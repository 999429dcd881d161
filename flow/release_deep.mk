# Views and hand-off folder of the deep derivative, with its check

# This include comes ahead of top_deep.mk, so the deep top's folder is named
# here and its variables are read in recipes only. Like the release's
# hand-off, this one starts no layout stage and fails where a file is missing.
deep_handoff_DIR := $(BUILD)/fxdm_top_deep
DEEP_HANDOFF_LEVELS := fxdm_top_deep fxdm_member_deep fxdm_demux

views-deep: views-fxdm_member_deep views-fxdm_top_deep
.PHONY: views-deep

# Hand-off constraints and timing of the derivative's levels; the demux's
# are the release's.
$(eval $(call constraint_rules,fxdm_member_deep,$(BUILD)/fxdm_member_deep,fxdm_member_deep))
$(eval $(call constraint_rules,fxdm_top_deep,$(deep_handoff_DIR),fxdm_top_deep))

# Files of the folder as source:name pairs: the deep top at the root, each
# partition in a folder of its own as in the release's
deep_handoff_files = $(deep_handoff_DIR)/final.gds:fxdm_top_deep.gds $(deep_handoff_DIR)/final.v:fxdm_top_deep.v \
  $(deep_handoff_DIR)/views/fxdm_top_deep.lef:fxdm_top_deep.lef \
  $(deep_handoff_DIR)/views/fxdm_top_deep_pins.txt:fxdm_top_deep_pins.txt \
  $(deep_handoff_DIR)/views/fxdm_top_deep_spares.txt:fxdm_top_deep_spares.txt \
  $(foreach corner,SS FF TT,$(deep_handoff_DIR)/views/fxdm_top_deep_$(corner).lib:fxdm_top_deep_$(corner).lib \
    $(deep_handoff_DIR)/views/fxdm_top_deep_$(corner).spef:fxdm_top_deep_$(corner).spef \
    $(foreach mode,func shift,$(deep_handoff_DIR)/handoff/fxdm_top_deep_$(mode)_$(corner).sdc:fxdm_top_deep_$(mode)_$(corner).sdc)) \
  $(foreach mode,func shift,$(foreach corner,SS FF,\
    $(deep_handoff_DIR)/handoff/timing_$(mode)_$(corner).txt:timing/fxdm_top_deep_$(mode)_$(corner).txt)) \
  $(foreach level,fxdm_member_deep fxdm_demux,$(call partition_files,$(level)))

# The spare tables are named one by one, so that a missing one stops the
# hand-off at its own rule.
DEEP_SPARE_TABLES := $(deep_handoff_DIR)/views/fxdm_top_deep_spares.txt \
  $(foreach level,fxdm_member_deep fxdm_demux,$(BUILD)/$(level)/views/$(level)_spares.txt)

handoff-deep: $(foreach level,fxdm_member_deep fxdm_demux fxdm_top_deep,pins-$(level) constraints-$(level)) \
  views-deep views-fxdm_demux $(DEEP_SPARE_TABLES)
	$(call handoff_folder,deep,$(deep_handoff_DIR),$(deep_handoff_files))

check-handoff-deep:
	$(call handoff_check,$(HANDOFF_DIR)/deep,$(CHECKS_DIR)/handoff_deep,$(DEEP_HANDOFF_LEVELS))
.PHONY: handoff-deep check-handoff-deep

# Fault cases

# The good twin is a copy of the deep folder; the case sources a file
# outside the folder from the deep top's functional SDC at SS.
check-handoff-deep-fault:
	@mkdir -p $(CHECKS_DIR)/handoff_deep_fault
	@$(PYTHON) $(HANDOFF_CASE)/make_case.py --good $(HANDOFF_DIR)/deep $(CHECKS_DIR)/handoff_deep_fault/good
	$(call handoff_check,$(CHECKS_DIR)/handoff_deep_fault/good,$(CHECKS_DIR)/handoff_deep_fault/good_check,$(DEEP_HANDOFF_LEVELS))
	@$(PYTHON) $(HANDOFF_CASE)/make_case.py --sdc fxdm_top_deep_func_SS.sdc $(HANDOFF_DIR)/deep \
	  $(CHECKS_DIR)/handoff_deep_fault/outside_source
	@if $(MAKE) --no-print-directory check-handoff-folder HANDOFF_FOLDER=$(CHECKS_DIR)/handoff_deep_fault/outside_source \
	  HANDOFF_FOLDER_LEVELS="$(DEEP_HANDOFF_LEVELS)" > $(CHECKS_DIR)/handoff_deep_fault/fault.log 2>&1; then \
	  cat $(CHECKS_DIR)/handoff_deep_fault/fault.log; echo "the hand-off check accepted an SDC that sources a file outside the folder"; exit 1; fi
	@grep "^FAIL fxdm_top_deep_func_SS.sdc line 2 names a file outside the folder" $(CHECKS_DIR)/handoff_deep_fault/fault.log | head -1
	@echo "fault case rejected as it should be"

# The deep hand-off in a mirror of the built levels without the deep
# member's spare table must stop at the table, as the release's does; the
# mirror is made as for the release's case. The deep RTL tree is mirrored
# too, because the deep levels' synthesis stamps name it.
HANDOFF_DEEP_SPARES_CASE = $(CHECKS_DIR)/handoff_deep_spares_fault
DEEP_MISSING_TABLE := fxdm_member_deep/views/fxdm_member_deep_spares.txt
deep_handoff_built = $(patsubst $(BUILD)/%,build/%,$(filter-out %_spares.txt,\
  $(foreach pair,$(deep_handoff_files),$(firstword $(subst :, ,$(pair))))))
deep_handoff_mirror = $(MAKE) --no-print-directory -C $(1) BUILD=build $(addprefix -o ,$(deep_handoff_built)) handoff-deep
deep_mirror_case = $(PYTHON) tests/cases/handoff_spares_fault/make_case.py $(addprefix --level ,deep $(DEEP_HANDOFF_LEVELS)) \
  --missing $(DEEP_MISSING_TABLE)
check-handoff-deep-spares-fault:
	@mkdir -p $(HANDOFF_DEEP_SPARES_CASE)
	@$(deep_mirror_case) --good . $(BUILD) $(HANDOFF_DEEP_SPARES_CASE)/good
	@$(call deep_handoff_mirror,$(HANDOFF_DEEP_SPARES_CASE)/good) > $(HANDOFF_DEEP_SPARES_CASE)/good.log 2>&1 \
	  || { cat $(HANDOFF_DEEP_SPARES_CASE)/good.log; echo "the good twin made no deep hand-off folder"; exit 1; }
	@grep -q "  fxdm_member_deep/fxdm_member_deep_spares.txt$$" $(HANDOFF_DEEP_SPARES_CASE)/good/build/handoff/deep/manifest.sha256 \
	  || { echo "the good twin's folder has no spare table of the deep member"; exit 1; }
	@echo "good twin: $$(tail -1 $(HANDOFF_DEEP_SPARES_CASE)/good.log)"
	@rm -rf $(HANDOFF_DEEP_SPARES_CASE)/good/build/handoff
	@$(deep_mirror_case) . $(BUILD) $(HANDOFF_DEEP_SPARES_CASE)/missing_table
	@if $(call deep_handoff_mirror,$(HANDOFF_DEEP_SPARES_CASE)/missing_table) > $(HANDOFF_DEEP_SPARES_CASE)/fault.log 2>&1; then \
	  cat $(HANDOFF_DEEP_SPARES_CASE)/fault.log; echo "the deep hand-off went on without the deep member's spare table"; exit 1; fi
	@test ! -e $(HANDOFF_DEEP_SPARES_CASE)/missing_table/build/handoff/deep \
	  || { echo "a deep hand-off folder was made without the deep member's spare table"; exit 1; }
	@grep "^no spare table build/$(DEEP_MISSING_TABLE)" $(HANDOFF_DEEP_SPARES_CASE)/fault.log
	@echo "fault case rejected as it should be"
.PHONY: check-handoff-deep-fault check-handoff-deep-spares-fault
