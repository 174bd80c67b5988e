# Marigold-PPE build

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/ppe.toml
SIGNOFF_OUT := build/signoff

.PHONY: help ci test cases bench early signoff eco1-layout handoff-base pin-map clean

help:
	@echo "make ci          what CI runs: model tests, bench, flow to global placement, equivalence, early sign-off, floorplan check"
	@echo "make test        model tests"
	@echo "make cases       regenerate tests/cases from the model"
	@echo "make bench       sign-off's lock, design, bench, coverage and mutant checks"
	@echo "make synth       synthesis"
	@echo "make flow-place  floorplan and placement"
	@echo "make equivalence prove the last netlist equal to the RTL"
	@echo "make signoff     clears the build folders and checks the free space, then the base layout to GDS, its"
	@echo "                 sign-off, own checks and spare report, then ECO 1's layout on it, its sign-off, own"
	@echo "                 checks and counter proof, then the 1.125 GHz grade's layout, its sign-off, own checks"
	@echo "                 and spare report, and the counter proof on its copy, then the compact derivative's and"
	@echo "                 the low-power derivative's layouts, each with its sign-off, own checks and spare report,"
	@echo "                 and the port comparison of the low-power copy against the grade's;"
	@echo "                 SIGNOFF_ARGS=--release applies the release bars to the five sign-offs"
	@echo "make eco1-layout ECO 1 on the base's routed layout: patched copy, synthesis, patch, route, views"
	@echo "make handoff-base  the hand-off views of the base's layout (make handoff writes ECO 1's, which ships)"
	@echo "make eco1-bench  ECO 1's function checks of the sign-off on the patched copy"
	@echo "make eco1-proof  the formal proof of the five loss counters on the patched RTL"
	@echo "make handoff     the hand-off views of ECO 1's layout, which ships: GDS, LEF, Liberty, netlist, SPEF, SDC"
	@echo "make handoff-faulty  the hand-off check on faulty views, which it must reject"
	@echo "make pin-map     the pin map of the integration notes, from the hand-off LEF"
	@echo "make own-checks  the project's own checks: clock trees, crossings, Vt share, divider on the RTL and the netlist,"
	@echo "                 scan shift, four-state reset, resets from random starts, a record through a core reset"
	@echo "make timing-triage  failing and near-critical paths by clock pair, unit and endpoint class"
	@echo "make spare-report  spare clusters and cells, register distances and capacity on the placed and routed layout"
	@echo "make eco1-route  ECO 1: route the patch's nets with every other net held, splice them into the patched DEF"
	@echo "make eco1-gds eco1-views  ECO 1: GDS, netlist and parasitics of the routed DEF"
	@echo "make eco1-patch-file-faulty  the patch check on a base with one of the patch's spares moved, which it must reject"
	@echo "make shift-windows-faulty  the shift window stage on a layout with a weaker clk_qtr buffer, which it must report"
	@echo "make grade1125-source  the 1.125 GHz grade's copy: ECO 1's copy with the patches of grade/series"
	@echo "make grade1125-synth   synthesis of the grade's copy at $(GRADE1125_PERIOD) ps"
	@echo "make grade1125-global-place  the grade's flow through global placement, and each mode's period and"
	@echo "                 bounds as its netlist and placement read them"
	@echo "make grade1125-place grade1125-layout  the grade's placement; its layout to GDS"
	@echo "make grade1125-early   the sign-off's early check of the grade's placed layout"
	@echo "make grade1125-checks  the own checks and the spare report on the grade's layout"
	@echo "make grade1125-bench   the grade's function checks of the sign-off on its copy"
	@echo "make grade1125-proof   the counter proof on the grade's copy, if its patches change the counters' RTL"
	@echo "make grade1125-proof-faulty  the grade's proof target with a wrapping counter planted in its series, which must run the proof and fail"
	@echo "make handoff-grade1125  the grade's hand-off views, and its LEF against release 1.3's"
	@echo "make compact-source    the compact derivative's design description, from the grade's"
	@echo "make compact-place compact-layout  the derivative's placement; its layout to GDS, from the grade's netlist"
	@echo "make compact-floorplan-check  the floorplan and scan check on the derivative's placed layout"
	@echo "make compact-ir        the static drop of both rails on a stage of the derivative (COMPACT_IR_STAGE)"
	@echo "make compact-early     the sign-off's early check of the derivative's placed layout"
	@echo "make compact-checks    the own checks and the spare report on the derivative's layout"
	@echo "make compact-bench     the derivative's function checks of the sign-off"
	@echo "make handoff-compact   the derivative's hand-off views, and its LEF's pins against release 1.3's"
	@echo "make lowpower-source   the low-power derivative's copy: the grade's copy with the patches of lowpower/series"
	@echo "make lowpower-synth    synthesis of the low-power copy at $(GRADE1125_PERIOD) ps"
	@echo "make lowpower-place lowpower-layout  the low-power derivative's placement; its layout to GDS"
	@echo "make lowpower-floorplan-check lowpower-early  its floorplan and scan check; the sign-off's early check"
	@echo "make lowpower-checks   the own checks and the spare report on the low-power derivative's layout"
	@echo "make lowpower-bench    the low-power derivative's function checks of the sign-off"
	@echo "make handoff-lowpower  its hand-off views, and its LEF against the compact derivative's"

