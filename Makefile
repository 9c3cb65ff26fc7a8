# Ulverston-CRF build

PYTHON3 ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/ulverston_crf.toml
CONFIG_1067 := signoff/ulverston_crf_1067.toml
JOBS ?= 8

# The layout is built for the 1066.7 MHz grade and signed off at both core periods.
# FLOW_PERIOD_PS is the layout's own, fixed; CORE_PERIOD_PS is the period that a check
# reads, and changing it never rebuilds the layout.
FLOW_PERIOD_PS := 937.5
export CORE_PERIOD_PS ?= $(FLOW_PERIOD_PS)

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

# Sign-off groups on the RTL, at each speed grade
bench:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench
	$(SIGNOFF) run $(CONFIG_1067) -j $(JOBS) --only lock,design,bench --out build/signoff/bench_1067

mutants:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only coverage --out build/signoff/coverage

early: $(FLOW_WORK)/$(FLOW_CI_STAGE).def
	$(SIGNOFF) run $(CONFIG_1067) -j $(JOBS) --early $< --out build/signoff/early

# Whole sign-offs and the project's own checks on the routed layout
# One layout serves both speed grades. Each grade has its own configuration and sign-off
# folder, and the checks that depend on the period run once for each grade.
SIGNOFF_OUT := build/signoff/ulverston_crf_1067
FINAL_DEF := $(FLOW_WORK)/final.def

# grade: its configuration, sign-off folder and core period
GRADE_CONFIG_1067 := $(CONFIG_1067)
GRADE_CONFIG_1000 := $(CONFIG)
GRADE_ARGS = VIEW_GRADE=$(1) CORE_PERIOD_PS=$(PERIOD_PS_$(1)) SIGNOFF_OUT=$(SIGNOFF_OUT_$(1))

.PHONY: signoff signoff-1067 signoff-1000 own-checks grade-checks grant-loop vt-share layout-check
# One whole sign-off at a time, then the own checks, which read the sign-offs' parasitics.
# The grades' targets are phony, so they have a static pattern rule: make looks for no
# implicit rule for a phony target.
signoff:
	$(MAKE) signoff-1067
	$(MAKE) signoff-1000
	$(MAKE) own-checks

signoff-1067 signoff-1000: signoff-%: flow-final views
	$(SIGNOFF) run $(GRADE_CONFIG_$*) -j 15 --out $(SIGNOFF_OUT_$*)

# The power groups of each grade compare each SRAM's clock rate with its access rate, so
# the access rates run first.
GRADE_CHECKS := grant-loop gating-slack handoff-sdc-check liberty-check power-groups macro-clocks
OWN_CHECKS := vt-share layout-check lane-count four-state four-state-netlist lane-clock late-read reset-ports prefetch-victim scan-shift \
	spare-cells access-rates hold-buffers $(foreach grade,$(VIEW_GRADES),$(addsuffix @$(grade),$(GRADE_CHECKS)))

own-checks: vt-share layout-check lane-count lane-count-selftest four-state four-state-netlist lane-clock late-read late-read-selftest \
	reset-ports reset-ports-selftest prefetch-victim prefetch-victim-selftest spare-cells spare-cells-selftest \
	access-rates access-rates-selftest \
	hold-buffers hold-buffers-selftest
	$(MAKE) scan-shift SCAN_STAGE=6_final SCAN_CHAIN_LIST=$(LAYOUT_CHAINS)
	$(MAKE) grade-checks $(call GRADE_ARGS,1067)
	$(MAKE) grade-checks $(call GRADE_ARGS,1000)
	$(MAKE) power-selftest macro-clocks-selftest $(call GRADE_ARGS,1067)

grade-checks: $(GRADE_CHECKS) gating-selftest views-selftest

# Paths of a routed layout at the core period from its own sign-off parasitics, with setup
# at SS and hold at FF in both modes, one corner a session
# Release 1.2's routed layout was timed so (runs/speed-grade-measure.rst), with PERIOD_DEF and
# PERIOD_SPEF_DIR naming its DEF and sign-off parasitics; the self-test needs PERIOD_OTHER_SPEF,
# parasitics of another layout.
PERIOD_DEF ?= $(FINAL_DEF)
PERIOD_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
PERIOD_OTHER_SPEF ?=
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

