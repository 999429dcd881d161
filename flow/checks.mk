# Own checks and their fault cases

CHECKS_DIR := $(BUILD)/work_checks
CHECK_THREADS ?= 4
VERILATOR ?= verilator
YOSYS ?= yosys
STA ?= sta
OPENROAD ?= openroad

# The checks take what the flow has built and name no flow target as a
# prerequisite, so that a check never starts a layout stage.
latest_netlist = $(firstword $(wildcard $(BUILD)/$(1)/final.v) $(BUILD)/$(1)/3_place.v)
latest_def = $(firstword $(wildcard $(BUILD)/$(1)/final.def) $(BUILD)/$(1)/3_place.def)

.PHONY: checks checks-eco check-faults check-scan check-reset check-flat-timing check-targets \
  check-scan-fault check-reset-fault check-flat-timing-fault check-targets-fault \
  check-grid-eco check-grid-eco-fault

checks: check-scan check-reset check-flat-timing check-targets
checks-eco: check-scan-eco check-reset-eco check-flat-timing-eco check-targets-eco check-grid-eco
check-faults: check-scan-fault check-reset-fault check-flat-timing-fault check-targets-fault check-grid-eco-fault \
  check-handoff-fault check-handoff-spares-fault check-release-hashes-fault

# Scan flush

# Liberty gives every cell's function except the clock gate's, which is
# modelled in sim/ instead.
CELL_MODELS := $(CHECKS_DIR)/cells/asap7_cells.v
CELL_LIBS = $(filter %.lib.gz %.lib,$(filter $(LIB_DIR)/asap7sc7p5t_%,$(LIBS_SS)))
SCAN_MODELS = $(CELL_MODELS) sim/ICGx1_ASAP7_75t_L.sv sim/fakeram_256x128.sv sim/fakeram7_64x256.sv
SCAN_FLUSH = $(PYTHON) checks/scan_flush.py --verilator "$(VERILATOR)" --threads $(CHECK_THREADS) \
  $(addprefix --model ,$(SCAN_MODELS))

$(CELL_MODELS): $(CELL_LIBS)
	@mkdir -p $(dir $@)
	@echo "cell models from Liberty"
	@$(YOSYS) -q -p "$(foreach lib,$(CELL_LIBS),read_liberty -ignore_miss_func $(lib);) \
	  write_verilog -noattr $@.partial" > $(CHECKS_DIR)/cells/yosys.log 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/cells/yosys.log; exit 1; }
	@mv $@.partial $@

check-scan: check-scan-fxdm_member check-scan-fxdm_demux check-scan-fxdm_top

check-scan-fxdm_member check-scan-fxdm_demux: check-scan-%: $(CELL_MODELS)
	@$(SCAN_FLUSH) --top $* --clock core_clk --netlist $(call latest_netlist,$*) --work $(CHECKS_DIR)/scan_$*

check-scan-fxdm_top: $(CELL_MODELS)
	@$(SCAN_FLUSH) --top fxdm_top --clock core_clk --clock ahb_clk --work $(CHECKS_DIR)/scan_fxdm_top \
	  $(foreach level,fxdm_top fxdm_member fxdm_demux,--netlist $(call latest_netlist,$(level)))

.PHONY: check-scan-fxdm_member check-scan-fxdm_demux check-scan-fxdm_top

# Each ECO step's final netlist over the partitions' own; a new flop that no
# chain reaches fails the trace.
check-scan-eco: check-scan-eco-step1 check-scan-eco-step2

check-scan-eco-step1 check-scan-eco-step2: check-scan-eco-%: $(CELL_MODELS)
	@$(SCAN_FLUSH) --top fxdm_top --clock core_clk --clock ahb_clk --work $(CHECKS_DIR)/scan_eco_$* \
	  --netlist $(eco_$*_DIR)/fxdm_top/final.v \
	  $(foreach level,fxdm_member fxdm_demux,--netlist $(call latest_netlist,$(level)))

.PHONY: check-scan-eco check-scan-eco-step1 check-scan-eco-step2

