# CATTAIL-FXDM implementation flow: synthesis, layout stages and checks by level

# Layout results repeat exactly only at one thread count, so it is pinned.
THREADS := 4
BUILD := build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SIGNOFF ?= signoff
SIGNOFF_HOME ?= /opt/signoff
PYTHON ?= python3
SHELL := /bin/bash

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all ci clean FORCE

all: $(foreach level,fxdm_member fxdm_demux,views-$(level) picture-$(level))

# Kit libraries and LEF. LVT comes first: its library sets the units, and flops and clock
# buffers are taken from it alone. RVT and SLVT give the combinational cells.
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
kit_libs = $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_64x256.lib
corner_libs = $(call kit_libs,LVT,$(1)) $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib \
  $(call kit_libs,RVT,$(1)) $(call kit_libs,SLVT,$(1)) $(MACRO_LIBS)
LIBS_SS := $(call corner_libs,SS)
LIBS_FF := $(call corner_libs,FF)
LIBS_TT := $(call corner_libs,TT)
LEF_FILES := $(LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeram7_64x256.lef

# Weak cells crowd the pins, DFFHQx4 has no scan twin, and the other flops and
# latches have no place in a design with synchronous resets and full scan.
DONT_USE := *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* DHL* DLL*
PNR_DONT_USE := *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG*

include tools/tools.mk

# A content stamp is rewritten only when the hashes of its inputs change, so a
# stage reruns on new content and never on a new date alone.
define stamp
	@mkdir -p $(dir $@)
	@set -o pipefail; { sha256sum $(1); echo '$(strip $(2))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# Files of a level: the design description's list once it exists, else the globs
design_files = $(if $(wildcard $(1)),$(filter rtl/%,$(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))),$(2))

level_env = LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  SDC_FILE=$(BUILD)/$(1)/synth.sdc LEF_FILES="$(LEF_FILES) $($(1)_LEFS)" \
  LIBS_SS="$(LIBS_SS) $($(1)_LIBS_SS)" LIBS_FF="$(LIBS_FF) $($(1)_LIBS_FF)" LIBS_TT="$(LIBS_TT) $($(1)_LIBS_TT)" \
  PNR_DONT_USE="$(PNR_DONT_USE)" PNR_HOOKS=$(PNR_HOOKS)

# Rules of one level: synthesis, floorplan, placement, views and picture.
# A level defines <level>_RTL, <level>_SDC and <level>_BLACKBOXES first.
define level_rules
$(1)_DIR := $(BUILD)/$(1)
$(1)_STAGE_SCRIPTS := flow/common.tcl flow/checks.tcl flow/scan.tcl flow/pins.tcl flow/spares.tcl flow/report.tcl \
  $$(wildcard flow/$(1)/*.tcl)

synth-$(1): $(BUILD)/$(1)/synth.v
floorplan-$(1): $(BUILD)/$(1)/2_floorplan.odb
place-$(1): $(BUILD)/$(1)/3_place.def
views-$(1): $(BUILD)/$(1)/views/$(1).lef $(foreach corner,SS FF TT,$(BUILD)/$(1)/views/$(1)_$(corner).lib)
picture-$(1): $(BUILD)/$(1)/reports/3_place.png
.PHONY: synth-$(1) floorplan-$(1) place-$(1) views-$(1) picture-$(1)

$(BUILD)/$(1)/stamps/synth: FORCE
	$$(call stamp,$$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl,$$($(1)_BLACKBOXES) $(LIBS_SS) $($(1)_LIBS_SS) $(DONT_USE))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/stamps/synth
	@mkdir -p $(BUILD)/$(1)/reports
	@cp $$(or $$($(1)_SDC),/dev/null) $(BUILD)/$(1)/synth.sdc
	@echo "synthesis of $(1)"
	@LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) THREADS=$(THREADS) SDC_READ_DIR=$(SIGNOFF_HOME) \
	  SDC_FILE="$$($(1)_SDC)" RTL_FILES="$$($(1)_RTL)" BLACKBOXES="$$($(1)_BLACKBOXES)" \
	  SYNTH_LIBS="$(LIBS_SS) $($(1)_LIBS_SS)" DONT_USE="$(DONT_USE)" \
	  $(SYNTH_RUN) > $(BUILD)/$(1)/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(BUILD)/$(1)/synth.log || true

$(BUILD)/$(1)/stamps/floorplan: FORCE $(BUILD)/$(1)/synth.v
	$$(call stamp,$(BUILD)/$(1)/synth.v $(BUILD)/$(1)/synth.sdc flow/floorplan.tcl $$($(1)_STAGE_SCRIPTS),$(LEF_FILES) $(LIBS_SS))

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/stamps/floorplan $(BUILD)/$(1)/synth.v
	@echo "floorplan of $(1)"
	@$$(call level_env,$(1)) $(PNR_RUN) flow/floorplan.tcl > $(BUILD)/$(1)/2_floorplan.log 2>&1 \
	  || { grep -E "ERROR|FAILED|Error" $(BUILD)/$(1)/2_floorplan.log | tail -20; exit 1; }

$(BUILD)/$(1)/stamps/place: FORCE $(BUILD)/$(1)/2_floorplan.odb
	$$(call stamp,$(BUILD)/$(1)/2_floorplan.odb flow/place.tcl $$($(1)_STAGE_SCRIPTS),$(LIBS_SS))

$(BUILD)/$(1)/3_place.def: $(BUILD)/$(1)/stamps/place
	@echo "place of $(1)"
	@$$(call level_env,$(1)) $(PNR_RUN) flow/place.tcl > $(BUILD)/$(1)/3_place.log 2>&1 \
	  || { grep -E "ERROR|FAILED|Error" $(BUILD)/$(1)/3_place.log | tail -20; exit 1; }
	@cat $(BUILD)/$(1)/reports/place_summary.txt

# Views come from the routed database alone: views of a placement would time
# the level above with estimated wires and no clock tree.
$(BUILD)/$(1)/stamps/views: FORCE $(BUILD)/$(1)/final.def
	$$(call stamp,$(BUILD)/$(1)/final.odb flow/views.tcl $$($(1)_STAGE_SCRIPTS),$(LIBS_SS) $(LIBS_FF) $(LIBS_TT))

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/stamps/views
	@echo "abstract view of $(1)"
	@$$(call level_env,$(1)) VIEW=lef $(PNR_RUN) flow/views.tcl > $(BUILD)/$(1)/views_lef.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/views_lef.log; exit 1; }

# The abstract's session also writes the spare table.
$(BUILD)/$(1)/views/$(1)_spares.txt: $(BUILD)/$(1)/views/$(1).lef
	@test -f $$@ || { echo "no spare table $$@ beside $$<"; exit 1; }

$(BUILD)/$(1)/views/$(1)_%.lib: $(BUILD)/$(1)/stamps/views
	@echo "$$* timing view of $(1)"
	@$$(call level_env,$(1)) VIEW=$$* $(PNR_RUN) flow/views.tcl > $(BUILD)/$(1)/views_$$*.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/views_$$*.log; exit 1; }

$(BUILD)/$(1)/reports/3_place.png: $(BUILD)/$(1)/3_place.def flow/picture.tcl
	@echo "picture of $(1)"
	@LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) LEF_FILES="$(LEF_FILES) $($(1)_LEFS)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/picture.log; exit 1; }
endef

# Sign-off's early run on a level: constraints against their limits, and taps
define early_rules
early-$(1): $(2)
	@echo "early sign-off of $(1) on $(2)"
	@$(SIGNOFF) run signoff/$(1).toml --early $(2) --out $(BUILD)/signoff_early_$(1) \
	  > $(BUILD)/signoff_early_$(1).log 2>&1; status=$$$$?; tail -1 $(BUILD)/signoff_early_$(1).log; \
	  if [ $$$$status -ne 0 ]; then grep -E "FAIL|ERROR" $(BUILD)/signoff_early_$(1).log | head -20; exit 1; fi
.PHONY: early-$(1)
endef

include $(sort $(wildcard flow/*.mk))

# The deep top's early run takes its synthesized netlist, as the release
# top's does, because CI does not place it.
$(eval $(call early_rules,fxdm_top_deep,$(BUILD)/fxdm_top_deep/synth.v))

# CI: the release levels and the deep derivative side by side, each with
# the bench and design checks, its partitions through placement with their
# equivalence and floorplan checks, and the early sign-off of its levels.
# The derivative's demux is the release's.
ci:
	@mkdir -p $(BUILD)
	$(MAKE) -j 2 --output-sync=recurse ci-release ci-deep

ci-release:
	$(SIGNOFF) run signoff/fxdm_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci
	$(MAKE) place-fxdm_member place-fxdm_demux synth-fxdm_top
	$(MAKE) equiv-fxdm_member equiv-fxdm_demux
	$(MAKE) check-floorplan-fxdm_member check-floorplan-fxdm_demux check-floorplan-fault check-flow-faults-fxdm_member
	$(MAKE) early-fxdm_member early-fxdm_demux early-fxdm_top

ci-deep:
	$(MAKE) deep-rtl
	$(SIGNOFF) run signoff/fxdm_top_deep.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci_deep
	$(MAKE) place-fxdm_member_deep synth-fxdm_top_deep
	$(MAKE) equiv-fxdm_member_deep
	$(MAKE) check-floorplan-fxdm_member_deep check-floorplan-fault-fxdm_member_deep
	$(MAKE) early-fxdm_member_deep early-fxdm_top_deep

.PHONY: ci-release ci-deep

clean:
	rm -rf $(addprefix $(BUILD)/,fxdm_member fxdm_demux signoff_ci signoff_ci_deep floorplan_fault) \
	  $(wildcard $(BUILD)/signoff_early_*)

FORCE:

# The README's picture, a reduced copy of the top's latest layout picture
readme-picture:
	@picture=$$(ls -t $(BUILD)/fxdm_top/reports/6_final.png $(BUILD)/fxdm_top/reports/3_place.png 2>/dev/null | head -1); \
	  test -n "$$picture" || { echo "no layout picture of fxdm_top"; exit 1; }; \
	  convert "$$picture" -resize 900x doc/images/fxdm_top.png && echo "doc/images/fxdm_top.png from $$picture"
.PHONY: readme-picture

# The derivative's pictures for the README, from the routed deep top and deep
# member
readme-picture-deep:
	@for level in fxdm_top_deep fxdm_member_deep; do \
	  picture=$(BUILD)/$$level/reports/6_final.png; \
	  test -f "$$picture" || { echo "no routed layout picture of $$level"; exit 1; }; \
	  case $$level in fxdm_top_deep) size=1200x;; *) size=x900;; esac; \
	  convert "$$picture" -resize $$size doc/images/$$level.png && echo "doc/images/$$level.png from $$picture"; \
	done
.PHONY: readme-picture-deep
