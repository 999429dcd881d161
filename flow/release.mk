# Pin order tables, the top's views for the chip, the hand-off folders of
# every revision with their constraints and timing, and the sign-off of a
# clean checkout

# This include comes ahead of partitions.mk and top.mk, so their variables
# are read in recipes only. The pin tables, the top's views and timing and the
# hand-off start no layout stage. They take what the flow has built and fail
# where that is missing.
HANDOFF_DIR := $(BUILD)/handoff
ECO_DIR := $(BUILD)/eco/fxdm_top

# Revisions of the top. The base is laid out in build/fxdm_top, every other
# revision in build/<revision>/fxdm_top, and each one is handed off.
HANDOFF_REVISIONS := base eco metal
revision_dir = $(if $(filter base,$(1)),$(BUILD)/fxdm_top,$(BUILD)/$(1)/fxdm_top)
revision_name = $(if $(filter base,$(1)),fxdm_top,$(1))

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
$(foreach revision,$(filter-out base,$(HANDOFF_REVISIONS)),\
  $(eval $(call pin_rules,$(revision),fxdm_top,$(call revision_dir,$(revision)),final.odb)))

# Copies of the built tables and partition LEFs for a commit under views/
committed-views:
	cp $(foreach level,fxdm_member fxdm_demux fxdm_top,$(BUILD)/$(level)/views/$(level)_pins.txt) views/
	cp $(foreach level,fxdm_member fxdm_demux,$(BUILD)/$(level)/views/$(level).lef) views/
.PHONY: committed-views

# The top's views

# $(call top_rules,name,level folder,revision): abstract and timing views
# of a routed top, each corner in a session of its own as for the
# partitions
define top_rules
views-$(1): $(2)/views/fxdm_top.lef $(foreach corner,SS FF TT,$(2)/views/fxdm_top_$(corner).lib)
.PHONY: views-$(1)

$(2)/stamps/views: FORCE
	$$(call stamp,$(2)/final.odb $(foreach corner,SS FF TT,$(2)/views/fxdm_top_$(corner).spef) \
	  $$(fxdm_top_SDC) flow/views.tcl $$(fxdm_top_SHARED_SCRIPTS) $$(fxdm_top_LEFS) \
	  $$(fxdm_top_LIBS_SS) $$(fxdm_top_LIBS_FF) $$(fxdm_top_LIBS_TT),$(LIBS_SS) $(LIBS_FF) $(LIBS_TT))

$(2)/views/fxdm_top.lef: $(2)/stamps/views
	@echo "abstract view of the $(3) revision of fxdm_top"
	@$$(call level_env,fxdm_top) LEVEL_DIR=$(2) SDC_FILE=$$(fxdm_top_SDC) VIEW=lef \
	  $$(PNR_RUN) flow/views.tcl > $(2)/views_lef.log 2>&1 || { tail -20 $(2)/views_lef.log; exit 1; }

# The abstract's session also writes the spare table.
$(2)/views/fxdm_top_spares.txt: $(2)/views/fxdm_top.lef
	@test -f $$@ || { echo "no spare table $$@ beside $$<"; exit 1; }

$(2)/views/fxdm_top_%.lib: $(2)/stamps/views
	@echo "$$* timing view of the $(3) revision of fxdm_top"
	@$$(call level_env,fxdm_top) LEVEL_DIR=$(2) SDC_FILE=$$(fxdm_top_SDC) VIEW=$$* \
	  $$(PNR_RUN) flow/views.tcl > $(2)/views_$$*.log 2>&1 || { tail -20 $(2)/views_$$*.log; exit 1; }
endef

$(foreach revision,$(HANDOFF_REVISIONS),\
  $(eval $(call top_rules,$(call revision_name,$(revision)),$(call revision_dir,$(revision)),$(revision))))

# Hand-off constraints and timing

