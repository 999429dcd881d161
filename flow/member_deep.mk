# Member partition of the deep derivative

# Files of the design description. Those that the derivative's patches change
# or add lie in the deep RTL tree, which make builds first.
fxdm_member_deep_RTL = $(if $(wildcard designs/fxdm_member_deep.json),$(patsubst build/%,$(BUILD)/%,$(shell \
  $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/fxdm_member_deep.json)))
fxdm_member_deep_SDC = $(wildcard constraints/fxdm_member_deep_func.sdc)
fxdm_member_deep_BLACKBOXES =

$(eval $(call level_rules,fxdm_member_deep))
$(eval $(call backend_rules,fxdm_member_deep))
$(eval $(call equiv_rules,fxdm_member_deep))
$(eval $(call early_rules,fxdm_member_deep,$(BUILD)/fxdm_member_deep/3_place.def))

$(BUILD)/fxdm_member_deep/stamps/synth: deep-rtl

# Pin order, as for the release levels. The rules that release.mk defines
# are not yet read when this include is, so the level has its own.
pins-fxdm_member_deep: $(BUILD)/fxdm_member_deep/views/fxdm_member_deep_pins.txt
.PHONY: pins-fxdm_member_deep

$(BUILD)/fxdm_member_deep/stamps/pins: FORCE
	$(call stamp,$(BUILD)/fxdm_member_deep/2_floorplan.odb flow/pin_order.tcl,)

$(BUILD)/fxdm_member_deep/views/fxdm_member_deep_pins.txt: $(BUILD)/fxdm_member_deep/stamps/pins
	@mkdir -p $(BUILD)/fxdm_member_deep/views
	@echo "pin order of fxdm_member_deep"
	@LEVEL=fxdm_member_deep DATABASE=$(BUILD)/fxdm_member_deep/2_floorplan.odb PIN_TABLE=$@ \
	  $(PNR_RUN) flow/pin_order.tcl > $(BUILD)/fxdm_member_deep/pins.log 2>&1 \
	  || { tail -20 $(BUILD)/fxdm_member_deep/pins.log; exit 1; }

# Pictures of the global routes' overflow over the cell density: the trial
# route of placement on the placed DEF, and the routing stage's on the final
# one
congestion-maps-fxdm_member_deep: $(BUILD)/fxdm_member_deep/reports/place_congestion.png \
  $(BUILD)/fxdm_member_deep/reports/route_congestion.png
.PHONY: congestion-maps-fxdm_member_deep

$(BUILD)/fxdm_member_deep/reports/place_congestion.png: $(BUILD)/fxdm_member_deep/3_place.def flow/congestion_map.py
	$(PYTHON) flow/congestion_map.py --def $< --report $(BUILD)/fxdm_member_deep/reports/place_congestion.rpt \
	  $(addprefix --lef ,$(LEF_FILES)) --out $@

$(BUILD)/fxdm_member_deep/reports/route_congestion.png: $(BUILD)/fxdm_member_deep/final.def flow/congestion_map.py
	$(PYTHON) flow/congestion_map.py --def $< --report $(BUILD)/fxdm_member_deep/reports/route_congestion.rpt \
	  $(addprefix --lef ,$(LEF_FILES)) --out $@

# Fault case of the floorplan check for this level: the placed DEF with a
# bank 1 SRAM of the south row and a bank 0 SRAM of the north row traded, so
# that the rows divide the word by bank, must be rejected.
check-floorplan-fault-fxdm_member_deep: $(BUILD)/fxdm_member_deep/3_place.def
	@mkdir -p $(BUILD)/floorplan_fault
	$(PYTHON) tests/cases/floorplan_fault/swap_instances.py $< $(BUILD)/floorplan_fault/deep_rows_by_bank.def \
	  'g_bank[1].g_sram[0].u_sram.u_ram' 'g_bank[0].g_sram[2].u_sram.u_ram'
	@if $(FLOORPLAN_CHECK) --level fxdm_member_deep --def $(BUILD)/floorplan_fault/deep_rows_by_bank.def \
	  --floorplan-def $(BUILD)/fxdm_member_deep/2_floorplan.def --settings flow/fxdm_member_deep/settings.tcl \
	  > $(BUILD)/floorplan_fault/deep.log; then \
	  cat $(BUILD)/floorplan_fault/deep.log; echo "the floorplan check accepted rows divided by bank"; exit 1; fi
	@grep "FAIL macro g_bank\[0\].g_sram\[2\].u_sram.u_ram in row 0" $(BUILD)/floorplan_fault/deep.log
	@echo "fault case rejected as it should be"
.PHONY: check-floorplan-fault-fxdm_member_deep
