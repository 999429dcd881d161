# Member and demux partitions

fxdm_member_RTL = $(call design_files,designs/fxdm_member.json,rtl/fxdm_pkg.sv rtl/fxdm_clock_gate.sv \
  rtl/fxdm_sync.sv rtl/fxdm_sram_256x128.sv $(sort $(wildcard rtl/fxdm_member*.sv)))
fxdm_member_SDC = $(wildcard constraints/fxdm_member_func.sdc)
fxdm_member_BLACKBOXES =

fxdm_demux_RTL = $(call design_files,designs/fxdm_demux.json,rtl/fxdm_pkg.sv rtl/fxdm_clock_gate.sv \
  rtl/fxdm_sram_64x256.sv $(sort $(wildcard rtl/fxdm_demux*.sv)))
fxdm_demux_SDC = $(wildcard constraints/fxdm_demux_func.sdc)
fxdm_demux_BLACKBOXES =

$(eval $(call level_rules,fxdm_member))
$(eval $(call level_rules,fxdm_demux))

$(eval $(call equiv_rules,fxdm_member))
$(eval $(call equiv_rules,fxdm_demux))
$(eval $(call early_rules,fxdm_member,$(BUILD)/fxdm_member/3_place.def))
$(eval $(call early_rules,fxdm_demux,$(BUILD)/fxdm_demux/3_place.def))
$(eval $(call early_rules,fxdm_top,$(BUILD)/fxdm_top/synth.v))

# Floorplan and scan targets of a placed partition
FLOORPLAN_CHECK = $(PYTHON) checks/floorplan_check.py $(addprefix --lef ,$(LEF_FILES))

check-floorplan-%: $(BUILD)/%/3_place.def
	$(FLOORPLAN_CHECK) --level $* --def $< --floorplan-def $(BUILD)/$*/2_floorplan.def \
	  --settings flow/$*/settings.tcl

# The committed fault case must be rejected, and its good twin accepted.
check-floorplan-fault:
	@mkdir -p $(BUILD)/floorplan_fault
	$(PYTHON) tests/cases/floorplan_fault/make_case.py --good $(BUILD)/floorplan_fault/good.def
	$(FLOORPLAN_CHECK) --level fxdm_member --def $(BUILD)/floorplan_fault/good.def \
	  --settings flow/fxdm_member/settings.tcl
	@if $(FLOORPLAN_CHECK) --level fxdm_member --def tests/cases/floorplan_fault/member_read_pin_order.def \
	  --settings flow/fxdm_member/settings.tcl > $(BUILD)/floorplan_fault/fault.log; then \
	  cat $(BUILD)/floorplan_fault/fault.log; echo "the floorplan check accepted a bad floorplan"; exit 1; fi
	@grep "FAIL north pin order" $(BUILD)/floorplan_fault/fault.log
	@echo "fault case rejected as it should be"

.PHONY: check-floorplan-fault

# The stage checks must each reject a planted fault.
check-flow-faults-%: $(BUILD)/%/3_place.def
	@echo "planted faults on $*"
	@$(call level_env,$*) $(PNR_RUN) flow/check_faults.tcl > $(BUILD)/$*/check_faults.log 2>&1 \
	  || { grep -E "Fault|Error|ERROR" $(BUILD)/$*/check_faults.log; exit 1; }
	@grep -h "^Fault\|^Every" $(BUILD)/$*/check_faults.log
