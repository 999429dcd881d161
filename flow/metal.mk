# Metal revision of the top: the ECO revision with the CRC seen flags, made on
# spare cells of the ECO revision's routed database with metal alone

# The pin table, views, hand-off constraints and timing of the revision come
# from release.mk, as for every revision of the hand-off.
metal_DIR := $(BUILD)/metal
metal_top_DIR := $(metal_DIR)/fxdm_top
metal_base_DIR := $(eco_top_DIR)
metal_PATCH_COUNT := 3
metal_PATCH := $(notdir $(word $(metal_PATCH_COUNT),$(eco_PATCHES)))
metal_MAP := flow/eco/metal_map.txt
metal_SCRIPTS = flow/eco/metal.tcl flow/eco/metal_nets.py flow/eco/cones.py flow/eco/procs.tcl flow/eco/timing.tcl \
  $(fxdm_top_SHARED_SCRIPTS) flow/report.tcl
metal_RTL_FILES = $(patsubst rtl/%,$(metal_DIR)/rtl/%,$(fxdm_top_RTL))
# A run name for the step's row of the runs table, such as METAL_RUN=metal-1
METAL_RUN ?=
metal_env = $(fxdm_top_env) LEVEL_DIR=$(metal_top_DIR) BASE_DIR=$(metal_base_DIR) PYTHON=$(PYTHON) \
  METAL_MAP=$(metal_MAP) METAL_PATCH=$(metal_PATCH) ECO_COMMIT=$(eco_COMMIT) METAL_RUN=$(METAL_RUN)

metal-rtl: $(metal_DIR)/rtl/fxdm_top.sv
synth-metal: $(metal_top_DIR)/synth.v
metal-fxdm_top: $(metal_top_DIR)/final.def
gds-metal: $(metal_top_DIR)/final.gds $(metal_top_DIR)/reports/6_final.png
equiv-metal: equiv-eco-metal
.PHONY: metal-rtl synth-metal metal-fxdm_top gds-metal equiv-metal clean-metal

$(metal_DIR)/stamps/rtl: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv)) $(wordlist 1,$(metal_PATCH_COUNT),$(eco_PATCHES)) eco/apply.sh,$(metal_PATCH_COUNT))

$(metal_DIR)/rtl/fxdm_top.sv: $(metal_DIR)/stamps/rtl
	@echo "RTL of the metal revision"
	@eco/apply.sh $(metal_DIR) $(metal_PATCH_COUNT)

# The reference netlist of the revision, by the same script and settings as
# the base top
$(metal_top_DIR)/stamps/synth: FORCE $(metal_DIR)/rtl/fxdm_top.sv
	$(call stamp,$(metal_RTL_FILES) $(fxdm_top_SDC) tools/synth.tcl,$(fxdm_top_BLACKBOXES) $(LIBS_SS) $(DONT_USE))

