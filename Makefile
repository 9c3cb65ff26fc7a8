# Ulverston-CRF build

PYTHON3 ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/ulverston_crf.toml
JOBS ?= 8

# The layout is built for the 1066.7 MHz grade and signed off at both core periods
export CORE_PERIOD_PS ?= 937.5

include tools/tools.mk
include flow/flow.mk
include tools/sim.mk

.PHONY: help model cases check-cases check-model bench mutants coverage early ci signoff

help:
	@echo "make check-model    reference model tests and case files up to date"
	@echo "make model          Murphi models of tile residency (outside CI)"
	@echo "make bench          sign-off checks lock, design and bench on the RTL"
	@echo "make synth          synthesis"
	@echo "make flow-ci        layout through placement with the placed-design checks"
	@echo "make equiv          synthesized netlist against the RTL"
	@echo "make early          early sign-off on the placed design"
	@echo "make ci             everything CI runs"
	@echo "make signoff        every level to GDS, then the whole sign-off"
	@echo "make release        make signoff, the release bars, and doc/release.rst"

# Reference model and cases
cases:
	$(PYTHON3) model/gen_cases.py

check-model:
	$(PYTHON3) model/test_crf_model.py
	$(PYTHON3) model/gen_cases.py --check

model:
	MODEL_BUILD=$(abspath build/model) model/protocol/run.sh

# Sign-off groups on the RTL
bench:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only coverage --out build/signoff/coverage

early: $(FLOW_WORK)/$(FLOW_CI_STAGE).def
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --early $< --out build/signoff/early

# Release 1.2: the patched copy of the design
# eco/format.patch changes the RTL, the reference model, the case generator and the
# testbench of a copy under build/eco/design, and the copy's generator writes its cases.
# rtl/, model/, tb/ and tests/ stay release 1.1's.
ECO_DIR := build/eco
ECO_DESIGN := $(ECO_DIR)/design
ECO_PATCH := eco/format.patch
ECO_CONFIG := signoff/ulverston_crf_eco.toml
ECO_COPIED := rtl model tb tests/cases
ECO_SOURCES = $(shell git ls-files $(ECO_COPIED) 2>/dev/null || find $(ECO_COPIED) -type f)

.PHONY: eco-design eco-bench eco-check-model
eco-design: $(ECO_DESIGN)/applied

$(ECO_DIR)/design.key: $(ECO_PATCH) $(ECO_SOURCES) FORCE
	@mkdir -p $(ECO_DIR)
	@$(PYTHON3) flow/stage_key.py $@ $(ECO_PATCH) $(ECO_SOURCES)

$(ECO_DESIGN)/applied: $(ECO_DIR)/design.key
	@echo "eco: copy the design to $(ECO_DESIGN) and apply $(ECO_PATCH)"
	@rm -rf $(ECO_DESIGN) && mkdir -p $(ECO_DESIGN)/tests
	@tar -cf - $(ECO_SOURCES) | tar -xf - -C $(ECO_DESIGN)
	@patch -p1 -s -d $(ECO_DESIGN) < $(ECO_PATCH)
	@cd $(ECO_DESIGN) && $(PYTHON3) model/gen_cases.py > /dev/null
	@touch $@

eco-check-model: $(ECO_DESIGN)/applied
	cd $(ECO_DESIGN) && $(PYTHON3) model/test_crf_model.py
	cd $(ECO_DESIGN) && $(PYTHON3) model/gen_cases.py --check

eco-bench: $(ECO_DESIGN)/applied
	$(SIGNOFF) run $(ECO_CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/eco_bench

# Whole sign-off and the project's own checks on the routed layout
SIGNOFF_OUT := build/signoff/ulverston_crf
FINAL_DEF := $(FLOW_WORK)/final.def

.PHONY: signoff own-checks grant-loop vt-share layout-check
signoff: flow-final views
	$(SIGNOFF) run $(CONFIG) -j 15 --out $(SIGNOFF_OUT)
	$(MAKE) own-checks

OWN_CHECKS := grant-loop gating-slack vt-share layout-check four-state four-state-netlist lane-clock handoff-sdc-check liberty-check \
	scan-shift

own-checks: grant-loop gating-slack gating-selftest vt-share layout-check four-state four-state-netlist lane-clock handoff-sdc-check liberty-check \
	views-selftest
	$(MAKE) scan-shift SCAN_STAGE=6_final

# Release 1.2: the ECO's whole sign-off and the own checks on its layout
ECO_SIGNOFF_OUT := build/signoff/ulverston_crf-eco
ECO_FINAL_DEF := build/eco/layout/final.def
ECO_NETLIST := build/eco/layout/final.v
ECO_CHAINS := build/flow/results/asap7/ulverston_crf/eco/scan_chains.tsv
ECO_ON_LAYOUT := FINAL_DEF=$(ECO_FINAL_DEF) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT)
ECO_OWN_CHECKS := grant-loop gating-slack vt-share layout-check four-state four-state-netlist eco-lane-clock \
	eco-handoff-sdc-check eco-liberty-check scan-shift eco-changes-check