# Each grade's release run (a whole sign-off with the release bars, in the grade's sign-off
# folder), the own checks, then the record of the hand-off files, written by this run
# The views are independent files, so they are built four at a time once the layout is.
.PHONY: release
release:
	$(MAKE) flow-final
	$(MAKE) -j 4 views
	$(SIGNOFF) run $(CONFIG_1067) -j 15 --release --out $(SIGNOFF_OUT_1067)
	$(SIGNOFF) run $(CONFIG) -j 15 --release --out $(SIGNOFF_OUT_1000)
	$(MAKE) own-checks
	$(PYTHON3) scripts/release_manifest.py --views $(VIEWS) \
	  $(foreach grade,$(VIEW_GRADES),--grade $(grade):$(grade):$(SIGNOFF_OUT_$(grade))/report.json) \
	  $(foreach check,$(OWN_CHECKS),--passed $(check)) --title "Ulverston-CRF release 1.5.2 files" -o doc/release-1.5.2.rst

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
	@echo "grant loop: worst slack at SS and $(CORE_PERIOD_PS) ps from the signed-off parasitics, and the clock gate enables"
	DEF_FILE=$< SDC_FILE=constraints/func.sdc SPEF_FILE=$(SIGNOFF_OUT)/parasitics/SS.spef CLOCK_TREE_BUILT=1 \
	  PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit -no_splash -no_init -threads $(FLOW_THREADS) scripts/grant_loop.tcl

vt-share: $(FINAL_DEF)
	$(PYTHON3) scripts/vt_share.py $<

LAYOUT_CHAINS ?= $(FLOW_RESULTS)/scan_chains_cts.tsv
LAYOUT_CHANGES ?=

layout-check: $(FINAL_DEF) $(FLOW_WORK)/2_floorplan.def
	$(PYTHON3) scripts/check_layout.py --def $< --floorplan $(FLOW_WORK)/2_floorplan.def \
	  --chains $(LAYOUT_CHAINS) --settings flow/config.mk $(foreach lef,$(FLOW_LEFS),--lef $(lef)) \
	  $(if $(LAYOUT_CHANGES),--changes $(LAYOUT_CHANGES))

# Spare cells: the committed list, written from the final layout once every spare there
# is found in its group, tied, unloaded, and each spare flop clocked and stitched
# With SPARE_CHANGES, an ECO's change list, the spares it names must be wired as it says,
# and the list gives the net that each of them drives.
SPARE_LIST := $(VIEWS)/ulverston_crf_spare_cells.tsv
SPARE_PLAN ?= $(FLOW_RESULTS)/spares.tsv
SPARE_CHANGES ?=
SPARE_CELLS = $(PYTHON3) scripts/spare_cells.py --plan $(SPARE_PLAN) --chains $(LAYOUT_CHAINS) \
	$(foreach lef,$(FLOW_LEFS),--lef $(lef))
SPARE_SELFTEST := build/spare/selftest
SPARE_SELFTEST_GROUP := 20

.PHONY: spare-cells spare-cells-selftest
spare-cells: $(FINAL_DEF)
	@mkdir -p $(dir $(SPARE_LIST))
	@$(SPARE_CELLS) --def $< --source $(patsubst $(CURDIR)/%,%,$(abspath $<)) \
	  $(if $(SPARE_CHANGES),--changes $(SPARE_CHANGES)) -o $(SPARE_LIST)

# The list is a hand-off view, committed in views/1.3 and compared by the sign-off
views: $(SPARE_LIST)

$(SPARE_LIST): $(FINAL_DEF) scripts/spare_cells.py
	@$(MAKE) --no-print-directory spare-cells

# label, wrong layout, text of the failure, more options
define spare_failure
	@echo "selftest: spare list on a layout with $(1)"
	@$(SPARE_CELLS) --def $(SPARE_SELFTEST)/$(2).def $(4) -o $(SPARE_SELFTEST)/$(2).tsv > $(SPARE_SELFTEST)/$(2).log 2>&1; \
	  status=$$?; grep "FAIL" $(SPARE_SELFTEST)/$(2).log | head -3; \
	  if [ $$status -ne 1 ] || ! grep -q "FAIL: [0-9]* $(3)" $(SPARE_SELFTEST)/$(2).log; then \
	    echo "selftest: the spare list did not fail on $(1)"; exit 1; fi
