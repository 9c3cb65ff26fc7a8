# Layout flow

PYTHON3 ?= python3
FLOW_WORK := $(abspath build/flow)
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/ulverston_crf/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/ulverston_crf/base
FLOW_KEYS := $(FLOW_WORK)/keys
FLOW_THREADS := 8
FLOW_COMMON := flow/config.mk@Design flow/config.mk@Libraries flow/config.mk@Run flow/layer_rc.tcl

# The platform sets its own list of cells to leave out, so it is given here.
# DFFHQx4 has no scan twin; SDFH stays free so that repair can size the scan flops.
# The RVT clock gates without DC stay free, so that repair and the tree can size them.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* ICG*DC_* ICG*_75t_L ICG*_75t_SL

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile CORE_PERIOD_PS=$(FLOW_PERIOD_PS) \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(LAYOUT_EXE) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

# A stage's key holds a digest of its inputs and its settings, and is rewritten only
# when that changes, so a stage reruns only when the content of its inputs changes.
FLOW_KEY = $(PYTHON3) flow/stage_key.py $(FLOW_KEYS)/$(1).key $(2) $(FLOW_COMMON) \
	DONT_USE="$(FLOW_DONT_USE)" THREADS=$(FLOW_THREADS) CORE_PERIOD_PS=$(FLOW_PERIOD_PS)

# stage name, its inputs, its sections of the settings; the stage writes RESULTS/name.odb
define flow_stage
$(FLOW_KEYS)/$(1).key: $(2) flow/config.mk FORCE
	@$$(call FLOW_KEY,$(1),$(2) $(foreach section,$(3),flow/config.mk@$(section)))

$(FLOW_RESULTS)/$(1).odb: $(FLOW_KEYS)/$(1).key
	@echo "flow: $(1)"
	@$$(ORFS) do-$(1) > /dev/null 2>&1 || { tail -30 $(FLOW_LOGS)/$(1).log; exit 1; }
	@grep -E "^(Floorplan|Bank row|Spares|Scan|Chain|Region)" $(FLOW_LOGS)/$(1).log || true
endef

# Synthesized netlist, with scan flops, and constraints as the flow's first results
$(FLOW_KEYS)/1_synth.key: $(SYNTH_NETLIST) constraints/func.sdc flow/scan_swap.py FORCE
	@$(call FLOW_KEY,1_synth,$(SYNTH_NETLIST) constraints/func.sdc flow/scan_swap.py)

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_KEYS)/1_synth.key
	@mkdir -p $(FLOW_RESULTS)
	@$(PYTHON3) flow/scan_swap.py $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	@$(ORFS) do-1_synth > /dev/null 2>&1 || { tail -30 $(FLOW_LOGS)/1_synth.log; exit 1; }

# Floorplan
$(eval $(call flow_stage,2_1_floorplan,$(FLOW_RESULTS)/1_synth.odb flow/floorplan.tcl,Floorplan))
$(eval $(call flow_stage,2_2_floorplan_macro,$(FLOW_RESULTS)/2_1_floorplan.odb flow/macros.tcl flow/regions.tcl,Floorplan))
$(eval $(call flow_stage,2_3_floorplan_tapcell,$(FLOW_RESULTS)/2_2_floorplan_macro.odb flow/tapcell.tcl,Floorplan))
$(eval $(call flow_stage,2_4_floorplan_pdn,$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb flow/pdn.tcl,Floorplan))

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/2_4_floorplan_pdn.odb
	@$(ORFS) do-2_floorplan do-2_floorplan.sdc > /dev/null

# Placement
SPARE_NAMES := $(shell sed -n 's/^export SPARE_NAMES = //p' flow/config.mk)
$(eval $(call flow_stage,3_1_place_gp_skip_io,$(FLOW_RESULTS)/2_floorplan.odb,Placement))
$(eval $(call flow_stage,3_2_place_iop,$(FLOW_RESULTS)/3_1_place_gp_skip_io.odb flow/pins.tcl flow/pins_frozen.tcl,Placement))
$(eval $(call flow_stage,3_3_place_gp,$(FLOW_RESULTS)/3_2_place_iop.odb flow/global_place_post.tcl flow/spares.tcl \
	flow/scan_stitch.tcl,Placement))