.PHONY: eco-signoff eco-own-checks
eco-signoff: eco-layout eco-views eco-design $(ECO_SYNTH_NETLIST)
	$(SIGNOFF) run $(ECO_CONFIG) -j 15 --out $(ECO_SIGNOFF_OUT)
	$(MAKE) eco-own-checks

eco-own-checks: eco-layout eco-views eco-design
	$(MAKE) grant-loop gating-slack gating-selftest vt-share $(ECO_ON_LAYOUT)
	$(MAKE) layout-check $(ECO_ON_LAYOUT) LAYOUT_CHAINS=$(ECO_CHAINS) LAYOUT_CHANGES=$(ECO_CHANGES)
	$(MAKE) eco-layout-selftest eco-stage-selftest
	$(MAKE) four-state RTL_DIR=$(ECO_DESIGN)/rtl
	$(MAKE) four-state-netlist FOUR_STATE_NETLIST=$(ECO_NETLIST) FOUR_STATE_REGISTERS=$(ECO_SYNTH_DIR)/registers.tsv \
	  FOUR_STATE_RTL=$(ECO_DESIGN)/rtl
	$(MAKE) eco-lane-clock
	$(MAKE) eco-handoff-sdc-check eco-liberty-check eco-changes-check
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_NETLIST) SCAN_CHAIN_LIST=$(ECO_CHAINS)

# Lane clock gates of the patched copy
.PHONY: eco-lane-clock
eco-lane-clock: eco-design
	$(MAKE) lane-clock RTL_FILES="$(sort $(wildcard $(ECO_DESIGN)/rtl/*.sv))" TB_DIR=$(ECO_DESIGN)/tb

# Worst setup and hold through the ECO's new cells at SS and FF, from the ECO's sign-off
# parasitics; on release 1.1's layout, which lacks the cells, it must fail
ECO_PATHS = PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=constraints/func.sdc CHANGES_FILE=$(ECO_CHANGES) MODE=func \
	openroad -exit -no_splash -no_init -threads 2 scripts/eco_paths.tcl

.PHONY: eco-paths eco-paths-selftest
eco-paths: eco-layout
	@for corner in SS FF; do \
	  DEF_FILE=$(ECO_FINAL_DEF) SPEF_FILE=$(ECO_SIGNOFF_OUT)/parasitics/$$corner.spef CORNER=$$corner $(ECO_PATHS) \
	    > $(ECO_DIR)/paths_$$corner.log 2>&1; status=$$?; grep -E "^(eco paths|FAIL)" $(ECO_DIR)/paths_$$corner.log; \
	  [ $$status -eq 0 ] && grep -q "hold: worst" $(ECO_DIR)/paths_$$corner.log || exit 1; done

eco-paths-selftest: eco-layout
	@echo "selftest: paths through the new cells on release 1.1's layout"
	@if DEF_FILE=$(FINAL_DEF) SPEF_FILE=$(ECO_SIGNOFF_OUT)/parasitics/SS.spef CORNER=SS $(ECO_PATHS) \
	  > $(ECO_DIR)/paths_selftest.log 2>&1; then echo "selftest: the report passed a layout without the new cells"; exit 1; fi
	@grep "^FAIL eco paths" $(ECO_DIR)/paths_selftest.log

# Paths of a routed layout at the core period from its own sign-off parasitics, with setup
# at SS and hold at FF in both modes, one corner a session
PERIOD_DEF ?= $(ECO_FINAL_DEF)
PERIOD_SPEF_DIR ?= $(ECO_SIGNOFF_OUT)/parasitics
PERIOD_OTHER_SPEF ?= $(SIGNOFF_OUT)/parasitics/SS.spef
PERIOD_BASE_PS := 1000
PERIOD_OUT := build/period
PERIOD_PATHS = PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(PERIOD_DEF) openroad -exit -no_splash -no_init -threads 4 \
	scripts/period_paths.tcl