# $(call constraint_rules,level,level folder,name): the constraints of a
# routed level in each mode and corner, written out plainly as sign-off
# applies them, and its timing at SS and FF from the same session. Timing
# and constraints are read by the open timer, as in sign-off, because the
# router's timer takes other clock arrivals at a reference pin.
define constraint_rules
constraints-$(3): $(foreach mode,func shift,$(foreach corner,SS FF TT,$(2)/handoff/$(1)_$(mode)_$(corner).sdc))
.PHONY: constraints-$(3)

$(2)/stamps/handoff_%: FORCE
	$$(call stamp,$(2)/final.def $(2)/views/$(1)_$$(lastword $$(subst _, ,$$*)).spef \
	  constraints/$(1)_$$(firstword $$(subst _, ,$$*)).sdc flow/handoff_sdc.tcl $$($(1)_LEFS) \
	  $$($(1)_LIBS_$$(lastword $$(subst _, ,$$*))),$$(LEF_FILES) $$(LIBS_$$(lastword $$(subst _, ,$$*))))

$(2)/handoff/$(1)_%.sdc: $(2)/stamps/handoff_%
	@mkdir -p $(2)/handoff
	@$$(call level_env,$(1)) LEVEL_DIR=$(2) MODE=$$(firstword $$(subst _, ,$$*)) CORNER=$$(lastword $$(subst _, ,$$*)) \
	  SDC_FILE=constraints/$(1)_$$(firstword $$(subst _, ,$$*)).sdc HANDOFF_SDC=$$@ \
	  REPORT_FILE=$$(if $$(filter TT,$$(lastword $$(subst _, ,$$*))),,$(2)/handoff/timing_$$*.txt) \
	  $$(OPENROAD) -no_init -no_splash -threads $$(THREADS) -exit flow/handoff_sdc.tcl > $(2)/handoff_$$*.log 2>&1 \
	  || { tail -20 $(2)/handoff_$$*.log; exit 1; }
	@echo "$(3) $$*: $$$$(grep -h "^$(1)_$$*.sdc:\|^timing_$$*.txt:" $(2)/handoff_$$*.log | paste -sd ' ')"

$(2)/handoff/timing_%.txt: $(2)/handoff/$(1)_%.sdc
	@test -f $$@ || { echo "no timing report $$@ beside $$<"; exit 1; }
endef

$(eval $(call constraint_rules,fxdm_member,$(BUILD)/fxdm_member,fxdm_member))
$(eval $(call constraint_rules,fxdm_demux,$(BUILD)/fxdm_demux,fxdm_demux))
$(foreach revision,$(HANDOFF_REVISIONS),\
  $(eval $(call constraint_rules,fxdm_top,$(call revision_dir,$(revision)),$(call revision_name,$(revision)))))

# Hand-off folders

# Files of a revision's folder as source:name pairs, the top's from the given
# folder and the partitions' from their own, the same in every revision. A
# level's spare cell table goes in where the level has one.
HANDOFF_LEVELS := fxdm_top fxdm_member fxdm_demux
handoff_files = $(1)/final.gds:fxdm_top.gds $(1)/final.v:fxdm_top.v $(1)/views/fxdm_top.lef:fxdm_top.lef \
  $(1)/views/fxdm_top_pins.txt:fxdm_top_pins.txt $(1)/views/fxdm_top_spares.txt:fxdm_top_spares.txt \
  $(foreach corner,SS FF TT,$(1)/views/fxdm_top_$(corner).lib:fxdm_top_$(corner).lib \
    $(1)/views/fxdm_top_$(corner).spef:fxdm_top_$(corner).spef \
    $(foreach mode,func shift,$(1)/handoff/fxdm_top_$(mode)_$(corner).sdc:fxdm_top_$(mode)_$(corner).sdc)) \
  $(foreach mode,func shift,$(foreach corner,SS FF,$(1)/handoff/timing_$(mode)_$(corner).txt:timing/fxdm_top_$(mode)_$(corner).txt)) \
  $(foreach level,fxdm_member fxdm_demux,$(call partition_files,$(level)))