$(eval $(call flow_stage,3_4_place_resized,$(FLOW_RESULTS)/3_3_place_gp.odb flow/port_buffers.tcl,Placement))
$(eval $(call flow_stage,3_5_place_dp,$(FLOW_RESULTS)/3_4_place_resized.odb,Placement))
$(eval $(call flow_stage,3_6_place_repair_timing,$(FLOW_RESULTS)/3_5_place_dp.odb $(FLOW_RESULTS)/3_place.sdc flow/repair_place.tcl,Repair))

$(FLOW_RESULTS)/3_place.sdc: $(FLOW_RESULTS)/2_floorplan.odb
	@$(ORFS) do-3_place.sdc > /dev/null

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_6_place_repair_timing.odb
	cp $< $@

# Clock tree, with repair behind it
$(eval $(call flow_stage,4_1_cts,$(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc constraints/func.sdc flow/cts_pre.tcl flow/cts_post.tcl flow/scan_reorder.tcl,Repair Clock))

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/4_1_cts.odb
	cp $< $@

# Global route, with repair on its wires
$(eval $(call flow_stage,5_1_grt,$(FLOW_RESULTS)/4_cts.odb flow/global_route.tcl $(ROUTE_HOOK_TCL),Repair Routing))

# Detailed route, then fill cells in every free site
$(eval $(call flow_stage,5_2_route,$(FLOW_RESULTS)/5_1_grt.odb,Repair Routing))
$(eval $(call flow_stage,5_3_fillcell,$(FLOW_RESULTS)/5_2_route.odb,Finish))

# Post-route ECO on the extracted layout, in both modes at both corners
# The stage clears ECO_EXTRA_SDC, which only eco-trial sets.
ECO_INPUTS := $(FLOW_RESULTS)/5_3_fillcell.odb flow/eco.tcl constraints/func.sdc constraints/shift.sdc \
	flow/global_route.tcl $(ROUTE_HOOK_TCL)
ECO_RUN = $(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) SHIFT_SDC_FILE=$(abspath constraints/shift.sdc) \
	ODB_FILE=$(FLOW_RESULTS)/5_3_fillcell.odb

$(FLOW_KEYS)/5_4_eco.key: $(ECO_INPUTS) flow/config.mk FORCE
	@$(call FLOW_KEY,5_4_eco,$(ECO_INPUTS) $(foreach section,Repair Routing Finish,flow/config.mk@$(section)))

$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_KEYS)/5_4_eco.key
	@echo "flow: 5_4_eco"
	@mkdir -p $(FLOW_WORK)/reports
	@$(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco ECO_EXTRA_SDC= ECO_ODB_FILE=$@ ECO_REPORT_FILE=$(FLOW_WORK)/reports/eco.txt \
	  > /dev/null 2>&1 || { tail -30 $(FLOW_LOGS)/5_4_eco.log; exit 1; }
	@grep -E "^ECO: " $(FLOW_LOGS)/5_4_eco.log | grep -vE "^ECO: (slack|changed)"

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_4_eco.odb
	@$(ORFS) do-5_route.sdc > /dev/null
	cp $< $@

# ECO trial on tighter constraints, in a folder of its own
ECO_TRIAL := $(FLOW_WORK)/eco_trial
ECO_TRIAL_SDC := tests/eco/tight.sdc

.PHONY: eco-trial
eco-trial: $(ECO_INPUTS) $(ECO_TRIAL_SDC)
	@rm -rf $(ECO_TRIAL) && mkdir -p $(ECO_TRIAL)
	@echo "flow: ECO trial with $(ECO_TRIAL_SDC)"
	@$(ECO_RUN) RUN_LOG_NAME_STEM=eco_trial ECO_EXTRA_SDC=$(abspath $(ECO_TRIAL_SDC)) \
	  ECO_ODB_FILE=$(ECO_TRIAL)/5_4_eco.odb ECO_REPORT_FILE=$(ECO_TRIAL)/eco.txt \
	  > /dev/null 2>&1 || { tail -30 $(FLOW_LOGS)/eco_trial.log; exit 1; }
	@grep -E "^ECO: " $(FLOW_LOGS)/eco_trial.log | grep -vE "^ECO: (slack|changed)"

# Final database, netlist, parasitics and the flow's own timing and drop reports
$(FLOW_KEYS)/6_final.key: $(FLOW_RESULTS)/5_route.odb flow/final_report.tcl flow/config.mk FORCE
	@$(call FLOW_KEY,6_final,$(FLOW_RESULTS)/5_route.odb flow/final_report.tcl flow/config.mk@Finish)

$(FLOW_RESULTS)/6_final.odb: $(FLOW_KEYS)/6_final.key
	@echo "flow: 6_final"
	@$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report > /dev/null 2>&1 \
	  || { tail -30 $(FLOW_LOGS)/6_report.log; exit 1; }
	@grep -E "^Final" $(FLOW_LOGS)/6_report.log || true

# GDS, merged from the flow's own DEF of the final database
# The merge's layer file finds the LEFs from the DEF's folder, so it streams the DEF in
# the results folder, not a copy elsewhere.
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	@echo "flow: GDS"
	@$(ORFS) do-gds > $(FLOW_LOGS)/6_gds.log 2>&1 || { tail -30 $(FLOW_LOGS)/6_gds.log; exit 1; }

$(FLOW_WORK)/final.def: $(FLOW_WORK)/6_final.def
	cp $< $@

# The GDS writer stamps the build time into the library and structure headers, so the
# copy gets one fixed date instead, and a rebuild of the same layout gives the same file.
$(FLOW_WORK)/final.gds: $(FLOW_RESULTS)/6_final.gds flow/gds_date.py
	@$(PYTHON3) flow/gds_date.py $< $@

# Hand-off views: GDS, LEF, netlist, constraints, and a timing view and parasitics for
# each corner, each corner in a session of its own. The platform's extraction rules
# hold one set, so the two corners' parasitics are the same extraction.
VIEWS := $(FLOW_WORK)/views
VIEW_CORNERS := slow fast
LIB_CORNER_slow := SS
LIB_CORNER_fast := FF
VIEW_LIBS = $(foreach vt,R L SL,$(foreach group,AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
	OA_$(vt)VT_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
	$(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_64x256,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

$(VIEWS)/ulverston_crf.gds: $(FLOW_WORK)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/ulverston_crf.v: $(FLOW_RESULTS)/6_final.odb
	@mkdir -p $(VIEWS)
	cp $(FLOW_RESULTS)/6_final.v $@

$(VIEWS)/ulverston_crf.lef: $(FLOW_RESULTS)/6_final.odb flow/abstract.tcl flow/view_header.py
	@mkdir -p $(VIEWS)
	@echo "views: abstract"
	@ODB_FILE=$< LEF_FILE=$@ $(LAYOUT_EXE) -exit -no_splash flow/abstract.tcl > $(VIEWS)/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS)/abstract.log; exit 1; }
	@$(PYTHON3) flow/view_header.py $@ "Generated by make views (flow/abstract.tcl) from the routed layout; do not edit"

# Timing views and hand-off constraints for each speed grade, from the one layout: 1067
# for the 1066.7 MHz grade (937.5 ps) and 1000 for 1.0 GHz. Each grade's files go in a
# folder of their own, and each recipe gives the constraints the grade's period.
VIEW_GRADES := 1067 1000
PERIOD_PS_1067 := 937.5
PERIOD_PS_1000 := 1000
VIEW_MODES := func shift
VIEW_THREADS := 4

# The timing views read the constraints without their driving cells.
$(VIEWS)/views.sdc: constraints/func.sdc
	@mkdir -p $(VIEWS)
	grep -v "^set_driving_cell" $< > $@

# grade, corner, views folder, database, what the header names
define timing_view
$(3)/$(1)/ulverston_crf_$(2).lib: $(4) $(3)/views.sdc flow/timing_model.tcl flow/view_header.py
	@mkdir -p $(3)/$(1)
	@echo "views: timing and parasitics of the $(1) grade at $(2), $(5)"
	@CORE_PERIOD_PS=$(PERIOD_PS_$(1)) ODB_FILE=$$< VIEW_SDC=$(3)/views.sdc VIEW_LIBS="$$(call VIEW_LIBS,$(LIB_CORNER_$(2)))" \
	  VIEW_NAME=ulverston_crf_$(2) DESIGN_NAME=ulverston_crf LIB_FILE=$$@ SPEF_FILE=$(3)/$(1)/ulverston_crf_$(2).spef \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_EXE) -exit -no_splash -threads $(FLOW_THREADS) flow/timing_model.tcl \
	  > $(3)/$(1)/timing_$(2).log 2>&1 || { tail -20 $(3)/$(1)/timing_$(2).log; exit 1; }
	@$(PYTHON3) flow/view_header.py $$@ \
	  "Generated by make views (flow/timing_model.tcl) from $(5) at $(LIB_CORNER_$(2)), core period $(PERIOD_PS_$(1)) ps; do not edit"
	@grep -E "^worst slack" $(3)/$(1)/timing_$(2).log | sed "s/^/views: $(1) $(2) /"
endef
$(foreach grade,$(VIEW_GRADES),$(foreach corner,$(VIEW_CORNERS),\
	$(eval $(call timing_view,$(grade),$(corner),$(VIEWS),$(FLOW_RESULTS)/6_final.odb,the routed layout))))

# Hand-off constraints of each mode at each corner, with the port delays resolved
# against the built tree at that corner, so that they need neither the sign-off's SDC
# procedures nor a flow variable. The tree's latency differs by corner, so each corner
# has its own file.
# grade, mode, corner, views folder, final DEF
define handoff_sdc
$(4)/$(1)/ulverston_crf_$(2)_$(3).sdc: $(5) $(4)/$(1)/ulverston_crf_$(3).lib constraints/$(2).sdc flow/handoff_sdc.tcl
	@echo "views: hand-off constraints of the $(1) grade, $(2) at $(LIB_CORNER_$(3))"
	@CORE_PERIOD_PS=$(PERIOD_PS_$(1)) PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(5) \
	  SPEF_FILE=$(4)/$(1)/ulverston_crf_$(3).spef VIEW_LIBS="$$(call VIEW_LIBS,$(LIB_CORNER_$(3)))" \
	  CORNER_NAME=$(LIB_CORNER_$(3)) SDC_FILE=constraints/$(2).sdc \
	  OUT_FILE=$$@ openroad -exit -no_splash -no_init -threads $(VIEW_THREADS) flow/handoff_sdc.tcl \
	  > $(4)/$(1)/handoff_$(2)_$(3).log 2>&1 || { tail -20 $(4)/$(1)/handoff_$(2)_$(3).log; exit 1; }
	@grep -E "^$(LIB_CORNER_$(3)): " $(4)/$(1)/handoff_$(2)_$(3).log | sed "s/^/views: $(1) $(2) /"
endef
$(foreach grade,$(VIEW_GRADES),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	$(eval $(call handoff_sdc,$(grade),$(mode),$(corner),$(VIEWS),$(FLOW_WORK)/final.def)))))