.PHONY: period-paths period-baseline period-paths-selftest
period-paths:
	@status=0; for mode in func shift; do for corner in SS FF; do \
	  out=$(PERIOD_OUT)/$(CORE_PERIOD_PS)/$${mode}_$${corner}; mkdir -p $$out; \
	  SPEF_FILE=$(PERIOD_SPEF_DIR)/$$corner.spef SDC_FILE=constraints/$$mode.sdc MODE=$$mode CORNER=$$corner \
	    OUT_DIR=$$out $(PERIOD_PATHS) > $$out/run.log 2>&1 || status=1; \
	  grep -E "^(period_paths: $$mode |FAIL)" $$out/run.log; done; done; exit $$status

# Setup at SS at 1.0 GHz, with the endpoints that the shorter period would take below zero
period-baseline:
	@out=$(PERIOD_OUT)/baseline; mkdir -p $$out; \
	  CORE_PERIOD_PS=$(PERIOD_BASE_PS) MARGIN_PS=$$(awk 'BEGIN { print $(PERIOD_BASE_PS) - $(CORE_PERIOD_PS) }') \
	  SPEF_FILE=$(PERIOD_SPEF_DIR)/SS.spef SDC_FILE=constraints/func.sdc MODE=func CORNER=SS OUT_DIR=$$out \
	  $(PERIOD_PATHS) > $$out/run.log 2>&1; status=$$?; grep -E "^(period_paths: func |FAIL)" $$out/run.log; exit $$status

# The paths, given parasitics of another layout or none, must fail
period-paths-selftest:
	@mkdir -p $(PERIOD_OUT)/selftest
	@echo "selftest: period paths with the parasitics of $(PERIOD_OTHER_SPEF)"
	@if SPEF_FILE=$(PERIOD_OTHER_SPEF) SDC_FILE=constraints/func.sdc MODE=func CORNER=SS \
	  OUT_DIR=$(PERIOD_OUT)/selftest/other $(PERIOD_PATHS) > $(PERIOD_OUT)/selftest/other.log 2>&1; then \
	  echo "selftest: the paths passed the parasitics of another layout"; exit 1; fi
	@grep "^FAIL period_paths" $(PERIOD_OUT)/selftest/other.log
	@grep -q "^FAIL period_paths: .* loaded nets have no parasitics" $(PERIOD_OUT)/selftest/other.log
	@echo "selftest: period paths without a SPEF file"
	@if SPEF_FILE=$(PERIOD_OUT)/selftest/none.spef SDC_FILE=constraints/func.sdc MODE=func CORNER=FF \
	  OUT_DIR=$(PERIOD_OUT)/selftest/none $(PERIOD_PATHS) > $(PERIOD_OUT)/selftest/none.log 2>&1; then \
	  echo "selftest: the paths passed without a SPEF file"; exit 1; fi
	@grep "^FAIL period_paths: no file" $(PERIOD_OUT)/selftest/none.log

# The ECO register check, given a new register behind a clock gate, must fail
ECO_SELFTEST := build/eco/layout/selftest

.PHONY: eco-layout-selftest
eco-layout-selftest: eco-layout
	@$(PYTHON3) scripts/eco_bad_inputs.py $(ECO_SELFTEST) $(ECO_FINAL_DEF) 'u_cdc.cfg_format$$_DFFE_PP_'
	@echo "selftest: layout check with the new register on a gated leaf"
	@if $(PYTHON3) scripts/check_layout.py --def $(ECO_SELFTEST)/eco_register_gated.def \
	  --floorplan $(FLOW_WORK)/2_floorplan.def --chains $(ECO_CHAINS) --settings flow/config.mk \
	  $(foreach lef,$(FLOW_LEFS),--lef $(lef)) --changes $(ECO_CHANGES) > $(ECO_SELFTEST)/gated.log 2>&1; then \
	  echo "selftest: the layout check passed a new register behind a clock gate"; exit 1; fi
	@grep "FAIL: u_cdc.cfg_format" $(ECO_SELFTEST)/gated.log

