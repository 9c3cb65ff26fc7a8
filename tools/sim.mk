# Simulator: Poppy
# The checks in scripts/ take the commands below, with {sources} for the file list
# they write and {plusargs} for their harness's arguments.

POPPY ?= poppy
SIM_WORK := $(abspath build/sim)
SIM_THREADS := 4

# Four-state run of the RTL after reset
FOUR_STATE_SIM = $(POPPY) sim --threads 1 --timescale 1ns/1ps -G LANES=$(LANES) -f {sources} --top four_state_tb
RTL_DIR ?= rtl
FOUR_STATE = $(PYTHON3) scripts/four_state.py --simulator "$(FOUR_STATE_SIM)" --rtl $(RTL_DIR)
FOUR_STATE_FAULTS := lane-gate-reset arvalid-reset

.PHONY: four-state four-state-selftest
four-state:
	@$(FOUR_STATE) --work $(SIM_WORK)/four_state

# Each known fault must end the run with exit 1
four-state-selftest:
	@mkdir -p $(SIM_WORK)
	@for fault in $(FOUR_STATE_FAULTS); do \
	  log=$(SIM_WORK)/four_state_$$fault.log; \
	  echo "selftest: four-state run with fault $$fault"; \
	  $(FOUR_STATE) --work $(SIM_WORK)/four_state_$$fault --fault $$fault > $$log 2>&1; status=$$?; \
	  grep -E "FAIL" $$log; \
	  if [ $$status -ne 1 ]; then echo "selftest: fault $$fault gave exit $$status, not a failure"; exit 1; fi; \
	done
	@echo "selftest: the four-state run failed on every known fault"