# Scan chain list: chain, clock, position and instance of each scan flop
$(VIEWS)/ulverston_crf_scan_chains.tsv: $(FLOW_RESULTS)/6_final.odb
	@mkdir -p $(VIEWS)
	cp $(FLOW_RESULTS)/scan_chains_cts.tsv $@

GRADE_VIEWS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/ulverston_crf_$(mode)_$(corner).sdc)) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/ulverston_crf_$(corner).lib)

.PHONY: views
views: $(VIEWS)/ulverston_crf.gds $(VIEWS)/ulverston_crf.lef $(VIEWS)/ulverston_crf.v \
	$(foreach grade,$(VIEW_GRADES),$(call GRADE_VIEWS,$(grade))) $(VIEWS)/ulverston_crf_scan_chains.tsv

# Checks of the hand-off views, one speed grade at a time (VIEW_GRADE)
# The hand-off SDCs are timed in a plain timer with a sign-off run's parasitics and held
# to that run's slacks, so the run must be on the same layout and at the same grade.
VIEW_GRADE ?= 1067
SIGNOFF_OUT_1067 := build/signoff/ulverston_crf_1067
SIGNOFF_OUT_1000 := build/signoff/ulverston_crf
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT_$(VIEW_GRADE))
CHECK_VIEWS ?= $(VIEWS)
VIEW_TARGET ?= views
GRADE_DIR = $(CHECK_VIEWS)/$(VIEW_GRADE)
VIEW_CHECKS = $(dir $(CHECK_VIEWS))view_checks/$(VIEW_GRADE)
# The hand-off files stand alone, so the checks read them without the period's variable.
HANDOFF_CHECK = env -u CORE_PERIOD_PS $(PYTHON3) scripts/check_handoff_sdc.py \
	--netlist $(CHECK_VIEWS)/ulverston_crf.v --platform $(PLATFORM_DIR) --signoff $(HANDOFF_SIGNOFF)