include locations.mk
include tools/synth.mk
include tools/equivalence.mk
include tools/pnr.mk
include tools/checks.mk
include tools/handoff.mk
include flow/spares.mk
include tools/eco_route.mk
include eco/eco1_proof.mk
include eco/eco1.mk
include eco/eco1_patch.mk
include grade/grade1125.mk
include compact/compact.mk
include lowpower/lowpower.mk
include tools/port_compare.mk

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

# Whole sign-off of the base, of ECO 1, of the 1.125 GHz grade and of both derivatives
# The base is rebuilt to GDS and signed off with the project's own checks and the spare report.
# ECO 1 is then made on the base's routed layout, metal only, and signed off with its own
# configuration and the own checks on its layout. The grade is laid out from its own synthesis and
# signed off with its own configuration, the own checks and the spare report on its layout. The
# compact derivative is laid out from the grade's netlist in its own outline and signed off the same
# way, and the low-power derivative from its own copy's synthesis in the same outline, followed by
# the port comparison of its copy against the grade's.
# Every step runs; make fails if any failed. SIGNOFF_ARGS=--release applies the release bars to
# each of the five sign-offs.
ECO1_SIGNOFF_CONFIG := signoff/ppe_eco1.toml
SIGNOFF_ARGS ?=
ECO1_CHECKS = CHECK_RESULTS=$(CURDIR)/build/eco1/results CHECK_SYNTH_NETLIST=$(CURDIR)/build/eco1/synth/ppe_synth.v \
    CHECK_SIGNOFF_OUT=$(CURDIR)/$(SIGNOFF_OUT)/eco1 CHECK_DESIGN=build/eco1/design.json \
    CHECK_OUT_DIR=$(CURDIR)/build/checks/eco1
