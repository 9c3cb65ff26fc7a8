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
