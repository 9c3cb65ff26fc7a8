# Tools of the flow: gatesyn, laypnr, eqcheck
# The layout's own rules are in flow/flow.mk and name no tool.

GATESYN ?= gatesyn
LAYOUT_EXE ?= $(shell command -v laypnr)
EQCHECK ?= eqcheck
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# The layout tool's own commands, sourced by the flow's global route hook
export ROUTE_HOOK_TCL := $(abspath tools/pt_layers.tcl)

TOP ?= ulverston_crf
LANES ?= 3
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_THREADS := 4

# Synthesis
.PHONY: synth
synth: $(SYNTH_NETLIST)

# The sources are copied first, so that the equivalence checks read the same text.
SYNTH_RTL = $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES)))

$(SYNTH_NETLIST): $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk
	@rm -rf $(SYNTH_DIR)/rtl && mkdir -p $(SYNTH_DIR)/rtl
	@cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	@echo "synthesis: $(TOP), LANES=$(LANES), $(words $(RTL_FILES)) sources"
	SYNTH_OUT=$(abspath $(SYNTH_DIR)) SYNTH_TOP=$(TOP) SYNTH_LANES=$(LANES) \
	SYNTH_SOURCES="$(abspath $(SYNTH_RTL))" SYNTH_SDC=$(abspath constraints/func.sdc) CORE_PERIOD_PS=$(FLOW_PERIOD_PS) \
	SYNTH_THREADS=$(SYNTH_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|FLOW-042" $(SYNTH_DIR)/synth.log || true
	@$(PYTHON3) scripts/count_cells.py $(SYNTH_NETLIST) | tee $(SYNTH_DIR)/count.txt

# Clock gating of synthesis, for the list of registers left on hold multiplexers (make
# ungated-groups): the register record, the exceptions and least group size of
# synth.tcl, and the counts of SEQ-011 in the log
SYNTH_REGISTERS := $(SYNTH_DIR)/registers.tsv
SYNTH_GATE_EXCEPT = $(shell sed -n 's/.*-except {\([^}]*\)}.*/\1/p' tools/synth.tcl)
SYNTH_GATE_MIN_BITS = $(shell sed -n 's/.*-min_bits \([0-9]*\).*/\1/p' tools/synth.tcl)
SYNTH_GATE_COUNTS = $(shell sed -n 's/.*\[SEQ-011\][^:]*: \([0-9]*\) clock gates for \([0-9]*\) bits.* no gate for \([0-9]*\) bits in small sets and \([0-9]*\) with a late.*/gates=\1 gated=\2 small=\3 late=\4/p' $(SYNTH_DIR)/synth.log)

# Equivalence of a netlist with the RTL
# eqcheck refuses links and inputs in its own folder, so it runs in the real build
# folder with its inputs one level below.
EQ_LIBS = $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))) \
	$(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_64x256,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# netlist, work folder, hints of its synthesis (its stages and clock gates)
define eq_job
	@rm -rf $(2) && mkdir -p $(2)/in
	@echo "equivalence: $(1) against the RTL"
	$(GATESYN) ref --top $(TOP) -G LANES=$(LANES) $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(2)/in/ref.findings -o $(2)/in/ref.v \
	  $(abspath $(SYNTH_RTL)) > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
	$(PYTHON3) tools/eqcheck.py --netlist $(1) --stages $(3) --work $(2) --top $(TOP) \
	  --libs "$(EQ_LIBS)" --eqcheck $(EQCHECK)
endef

.PHONY: eqcheck eqcheck-place
eqcheck: $(SYNTH_NETLIST) tools/eqcheck.py
	$(call eq_job,$(SYNTH_NETLIST),$(realpath build)/eq/synth,$(abspath $(SYNTH_DIR))/hints)

# The layout's netlist is named by flow/flow.mk, which may be read after this file.
.SECONDEXPANSION:
eqcheck-place: $$(FLOW_WORK)/$$(FLOW_CI_STAGE).v tools/eqcheck.py
	$(call eq_job,$<,$(realpath build)/eq/place,$(abspath $(SYNTH_DIR))/hints)

# Tool-neutral names of the equivalence targets
.PHONY: equiv equiv-place
equiv: eqcheck
equiv-place: eqcheck-place