# Four-state run of a netlist of the layout against the RTL, with the kit's cell models,
# no timing and the register record of its synthesis. The netlist is named by
# flow/flow.mk, which may be read after this file.
FOUR_STATE_STAGE ?= 6_final
FOUR_STATE_NETLIST ?= $(FLOW_WORK)/$(FOUR_STATE_STAGE).v
FOUR_STATE_REGISTERS ?= $(SYNTH_DIR)/registers.tsv
FOUR_STATE_NETLIST_SIM = $(POPPY) sim --threads $(SIM_THREADS) -nospecify --timescale 1ns/1ps -f {sources} --top {top}
FOUR_STATE_RTL ?= rtl
FOUR_STATE_NETLIST_RUN = $(PYTHON3) scripts/four_state_netlist.py --registers $(FOUR_STATE_REGISTERS) --rtl $(FOUR_STATE_RTL) \
	--cells $(PLATFORM_DIR)/verilog/stdcell --macros $(sort $(wildcard model/macros/*.sv)) --spares '$(SPARE_NAMES)' \
	--simulator "$(FOUR_STATE_NETLIST_SIM)"
FOUR_STATE_NETLIST_FAULTS := gate-enable-x reset-cut icg-no-latch

.SECONDEXPANSION:
.PHONY: four-state-netlist four-state-netlist-selftest
four-state-netlist: $$(FOUR_STATE_NETLIST)
	@$(FOUR_STATE_NETLIST_RUN) --netlist $(FOUR_STATE_NETLIST) --work $(SIM_WORK)/four_state_netlist

# Each known fault must end the run with exit 1, and the script checks that the
# finding names what the fault broke
four-state-netlist-selftest: $$(FOUR_STATE_NETLIST)
	@mkdir -p $(SIM_WORK)
	@for fault in $(FOUR_STATE_NETLIST_FAULTS); do \
	  log=$(SIM_WORK)/four_state_netlist_$$fault.log; \
	  echo "selftest: four-state run of the netlist with fault $$fault"; \
	  $(FOUR_STATE_NETLIST_RUN) --netlist $(FOUR_STATE_NETLIST) --work $(SIM_WORK)/four_state_netlist_$$fault \
	    --fault $$fault > $$log 2>&1; status=$$?; \
	  grep -E "FAIL" $$log | head -4; \
	  if [ $$status -ne 1 ]; then echo "selftest: fault $$fault gave exit $$status, not a failure"; exit 1; fi; \
	done
	@echo "selftest: the four-state run of the netlist failed on every known fault"

# Scan shift of a netlist of the layout, with the kit's cell models and no timing
# The netlist and the chain list are named by flow/flow.mk, which may be read after this file.
SCAN_STAGE ?= $(FLOW_CI_STAGE)
SCAN_NETLIST ?= $(FLOW_WORK)/$(SCAN_STAGE).v
SCAN_CHAIN_LIST ?= $(FLOW_RESULTS)/scan_chains.tsv
SCAN_SHIFT_SIM = $(POPPY) sim --threads $(SIM_THREADS) -nospecify --timescale 1ns/1ps -f {sources} --top scan_shift_tb {plusargs}
SCAN_SHIFT = $(PYTHON3) scripts/scan_shift.py --chains $(SCAN_CHAIN_LIST) \
	--cells $(PLATFORM_DIR)/verilog/stdcell --macros $(sort $(wildcard model/macros/*.sv)) \
	--simulator "$(SCAN_SHIFT_SIM)"
SCAN_SHIFT_FAULTS := swap-scan-inputs drop-entry

.PHONY: scan-shift scan-shift-selftest
scan-shift: $$(SCAN_NETLIST)
	@$(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --work $(SIM_WORK)/scan_shift

scan-shift-selftest: $$(SCAN_NETLIST)
	@mkdir -p $(SIM_WORK)
	@for fault in $(SCAN_SHIFT_FAULTS); do \
	  log=$(SIM_WORK)/scan_shift_$$fault.log; \
	  echo "selftest: scan shift with fault $$fault"; \
	  $(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --work $(SIM_WORK)/scan_shift_$$fault --fault $$fault > $$log 2>&1; status=$$?; \
	  grep -E "FAIL" $$log; \
	  if [ $$status -ne 1 ]; then echo "selftest: fault $$fault gave exit $$status, not a failure"; exit 1; fi; \
	done
	@echo "selftest: the scan shift failed on every known fault"

# Lane clock gates: the bench with the gate checker bound into each lane, on the RTL
# The sign-off's mutant runs use a flattened netlist, where the checker has no lane to
# bind to, so this run is the one that judges the gates.
LANE_CLOCK_WORK := $(SIM_WORK)/lane_clock
LANE_CLOCK_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TB_DIR ?= tb
LANE_CLOCK_SOURCES := $(RTL_FILES) $(sort $(wildcard model/macros/*.sv)) \
	$(addprefix $(TB_DIR)/,crf_tb_pkg.sv crf_tb_apb_driver.sv crf_tb_axi_memory.sv crf_tb_stream_sink.sv \
	crf_tb_passthrough.sv crf_tb.sv crf_tb_lane_clock.sv)
LANE_CLOCK_RUNS := test=random,case=random1,seed=1 test=core_reset,case=small

.PHONY: lane-clock
lane-clock:
	@rm -rf $(LANE_CLOCK_WORK) && mkdir -p $(LANE_CLOCK_WORK)
	@printf "%s\n" $(LANE_CLOCK_SOURCES) > $(LANE_CLOCK_WORK)/sources.f
	@for run in $(LANE_CLOCK_RUNS); do \
	  log=$(LANE_CLOCK_WORK)/$$run.log; \
	  echo "lane clock: $$run"; \
	  $(POPPY) sim --threads $(SIM_THREADS) --timescale 1ns/1ps -nospecify -v $(LANE_CLOCK_CELLS) \
	    -f $(LANE_CLOCK_WORK)/sources.f --top crf_tb $$(echo +$$run | sed "s/,/ +/g") +period_ns=1 > $$log 2>&1; \
	  status=$$?; grep -iE "error|gate closed [12] times" $$log | head -6; \
	  if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $$log; then echo "FAIL: lane clock, $$run (exit $$status)"; exit 1; fi; \
	  if ! grep -q "gate closed" $$log; then echo "FAIL: lane clock, $$run: no gate checker reported"; exit 1; fi; \
	done
	@echo "PASS: lane clock gates in $(words $(LANE_CLOCK_RUNS)) runs"

# Late reads of the SRAM macros: the bench on the RTL with the models in tests/late_read,
# whose rd_out turns unknown from the second cycle after an access
# Every bench run counts, the registers run too. Its slow-clock commits are judged against
# the 1 ns period, which can only fail a read there, never pass a late one.
LATE_READ_WORK ?= $(SIM_WORK)/late_read
LATE_READ_MODELS := $(sort $(wildcard tests/late_read/*.sv))
LATE_READ_SOURCES = $(RTL_FILES) $(LATE_READ_MODELS) \
	$(addprefix $(TB_DIR)/,crf_tb_pkg.sv crf_tb_apb_driver.sv crf_tb_axi_memory.sv crf_tb_stream_sink.sv \
	crf_tb_passthrough.sv crf_tb.sv)
LATE_READ_MACROS := 10
LATE_READ_RUNS := test=workload,case=workload test=random,case=random1,seed=1 test=random,case=random2,seed=2 \
	test=edges,case=edges,case2=last_column test=scattered,case=scattered test=random,case=wide,seed=4 \
	test=core_reset,case=small test=commit_reset,case=small test=apb_reset,case=small \
	test=backpressure,case=random3,seed=3,case2=slow_row test=axi_error,case=small \
	test=registers,case=small,seed=5
LATE_READ_SIM = $(POPPY) sim --threads $(SIM_THREADS) --timescale 1ns/1ps -nospecify -v $(LANE_CLOCK_CELLS) \
	--top crf_tb +period_ns=1

.PHONY: late-read late-read-selftest
late-read:
	@rm -rf $(LATE_READ_WORK) && mkdir -p $(LATE_READ_WORK)
	@printf "%s\n" $(LATE_READ_SOURCES) > $(LATE_READ_WORK)/sources.f
	@for run in $(LATE_READ_RUNS); do \
	  log=$(LATE_READ_WORK)/$$run.log; \
	  echo "late read: $$run"; \
	  $(LATE_READ_SIM) -f $(LATE_READ_WORK)/sources.f $$(echo +$$run | sed "s/,/ +/g") > $$log 2>&1; \
	  status=$$?; grep -E "^late-read model " $$log; grep -E "^ERROR" $$log | head -4; \
	  if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $$log; then echo "FAIL: late read, $$run: bench failed (exit $$status)"; exit 1; fi; \
	  models=$$(grep -c "^late-read model " $$log); \
	  if [ $$models -ne $(LATE_READ_MACROS) ]; then echo "FAIL: late read, $$run: $$models of $(LATE_READ_MACROS) macro models reported"; exit 1; fi; \
	  idle=$$(awk '/^late-read model / && ($$4 == 0 || $$8 == 0) { print $$3 }' $$log); \
	  if [ -n "$$idle" ]; then echo "FAIL: late read, $$run: no read or no unknown rd_out in" $$idle; exit 1; fi; \
	done
	@echo "PASS: no late macro read in $(words $(LATE_READ_RUNS)) runs"

# The planted fault must pass every run with the project's own macro models, and fail the
# late-read run in the bench itself, with all ten models reporting
LATE_READ_FAULT := tests/faults/late_read.patch
LATE_READ_FAULT_WORK := $(SIM_WORK)/late_read_fault
LATE_READ_FAULT_RTL = $(addprefix $(LATE_READ_FAULT_WORK)/design/,$(RTL_FILES))
LATE_READ_HELD_SOURCES = $(LATE_READ_FAULT_RTL) $(sort $(wildcard model/macros/*.sv)) \
	$(filter-out $(RTL_FILES) $(LATE_READ_MODELS),$(LATE_READ_SOURCES))

late-read-selftest:
	@rm -rf $(LATE_READ_FAULT_WORK) && mkdir -p $(LATE_READ_FAULT_WORK)/design
	@tar -cf - $(RTL_FILES) | tar -xf - -C $(LATE_READ_FAULT_WORK)/design
	@patch -p1 -s -d $(LATE_READ_FAULT_WORK)/design < $(LATE_READ_FAULT)
	@printf "%s\n" $(LATE_READ_HELD_SOURCES) > $(LATE_READ_FAULT_WORK)/held.f
	@for run in $(LATE_READ_RUNS); do \
	  log=$(LATE_READ_FAULT_WORK)/held_$$run.log; \
	  echo "selftest: $$run with the project's macro models on the fault"; \
	  $(LATE_READ_SIM) -f $(LATE_READ_FAULT_WORK)/held.f $$(echo +$$run | sed "s/,/ +/g") > $$log 2>&1; \
	  status=$$?; grep -E "^ERROR" $$log | head -4; \
	  if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $$log; then \
	    echo "selftest: the bench failed on the fault with held rd_out, $$run (exit $$status)"; exit 1; fi; \
	done
	@echo "selftest: late-read run on the fault"
	@$(MAKE) --no-print-directory late-read LATE_READ_WORK=$(LATE_READ_FAULT_WORK)/late \
	  RTL_FILES="$(LATE_READ_FAULT_RTL)" > $(LATE_READ_FAULT_WORK)/late.log 2>&1; status=$$?; \
	  grep -E "^(FAIL|ERROR)" $(LATE_READ_FAULT_WORK)/late.log | head -4; \
	  if [ $$status -eq 0 ]; then echo "selftest: the late-read run passed the fault"; exit 1; fi; \
	  if ! grep -q "^FAIL: late read, .*: bench failed" $(LATE_READ_FAULT_WORK)/late.log; then \
	    echo "selftest: the late-read run failed, but not in the bench"; exit 1; fi; \
	  if [ $$(grep -c "^late-read model .*times unknown" $(LATE_READ_FAULT_WORK)/late.log) -ne $(LATE_READ_MACROS) ]; then \
	    echo "selftest: the late-read run failed without a report from every macro model"; exit 1; fi
	@echo "selftest: the late-read run failed on the planted late read, which the bench passes"

# Read and stream ports in core reset: the harness in tests/reset_ports on the RTL, with the
# project's macro models and the kit's clock gate model, once at each speed grade's period
RESET_PORTS_WORK ?= $(SIM_WORK)/reset_ports
RESET_PORTS_SOURCES = $(RTL_FILES) $(sort $(wildcard model/macros/*.sv)) \
	$(addprefix $(TB_DIR)/,crf_tb_pkg.sv crf_tb_apb_driver.sv) tests/reset_ports/reset_ports_tb.sv
RESET_PORTS_PERIODS := 1 0.9375
RESET_PORTS_SIM = $(POPPY) sim --threads $(SIM_THREADS) --timescale 1ns/1ps -nospecify -v $(LANE_CLOCK_CELLS) \
	--top reset_ports_tb

.PHONY: reset-ports reset-ports-selftest
reset-ports:
	@rm -rf $(RESET_PORTS_WORK) && mkdir -p $(RESET_PORTS_WORK)
	@printf "%s\n" $(RESET_PORTS_SOURCES) > $(RESET_PORTS_WORK)/sources.f
	@failed=0; for period in $(RESET_PORTS_PERIODS); do \
	  log=$(RESET_PORTS_WORK)/period_$$period.log; \
	  echo "reset ports: core period $$period ns"; \
	  $(RESET_PORTS_SIM) -f $(RESET_PORTS_WORK)/sources.f +period_ns=$$period > $$log 2>&1; status=$$?; \
	  grep -E "^ *[0-9.]+ ns  reset ports: |^RESET PORTS " $$log; grep -E "^(ERROR|%Error)|[Ee]rror:" $$log | head -4; \
	  if [ $$status -ne 0 ] || ! grep -q "^RESET PORTS PASS" $$log; then \
	    echo "FAIL: reset ports, core period $$period ns (exit $$status)"; failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then exit 1; fi
	@echo "PASS: reset ports at $(words $(RESET_PORTS_PERIODS)) core periods"

# Each planted fault must fail the run, with a finding on the port that it breaks
RESET_PORTS_FAULTS := reset_ports_arvalid reset_ports_rready
RESET_PORTS_FAULT_WORK := $(SIM_WORK)/reset_ports_fault

reset-ports-selftest:
	@rm -rf $(RESET_PORTS_FAULT_WORK)
	@for fault in $(RESET_PORTS_FAULTS); do \
	  work=$(RESET_PORTS_FAULT_WORK)/$$fault; port=m_axi_$${fault#reset_ports_}; \
	  mkdir -p $$work/design && tar -cf - $(RTL_FILES) | tar -xf - -C $$work/design; \
	  patch -p1 -s -d $$work/design < tests/faults/$$fault.patch || { echo "selftest: fault $$fault does not apply"; exit 1; }; \
	  echo "selftest: reset ports with fault $$fault"; \
	  $(MAKE) --no-print-directory reset-ports RESET_PORTS_WORK=$$work/run \
	    RTL_FILES="$(addprefix $$work/design/,$(RTL_FILES))" > $$work/run.log 2>&1; status=$$?; \
	  grep -E "^FAIL" $$work/run.log; grep -m 2 -E "$$port 1" $$work/run.log; \
	  if [ $$status -eq 0 ]; then echo "selftest: the reset-ports run passed fault $$fault"; exit 1; fi; \
	  if [ $$(grep -c "^FAIL: reset ports, core period" $$work/run.log) -ne $(words $(RESET_PORTS_PERIODS)) ]; then \
	    echo "selftest: fault $$fault did not fail the run at every core period"; exit 1; fi; \
	  if ! grep -q "$$port 1" $$work/run.log; then \
	    echo "selftest: the run failed on fault $$fault without a finding on $$port"; exit 1; fi; \
	done
	@echo "selftest: the reset-ports run failed on every planted fault"

# SRAM access rates: the bench with the monitor that scripts/access_rates.py writes as a
# second top, and the kit's clock gate model
ACCESS_RATES_SIM = $(POPPY) sim --threads $(SIM_THREADS) --timescale 1ns/1ps -nospecify -v $(LANE_CLOCK_CELLS) \
	-f {sources} --top crf_tb --top sram_access_monitor {plusargs}

# Prefetch victims: every bench run on the RTL with the checker in tests/prefetch_victim
# bound into the sequencer. A probe that misses may take only a free slot or one whose
# need is below the candidate's. The run fails on a bench failure, on a victim of no lower
# need, or on a run in which the checker did not report.
PREFETCH_VICTIM_WORK ?= $(SIM_WORK)/prefetch_victim
PREFETCH_VICTIM_CHECK := tests/prefetch_victim/prefetch_victim_check.sv
PREFETCH_VICTIM_SOURCES = $(RTL_FILES) $(sort $(wildcard model/macros/*.sv)) \
	$(addprefix $(TB_DIR)/,crf_tb_pkg.sv crf_tb_apb_driver.sv crf_tb_axi_memory.sv crf_tb_stream_sink.sv \
	crf_tb_passthrough.sv crf_tb.sv) $(PREFETCH_VICTIM_CHECK)
PREFETCH_VICTIM_RUNS := $(LATE_READ_RUNS)

.PHONY: prefetch-victim prefetch-victim-selftest
prefetch-victim:
	@rm -rf $(PREFETCH_VICTIM_WORK) && mkdir -p $(PREFETCH_VICTIM_WORK)
	@printf "%s\n" $(PREFETCH_VICTIM_SOURCES) > $(PREFETCH_VICTIM_WORK)/sources.f
	@failed=0; for run in $(PREFETCH_VICTIM_RUNS); do \
	  log=$(PREFETCH_VICTIM_WORK)/$$run.log; \
	  $(LATE_READ_SIM) -f $(PREFETCH_VICTIM_WORK)/sources.f $$(echo +$$run | sed "s/,/ +/g") > $$log 2>&1; \
	  status=$$?; echo "prefetch victims, $$run: $$(grep -E '^prefetch victims: ' $$log | sed 's/^[^:]*: [^:]*: //')"; \
	  grep -E "^(ERROR|%Error)|[Ee]rror:" $$log | head -3; \
	  if grep -q "^prefetch victims: .*, [1-9][0-9]* of no lower need$$" $$log; then \
	    echo "FAIL: prefetch victims, $$run: a victim of no lower need"; failed=1; \
	  elif [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $$log; then \
	    echo "FAIL: prefetch victims, $$run: bench failed (exit $$status)"; failed=1; \
	  elif [ $$(grep -c "^prefetch victims: .*, 0 of no lower need$$" $$log) -ne 1 ]; then \
	    echo "FAIL: prefetch victims, $$run: no report of the checker"; failed=1; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then exit 1; fi
	@echo "PASS: no prefetch took a slot of no lower need in $(words $(PREFETCH_VICTIM_RUNS)) runs"

# With a prefetch allowed to take a slot of the same need, the run must fail on the checker
# while the bench itself passes
PREFETCH_VICTIM_FAULT := tests/prefetch_victim/equal_need.patch
PREFETCH_VICTIM_FAULT_WORK := $(SIM_WORK)/prefetch_victim_fault
PREFETCH_VICTIM_FAULT_RTL = $(addprefix $(PREFETCH_VICTIM_FAULT_WORK)/design/,$(RTL_FILES))

prefetch-victim-selftest:
	@rm -rf $(PREFETCH_VICTIM_FAULT_WORK) && mkdir -p $(PREFETCH_VICTIM_FAULT_WORK)/design
	@tar -cf - $(RTL_FILES) | tar -xf - -C $(PREFETCH_VICTIM_FAULT_WORK)/design
	@patch -p1 -s -d $(PREFETCH_VICTIM_FAULT_WORK)/design < $(PREFETCH_VICTIM_FAULT)
	@echo "selftest: prefetch victims with $(PREFETCH_VICTIM_FAULT)"
	@$(MAKE) --no-print-directory prefetch-victim PREFETCH_VICTIM_WORK=$(PREFETCH_VICTIM_FAULT_WORK)/run \
	  RTL_FILES="$(PREFETCH_VICTIM_FAULT_RTL)" > $(PREFETCH_VICTIM_FAULT_WORK)/run.log 2>&1; status=$$?; \
	  grep -E "^FAIL" $(PREFETCH_VICTIM_FAULT_WORK)/run.log; \
	  if [ $$status -eq 0 ]; then echo "selftest: the prefetch victim run passed the fault"; exit 1; fi; \
	  if ! grep -q "^FAIL: prefetch victims, .*: a victim of no lower need" \
	    $(PREFETCH_VICTIM_FAULT_WORK)/run.log; then \
	    echo "selftest: the prefetch victim run failed, but not on a victim"; exit 1; fi
	@echo "selftest: the prefetch victim run failed on a prefetch that takes a slot of the same need"

# Lane count: the top elaborates at LANES = 3 and is refused at 4 and 5 by its own lane
# check. A count above three that elaborates, a refusal with another message, or three
# refused fails.
LANE_COUNT_WORK ?= $(SIM_WORK)/lane_count
LANE_COUNT_SOURCES = $(RTL_FILES) $(sort $(wildcard model/macros/*.sv)) $(sort $(wildcard model/cells/*.sv))
LANE_COUNT_ELAB = $(POPPY) elab --timescale 1ns/1ps --top $(TOP)

.PHONY: lane-count lane-count-selftest
lane-count:
	@rm -rf $(LANE_COUNT_WORK) && mkdir -p $(LANE_COUNT_WORK)
	@printf "%s\n" $(LANE_COUNT_SOURCES) > $(LANE_COUNT_WORK)/sources.f
	@failed=0; for lanes in 3 4 5; do \
	  log=$(LANE_COUNT_WORK)/lanes_$$lanes.log; \
	  $(LANE_COUNT_ELAB) -G LANES=$$lanes -f $(LANE_COUNT_WORK)/sources.f > $$log 2>&1; status=$$?; \
	  refused=$$(grep -c "error: \$$error: LANES must be 3$$" $$log); \
	  if [ $$lanes -eq 3 ]; then \
	    if [ $$status -ne 0 ]; then echo "FAIL: lane count 3 did not elaborate (exit $$status)"; failed=1; \
	    else echo "lane count 3: elaborated"; fi; \
	  elif [ $$status -eq 0 ]; then echo "FAIL: lane count $$lanes elaborated"; failed=1; \
	  elif [ $$refused -ne 1 ]; then echo "FAIL: lane count $$lanes: refused (exit $$status), but not by the lane check"; failed=1; \
	  else echo "lane count $$lanes: refused, LANES must be 3"; fi; \
	  grep -iE "error" $$log | head -3; \
	done; \
	if [ $$failed -ne 0 ]; then exit 1; fi
	@echo "PASS: the top elaborates at three lanes only"

# With the lane check of the top letting four lanes through, the run must fail on four lanes
LANE_COUNT_FAULT := tests/lane_count/three_or_four.patch
LANE_COUNT_FAULT_WORK := $(SIM_WORK)/lane_count_fault
LANE_COUNT_FAULT_RTL = $(addprefix $(LANE_COUNT_FAULT_WORK)/design/,$(RTL_FILES))

lane-count-selftest:
	@rm -rf $(LANE_COUNT_FAULT_WORK) && mkdir -p $(LANE_COUNT_FAULT_WORK)/design
	@tar -cf - $(RTL_FILES) | tar -xf - -C $(LANE_COUNT_FAULT_WORK)/design
	@patch -p1 -s -d $(LANE_COUNT_FAULT_WORK)/design < $(LANE_COUNT_FAULT)
	@echo "selftest: lane count with $(LANE_COUNT_FAULT)"
	@$(MAKE) --no-print-directory lane-count LANE_COUNT_WORK=$(LANE_COUNT_FAULT_WORK)/run \
	  RTL_FILES="$(LANE_COUNT_FAULT_RTL)" > $(LANE_COUNT_FAULT_WORK)/run.log 2>&1; status=$$?; \
	  grep -E "^FAIL" $(LANE_COUNT_FAULT_WORK)/run.log; \
	  if [ $$status -eq 0 ]; then echo "selftest: the lane count run passed the fault"; exit 1; fi; \
	  if ! grep -q "^FAIL: lane count 4 elaborated" $(LANE_COUNT_FAULT_WORK)/run.log; then \
	    echo "selftest: the lane count run failed, but not on four lanes elaborating"; exit 1; fi
	@echo "selftest: the lane count run failed on a lane check that lets four lanes elaborate"