endef

# The spare list, given a layout that lacks or breaks a spare, must fail. Given a small ECO
# on one group's spares and its change list, it must pass, and fail on ECO copies that
# do not follow the list.
SPARE_ECO_CHANGES := --changes $(SPARE_SELFTEST)/eco.changes

spare-cells-selftest: $(FINAL_DEF)
	@rm -rf $(SPARE_SELFTEST) && mkdir -p $(SPARE_SELFTEST)
	@$(PYTHON3) scripts/spare_bad_inputs.py $(SPARE_SELFTEST) $< $(SPARE_SELFTEST_GROUP)
	$(call spare_failure,a spare NAND2 removed,spare_missing,planned spares missing)
	$(call spare_failure,a spare NOR2 input on scan_mode,spare_untied,spare inputs not on their group's tie cells)
	$(call spare_failure,a spare inverter driving scan_mode's net,spare_loaded,spare outputs loaded)
	$(call spare_failure,the spare flop behind a clock gate,spare_flop_gated,spare flops off core_clk)
	@echo "selftest: spare list on an ECO copy that follows its change list"
	@$(SPARE_CELLS) --def $(SPARE_SELFTEST)/eco.def $(SPARE_ECO_CHANGES) -o $(SPARE_SELFTEST)/eco.tsv \
	  > $(SPARE_SELFTEST)/eco.log 2>&1 || { grep "FAIL" $(SPARE_SELFTEST)/eco.log; exit 1; }
	@grep "^# 2 used spares: 2 in group $(SPARE_SELFTEST_GROUP)$$" $(SPARE_SELFTEST)/eco.tsv
	@grep -P "^$(SPARE_SELFTEST_GROUP)\t.*\tspare_g$(SPARE_SELFTEST_GROUP)_eco_(nand|d)$$" $(SPARE_SELFTEST)/eco.tsv
	$(call spare_failure,a used NAND2 input on scan_mode against the change list,eco_disagrees,used spares not as the change list says,$(SPARE_ECO_CHANGES))
	$(call spare_failure,a flop D left on its net against the change list,eco_not_moved,moved pins not on their nets,$(SPARE_ECO_CHANGES))
	$(call spare_failure,a spare that the change list does not name off its tie,eco_unnamed,spare inputs not on their group's tie cells,$(SPARE_ECO_CHANGES))
	@echo "selftest: the spare list failed on every wrong layout"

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
ACCESS_FILE ?= build/sim/access_rates/rates.tsv
POWER_RUN = PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=constraints/func.sdc UNANNOTATED_LIMIT=$(POWER_LIMIT) \
	openroad -exit -no_splash -no_init -threads 4 scripts/power_groups.tcl
POWER_GROUPS = ACCESS_FILE=$(ACCESS_FILE) $(POWER_RUN)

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
	@echo "selftest: access rates with the output buffer's at 0.1"
	@mkdir -p $(POWER_SELFTEST)/overclocked
	@awk -F'\t' 'BEGIN { OFS = "\t" } $$2 == "u_out.u_ram" { $$NF = "0.1000" } { print }' $(ACCESS_FILE) \
	  > $(POWER_SELFTEST)/overclocked/rates.tsv
	@OUT_DIR=$(POWER_OUT) WORK_DIR=$(POWER_SELFTEST)/overclocked TSV_FILE=$(POWER_SELFTEST)/overclocked.tsv \
	  ACCESS_FILE=$(POWER_SELFTEST)/overclocked/rates.tsv $(POWER_RUN) > $(POWER_SELFTEST)/overclocked.log 2>&1; \
	  status=$$?; grep "^FAIL" $(POWER_SELFTEST)/overclocked.log; \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL power_groups: u_out.u_ram is clocked in" $(POWER_SELFTEST)/overclocked.log; then \
	    echo "selftest: the power groups did not fail on an SRAM clocked more often than accessed"; exit 1; fi
	@echo "selftest: the power groups failed on every wrong input"

# SRAM access rates on the workload run of the RTL, at both core periods: the
# cycles with each macro's enable flop high over all core_clk cycles of the run
ACCESS_DESIGN ?= .
ACCESS_OUT := build/sim/access_rates
ACCESS_MACROS := 10
ACCESS_BENCH = $(addprefix $(ACCESS_DESIGN)/tb/,crf_tb_pkg.sv crf_tb_apb_driver.sv crf_tb_axi_memory.sv \
	crf_tb_stream_sink.sv crf_tb_passthrough.sv crf_tb.sv)
ACCESS_RATES = $(PYTHON3) scripts/access_rates.py --macros $(sort $(wildcard $(ACCESS_DESIGN)/model/macros/*.sv)) \
	--bench $(ACCESS_BENCH) --expect $(ACCESS_MACROS) --simulator "$(ACCESS_RATES_SIM)"
ACCESS_SELFTEST := $(ACCESS_OUT)/selftest

.PHONY: access-rates access-rates-selftest
access-rates:
	@$(ACCESS_RATES) --rtl $(sort $(wildcard $(ACCESS_DESIGN)/rtl/*.sv)) \
	  $(foreach grade,$(VIEW_GRADES),--period-ps $(PERIOD_PS_$(grade))) --work $(ACCESS_OUT) -o $(ACCESS_OUT)/rates.tsv

# label, folder, more options, text of the failure
define access_failure
	@echo "selftest: access rates with $(1)"
	@$(ACCESS_RATES) --period-ps $(PERIOD_PS_1067) --work $(ACCESS_SELFTEST)/$(2) $(3) > $(ACCESS_SELFTEST)/$(2).log 2>&1; \
	  status=$$?; grep "^FAIL" $(ACCESS_SELFTEST)/$(2).log; \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL access_rates: $(4)" $(ACCESS_SELFTEST)/$(2).log; then \
	    echo "selftest: the access rates did not fail on $(1)"; exit 1; fi
endef

# The rates must fail on RTL that lacks a macro, on a monitor path that the bench does
# not have, and on a run stopped before the bench's end.
ACCESS_RTL = $(sort $(wildcard $(ACCESS_DESIGN)/rtl/*.sv))

access-rates-selftest:
	@rm -rf $(ACCESS_SELFTEST) && mkdir -p $(ACCESS_SELFTEST)/rtl
	@cp $(ACCESS_RTL) $(ACCESS_SELFTEST)/rtl/
	@sed -i 's/fakeram7_64x256 u_ram/descriptor_ram u_ram/' $(ACCESS_SELFTEST)/rtl/crf_box_store.sv
	$(call access_failure,the box store's macro replaced by a module,replaced,--rtl $(ACCESS_SELFTEST)/rtl/*.sv,9 SRAM macros found)
	$(call access_failure,the design under another name in the bench,no_root,--rtl $(ACCESS_RTL) --root crf_tb.missing,the simulator gave exit)
	$(call access_failure,the run stopped at 20 us,stopped,--rtl $(ACCESS_RTL) --plusargs "+test=workload +case=workload +access_stop_ns=20000",the workload run did not finish)
	@echo "selftest: the access rates failed on every bad input"

# Hold buffers of a layout or netlist, each chain followed to its final loads and counted
# by what those are: scan inputs, flop data inputs, logic, SRAM pins or output ports
HOLD_LAYOUT ?= $(FINAL_DEF)
HOLD_OUT := build/hold_buffers
HOLD_BUFFERS = $(PYTHON3) scripts/hold_buffers.py $(foreach lef,$(FLOW_LEFS),--lef $(lef))
HOLD_SELFTEST := $(HOLD_OUT)/selftest

.PHONY: hold-buffers hold-buffers-selftest
hold-buffers: $(HOLD_LAYOUT)
	@mkdir -p $(HOLD_OUT)
	@$(HOLD_BUFFERS) $< --list $(HOLD_OUT)/$(notdir $(basename $<)).tsv

# label, input, text of the failure
define hold_failure
	@echo "selftest: hold buffers of $(1)"
	@$(HOLD_BUFFERS) $(2) > $(2).log 2>&1; status=$$?; grep "^FAIL" $(2).log; \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL hold_buffers: .*$(3)" $(2).log; then \
	    echo "selftest: the hold buffer count did not fail on $(1)"; exit 1; fi
endef

# The count must fail on a layout whose hold buffers are renamed, on a DEF cut off in its
# nets and on a netlist with a statement that is no instance.
hold-buffers-selftest: $(HOLD_LAYOUT)
	@rm -rf $(HOLD_SELFTEST) && mkdir -p $(HOLD_SELFTEST)
	@sed -E 's/(^| )hold([0-9]+)/\1held\2/g' $< > $(HOLD_SELFTEST)/renamed.def
	@awk '{ print } /^NETS/ { nets = 1 } nets && ++lines > 5000 { exit }' $< > $(HOLD_SELFTEST)/cut.def
	@printf 'module broken (a, y);\n  input a;\n  output y;\n  BUFx2_ASAP7_75t_R hold1 (.A(a), .Y(y));\n  y = a & ;\nendmodule\n' \
	  > $(HOLD_SELFTEST)/broken.v
	$(call hold_failure,a layout without hold buffers,$(HOLD_SELFTEST)/renamed.def,no instance named)
	$(call hold_failure,a DEF cut off in its nets,$(HOLD_SELFTEST)/cut.def,no complete NETS section)
	$(call hold_failure,a netlist that cannot be read,$(HOLD_SELFTEST)/broken.v,cannot read)
	@echo "selftest: the hold buffer count failed on every bad input"

# SRAM clock arrival against the flops on its pins, at SS and FF, from a sign-off run's
# parasitics: the flops that drive its inputs and those that capture its read data,
# the worst hold into its inputs at FF and the worst setup from its read data at SS
MACRO_CLOCK_DEF ?= $(FINAL_DEF)
MACRO_CLOCK_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
MACRO_CLOCK_OUT := build/macro_clocks
MACRO_CLOCKS = PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=constraints/func.sdc \
	openroad -exit -no_splash -no_init -threads 4 scripts/macro_clocks.tcl

.PHONY: macro-clocks macro-clocks-selftest
macro-clocks: $(MACRO_CLOCK_DEF)
	@status=0; for corner in SS FF; do out=$(MACRO_CLOCK_OUT)/$(CORE_PERIOD_PS); mkdir -p $$out; \
	  DEF_FILE=$< SPEF_FILE=$(MACRO_CLOCK_SPEF_DIR)/$$corner.spef CORNER=$$corner OUT_FILE=$$out/$$corner.tsv \
	    $(MACRO_CLOCKS) > $$out/$$corner.log 2>&1 || status=1; \
	  grep -E "^(macro_clocks|FAIL)" $$out/$$corner.log; done; exit $$status

# The arrivals must fail without a SPEF file and with the parasitics of the first
# thousand nets alone.
MACRO_CLOCK_SELFTEST := $(MACRO_CLOCK_OUT)/selftest

macro-clocks-selftest: $(MACRO_CLOCK_DEF)
	@rm -rf $(MACRO_CLOCK_SELFTEST) && mkdir -p $(MACRO_CLOCK_SELFTEST)
	@echo "selftest: macro clocks without a SPEF file"
	@if DEF_FILE=$< SPEF_FILE=$(MACRO_CLOCK_SELFTEST)/none.spef CORNER=SS OUT_FILE=$(MACRO_CLOCK_SELFTEST)/none.tsv \
	  $(MACRO_CLOCKS) > $(MACRO_CLOCK_SELFTEST)/none.log 2>&1; then \
	  echo "selftest: the macro clocks passed without a SPEF file"; exit 1; fi
	@grep "^FAIL macro_clocks: no file" $(MACRO_CLOCK_SELFTEST)/none.log
	@awk '/^\*D_NET/ { nets++ } nets > 1000 { exit } { print }' $(MACRO_CLOCK_SPEF_DIR)/SS.spef \
	  > $(MACRO_CLOCK_SELFTEST)/few.spef
	@echo "selftest: macro clocks with the parasitics of 1000 nets"
	@if DEF_FILE=$< SPEF_FILE=$(MACRO_CLOCK_SELFTEST)/few.spef CORNER=SS OUT_FILE=$(MACRO_CLOCK_SELFTEST)/few.tsv \
	  $(MACRO_CLOCKS) > $(MACRO_CLOCK_SELFTEST)/few.log 2>&1; then \
	  echo "selftest: the macro clocks passed with the parasitics of 1000 nets"; exit 1; fi
	@grep "^FAIL macro_clocks: .* loaded nets have no parasitics" $(MACRO_CLOCK_SELFTEST)/few.log
	@echo "selftest: the macro clocks failed on every bad input"
