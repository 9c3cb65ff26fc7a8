# Simulator: Poppy
# The checks in scripts/ take the commands below, with {sources} for the file list
# they write and {plusargs} for their harness's arguments.

POPPY ?= poppy
SIM_WORK := $(abspath build/sim)
SIM_THREADS := 4

# Four-state run of the RTL after reset
FOUR_STATE_SIM = $(POPPY) sim --threads 1 --timescale 1ns/1ps -G LANES=$(LANES) -f {sources} --top four_state_tb
FOUR_STATE = $(PYTHON3) scripts/four_state.py --simulator "$(FOUR_STATE_SIM)"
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

# Scan shift of a netlist of the layout, with the kit's cell models and no timing
# The netlist and the chain list are named by flow/flow.mk, which may be read after this file.
SCAN_STAGE ?= $(FLOW_CI_STAGE)
SCAN_NETLIST = $(FLOW_WORK)/$(SCAN_STAGE).v
SCAN_CHAIN_LIST = $(FLOW_RESULTS)/scan_chains.tsv
SCAN_SHIFT_SIM = $(POPPY) sim --threads $(SIM_THREADS) -nospecify --timescale 1ns/1ps -f {sources} --top scan_shift_tb {plusargs}
SCAN_SHIFT = $(PYTHON3) scripts/scan_shift.py --chains $(SCAN_CHAIN_LIST) \
	--cells $(PLATFORM_DIR)/verilog/stdcell --macros $(sort $(wildcard model/macros/*.sv)) \
	--simulator "$(SCAN_SHIFT_SIM)"
SCAN_SHIFT_FAULTS := swap-scan-inputs drop-entry

.SECONDEXPANSION:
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
