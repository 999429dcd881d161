# RTL tree of the deep derivative: rtl/ with the ECO patches and the
# derivative's own patches applied

deep_DIR := $(BUILD)/deep
deep_PATCHES := $(sort $(wildcard eco/[0-9][0-9]_*.patch)) $(sort $(wildcard deep/[0-9][0-9]_*.patch))

deep-rtl: $(deep_DIR)/rtl/fxdm_top_deep.sv
.PHONY: deep-rtl clean-deep-rtl

$(deep_DIR)/stamps/rtl: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv)) $(deep_PATCHES) deep/apply.sh,)

$(deep_DIR)/rtl/fxdm_top_deep.sv: $(deep_DIR)/stamps/rtl
	@echo "RTL of the deep derivative"
	@deep/apply.sh $(deep_DIR)

clean: clean-deep-rtl
clean-deep-rtl:
	rm -rf $(deep_DIR)/rtl $(deep_DIR)/stamps/rtl
