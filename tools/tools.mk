# Tools of the flow and how each stage calls them

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# synthesis of one level; the script reads its settings from the environment
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# layout stages: Tcl of the place-and-route tool, one session each
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit
PNR_HOOKS := tools/hooks.tcl


# Equivalence of a level's placed netlist with its RTL, scan held off. The
# checker refuses linked paths and inputs beside its job, so the job runs in
# the real folder with its inputs one level down.
define equiv_rules
equiv-$(1): $(BUILD)/$(1)/equiv/verdict.txt
.PHONY: equiv-$(1)

$(BUILD)/$(1)/equiv/verdict.txt: $(BUILD)/$(1)/3_place.def tools/equiv/prepare.py
	@echo "equivalence of $(1)"
	@rm -rf $(BUILD)/$(1)/equiv && mkdir -p $(BUILD)/$(1)/equiv/in
	@$(SYNTH) ref --top $(1) $$(addprefix --lib ,$(LIBS_SS)) $$(addprefix --blackbox ,$$($(1)_BLACKBOXES)) \
	  --remove-port scan_out -o $(BUILD)/$(1)/equiv/in/ref.v --findings $(BUILD)/$(1)/equiv/findings.txt \
	  $$($(1)_RTL) > $(BUILD)/$(1)/equiv/ref.log 2>&1 || { tail $(BUILD)/$(1)/equiv/ref.log; exit 1; }
	@$(PYTHON) tools/equiv/prepare.py --work $(BUILD)/$(1)/equiv --netlist $(BUILD)/$(1)/3_place.v \
	  --top $(1) --remove-port scan_out $$(addprefix --lib ,$(LIBS_SS)) \
	  $$(addprefix --clock ,$$(or $$($(1)_CLOCKS),core_clk)) --constant scan_en=0 \
	  --hints $(BUILD)/$(1)/synth_stages --findings $(BUILD)/$(1)/equiv/findings.txt --threads $(THREADS)
	@cd $$$$(realpath $(BUILD)/$(1)/equiv) && $(EQUIV) --config job.yaml > run.log 2>&1; \
	  status=$$$$?; grep -h "Verdict" run.log | cut -c1-240; \
	  if [ $$$$status -ne 0 ]; then echo "equivalence of $(1) failed (exit $$$$status)"; exit 1; fi
	@grep -h "Verdict" $(BUILD)/$(1)/equiv/run.log > $$@
endef

# four-state simulation of a bench: $(call SIM4,file list,top module)
SIM4 = $(SIM) sim -f $(1) --top $(2) --seed 1
