# Ulverston-CRF build

PYTHON3 ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/ulverston_crf.toml
JOBS ?= 8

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