# The good twin of the fault case must pass, and the case itself fail on the
# chain that holds the flop off the scan enable.
check-scan-fault: $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/scan_fault
	@$(PYTHON) tests/cases/scan_fault/make_case.py --good $(CHECKS_DIR)/scan_fault/good.v
	@$(SCAN_FLUSH) --top scan_case --clock core_clk --netlist $(CHECKS_DIR)/scan_fault/good.v \
	  --work $(CHECKS_DIR)/scan_fault/good
	@if $(SCAN_FLUSH) --top scan_case --clock core_clk --netlist tests/cases/scan_fault/scan_enable_off.v \
	  --work $(CHECKS_DIR)/scan_fault/bad > $(CHECKS_DIR)/scan_fault/bad.log; then \
	  cat $(CHECKS_DIR)/scan_fault/bad.log; echo "the scan flush accepted a flop off the scan enable"; exit 1; fi
	@grep "^chain 2: .* wrong, first" $(CHECKS_DIR)/scan_fault/bad.log
	@echo "fault case rejected as it should be"

# Four-state reset

RESET_RTL = $(call design_files,design.json,rtl/fxdm_pkg.sv $(filter-out rtl/fxdm_pkg.sv,$(sort $(wildcard rtl/*.sv))))
RESET_MODELS := sim/fakeram_256x128.sv sim/fakeram7_64x256.sv sim/ICGx1_ASAP7_75t_L.sv sim/TIEHIx1_ASAP7_75t_R.sv \
  sim/TIELOx1_ASAP7_75t_R.sv
RESET_FILES = $(RESET_RTL) $(RESET_MODELS) checks/reset_tb.sv

# $(call reset_run,name,files,defines): the bench on a file list, its log and verdict
define reset_run
	@test -n "$(if $(value SIM4),set)" || { echo "no four-state simulator: SIM4 is not set"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/reset
	@printf '%s\n' $(2) > $(CHECKS_DIR)/reset/$(1).f
	@$(call SIM4,$(CHECKS_DIR)/reset/$(1).f,reset_tb,$(3)) > $(CHECKS_DIR)/reset/$(1).log 2>&1; \
	  echo $$? > $(CHECKS_DIR)/reset/$(1).status
	@grep -E "^(FAIL|resets|idle|streams|all eight|one OH|reset check)" $(CHECKS_DIR)/reset/$(1).log || true
endef

check-reset:
	$(call reset_run,top,$(RESET_FILES))
	@if [ "$$(cat $(CHECKS_DIR)/reset/top.status)" != 0 ] || ! grep -q "^reset check passed" $(CHECKS_DIR)/reset/top.log; then \
	  echo "reset check failed, see $(CHECKS_DIR)/reset/top.log"; exit 1; fi

# The ECO revision's RTL from its design description, patched files included
ECO_RESET_RTL = $(call design_files,designs/fxdm_top_eco.json,) $(filter build/eco/%,$(shell $(PYTHON) -c \
  'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/fxdm_top_eco.json))
ECO_RESET_FILES = $(ECO_RESET_RTL:build/%=$(BUILD)/%) $(RESET_MODELS) checks/reset_tb.sv

check-reset-eco: eco-rtl
	$(call reset_run,eco,$(ECO_RESET_FILES))
	@if [ "$$(cat $(CHECKS_DIR)/reset/eco.status)" != 0 ] || ! grep -q "^reset check passed" $(CHECKS_DIR)/reset/eco.log; then \
	  echo "reset check of the ECO revision failed, see $(CHECKS_DIR)/reset/eco.log"; exit 1; fi
.PHONY: check-reset-eco

check-reset-fault:
	$(call reset_run,fault,$(subst rtl/fxdm_top_calendar.sv,tests/cases/reset_unknown/fxdm_top_calendar.sv,$(RESET_FILES)))
	@if [ "$$(cat $(CHECKS_DIR)/reset/fault.status)" = 0 ]; then \
	  echo "the reset check accepted a calendar controller without its reset"; exit 1; fi
	@grep -q "^FAIL mux_ca unknown" $(CHECKS_DIR)/reset/fault.log
	@echo "fault case rejected as it should be"

# Flat timing

# The deep derivative's top and member stand in for the release's with
# FLAT_TOP and FLAT_MEMBER, and FLAT_MEMBER_LEADS reports each member's clock
# lead.
FLAT_TOP ?= fxdm_top
FLAT_MEMBER ?= fxdm_member
FLAT_MEMBER_LEADS ?=
FLAT_LEVELS = $(FLAT_TOP) $(FLAT_MEMBER) fxdm_demux
FLAT_DIR ?= $(CHECKS_DIR)/flat

# The ECO revision's top stands in for the base's with FLAT_TOP_DIR.
FLAT_TOP_DIR ?= $(BUILD)/fxdm_top
flat_dir = $(if $(filter fxdm_top,$(1)),$(FLAT_TOP_DIR),$(BUILD)/$(1))

# A level counts as routed once its final netlist and both corners' SPEF exist.
flat_routed = $(and $(wildcard $(call flat_dir,$(1))/final.v),$(wildcard $(call flat_dir,$(1))/views/$(1)_SS.spef),$(wildcard $(call flat_dir,$(1))/views/$(1)_FF.spef))
flat_netlist = $(if $(call flat_routed,$(1)),$(call flat_dir,$(1))/final.v,$(BUILD)/$(1)/3_place.v)
flat_spef = $(if $(call flat_routed,$(1)),$(call flat_dir,$(1))/views/$(1)_$(2).spef,$(FLAT_DIR)/$(1)_placed.spef)
FLAT_PLACED = $(strip $(foreach level,$(FLAT_LEVELS),$(if $(call flat_routed,$(level)),,$(level))))
FLAT_STAGES = $(foreach level,$(FLAT_LEVELS),$(level) $(if $(call flat_routed,$(level)),routed,placed))

# Estimated parasitics of a placed level, redone when its layout is newer
$(FLAT_DIR)/%_placed.spef: FORCE
	@mkdir -p $(FLAT_DIR)
	@test -f $(BUILD)/$*/3_place.def || { echo "flat timing cannot run: no placed layout of $*"; exit 1; }
	@if [ ! -f $@ ] || [ $(BUILD)/$*/3_place.def -nt $@ ]; then \
	  echo "estimated parasitics of $*"; \
	  LEF_FILES="$(LEF_FILES) $($*_LEFS)" LIBS="$(LIBS_SS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  DEF_FILE=$(BUILD)/$*/3_place.def SPEF_FILE=$@.partial \
	  $(OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -exit checks/estimate_spef.tcl \
	  > $(FLAT_DIR)/$*_placed.log 2>&1 || { tail -5 $(FLAT_DIR)/$*_placed.log; exit 1; }; \
	  mv $@.partial $@; fi

# $(call flat_run,corner,mode,name,extra SDC)
define flat_run
	@mkdir -p $(FLAT_DIR)
	@for file in $(foreach level,$(FLAT_LEVELS),$(call flat_netlist,$(level)) $(call flat_spef,$(level),$(1))); do \
	  test -f $$file || { echo "flat timing cannot run: no $$file"; exit 1; }; done
	@CORNER=$(1) MODE=$(2) LIBS="$(LIBS_$(1))" ROUTED=$(if $(FLAT_PLACED),some,all) STAGES="$(FLAT_STAGES)" \
	  NETLISTS="$(foreach level,$(FLAT_LEVELS),$(call flat_netlist,$(level)))" \
	  TOP=$(FLAT_TOP) TOP_SPEF=$(call flat_spef,$(FLAT_TOP),$(1)) MEMBER_LEADS=$(FLAT_MEMBER_LEADS) \
	  PARTITION_SPEFS="$(foreach index,0 1 2 3,u_member$(index) $(call flat_spef,$(FLAT_MEMBER),$(1))) \
	    u_demux $(call flat_spef,fxdm_demux,$(1))" \
	  SDC_FILE=constraints/$(FLAT_TOP)_$(2).sdc EXTRA_SDC=$(4) REPORT_FILE=$(FLAT_DIR)/$(3).rpt \
	  $(STA) -no_init -no_splash -threads 1 -exit checks/flat_timing.tcl > $(FLAT_DIR)/$(3).log 2>&1; \
	  echo $$? > $(FLAT_DIR)/$(3).status
	@grep -v "^Warning\|^$$" $(FLAT_DIR)/$(3).log || true
endef

define flat_rules
flat-timing-$(1)-$(2): $$(foreach level,$$(FLAT_PLACED),$(FLAT_DIR)/$$(level)_placed.spef)
	$$(call flat_run,$(1),$(2),$(1)_$(2))
	@if [ "$$$$(cat $(FLAT_DIR)/$(1)_$(2).status)" != 0 ] || \
	  ! grep -q "no negative slack across levels" $(FLAT_DIR)/$(1)_$(2).log; then exit 1; fi
.PHONY: flat-timing-$(1)-$(2)
endef

$(foreach corner,SS FF,$(foreach mode,func shift,$(eval $(call flat_rules,$(corner),$(mode)))))

# The four sessions are independent: make -j 4 runs them side by side.
check-flat-timing: flat-timing-SS-func flat-timing-SS-shift flat-timing-FF-func flat-timing-FF-shift

# The routed ECO revision in place of the base's top, in a folder of its own
check-flat-timing-eco:
	@test -f $(eco_top_DIR)/final.v || { echo "flat timing cannot run: no routed ECO revision"; exit 1; }
	@$(MAKE) --no-print-directory check-flat-timing FLAT_TOP_DIR=$(eco_top_DIR) FLAT_DIR=$(CHECKS_DIR)/flat_eco
.PHONY: check-flat-timing-eco

# The deep derivative's routed top over its deep members, in a folder of its
# own
FLAT_DEEP = FLAT_TOP=fxdm_top_deep FLAT_MEMBER=fxdm_member_deep FLAT_MEMBER_LEADS=1 FLAT_DIR=$(CHECKS_DIR)/flat_deep

check-flat-timing-deep:
	@test -f $(BUILD)/fxdm_top_deep/final.v || { echo "flat timing cannot run: no routed deep top"; exit 1; }
	@$(MAKE) --no-print-directory check-flat-timing $(FLAT_DEEP)

# A deep member clocked late must fail the hold of its rx inputs.
check-flat-timing-deep-fault:
	@test -f $(BUILD)/fxdm_top_deep/final.v || { echo "flat timing cannot run: no routed deep top"; exit 1; }
	@$(MAKE) --no-print-directory flat-timing-late-member $(FLAT_DEEP)

flat-timing-late-member: $(foreach level,$(FLAT_PLACED),$(FLAT_DIR)/$(level)_placed.spef)
	$(call flat_run,SS,func,late_member,tests/cases/flat_timing_fault/late_member_clock.sdc)
	@if [ "$$(cat $(FLAT_DIR)/late_member.status)" = 0 ]; then \
	  echo "flat timing accepted a member clocked 400 ps late"; exit 1; fi
	@grep -q "^FAIL rx pins to member input registers" $(FLAT_DIR)/late_member.log
	@echo "fault case rejected as it should be"
.PHONY: check-flat-timing-deep check-flat-timing-deep-fault flat-timing-late-member

# The demux clocked late must fail its client outputs.
check-flat-timing-fault: $(foreach level,$(FLAT_PLACED),$(FLAT_DIR)/$(level)_placed.spef)
	$(call flat_run,SS,func,fault,tests/cases/flat_timing_fault/late_demux_clock.sdc)
	@if [ "$$(cat $(FLAT_DIR)/fault.status)" = 0 ]; then \
	  echo "flat timing accepted a demux clocked 400 ps late"; exit 1; fi
	@grep -q "^FAIL demux client registers to client_\* pins" $(FLAT_DIR)/fault.log
	@echo "fault case rejected as it should be"

# Layout targets

TARGETS = $(PYTHON) checks/targets.py $(addprefix --lef ,$(LEF_FILES)) --macro fakeram_256x128 --macro fakeram7_64x256

target_partition = $(TARGETS) --level $(1) --def $(call latest_def,$(1)) --floorplan-def $(BUILD)/$(1)/2_floorplan.def \
  --settings flow/$(1)/settings.tcl --signoff-report $(BUILD)/signoff/$(1)/report.json \
  --ir-estimate $(BUILD)/$(1)/reports/place_ir.txt
target_top = $(TARGETS) $(addprefix --lef ,$(fxdm_top_LEFS)) --macro fxdm_member --macro fxdm_demux \
  --level fxdm_top --def $(call latest_def,fxdm_top) --signoff-report $(BUILD)/signoff/fxdm_top/report.json

target_eco = $(TARGETS) $(addprefix --lef ,$(fxdm_top_LEFS)) --macro fxdm_member --macro fxdm_demux \
  --level fxdm_top --def $(eco_top_DIR)/final.def --signoff-report $(BUILD)/signoff/fxdm_top_eco/report.json

# Every level is printed before the verdict.
check-targets:
	@status=0; \
	$(call target_partition,fxdm_member) || status=1; \
	$(call target_partition,fxdm_demux) || status=1; \
	$(call target_top) || status=1; \
	exit $$status

check-targets-eco:
	@$(call target_eco)
.PHONY: check-targets-eco

# The good twin meets every top target; the case has a 14 um channel.
TARGET_CASE := tests/cases/targets_fault
check-targets-fault:
	@mkdir -p $(CHECKS_DIR)/targets_fault
	@$(PYTHON) $(TARGET_CASE)/make_case.py --good $(CHECKS_DIR)/targets_fault/good.def
	@$(TARGETS) --lef $(TARGET_CASE)/partitions.lef --macro fxdm_member --macro fxdm_demux --level fxdm_top \
	  --def $(CHECKS_DIR)/targets_fault/good.def --signoff-report $(TARGET_CASE)/signoff_report.json
	@if $(TARGETS) --lef $(TARGET_CASE)/partitions.lef --macro fxdm_member --macro fxdm_demux --level fxdm_top \
	  --def $(TARGET_CASE)/top_wide_channel.def --signoff-report $(TARGET_CASE)/signoff_report.json \
	  > $(CHECKS_DIR)/targets_fault/fault.log; then \
	  cat $(CHECKS_DIR)/targets_fault/fault.log; echo "the targets check accepted a 14 um channel"; exit 1; fi
	@grep "FAIL channels between members" $(CHECKS_DIR)/targets_fault/fault.log
	@echo "fault case rejected as it should be"

# Supply grid of the ECO revision

# Every supply net's special wiring in the revision's final DEF must equal the
# base's: rails, straps and vias, with the vias' definitions.
GRID_CHECK = $(PYTHON) checks/supply_grid.py --base $(BUILD)/fxdm_top/final.def

check-grid-eco:
	@$(GRID_CHECK) --revision $(eco_top_DIR)/final.def

# The good twin is the base copied as it is; the case has one M7 strap of VDD
# moved by 0.5 um.
check-grid-eco-fault:
	@mkdir -p $(CHECKS_DIR)/grid_fault
	@$(PYTHON) tests/cases/grid_fault/make_case.py --good --def $(BUILD)/fxdm_top/final.def $(CHECKS_DIR)/grid_fault/good.def
	@$(GRID_CHECK) --revision $(CHECKS_DIR)/grid_fault/good.def
	@$(PYTHON) tests/cases/grid_fault/make_case.py --def $(BUILD)/fxdm_top/final.def $(CHECKS_DIR)/grid_fault/moved_strap.def
	@if $(GRID_CHECK) --revision $(CHECKS_DIR)/grid_fault/moved_strap.def > $(CHECKS_DIR)/grid_fault/fault.log; then \
	  cat $(CHECKS_DIR)/grid_fault/fault.log; echo "the grid check accepted a moved strap"; exit 1; fi
	@grep "^FAIL VDD (power): .* 1 lost and 1 new" $(CHECKS_DIR)/grid_fault/fault.log
	@echo "fault case rejected as it should be"
