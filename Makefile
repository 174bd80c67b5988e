# Marigold-PPE build

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/ppe.toml
SIGNOFF_OUT := build/signoff

.PHONY: help ci test cases bench early signoff pin-map clean

help:
	@echo "make ci          what CI runs: model tests, bench, flow to global placement, equivalence, early sign-off, floorplan check"
	@echo "make test        model tests"
	@echo "make cases       regenerate tests/cases from the model"
	@echo "make bench       sign-off's lock, design, bench, coverage and mutant checks"
	@echo "make synth       synthesis"
	@echo "make flow-place  floorplan and placement"
	@echo "make equivalence prove the last netlist equal to the RTL"
	@echo "make signoff     the layout to GDS, the whole sign-off and the project's own checks"
	@echo "make handoff     the hand-off views from the final database: GDS, LEF, Liberty, netlist, SPEF, SDC"
	@echo "make handoff-faulty  the hand-off check on faulty views, which it must reject"
	@echo "make pin-map     the pin map of the integration notes, from the hand-off LEF"
	@echo "make own-checks  the project's own checks: clock trees, crossings, Vt share, divider on the RTL and the netlist,"
	@echo "                 scan shift, four-state reset, resets from random starts, a record through a core reset"
	@echo "make timing-triage  failing and near-critical paths by clock pair, unit and endpoint class"

include locations.mk
include tools/synth.mk
include tools/equivalence.mk
include tools/pnr.mk
include tools/checks.mk
include tools/handoff.mk

# Model and vectors
test:
	python3 -m pytest -q model

cases:
	python3 -m model.make_cases

# Function checks of the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench

# Constraints and taps on the placed design
early: $(FLOW_RESULTS)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/early

# Whole sign-off: every result rebuilt to GDS, the sign-off command, then the project's own checks
signoff: flow-final flow-gds
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/full
	$(MAKE) -k own-checks

# Pin map table of the integration notes
pin-map:
	python3 scripts/pin_map.py --lef build/handoff/ppe.lef --doc doc/integration.rst

ci: test bench flow-ci
	$(MAKE) equivalence NETLIST=$(FLOW_RESULTS)/3_place.v
	$(MAKE) early

clean:
	rm -rf build/synth build/flow build/signoff