LIBERTY_CHECK = env -u CORE_PERIOD_PS $(PYTHON3) scripts/check_liberty.py \
	--netlist $(CHECK_VIEWS)/ulverston_crf.v --platform $(PLATFORM_DIR)

# corner, its timing view; gives the check's corner argument
LIBERTY_CORNER = $(LIB_CORNER_$(1)):$(2):$(GRADE_DIR)/ulverston_crf_$(1).spef:$(GRADE_DIR)/ulverston_crf_func_$(1).sdc

.PHONY: handoff-sdc-check liberty-check views-selftest
handoff-sdc-check: $(VIEW_TARGET)
	@echo "views: hand-off constraints of the $(VIEW_GRADE) grade against $(HANDOFF_SIGNOFF)"
	@$(HANDOFF_CHECK) --work $(VIEW_CHECKS)/handoff $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	  --sdc $(mode):$(LIB_CORNER_$(corner)):$(GRADE_DIR)/ulverston_crf_$(mode)_$(corner).sdc))

liberty-check: $(VIEW_TARGET)
	@echo "views: timing views of the $(VIEW_GRADE) grade against flat timing"
	@$(LIBERTY_CHECK) --work $(VIEW_CHECKS)/liberty \
	  $(foreach corner,$(VIEW_CORNERS),--corner $(call LIBERTY_CORNER,$(corner),$(GRADE_DIR)/ulverston_crf_$(corner).lib))

