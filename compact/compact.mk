# Compact derivative

# The derivative is laid out from the 1.125 GHz grade's netlist, which the grade's synthesis target
# builds at 888.88 ps, and placed, routed and signed off at the base's 941.17 ps. Its targets keep
# PPE_CORE_PERIOD out of the flow's environment, so the constraints take the base's period.
COMPACT_BUILD := build/compact
COMPACT_DESIGN := $(COMPACT_BUILD)/design.json
COMPACT_PERIOD_NS := 0.9412
COMPACT_CONFIG := flow/config_compact.mk
COMPACT_SIGNOFF_CONFIG := signoff/ppe_compact.toml
COMPACT_NETLIST := $(GRADE1125_SYNTH)/ppe_synth.v

.PHONY: compact-source compact-floorplan compact-global-place compact-place compact-layout compact-early \
    compact-floorplan-check compact-ir compact-relations compact-clocks compact-picture compact-checks \
    compact-bench compact-density compact-congestion-map compact-hold-tables handoff-compact pin-map-compact

# Design description
# The grade's description with clk_core's period and target at the base's, since the target is
# the shortest period that the constraints time, and the derivative's flow settings
compact-source: $(COMPACT_DESIGN)

$(COMPACT_DESIGN): $(GRADE1125_DESIGN) compact/compact.mk
	$(shell mkdir -p $(@D))
	$(file > $(COMPACT_BUILD)/design.py,$(COMPACT_DESIGN_SCRIPT))
	@python3 $(COMPACT_BUILD)/design.py $(COMPACT_PERIOD_NS) $(COMPACT_CONFIG) < $(GRADE1125_DESIGN) > $@.new
	@mv $@.new $@
	@echo "Wrote $@ with clk_core at $(COMPACT_PERIOD_NS) ns from $(GRADE1125_DESIGN)"

define COMPACT_DESIGN_SCRIPT
import json
import sys

design = json.load(sys.stdin)
cores = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
if len(cores) != 1:
    sys.exit("the grade's design description does not list clk_core once")
cores[0].update(period_ns=float(sys.argv[1]), target_ns=float(sys.argv[1]))
design["flow"]["config"] = sys.argv[2]
print(json.dumps(design, indent=2))
endef

# Layout in the derivative's own flow folder
COMPACT_WORK := $(CURDIR)/$(COMPACT_BUILD)/flow
COMPACT_RESULTS := $(COMPACT_WORK)/results/asap7/ppe/base
COMPACT_LOGS := $(COMPACT_WORK)/logs/asap7/ppe/base
COMPACT_REPORTS := $(COMPACT_WORK)/reports/asap7/ppe/base
# The fastest delay cell HB1xp67 stays out of placement, the tree step and every repair that adds
# cells: in run r40 the repairs used 331 of them to trim paths a few ps short, and the hold cells
# went over their budget. The trim after routing may step a hold cell down to it, since it adds no
# cell. SLVT stays out of them all, and the shift window stage alone may take a clock cell to it.
COMPACT_FLOW = env -u PPE_CORE_PERIOD $(MAKE) --no-print-directory FLOW_WORK=$(COMPACT_WORK) \
    FLOW_NETLIST=$(COMPACT_NETLIST) FLOW_CONFIG=$(COMPACT_CONFIG) 'FLOW_MORE_DONT_USE=HB1xp67* *_SL' WINDOWS_SLVT=1

compact-floorplan: grade1125-synth
	$(COMPACT_FLOW) flow-floorplan

compact-global-place: grade1125-synth
	$(COMPACT_FLOW) flow-global-place

compact-place: grade1125-synth
	$(COMPACT_FLOW) flow-place

compact-layout: grade1125-synth $(COMPACT_DESIGN)
	$(COMPACT_FLOW) flow-final flow-gds

# Floorplan and scan rules on the placed layout, with the derivative's utilization window
compact-floorplan-check: grade1125-synth
	$(COMPACT_FLOW) flow-check

# Static IR drop of a stage, and the feed points of the sign-off's IR analysis
compact-ir: grade1125-synth
	$(COMPACT_FLOW) flow-ir IR_DATABASE=$(or $(COMPACT_IR_STAGE),2_floorplan)
	cat $(COMPACT_REPORTS)/ir_drop.txt

# Setup slack by setup relation, clock trees and the layout picture of a stage
compact-relations: grade1125-synth
	$(COMPACT_FLOW) flow-relations

compact-clocks: grade1125-synth
	$(COMPACT_FLOW) flow-clocks

compact-picture: grade1125-synth
	$(COMPACT_FLOW) flow-picture