$(metal_top_DIR)/synth.v: $(metal_top_DIR)/stamps/synth
	@mkdir -p $(metal_top_DIR)/reports
	@cp $(or $(fxdm_top_SDC),/dev/null) $(metal_top_DIR)/synth.sdc
	@echo "synthesis of the metal revision of fxdm_top"
	@LEVEL=fxdm_top LEVEL_DIR=$(metal_top_DIR) THREADS=$(THREADS) SDC_READ_DIR=$(SIGNOFF_HOME) \
	  SDC_FILE="$(fxdm_top_SDC)" RTL_FILES="$(metal_RTL_FILES)" BLACKBOXES="$(fxdm_top_BLACKBOXES)" \
	  SYNTH_LIBS="$(LIBS_SS)" DONT_USE="$(DONT_USE)" \
	  $(SYNTH_RUN) > $(metal_top_DIR)/synth.log 2>&1 || { tail -20 $(metal_top_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(metal_top_DIR)/synth.log || true

# The change is made on the ECO revision's database and timed in both modes.
# The mapping table, not the reference netlist, says what each spare computes.
# The ECO revision's database is an input by content, so the step never
# starts a layout of that revision.
$(metal_top_DIR)/stamps/layout: FORCE
	$(call stamp,$(metal_base_DIR)/final.odb $(metal_MAP) $(metal_SCRIPTS) $(fxdm_top_LIBS) \
	  constraints/fxdm_top_func.sdc constraints/fxdm_top_shift.sdc $(PNR_HOOKS),$(LIBS_SS) $(LIBS_FF) $(PNR_DONT_USE))

$(metal_top_DIR)/final.def: $(metal_top_DIR)/stamps/layout
	@mkdir -p $(metal_top_DIR)
	@echo "metal change of fxdm_top on $(metal_base_DIR)/final.odb"
	@$(metal_env) SDC_FILE=constraints/fxdm_top_func.sdc $(PNR_RUN) flow/eco/metal.tcl \
	  > $(metal_top_DIR)/layout.log 2>&1 \
	  || { grep -E "ERROR|FAILED|Error|metal_nets.py" $(metal_top_DIR)/layout.log | tail -20; exit 1; }
	@$(metal_env) SDC_FILE=constraints/fxdm_top_shift.sdc MODE=shift \
	  $(PNR_RUN) flow/eco/timing.tcl > $(metal_top_DIR)/timing_shift.log 2>&1 \
	  || { grep -E "ERROR|FAILED|Error" $(metal_top_DIR)/timing_shift.log | tail -20; exit 1; }
	@grep -v "^ " $(metal_top_DIR)/reports/metal_step.txt
	@cat $(metal_top_DIR)/reports/summary_shift.txt

# Equivalence of the final netlist with the RTL of all three changes, without
# the hints of the reference netlist's synthesis
$(eval $(call eco_equiv_rules,metal,$(metal_DIR),no_hints))

$(metal_top_DIR)/stamps/gds: FORCE $(metal_top_DIR)/final.def
	$(call stamp,$(metal_top_DIR)/final.def flow/gds.py flow/fxdm_top/gds_fold.py $(fxdm_top_LEFS) \
	  $(fxdm_top_PARTITION_GDS),$(LEF_FILES) $(CELL_GDS) $(LAYER_TECH) $(fxdm_top_BLACK_BOXES))

$(metal_top_DIR)/final.gds: $(metal_top_DIR)/stamps/gds
	@echo "GDS of the metal revision of fxdm_top"
	@$(KLAYOUT) -zz -r flow/gds.py -rd def=$(metal_top_DIR)/final.def -rd top=fxdm_top \
	  -rd out=$(metal_top_DIR)/final.merged.gds -rd lefs="$(abspath $(LEF_FILES) $(fxdm_top_LEFS))" \
	  -rd gds="$(CELL_GDS) $(fxdm_top_PARTITION_GDS)" -rd tech=$(LAYER_TECH) \
	  -rd black_boxes="$(fxdm_top_BLACK_BOXES)" > $(metal_top_DIR)/gds.log 2>&1 \
	  || { tail -20 $(metal_top_DIR)/gds.log; exit 1; }
	@$(KLAYOUT) -zz -r flow/fxdm_top/gds_fold.py -rd gds=$(metal_top_DIR)/final.merged.gds -rd top=fxdm_top \
	  -rd out=$(metal_top_DIR)/final.partial.gds >> $(metal_top_DIR)/gds.log 2>&1 \
	  || { tail -20 $(metal_top_DIR)/gds.log; exit 1; }
	@rm $(metal_top_DIR)/final.merged.gds
	@mv $(metal_top_DIR)/final.partial.gds $@
	@grep -h "^GDS of" $(metal_top_DIR)/gds.log

$(metal_top_DIR)/reports/6_final.png: $(metal_top_DIR)/final.def flow/fxdm_top/picture.tcl
	@echo "picture of the metal revision of fxdm_top"
	@LEVEL=fxdm_top LEVEL_DIR=$(metal_top_DIR) LEF_FILES="$(LEF_FILES) $(fxdm_top_LEFS)" QT_QPA_PLATFORM=offscreen \
	  STAGE=6_final STAGE_DEF=final.def \
	  openroad -no_init -no_splash -exit flow/fxdm_top/picture.tcl > $(metal_top_DIR)/picture_final.log 2>&1 \
	  || { tail -20 $(metal_top_DIR)/picture_final.log; exit 1; }

clean: clean-metal
clean-metal:
	rm -rf $(metal_DIR)

# Own checks on the metal revision

.PHONY: checks-metal check-scan-metal check-reset-metal check-flat-timing-metal check-targets-metal check-grid-metal
checks-metal: check-scan-metal check-reset-metal check-flat-timing-metal check-targets-metal check-grid-metal

# The spare flops that hold the flags sit on the chains as the base placed
# them, so the flush runs through every chain of the revision's netlist.
check-scan-metal: $(CELL_MODELS)
	@$(SCAN_FLUSH) --top fxdm_top --clock core_clk --clock ahb_clk --work $(CHECKS_DIR)/scan_metal \
	  --netlist $(metal_top_DIR)/final.v \
	  $(foreach level,fxdm_member fxdm_demux,--netlist $(call latest_netlist,$(level)))

METAL_RESET_RTL = $(call design_files,designs/fxdm_top_metal.json,) $(filter build/metal/%,$(shell $(PYTHON) -c \
  'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/fxdm_top_metal.json))
METAL_RESET_FILES = $(METAL_RESET_RTL:build/%=$(BUILD)/%) $(RESET_MODELS) checks/reset_tb.sv

check-reset-metal: metal-rtl
	$(call reset_run,metal,$(METAL_RESET_FILES))
	@if [ "$$(cat $(CHECKS_DIR)/reset/metal.status)" != 0 ] || ! grep -q "^reset check passed" $(CHECKS_DIR)/reset/metal.log; then \
	  echo "reset check of the metal revision failed, see $(CHECKS_DIR)/reset/metal.log"; exit 1; fi

check-flat-timing-metal:
	@test -f $(metal_top_DIR)/final.v || { echo "flat timing cannot run: no routed metal revision"; exit 1; }
	@$(MAKE) --no-print-directory check-flat-timing FLAT_TOP_DIR=$(metal_top_DIR) FLAT_DIR=$(CHECKS_DIR)/flat_metal

check-targets-metal:
	@$(TARGETS) $(addprefix --lef ,$(fxdm_top_LEFS)) --macro fxdm_member --macro fxdm_demux \
	  --level fxdm_top --def $(metal_top_DIR)/final.def --signoff-report $(BUILD)/signoff/fxdm_top_metal/report.json

# The supply grid of the metal revision against the base's, as for the ECO
# revision's
check-grid-metal:
	@$(GRID_CHECK) --revision $(metal_top_DIR)/final.def

# Fault cases: the metal-only check must reject a moved cell and a lost wire,
# and the mapping must refuse a revision bit that already sits on the tie that
# the table asks for, and a spare beyond its reach. The mapping's cases read
# the netlist that the metal step wrote.
check-metal-fault:
	@mkdir -p $(metal_DIR)/fault
	@$(metal_env) $(PNR_RUN) flow/eco/metal_fault.tcl > $(metal_DIR)/fault/metal_only.log 2>&1 \
	  || { tail -5 $(metal_DIR)/fault/metal_only.log; echo "the metal-only check accepted a fault"; exit 1; }
	@grep "^CHECK FAILED: 1 cells moved" $(metal_DIR)/fault/metal_only.log
	@grep "^CHECK FAILED: 1 held nets have other wires" $(metal_DIR)/fault/metal_only.log
	@test -f $(metal_top_DIR)/work/base_netlist.tsv || { echo "no netlist of the metal step to read"; exit 1; }
	@sed 's/^revision 0 low$$/revision 0 high/' $(metal_MAP) > $(metal_DIR)/fault/revision_map.txt
	@if $(PYTHON) flow/eco/metal_nets.py --base $(metal_top_DIR)/work/base_netlist.tsv \
	  --map $(metal_DIR)/fault/revision_map.txt $(addprefix --lib ,$(LIBS_SS)) --hold scan_en=0 \
	  --out $(metal_DIR)/fault/patch.tsv --report $(metal_DIR)/fault/mapping.txt > $(metal_DIR)/fault/revision.log 2>&1; then \
	  echo "the mapping accepted a revision bit already on its tie"; exit 1; fi
	@grep "revision bit 0 is not on the other tie" $(metal_DIR)/fault/revision.log
	@sed 's/^reach .*/reach 1/' $(metal_MAP) > $(metal_DIR)/fault/reach_map.txt
	@if $(PYTHON) flow/eco/metal_nets.py --base $(metal_top_DIR)/work/base_netlist.tsv \
	  --map $(metal_DIR)/fault/reach_map.txt $(addprefix --lib ,$(LIBS_SS)) --hold scan_en=0 \
	  --out $(metal_DIR)/fault/patch.tsv --report $(metal_DIR)/fault/mapping.txt > $(metal_DIR)/fault/reach.log 2>&1; then \
	  echo "the mapping took a spare beyond its reach"; exit 1; fi
	@grep "no free spare .* within 1 um" $(metal_DIR)/fault/reach.log
	@echo "fault cases rejected as they should be"
.PHONY: check-metal-fault