partition_files = $(BUILD)/$(1)/views/$(1).lef:$(1)/$(1).lef $(BUILD)/$(1)/views/$(1).v:$(1)/$(1).v \
  $(BUILD)/$(1)/views/$(1)_pins.txt:$(1)/$(1)_pins.txt $(BUILD)/$(1)/views/$(1)_spares.txt:$(1)/$(1)_spares.txt \
  $(foreach corner,SS FF TT,$(BUILD)/$(1)/views/$(1)_$(corner).lib:$(1)/$(1)_$(corner).lib \
    $(BUILD)/$(1)/views/$(1)_$(corner).spef:$(1)/$(1)_$(corner).spef \
    $(foreach mode,func shift,$(BUILD)/$(1)/handoff/$(1)_$(mode)_$(corner).sdc:$(1)/$(1)_$(mode)_$(corner).sdc)) \
  $(foreach mode,func shift,$(foreach corner,SS FF,$(BUILD)/$(1)/handoff/timing_$(mode)_$(corner).txt:timing/$(1)_$(mode)_$(corner).txt))

# Kit libraries by corner, in the order that every timing of the folder reads them
HANDOFF_KIT = $(foreach corner,SS FF TT,$(addprefix $(corner):,$(LIBS_$(corner))))

# $(call handoff_folder,revision,level folder,files): the folder, filled in a
# scratch copy and renamed once its manifest is written. The files are the
# revision's by default.
define handoff_folder
	@echo "hand-off of the $(1) revision in $(HANDOFF_DIR)/$(1)"
	@rm -rf $(HANDOFF_DIR)/$(1).partial
	@for pair in $(or $(3),$(call handoff_files,$(2))); do \
	  source=$${pair%%:*}; target=$(HANDOFF_DIR)/$(1).partial/$${pair#*:}; \
	  test -f $$source || { echo "hand-off of the $(1) revision: no $$source"; exit 1; }; \
	  mkdir -p $$(dirname $$target) && cp $$source $$target || exit 1; \
	done
	@{ echo "# ASAP7 Liberty that the timing of this folder reads from the platform's lib/NLDM, by corner in reading order"; \
	  for entry in $(HANDOFF_KIT); do corner=$${entry%%:*}; library=$${entry#*:}; \
	    test "$$(dirname $$library)" = $(LIB_DIR) || { echo "hand-off: $$library is not in $(LIB_DIR)" >&2; exit 1; }; \
	    echo "$$corner $$(sha256sum $$library | cut -c1-64) $$(basename $$library)"; \
	  done; } > $(HANDOFF_DIR)/$(1).partial/kit_libraries.txt
	@cd $(HANDOFF_DIR)/$(1).partial && find . -type f ! -name manifest.sha256 -printf '%P\n' | LC_ALL=C sort | xargs sha256sum > manifest.sha256
	@rm -rf $(HANDOFF_DIR)/$(1) && mv $(HANDOFF_DIR)/$(1).partial $(HANDOFF_DIR)/$(1)
	@echo "$$(wc -l < $(HANDOFF_DIR)/$(1)/manifest.sha256) files, $$(du -sh $(HANDOFF_DIR)/$(1) | cut -f1)"
endef

# Hand-off check

# A folder must stand alone: its files equal the manifest, the kit's
# libraries equal those it names, every SDC is plain SDC that names nothing
# outside it, and the open timer reads every level from the folder's files
# alone to the figures of its timing reports, in both modes at SS and FF.
# $(call handoff_check,folder,work folder,levels), the release's levels by
# default
define handoff_check
	@test -f $(1)/manifest.sha256 || { echo "hand-off check cannot run: no $(1)/manifest.sha256"; exit 1; }
	@rm -rf $(2) && mkdir -p $(2)
	@cd $(1) && sha256sum --quiet --strict -c manifest.sha256 \
	  || { echo "FAIL $(1): files differ from manifest.sha256"; exit 1; }
	@test $$(find $(1) -type f ! -name manifest.sha256 | wc -l) -eq $$(wc -l < $(1)/manifest.sha256) \
	  || { echo "FAIL $(1): files that manifest.sha256 does not list"; exit 1; }
	@grep -v "^#" $(1)/kit_libraries.txt | awk '{ print $$2 "  " $$3 }' | sort -u | (cd $(LIB_DIR) && sha256sum --quiet --strict -c -) \
	  || { echo "FAIL $(1): kit libraries differ from kit_libraries.txt"; exit 1; }
	@start=$$(date +%s); \
	for level in $(or $(3),$(HANDOFF_LEVELS)); do for mode in func shift; do for corner in SS FF; do \
	  run=$(2)/$${level}_$${mode}_$${corner}; \
	  { HANDOFF=$(1) LEVEL=$$level MODE=$$mode CORNER=$$corner KIT_LIB_DIR=$(LIB_DIR) \
	    $(STA) -no_init -no_splash -threads 1 -exit checks/handoff_timing.tcl > $$run.log 2>&1; echo $$? > $$run.status; } & \
	done; done; done; wait; \
	status=0; for level in $(or $(3),$(HANDOFF_LEVELS)); do for mode in func shift; do for corner in SS FF; do \
	  run=$(2)/$${level}_$${mode}_$${corner}; grep -h "^PASS\|^FAIL" $$run.log; \
	  if [ "$$(cat $$run.status)" != 0 ] || grep -q "^FAIL" $$run.log || [ $$(grep -c "^PASS" $$run.log) -ne 4 ]; then \
	    echo "FAIL $${level} $${mode} $${corner}, see $$run.log"; status=1; fi; \
	done; done; done; \
	echo "hand-off check of $(1): $$(( $$(date +%s) - start )) s"; exit $$status
endef

# The good twin is a copy of the base folder; the case sources a file
# outside the folder from one SDC.
HANDOFF_CASE := tests/cases/handoff_fault
check-handoff-fault:
	@mkdir -p $(CHECKS_DIR)/handoff_fault
	@$(PYTHON) $(HANDOFF_CASE)/make_case.py --good $(HANDOFF_DIR)/base $(CHECKS_DIR)/handoff_fault/good
	$(call handoff_check,$(CHECKS_DIR)/handoff_fault/good,$(CHECKS_DIR)/handoff_fault/good_check)
	@$(PYTHON) $(HANDOFF_CASE)/make_case.py $(HANDOFF_DIR)/base $(CHECKS_DIR)/handoff_fault/outside_source
	@if $(MAKE) --no-print-directory check-handoff-folder HANDOFF_FOLDER=$(CHECKS_DIR)/handoff_fault/outside_source \
	  > $(CHECKS_DIR)/handoff_fault/fault.log 2>&1; then \
	  cat $(CHECKS_DIR)/handoff_fault/fault.log; echo "the hand-off check accepted an SDC that sources a file outside the folder"; exit 1; fi
	@grep "^FAIL fxdm_top_func_SS.sdc line 2 names a file outside the folder" $(CHECKS_DIR)/handoff_fault/fault.log | head -1
	@echo "fault case rejected as it should be"

# The case makes the base hand-off in a mirror of the built levels that lacks
# the member's spare table, and make must stop at the table. The mirror's
# files are links to the built ones, and every other file of the folder is
# taken as built (make -o), so that no stage runs there and nothing is written
# through a link. Its good twin keeps the table and must make the folder.
HANDOFF_SPARES_CASE = $(CHECKS_DIR)/handoff_spares_fault
handoff_built = $(patsubst $(BUILD)/%,build/%,$(filter-out %_spares.txt,\
  $(foreach pair,$(call handoff_files,$(BUILD)/fxdm_top),$(firstword $(subst :, ,$(pair))))))
handoff_mirror = $(MAKE) --no-print-directory -C $(1) BUILD=build $(addprefix -o ,$(handoff_built)) handoff-base
check-handoff-spares-fault:
	@mkdir -p $(HANDOFF_SPARES_CASE)
	@$(PYTHON) tests/cases/handoff_spares_fault/make_case.py --good . $(BUILD) $(HANDOFF_SPARES_CASE)/good
	@$(call handoff_mirror,$(HANDOFF_SPARES_CASE)/good) > $(HANDOFF_SPARES_CASE)/good.log 2>&1 \
	  || { cat $(HANDOFF_SPARES_CASE)/good.log; echo "the good twin made no hand-off folder"; exit 1; }
	@grep -q "  fxdm_member/fxdm_member_spares.txt$$" $(HANDOFF_SPARES_CASE)/good/build/handoff/base/manifest.sha256 \
	  || { echo "the good twin's folder has no spare table of the member"; exit 1; }
	@echo "good twin: $$(tail -1 $(HANDOFF_SPARES_CASE)/good.log)"
	@rm -rf $(HANDOFF_SPARES_CASE)/good/build/handoff
	@$(PYTHON) tests/cases/handoff_spares_fault/make_case.py . $(BUILD) $(HANDOFF_SPARES_CASE)/missing_table
	@if $(call handoff_mirror,$(HANDOFF_SPARES_CASE)/missing_table) > $(HANDOFF_SPARES_CASE)/fault.log 2>&1; then \
	  cat $(HANDOFF_SPARES_CASE)/fault.log; echo "the hand-off went on without the member's spare table"; exit 1; fi
	@test ! -e $(HANDOFF_SPARES_CASE)/missing_table/build/handoff/base \
	  || { echo "a hand-off folder was made without the member's spare table"; exit 1; }
	@grep "^no spare table build/fxdm_member/views/fxdm_member_spares.txt" $(HANDOFF_SPARES_CASE)/fault.log
	@echo "fault case rejected as it should be"
.PHONY: check-handoff-spares-fault

# The check on any folder, such as a copy that an integrator received.
# HANDOFF_FOLDER_LEVELS lists the levels of a folder that is not the release's.
check-handoff-folder:
	@test -n "$(HANDOFF_FOLDER)" || { echo "HANDOFF_FOLDER names no folder"; exit 1; }
	$(call handoff_check,$(HANDOFF_FOLDER),$(CHECKS_DIR)/handoff_folder,$(HANDOFF_FOLDER_LEVELS))
.PHONY: check-handoff-fault check-handoff-folder

# $(call handoff_rules,revision): the folder of a revision and its check
define handoff_rules
handoff-$(1): $(foreach level,fxdm_member fxdm_demux,pins-$(level) constraints-$(level)) \
  $(foreach name,$(call revision_name,$(1)),pins-$(name) views-$(name) constraints-$(name)) \
  $(call revision_dir,$(1))/views/fxdm_top_spares.txt \
  $(foreach level,fxdm_member fxdm_demux,$(BUILD)/$(level)/views/$(level)_spares.txt)
	$$(call handoff_folder,$(1),$(call revision_dir,$(1)))

check-handoff-$(1):
	$$(call handoff_check,$(HANDOFF_DIR)/$(1),$(CHECKS_DIR)/handoff_$(1))
.PHONY: handoff-$(1) check-handoff-$(1)
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_rules,$(revision))))

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))
check-handoff: $(addprefix check-handoff-,$(HANDOFF_REVISIONS))
.PHONY: handoff check-handoff clean-handoff