# Each view check, fed a wrong input, must fail: the stream input 2 ps later at FF, and
# the FF timing view in place of the SS one.
VIEW_SELFTEST := $(VIEW_CHECKS)/selftest

views-selftest: $(VIEW_TARGET)
	@rm -rf $(VIEW_SELFTEST) && mkdir -p $(VIEW_SELFTEST)
	@awk '/^set_input_delay .* -max .* \$$stream_inputs$$/ { $$5 += 2 } { print }' \
	  $(GRADE_DIR)/ulverston_crf_func_fast.sdc > $(VIEW_SELFTEST)/stream_late.sdc
	@echo "selftest: hand-off SDC with m_axis_tready 2 ps later at FF"
	@$(HANDOFF_CHECK) --work $(VIEW_SELFTEST)/handoff --sdc func:FF:$(VIEW_SELFTEST)/stream_late.sdc \
	  > $(VIEW_SELFTEST)/handoff.log 2>&1; status=$$?; grep "apart" $(VIEW_SELFTEST)/handoff.log; \
	  if [ $$status -ne 1 ] || ! grep -q "apart" $(VIEW_SELFTEST)/handoff.log; then \
	    echo "selftest: the hand-off SDC check did not fail on its slack"; exit 1; fi
	@echo "selftest: FF timing view checked at SS"
	@$(LIBERTY_CHECK) --work $(VIEW_SELFTEST)/liberty --corner $(call LIBERTY_CORNER,slow,$(GRADE_DIR)/ulverston_crf_fast.lib) \
	  > $(VIEW_SELFTEST)/liberty.log 2>&1; status=$$?; grep "^FAIL" $(VIEW_SELFTEST)/liberty.log | head -3; \
	  if [ $$status -ne 1 ] || ! grep -q "ps, flat" $(VIEW_SELFTEST)/liberty.log; then \
	    echo "selftest: the Liberty check did not fail on its differences"; exit 1; fi
	@echo "selftest: every view check failed on its wrong input"

