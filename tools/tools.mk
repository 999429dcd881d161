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
PNR_HOOKS_TOP_DEEP := tools/hooks_top_deep.tcl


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

# four-state simulation of a bench: $(call SIM4,file list,top module,defines)
SIM4 = $(SIM) sim -f $(1) --top $(2) --seed 1 $(addprefix +define+,$(3))

# Equivalence of an ECO step's final netlist with its RTL tree, from the step's
# folder. The partitions are boxes; their scan inputs, which the RTL ties low
# and the chains feed, are tied low again in the netlist copy. The top has two
# clocks, so the guard against pulses on clocks and resets is off; sign-off's
# crossings check judges the synchronizers instead. A third argument leaves
# the synthesis hints out: the metal revision's new registers are spare flops
# that its synthesis does not name, and with those hints eqcheck ran out of
# budget on the read data bits they feed (exit 2, "data only"); without them
# it proved a trial database of the metal step in about 30 s.
ECO_EQUIV_TIES := $(foreach inst,u_member0 u_member1 u_member2 u_member3 u_demux,--tie-input $(inst)/scan_in)

define eco_equiv_rules
equiv-eco-$(1): $(2)/fxdm_top/equiv/verdict.txt
.PHONY: equiv-eco-$(1)

$(2)/fxdm_top/equiv/verdict.txt: $(2)/fxdm_top/final.def tools/equiv/prepare.py
	@echo "equivalence of ECO $(1) of fxdm_top"
	@rm -rf $(2)/fxdm_top/equiv && mkdir -p $(2)/fxdm_top/equiv/in
	@$(SYNTH) ref --top fxdm_top $$(addprefix --lib ,$(LIBS_SS)) $$(addprefix --blackbox ,$$(fxdm_top_BLACKBOXES)) \
	  --remove-port scan_out -o $(2)/fxdm_top/equiv/in/ref.v --findings $(2)/fxdm_top/equiv/findings.txt \
	  $$($(1)_RTL_FILES) > $(2)/fxdm_top/equiv/ref.log 2>&1 || { tail $(2)/fxdm_top/equiv/ref.log; exit 1; }
	@$(PYTHON) tools/equiv/prepare.py --work $(2)/fxdm_top/equiv --netlist $(2)/fxdm_top/final.v \
	  --top fxdm_top --remove-port scan_out $(ECO_EQUIV_TIES) $$(addprefix --lib ,$(LIBS_SS)) \
	  --clock core_clk --clock ahb_clk --constant scan_en=0 --set control_rule=off \
	  $(if $(3),,--hints $(2)/fxdm_top/synth_stages) --findings $(2)/fxdm_top/equiv/findings.txt --threads $(THREADS)
	@cd $$$$(realpath $(2)/fxdm_top/equiv) && $(EQUIV) --config job.yaml > run.log 2>&1; \
	  status=$$$$?; grep -h "Verdict" run.log | cut -c1-240; \
	  if [ $$$$status -ne 0 ]; then echo "equivalence of ECO $(1) failed (exit $$$$status)"; exit 1; fi
	@grep -h "Verdict" $(2)/fxdm_top/equiv/run.log > $$@
endef

# Fault case: one step's netlist against a later step's RTL must come out
# not equivalent. $(call eco_equiv_fault_rules,netlist step,folder,RTL step,folder)
define eco_equiv_fault_rules
equiv-eco-fault: $(2)/fxdm_top/final.def $(4)/rtl/fxdm_top.sv
	@echo "equivalence of ECO $(1)'s netlist with $(3)'s RTL"
	@rm -rf $(2)/equiv_fault && mkdir -p $(2)/equiv_fault/in
	@$(SYNTH) ref --top fxdm_top $$(addprefix --lib ,$(LIBS_SS)) $$(addprefix --blackbox ,$$(fxdm_top_BLACKBOXES)) \
	  --remove-port scan_out -o $(2)/equiv_fault/in/ref.v --findings $(2)/equiv_fault/findings.txt \
	  $$($(3)_RTL_FILES) > $(2)/equiv_fault/ref.log 2>&1 || { tail $(2)/equiv_fault/ref.log; exit 1; }
	@$(PYTHON) tools/equiv/prepare.py --work $(2)/equiv_fault --netlist $(2)/fxdm_top/final.v \
	  --top fxdm_top --remove-port scan_out $(ECO_EQUIV_TIES) $$(addprefix --lib ,$(LIBS_SS)) \
	  --clock core_clk --clock ahb_clk --constant scan_en=0 --set control_rule=off \
	  --findings $(2)/equiv_fault/findings.txt --threads $(THREADS)
	@cd $$$$(realpath $(2)/equiv_fault) && $(EQUIV) --config job.yaml > run.log 2>&1; \
	  status=$$$$?; grep -h "Verdict" run.log | cut -c1-240; \
	  if [ $$$$status -ne 1 ]; then echo "the equivalence job missed a change (exit $$$$status)"; exit 1; fi
	@echo "fault case rejected as it should be"
.PHONY: equiv-eco-fault
endef