clean: clean-handoff
clean-handoff:
	rm -rf $(HANDOFF_DIR)

# Sign-off

# One whole sign-off at a time: it takes most of the machine's memory.
signoff-eco: $(ECO_DIR)/final.gds pins-eco $(ECO_DIR)/views/fxdm_top_spares.txt
	@mkdir -p $(BUILD)/signoff
	@echo "sign-off of the ECO revision of fxdm_top"
	@$(SIGNOFF) run signoff/fxdm_top_eco.toml --out $(BUILD)/signoff/fxdm_top_eco $(SIGNOFF_ARGS) \
	  > $(BUILD)/signoff/fxdm_top_eco.log 2>&1; status=$$?; tail -1 $(BUILD)/signoff/fxdm_top_eco.log; exit $$status
.PHONY: signoff-eco

# The step itself reads the mapping table, not the RTL tree or the reference
# netlist, so sign-off asks for both here.
signoff-metal: $(metal_top_DIR)/final.gds pins-metal $(metal_top_DIR)/views/fxdm_top_spares.txt \
  $(metal_DIR)/rtl/fxdm_top.sv $(metal_top_DIR)/synth.v
	@mkdir -p $(BUILD)/signoff
	@echo "sign-off of the metal revision of fxdm_top"
	@$(SIGNOFF) run signoff/fxdm_top_metal.toml --out $(BUILD)/signoff/fxdm_top_metal $(SIGNOFF_ARGS) \
	  > $(BUILD)/signoff/fxdm_top_metal.log 2>&1; status=$$?; tail -1 $(BUILD)/signoff/fxdm_top_metal.log; exit $$status