# Constraints and taps on a placed stage
COMPACT_EARLY_STAGE ?= 3_place
compact-early: grade1125-synth $(COMPACT_DESIGN)
	$(COMPACT_FLOW) $(COMPACT_RESULTS)/$(COMPACT_EARLY_STAGE).odb
	signoff run $(COMPACT_SIGNOFF_CONFIG) --early $(COMPACT_RESULTS)/$(COMPACT_EARLY_STAGE).def \
	    --out $(SIGNOFF_OUT)/compact_early

# The project's own checks and the spare report on the derivative's layout
COMPACT_CHECKS = CHECK_RESULTS=$(COMPACT_RESULTS) CHECK_LOGS=$(COMPACT_LOGS) \
    CHECK_SYNTH_NETLIST=$(CURDIR)/$(COMPACT_NETLIST) CHECK_SIGNOFF_OUT=$(CURDIR)/$(SIGNOFF_OUT)/compact \
    CHECK_DESIGN=$(COMPACT_DESIGN) CHECK_CLOCK_RESET=$(CURDIR)/$(GRADE1125_COPY)/rtl/ppe_clock_reset.sv \
    CHECK_OUT_DIR=$(CURDIR)/build/checks/compact
compact-checks: $(COMPACT_DESIGN)
	@status=0; \
	env -u PPE_CORE_PERIOD $(MAKE) -k -j$(OWN_CHECK_JOBS) own-checks $(COMPACT_CHECKS) || status=1; \
	$(MAKE) spare-report SPARE_DEF=$(COMPACT_RESULTS)/3_place.def SPARE_DIR=$(CURDIR)/build/spares/compact \
	    || status=1; \
	exit $$status

# Function checks of the sign-off command on the grade's copy, as the derivative's configuration reads it
compact-bench: $(COMPACT_DESIGN)
	signoff run $(COMPACT_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_OUT)/compact_bench

# Hand-off views of the derivative's layout, and its LEF against release 1.3's
# The outline is new, so the comparison holds the pins to the reference's edges, order along each
# edge, layers and shape sizes, and the outline to the derivative's die.
COMPACT_HANDOFF_DIR := $(CURDIR)/build/handoff_compact
COMPACT_REFERENCE_LEF ?= $(CURDIR)/build/handoff/ppe.lef
COMPACT_OUTLINE = $(wordlist 3,4,$(shell sed -n 's/^export DIE_AREA *= *//p' $(COMPACT_CONFIG)))
handoff-compact:
	@test -s $(COMPACT_REFERENCE_LEF) || \
	    { echo "FAIL: no LEF of release 1.3 at $(COMPACT_REFERENCE_LEF); make handoff writes it"; exit 1; }
	env -u PPE_CORE_PERIOD $(MAKE) --no-print-directory handoff HANDOFF_DIR=$(COMPACT_HANDOFF_DIR) \
	    HANDOFF_LAYOUT=$(COMPACT_RESULTS)/6_final HANDOFF_SIGNOFF=$(CURDIR)/$(SIGNOFF_OUT)/compact \
	    HANDOFF_CONFIG=$(CURDIR)/$(COMPACT_CONFIG) HANDOFF_OUTLINE=$(COMPACT_CONFIG)
	python3 scripts/compare_lef.py --reference $(COMPACT_REFERENCE_LEF) --lef $(COMPACT_HANDOFF_DIR)/ppe.lef \
	    --outline $(COMPACT_OUTLINE)

# Cell density by floorplan region of the derivative's placed layout and of the base's
compact-density:
	for def in $(COMPACT_RESULTS)/3_place.def $(FLOW_RESULTS)/3_place.def; do \
	    python3 scripts/region_density.py --def $$def --lef-dir $(KIT_LEF_DIR) || exit 1; \
	done

# Pin map of the derivative in the integration notes, from its hand-off LEF
pin-map-compact:
	python3 scripts/pin_map.py --lef $(COMPACT_HANDOFF_DIR)/ppe.lef --doc doc/integration.rst --layout "the compact derivative"

# Congestion map: the placed cells after the tree with the global route's cells over their adjusted
# capacity, for the derivative and for the base
compact-congestion-map:
	$(KLAYOUT_PYTHON) flow/picture.py --def $(COMPACT_RESULTS)/4_cts.def --lef-dir $(KIT_LEF_DIR) \
	    --congestion $(COMPACT_REPORTS)/congestion.rpt --output $(COMPACT_WORK)/ppe_congestion.png
	$(KLAYOUT_PYTHON) flow/picture.py --def $(FLOW_RESULTS)/4_cts.def --lef-dir $(KIT_LEF_DIR) \
	    --congestion $(FLOW_WORK)/reports/asap7/ppe/base/congestion.rpt --output $(FLOW_WORK)/ppe_congestion.png

# Hold cells by stage and the capture stage's hold delay against its need, on the derivative's layout
compact-hold-tables: $(COMPACT_DESIGN)
	env -u PPE_CORE_PERIOD $(MAKE) --no-print-directory hold-buffers capture-hold $(COMPACT_CHECKS)