# Release: the whole sign-off and the own checks, then the release bars, then the record
# of the hand-off files
RELEASE_OUT := build/signoff/release

# Release 1.2 is the ECO: the base's whole sign-off and own checks, then the ECO's, then
# the release bars on the ECO's configuration. Release 1.1's record, doc/release.rst, was
# made by make release at its own commit.
.PHONY: release
release: signoff eco-signoff
	$(SIGNOFF) run $(ECO_CONFIG) -j 15 --release --out $(RELEASE_OUT)
	$(PYTHON3) scripts/release_manifest.py --views $(ECO_VIEWS) --report $(ECO_SIGNOFF_OUT)/report.json \
	  --release-report $(RELEASE_OUT)/report.json $(foreach check,$(ECO_OWN_CHECKS),--passed $(check)) \
	  --run "of make eco-signoff ($(ECO_SIGNOFF_OUT))" --title "Ulverston-CRF release 1.2 files" \
	  --made-by "\`\`make eco-views\`\`" --alias liberty-check=eco-liberty-check \
	  --alias handoff-sdc-check=eco-handoff-sdc-check -o doc/release-1.2.rst

# Worst setup and hold paths by mode and corner, from a whole sign-off's report
.PHONY: worst-paths
worst-paths:
	@$(PYTHON3) scripts/worst_paths.py $(SIGNOFF_OUT)/report.json

# Clock gating slack in each mode at SS and FF, from the signed-off parasitics
GATING_RUN = PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(FINAL_DEF) SDC_FILE=$(1) MODE=$(2) CORNER=$(3) \
	SPEF_FILE=$(SIGNOFF_OUT)/parasitics/$(3).spef openroad -exit -no_splash -no_init -threads 2 scripts/gating_slack.tcl

.PHONY: gating-slack gating-selftest
gating-slack: $(FINAL_DEF)
	@mkdir -p build/gating
	@echo "gating: clock gate enables at SS and FF in both modes, from the signed-off parasitics"
	@status=0; for mode in func shift; do for corner in SS FF; do \
	  $(call GATING_RUN,constraints/$$mode.sdc,$$mode,$$corner) > build/gating/$${mode}_$${corner}.log 2>&1 || status=1; \
	  grep -E "^(gating|PASS|FAIL)" build/gating/$${mode}_$${corner}.log; done; done; exit $$status

# The gating check, given constraints that no gate enable meets, must fail
gating-selftest: $(FINAL_DEF)
	@mkdir -p build/gating
	@echo "selftest: gating check with 950 ps of setup uncertainty (tests/gating/late.sdc)"
	@if $(call GATING_RUN,tests/gating/late.sdc,func,SS) > build/gating/selftest.log 2>&1; then \
	  echo "selftest: the gating check passed a bad input"; exit 1; fi
	@grep -E "^FAIL gating" build/gating/selftest.log

grant-loop: $(FINAL_DEF)
	@echo "grant loop: worst slack at SS from the signed-off parasitics, and the clock gate enables"
	DEF_FILE=$< SDC_FILE=constraints/func.sdc SPEF_FILE=$(SIGNOFF_OUT)/parasitics/SS.spef CLOCK_TREE_BUILT=1 \
	  PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit -no_splash -no_init -threads $(FLOW_THREADS) scripts/grant_loop.tcl

vt-share: $(FINAL_DEF)
	$(PYTHON3) scripts/vt_share.py $<

LAYOUT_CHAINS ?= $(FLOW_RESULTS)/scan_chains.tsv
LAYOUT_CHANGES ?=

layout-check: $(FINAL_DEF) $(FLOW_WORK)/2_floorplan.def
	$(PYTHON3) scripts/check_layout.py --def $< --floorplan $(FLOW_WORK)/2_floorplan.def \
	  --chains $(LAYOUT_CHAINS) --settings flow/config.mk $(foreach lef,$(FLOW_LEFS),--lef $(lef)) \
	  $(if $(LAYOUT_CHANGES),--changes $(LAYOUT_CHANGES))

# Register groups left on hold multiplexers by clock gating, with the worst setup slack
# of each at SS on the routed layout
UNGATED := $(FLOW_WORK)/ungated
UNGATED_DEF ?= $(FINAL_DEF)
UNGATED_SPEF ?= $(FLOW_RESULTS)/6_final.spef
UNGATED_TABLE ?= runs/ungated-groups.rst
UNGATED_SOURCE ?= $(patsubst $(CURDIR)/%,%,$(abspath $(UNGATED_DEF))) and $(patsubst $(CURDIR)/%,%,$(abspath $(UNGATED_SPEF)))