# DEF of a stage, for sign-off and the checks
$(FLOW_WORK)/%.def: $(FLOW_RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(LAYOUT_EXE) -exit -no_splash flow/write_def.tcl > $(FLOW_WORK)/$*.def.log 2>&1 \
	  || { tail -20 $(FLOW_WORK)/$*.def.log; exit 1; }

.PHONY: flow-floorplan flow-global-place flow-place flow-cts flow-grt flow-route flow-final FORCE
FORCE:
flow-floorplan: $(FLOW_WORK)/2_floorplan.def
flow-global-place: $(FLOW_RESULTS)/3_3_place_gp.odb
flow-place: $(FLOW_WORK)/3_place.def
flow-cts: $(FLOW_WORK)/4_cts.def
flow-grt: $(FLOW_RESULTS)/5_1_grt.odb
flow-route: $(FLOW_WORK)/5_route.def
flow-final: $(FLOW_WORK)/final.def $(FLOW_WORK)/final.gds

# Checks of the placed design
# CI takes the flow through detailed placement, a few seconds past global placement,
# so that the keep-outs are judged on legal places.
FLOW_CI_STAGE := 3_5_place_dp
FLOW_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(macro).lef)

.PHONY: check-flow check-layout early-def flow-ci
check-flow: $(FLOW_RESULTS)/$(FLOW_CI_STAGE).odb
	@mkdir -p $(FLOW_WORK)/check
	@echo "check: constraints, SRAMs and supplies of $(FLOW_CI_STAGE)"
	@PLATFORM_DIR=$(PLATFORM_DIR) ODB_FILE=$< SDC_FILE=constraints/func.sdc WORK_DIR=$(FLOW_WORK)/check \
	  $(LAYOUT_EXE) -exit -no_splash -threads $(FLOW_THREADS) scripts/check_flow.tcl > $(FLOW_WORK)/check/flow.log 2>&1; \
	  status=$$?; grep -E "^(  ok|  FAIL|    |PASS|FAIL)" $(FLOW_WORK)/check/flow.log; \
	  grep -q "^PASS: flow checks" $(FLOW_WORK)/check/flow.log && [ $$status -eq 0 ]
	@dropped=$$(grep -l "exception(s) are left out" $(FLOW_LOGS)/[23]_*.log); \
	  if [ -n "$$dropped" ]; then echo "  FAIL: the flow dropped constraints in $$dropped"; exit 1; fi; \
	  echo "  ok: no stage dropped a constraint"

check-layout: $(FLOW_WORK)/$(FLOW_CI_STAGE).def $(FLOW_WORK)/2_floorplan.def
	@echo "check: floorplan, pins and scan of $(FLOW_CI_STAGE)"
	@$(PYTHON3) scripts/check_layout.py --def $< --floorplan $(FLOW_WORK)/2_floorplan.def \
	  --chains $(FLOW_RESULTS)/scan_chains.tsv --settings flow/config.mk $(foreach lef,$(FLOW_LEFS),--lef $(lef))

early-def: $(FLOW_WORK)/$(FLOW_CI_STAGE).def
	@echo "early sign-off input: $<"

flow-ci: check-flow check-layout early-def

# Picture of a stage
$(FLOW_WORK)/%.png: $(FLOW_WORK)/%.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$< IMAGE_FILE=$@ \
	  openroad -exit -no_splash -no_init flow/image.tcl > $(FLOW_WORK)/$*.png.log 2>&1 \
	  || { tail -20 $(FLOW_WORK)/$*.png.log; exit 1; }

# Netlist of a stage, without taps, for the equivalence check
$(FLOW_WORK)/%.v: $(FLOW_RESULTS)/%.odb
	ODB_FILE=$< VERILOG_FILE=$@ $(LAYOUT_EXE) -exit -no_splash flow/write_netlist.tcl > $(FLOW_WORK)/$*.v.log 2>&1 \
	  || { tail -20 $(FLOW_WORK)/$*.v.log; exit 1; }

# Each project check, fed a wrong input, must fail
SELFTEST := $(FLOW_WORK)/selftest
CI_DEF := $(FLOW_WORK)/$(FLOW_CI_STAGE).def
CI_ODB := $(FLOW_RESULTS)/$(FLOW_CI_STAGE).odb
LAYOUT_CHECK = $(PYTHON3) scripts/check_layout.py --floorplan $(FLOW_WORK)/2_floorplan.def \
	$(foreach lef,$(FLOW_LEFS),--lef $(lef))
FLOW_CHECK = PLATFORM_DIR=$(PLATFORM_DIR) WORK_DIR=$(SELFTEST) $(LAYOUT_EXE) -exit -no_splash \
	-threads $(FLOW_THREADS) scripts/check_flow.tcl
