# Top level of the deep derivative: its own logic is synthesized with the
# partitions as black boxes, then laid out around their abstract and timing
# views, as the release top is.

fxdm_top_deep_RTL = $(if $(wildcard designs/fxdm_top_deep.json),$(patsubst build/%,$(BUILD)/%,$(shell \
  $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/fxdm_top_deep.json)))
fxdm_top_deep_SDC = $(wildcard constraints/fxdm_top_deep_func.sdc)
fxdm_top_deep_BLACKBOXES = fxdm_member_deep fxdm_demux

fxdm_top_deep_DIR := $(BUILD)/fxdm_top_deep

synth-fxdm_top_deep: $(fxdm_top_deep_DIR)/synth.v
.PHONY: synth-fxdm_top_deep clean-fxdm_top_deep

$(fxdm_top_deep_DIR)/stamps/synth: FORCE deep-rtl
	$(call stamp,$(fxdm_top_deep_RTL) $(fxdm_top_deep_SDC) tools/synth.tcl,$(fxdm_top_deep_BLACKBOXES) $(LIBS_SS) $(DONT_USE))

$(fxdm_top_deep_DIR)/synth.v: $(fxdm_top_deep_DIR)/stamps/synth
	@mkdir -p $(fxdm_top_deep_DIR)/reports
	@cp $(or $(fxdm_top_deep_SDC),/dev/null) $(fxdm_top_deep_DIR)/synth.sdc
	@echo "synthesis of fxdm_top_deep"
	@LEVEL=fxdm_top_deep LEVEL_DIR=$(fxdm_top_deep_DIR) THREADS=$(THREADS) SDC_READ_DIR=$(SIGNOFF_HOME) \
	  SDC_FILE="$(fxdm_top_deep_SDC)" RTL_FILES="$(fxdm_top_deep_RTL)" BLACKBOXES="$(fxdm_top_deep_BLACKBOXES)" \
	  SYNTH_LIBS="$(LIBS_SS)" DONT_USE="$(DONT_USE)" \
	  $(SYNTH_RUN) > $(fxdm_top_deep_DIR)/synth.log 2>&1 || { tail -20 $(fxdm_top_deep_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(fxdm_top_deep_DIR)/synth.log || true

clean: clean-fxdm_top_deep
clean-fxdm_top_deep:
	rm -rf $(fxdm_top_deep_DIR)