.PHONY: ungated-groups
ungated-groups: $(SYNTH_NETLIST) $(UNGATED_DEF)
	@mkdir -p $(UNGATED)
	@$(PYTHON3) scripts/ungated_groups.py list --netlist $(SYNTH_NETLIST) --registers $(SYNTH_REGISTERS) \
	  --except "$(SYNTH_GATE_EXCEPT)" --min-bits "$(SYNTH_GATE_MIN_BITS)" --counts "$(SYNTH_GATE_COUNTS)" \
	  -o $(UNGATED)/groups.tsv
	@echo "ungated: worst setup slack of each group at SS"
	@PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(UNGATED_DEF) SDC_FILE=constraints/func.sdc SPEF_FILE=$(UNGATED_SPEF) \
	  GROUPS_FILE=$(UNGATED)/groups.tsv OUT_FILE=$(UNGATED)/slack.tsv openroad -exit -no_splash -no_init \
	  -threads $(FLOW_THREADS) scripts/ungated_slack.tcl > $(UNGATED)/slack.log 2>&1; status=$$?; \
	  grep -E "^(ungated|FAIL)" $(UNGATED)/slack.log; [ $$status -eq 0 ]
	@$(PYTHON3) scripts/ungated_groups.py table --groups $(UNGATED)/groups.tsv --slack $(UNGATED)/slack.tsv \
	  --source "$(UNGATED_SOURCE)" -o $(UNGATED_TABLE)

# Power by group, the SRAMs counted once, on the workload activity of a whole sign-off
POWER_OUT ?= $(SIGNOFF_OUT)
POWER_DIR := build/power
POWER_LIMIT := 0.1
POWER_GROUPS = PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=constraints/func.sdc UNANNOTATED_LIMIT=$(POWER_LIMIT) \
	openroad -exit -no_splash -no_init -threads 4 scripts/power_groups.tcl

.PHONY: power-groups power-selftest
power-groups:
	@mkdir -p $(POWER_DIR)
	@OUT_DIR=$(POWER_OUT) WORK_DIR=$(POWER_DIR) TSV_FILE=$(POWER_DIR)/power_groups.tsv $(POWER_GROUPS)

# The power groups, fed each wrong input, must fail on it.
POWER_SELFTEST := $(POWER_DIR)/selftest

# label, folder of the wrong input, text of the failure
define power_failure
	@echo "selftest: $(1)"
	@OUT_DIR=$(POWER_SELFTEST)/$(2) WORK_DIR=$(POWER_SELFTEST)/$(2) TSV_FILE=$(POWER_SELFTEST)/$(2).tsv \
	  $(POWER_GROUPS) > $(POWER_SELFTEST)/$(2).log 2>&1; status=$$?; grep "^FAIL" $(POWER_SELFTEST)/$(2).log; \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL power_groups: $(3)" $(POWER_SELFTEST)/$(2).log; then \
	    echo "selftest: the power groups did not fail on $(1)"; exit 1; fi
endef

power-selftest:
	@rm -rf $(POWER_SELFTEST) && mkdir -p $(POWER_SELFTEST)
	@OUT_DIR=$(POWER_OUT) BAD_DIR=$(POWER_SELFTEST) openroad -exit -no_splash -no_init scripts/power_bad_inputs.tcl \
	  > $(POWER_SELFTEST)/bad_inputs.log 2>&1 || { tail -20 $(POWER_SELFTEST)/bad_inputs.log; exit 1; }
	$(call power_failure,a sign-off folder without activity,no_activity,no activity file)
	$(call power_failure,the activity of another netlist,other_netlist,.* of the cell pins have no activity)
	@grep -q "^FAIL power_groups: .* of the activity entries name no pin or port" $(POWER_SELFTEST)/other_netlist.log \
	  || { echo "selftest: the power groups did not fail on the activity entries of another netlist"; exit 1; }
	$(call power_failure,parasitics of 1000 nets,few_parasitics,.* of the nets have no parasitics)
	$(call power_failure,a layout without SRAMs,no_srams,no cell falls in the group srams)
	@echo "selftest: the power groups failed on every wrong input"