signoff: signoff-start
	$(MAKE) flow-final flow-gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/full || status=1; \
	$(MAKE) -k -j$(OWN_CHECK_JOBS) own-checks || status=1; \
	$(MAKE) spare-report || status=1; \
	$(MAKE) eco1-layout || exit 1; \
	signoff run $(ECO1_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/eco1 || status=1; \
	$(MAKE) -k -j$(OWN_CHECK_JOBS) own-checks $(ECO1_CHECKS) || status=1; \
	$(MAKE) eco1-proof || status=1; \
	if $(MAKE) grade1125-layout; then \
	    signoff run $(GRADE1125_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/grade1125 || status=1; \
	    $(MAKE) grade1125-checks || status=1; \
	else \
	    status=1; \
	fi; \
	$(MAKE) grade1125-proof || status=1; \
	if $(MAKE) compact-layout; then \
	    signoff run $(COMPACT_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/compact || status=1; \
	    $(MAKE) compact-checks || status=1; \
	else \
	    status=1; \
	fi; \
	if $(MAKE) lowpower-layout; then \
	    signoff run $(LOWPOWER_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/lowpower || status=1; \
	    $(MAKE) lowpower-checks || status=1; \
	else \
	    status=1; \
	fi; \
	$(MAKE) lowpower-ports || status=1; \
	exit $$status

# Clear the build folders of earlier runs, and check the free space first
# A whole run writes about 40 GB: five layouts, their sign-offs and the own checks on each.
SIGNOFF_FREE_GB ?= 60
.PHONY: signoff-start
signoff-start: clean
	@mkdir -p build
	@free=$$(df -P -BG build/ | awk 'NR == 2 { sub("G", "", $$4); print $$4 }'); \
	if [ -z "$$free" ]; then echo "FAIL: cannot read the free space under build/"; exit 1; fi; \
	if [ "$$free" -lt $(SIGNOFF_FREE_GB) ]; then \
	    echo "FAIL: $$free GB free under build/, and a whole run needs $(SIGNOFF_FREE_GB) GB"; exit 1; \
	fi; \
	echo "Cleared the build folders; $$free GB free under build/ (at least $(SIGNOFF_FREE_GB) GB needed)"

# ECO 1's layout from the base's: the patched copy synthesised, the committed patch checked against
# the base and applied, its nets routed with the rest held, and the GDS, netlist and parasitics
eco1-layout: flow-final
	$(MAKE) eco1-source eco1-synth
	$(MAKE) eco1-patch-file
	$(MAKE) eco1-apply eco1-route eco1-gds eco1-views

# Hand-off views of the base's layout; make handoff writes ECO 1's, which is what ships
handoff-base:
	$(MAKE) handoff HANDOFF_LAYOUT=$(FLOW_RESULTS)/6_final HANDOFF_SIGNOFF=$(CURDIR)/$(SIGNOFF_OUT)/full

# Pin map table of the integration notes
pin-map:
	python3 scripts/pin_map.py --lef build/handoff/ppe.lef --doc doc/integration.rst

ci: test bench flow-ci
	$(MAKE) equivalence NETLIST=$(FLOW_RESULTS)/3_place.v
	$(MAKE) early
	$(MAKE) eco1-source eco1-test
	signoff run $(ECO1_SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/eco1_ci
	$(MAKE) eco1-proof
	$(MAKE) grade1125-source
	signoff run $(GRADE1125_SIGNOFF_CONFIG) --only lock,design --out $(SIGNOFF_OUT)/grade1125_ci
	$(MAKE) grade1125-early GRADE1125_EARLY_STAGE=3_3_place_gp
	$(MAKE) compact-source
	signoff run $(COMPACT_SIGNOFF_CONFIG) --only lock,design --out $(SIGNOFF_OUT)/compact_ci
	$(MAKE) compact-floorplan-check
	$(MAKE) compact-early
	$(MAKE) lowpower-source
	signoff run $(LOWPOWER_SIGNOFF_CONFIG) --only lock,design --out $(SIGNOFF_OUT)/lowpower_ci
	$(MAKE) lowpower-floorplan-check
	$(MAKE) lowpower-early LOWPOWER_EARLY_STAGE=3_3_place_gp

clean:
	rm -rf build/synth build/flow build/signoff build/eco1 build/eco1_route_work build/eco1_patch_work build/eco1_proof \
	    build/grade1125 build/grade1125_proof_faulty build/compact build/lowpower build/checks build/spares \
	    build/handoff build/handoff_grade1125 build/handoff_compact build/handoff_lowpower