.PHONY: signoff-metal

# $(call signoff_level,build targets,level,run name): build a level, then
# sign it off, or show what failed and stop
define signoff_level
	@$(MAKE) --no-print-directory $(1)
	@$(MAKE) --no-print-directory signoff-$(2) || { grep -E "FAIL|ERROR" $(BUILD)/signoff/$(3).log | head -30; \
	  tail -5 $(BUILD)/signoff/$(3).log; exit 1; }
endef

# From a clean checkout: the three partitions side by side, then the tops
# side by side, every level and revision through its whole sign-off, one at a
# time with the partitions first, then the own checks, the release hashes and
# the four hand-off folders with their checks, stopping at the first failure.
# The derivative's fault cases come last, since two of them copy its folder.
# SIGNOFF_ARGS goes to every run (--release or --record).
ECO_CHECKS ?= checks-eco check-eco-fault
METAL_CHECKS ?= checks-metal check-metal-fault
DEEP_CHECKS ?= checks-deep
DEEP_FAULTS ?= check-faults-deep
signoff:
	@$(MAKE) --no-print-directory -j 3 handoff-fxdm_member handoff-fxdm_demux handoff-fxdm_member_deep
	@$(MAKE) --no-print-directory -j 2 gds-fxdm_top gds-fxdm_top_deep
	@$(MAKE) --no-print-directory gds-eco
	@$(MAKE) --no-print-directory gds-metal synth-metal
	$(call signoff_level,handoff-fxdm_member,fxdm_member,fxdm_member)
	$(call signoff_level,handoff-fxdm_demux,fxdm_demux,fxdm_demux)
	$(call signoff_level,handoff-fxdm_member_deep,fxdm_member_deep,fxdm_member_deep)
	$(call signoff_level,gds-fxdm_top,fxdm_top,fxdm_top)
	$(call signoff_level,gds-eco,eco,fxdm_top_eco)
	$(call signoff_level,gds-metal,metal,fxdm_top_metal)
	$(call signoff_level,gds-fxdm_top_deep,fxdm_top_deep,fxdm_top_deep)
	@$(MAKE) --no-print-directory checks $(ECO_CHECKS) $(METAL_CHECKS) $(DEEP_CHECKS)
	@$(MAKE) --no-print-directory check-release-hashes
	@$(MAKE) --no-print-directory handoff handoff-deep
	@$(MAKE) --no-print-directory check-handoff check-handoff-deep $(DEEP_FAULTS)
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
