# Own checks of the deep derivative and their fault cases

# The derivative's levels take the release's check scripts with their own
# files, and like those checks they start no flow stage. The flat timing of
# the deep top is defined with its layout, and the deep top's variables are
# read in recipes only, since its include comes after this one.

.PHONY: checks-deep check-faults-deep check-scan-deep check-scan-fxdm_member_deep check-scan-fxdm_top_deep \
  check-reset-deep check-reset-deep-fault check-targets-deep check-targets-deep-fault

checks-deep: check-scan-deep check-reset-deep check-flat-timing-deep check-targets-deep

# The release's scan fault case stands for the derivative's levels, whose
# flush is the same script with other netlists.
check-faults-deep: check-scan-fault check-reset-deep-fault check-flat-timing-deep-fault check-targets-deep-fault \
  check-handoff-deep-fault check-handoff-deep-spares-fault

# Scan flush

check-scan-deep: check-scan-fxdm_member_deep check-scan-fxdm_top_deep

check-scan-fxdm_member_deep: $(CELL_MODELS)
	@$(SCAN_FLUSH) --top fxdm_member_deep --clock core_clk --netlist $(call latest_netlist,fxdm_member_deep) \
	  --work $(CHECKS_DIR)/scan_fxdm_member_deep

check-scan-fxdm_top_deep: $(CELL_MODELS)
	@$(SCAN_FLUSH) --top fxdm_top_deep --clock core_clk --clock ahb_clk --work $(CHECKS_DIR)/scan_fxdm_top_deep \
	  $(foreach level,fxdm_top_deep fxdm_member_deep fxdm_demux,--netlist $(call latest_netlist,$(level)))

# Four-state reset

# The derivative's RTL from its design description, files of the deep RTL
# tree included
DEEP_RESET_RTL = $(patsubst build/%,$(BUILD)/%,$(shell $(PYTHON) -c \
  'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/fxdm_top_deep.json))
DEEP_RESET_FILES = $(DEEP_RESET_RTL) $(RESET_MODELS) checks/reset_tb.sv

check-reset-deep: deep-rtl
	$(call reset_run,deep,$(DEEP_RESET_FILES),FXDM_DEEP)
	@if [ "$$(cat $(CHECKS_DIR)/reset/deep.status)" != 0 ] || ! grep -q "^reset check passed" $(CHECKS_DIR)/reset/deep.log; then \
	  echo "reset check of the deep derivative failed, see $(CHECKS_DIR)/reset/deep.log"; exit 1; fi

# The case is the derivative's own calendar controller, which carries the
# agreement change, without the reset of the acknowledge that drives mux_ca.
DEEP_RESET_CASE = $(CHECKS_DIR)/reset_deep_fault/fxdm_top_calendar.sv
check-reset-deep-fault: deep-rtl
	@mkdir -p $(dir $(DEEP_RESET_CASE))
	@$(PYTHON) tests/cases/reset_unknown/make_case.py $(deep_DIR)/rtl/fxdm_top_calendar.sv $(DEEP_RESET_CASE)
	$(call reset_run,deep_fault,$(subst $(deep_DIR)/rtl/fxdm_top_calendar.sv,$(DEEP_RESET_CASE),$(DEEP_RESET_FILES)),FXDM_DEEP)
	@if [ "$$(cat $(CHECKS_DIR)/reset/deep_fault.status)" = 0 ]; then \
	  echo "the reset check accepted the deep calendar controller without its reset"; exit 1; fi
	@grep -q "^FAIL mux_ca unknown" $(CHECKS_DIR)/reset/deep_fault.log
	@echo "fault case rejected as it should be"

# Layout targets

target_top_deep = $(TARGETS) $(addprefix --lef ,$(fxdm_top_deep_LEFS)) --macro fxdm_member_deep --macro fxdm_demux \
  --level fxdm_top_deep --def $(call latest_def,fxdm_top_deep) --signoff-report $(BUILD)/signoff/fxdm_top_deep/report.json

# Both levels are printed before the verdict.
check-targets-deep:
	@status=0; \
	$(call target_partition,fxdm_member_deep) || status=1; \
	$(call target_top_deep) || status=1; \
	exit $$status

# The good twin meets every target of the deep top; the case has one wire
# of a signal net on M8, above the top's layers.
TARGET_DEEP_CASE := tests/cases/targets_deep_fault
check-targets-deep-fault:
	@mkdir -p $(CHECKS_DIR)/targets_deep_fault
	@$(PYTHON) $(TARGET_DEEP_CASE)/make_case.py --good $(CHECKS_DIR)/targets_deep_fault/good.def
	@$(TARGETS) --lef $(TARGET_DEEP_CASE)/partitions.lef --macro fxdm_member_deep --macro fxdm_demux \
	  --level fxdm_top_deep --def $(CHECKS_DIR)/targets_deep_fault/good.def \
	  --signoff-report $(TARGET_DEEP_CASE)/signoff_report.json
	@if $(TARGETS) --lef $(TARGET_DEEP_CASE)/partitions.lef --macro fxdm_member_deep --macro fxdm_demux \
	  --level fxdm_top_deep --def $(TARGET_DEEP_CASE)/top_wire_on_m8.def \
	  --signoff-report $(TARGET_DEEP_CASE)/signoff_report.json > $(CHECKS_DIR)/targets_deep_fault/fault.log; then \
	  cat $(CHECKS_DIR)/targets_deep_fault/fault.log; echo "the targets check accepted a wire on M8"; exit 1; fi
	@grep "FAIL signal wires on M.* to M8" $(CHECKS_DIR)/targets_deep_fault/fault.log
	@echo "fault case rejected as it should be"