GRANT_CHECK = PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_TREE_BUILT=0 openroad -exit -no_splash -no_init \
	-threads $(FLOW_THREADS) scripts/grant_loop.tcl

# label, command; the command must exit 1
define expect_failure
	@echo "selftest: $(1)"
	@$(2) > $(SELFTEST)/$(subst $(space),_,$(1)).log 2>&1; status=$$?; \
	  grep -E "FAIL" $(SELFTEST)/$(subst $(space),_,$(1)).log | head -3; \
	  if [ $$status -ne 1 ]; then echo "selftest: $(1) gave exit $$status, not a failure"; exit 1; fi
endef
space := $(subst ,, )

.PHONY: check-selftest
check-selftest: $(CI_DEF) $(CI_ODB) $(FLOW_WORK)/2_floorplan.def
	@rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)
	@$(PYTHON3) scripts/bad_inputs.py $(SELFTEST) $(CI_DEF) $(FLOW_RESULTS)/scan_chains.tsv flow/config.mk constraints/func.sdc
	@OUT_DIR=$(SELFTEST) ODB_FILE=$(CI_ODB) $(LAYOUT_EXE) -exit -no_splash scripts/break_layout.tcl > $(SELFTEST)/break.log 2>&1
	$(call expect_failure,layout bank flipped,$(LAYOUT_CHECK) --def $(SELFTEST)/bank_flipped.def --chains $(FLOW_RESULTS)/scan_chains.tsv --settings flow/config.mk)
	$(call expect_failure,layout pin south,$(LAYOUT_CHECK) --def $(SELFTEST)/pin_south.def --chains $(FLOW_RESULTS)/scan_chains.tsv --settings flow/config.mk)
	$(call expect_failure,layout chain short,$(LAYOUT_CHECK) --def $(CI_DEF) --chains $(SELFTEST)/chains_short.tsv --settings flow/config.mk)
	$(call expect_failure,layout settings,$(LAYOUT_CHECK) --def $(CI_DEF) --chains $(FLOW_RESULTS)/scan_chains.tsv --settings $(SELFTEST)/config_full.mk)
	$(call expect_failure,layout outline moved,$(LAYOUT_CHECK) --def $(SELFTEST)/outline_moved.def --chains $(FLOW_RESULTS)/scan_chains.tsv --settings flow/config.mk)
	@grep -q "FAIL: die " $(SELFTEST)/layout_outline_moved.log \
	  || { echo "selftest: layout outline moved failed for another reason"; exit 1; }
	$(call expect_failure,layout SRAM past its gate,$(LAYOUT_CHECK) --def $(SELFTEST)/sram_past_gate.def --chains $(FLOW_RESULTS)/scan_chains.tsv --settings flow/config.mk)
	@grep -q "FAIL: .* SRAM clock pins" $(SELFTEST)/layout_SRAM_past_its_gate.log \
	  || { echo "selftest: layout SRAM past its gate failed for another reason"; exit 1; }
	$(call expect_failure,layout chains unbalanced,$(LAYOUT_CHECK) --def $(CI_DEF) --chains $(SELFTEST)/chains_unbalanced.tsv --settings flow/config.mk)
	@grep -q "FAIL: chains 0 to 6 within 2%" $(SELFTEST)/layout_chains_unbalanced.log \
	  || { echo "selftest: layout chains unbalanced failed for another reason"; exit 1; }
	$(call expect_failure,layout gate SE on scan_mode,$(LAYOUT_CHECK) --def $(SELFTEST)/gate_se_mode.def --chains $(FLOW_RESULTS)/scan_chains.tsv --settings flow/config.mk)
	@grep -q "FAIL: .* clock gates" $(SELFTEST)/layout_gate_SE_on_scan_mode.log \
	  || { echo "selftest: layout gate SE on scan_mode failed for another reason"; exit 1; }
	$(call expect_failure,flow unmatched query,ODB_FILE=$(CI_ODB) SDC_FILE=$(SELFTEST)/unmatched.sdc $(FLOW_CHECK))
	$(call expect_failure,flow input without delay,ODB_FILE=$(CI_ODB) SDC_FILE=$(SELFTEST)/no_apb_delay.sdc $(FLOW_CHECK))
	$(call expect_failure,flow open supply,ODB_FILE=$(SELFTEST)/supply_open.odb SDC_FILE=constraints/func.sdc $(FLOW_CHECK))
	$(call expect_failure,flow SRAM overlap,ODB_FILE=$(SELFTEST)/sram_overlap.odb SDC_FILE=constraints/func.sdc $(FLOW_CHECK))
	$(call expect_failure,slvt share,$(PYTHON3) scripts/vt_share.py $(SELFTEST)/slvt_heavy.def)
	$(call expect_failure,grant loop group,DEF_FILE=$(CI_DEF) SDC_FILE=$(SELFTEST)/no_group.sdc $(GRANT_CHECK))
	@{ cat constraints/func.sdc; echo "set_max_delay 100 -from [get_cells -hierarchical {u_lane*loop_mask_q*}] \
	  -to [get_cells -hierarchical {u_fill*}]"; } > $(SELFTEST)/mask_tight.sdc
	$(call expect_failure,grant loop mask paths,DEF_FILE=$(CI_DEF) SDC_FILE=$(SELFTEST)/mask_tight.sdc $(GRANT_CHECK))
	@grep -q "a path from loop_mask_q" $(SELFTEST)/grant_loop_mask_paths.log \
	  || { echo "selftest: grant loop mask paths failed for another reason"; exit 1; }
	$(call expect_failure,grant loop gate enable,DEF_FILE=$(SELFTEST)/gate_ena_grant.def SDC_FILE=constraints/func.sdc $(GRANT_CHECK))
	@grep -q "the grant loop reaches .* clock gate enables" $(SELFTEST)/grant_loop_gate_enable.log \
	  || { echo "selftest: grant loop gate enable failed for another reason"; exit 1; }
	@echo "selftest: every check failed on its wrong input"

# Pictures of the routed layout and of its clock tree for the README, at half the
# flow's size; PICTURE_TITLE names the release and the run in the clock tree's caption
PICTURE_TITLE ?= Release 1.5.2, run 55.
.PHONY: picture
picture: $(FLOW_WORK)/final.png $(FLOW_WORK)/final.def scripts/clock_picture.py
	convert $< -resize 50% -colors 256 doc/layout.png
	$(PYTHON3) scripts/clock_picture.py --def $(FLOW_WORK)/final.def \
	  $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_64x256,--lef $(PLATFORM_DIR)/lef/$(macro).lef) \
	  --title "$(PICTURE_TITLE)" -o $(FLOW_WORK)/clock_tree.mvg
	convert mvg:$(FLOW_WORK)/clock_tree.mvg -resize 50% -colors 64 doc/clock_tree.png

# Clock tree report at SS and FF, each corner in a session of its own: latency of free,
# gated and lane-gated registers, port registers against the mean, SRAM clock pins,
# clock gates and hold buffers. Read it after the tree stage, before routing; on a
# routed stage, CLOCK_SPEF gives the extracted wires.
CLOCK_STAGE ?= 4_cts
CLOCK_SPEF ?=
CLOCK_REPORT := $(FLOW_WORK)/reports/clock_$(CLOCK_STAGE)

.PHONY: clock-report
clock-report: $(FLOW_RESULTS)/$(CLOCK_STAGE).odb flow/clock_report.tcl
	@mkdir -p $(CLOCK_REPORT)
	@$(foreach corner,$(VIEW_CORNERS),REPORT_LIBS="$(call VIEW_LIBS,$(LIB_CORNER_$(corner)))" ODB_FILE=$< \
	  SDC_FILE=constraints/func.sdc FLOW_DIR=$(abspath flow) PLATFORM_DIR=$(PLATFORM_DIR) SPEF_FILE=$(CLOCK_SPEF) \
	  CORNER_NAME=$(LIB_CORNER_$(corner)) $(LAYOUT_EXE) -exit -no_splash -threads 4 flow/clock_report.tcl \
	  > $(CLOCK_REPORT)/$(LIB_CORNER_$(corner)).log 2>&1 || { tail -20 $(CLOCK_REPORT)/$(LIB_CORNER_$(corner)).log; exit 1; };)
	@grep -hE "^Clock report:|^worst slack" $(foreach corner,$(VIEW_CORNERS),$(CLOCK_REPORT)/$(LIB_CORNER_$(corner)).log)
