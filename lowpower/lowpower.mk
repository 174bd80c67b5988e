# Low-power derivative

# The derivative's copy is the grade's copy with the patches of lowpower/series applied after it.
# It is synthesised at the grade's 888.88 ps by the grade's synthesis, and placed, routed and
# signed off at the base's 941.17 ps in the compact derivative's outline with its settings.
LOWPOWER_BUILD := build/lowpower
LOWPOWER_COPY := $(LOWPOWER_BUILD)/source
LOWPOWER_STAMP := $(LOWPOWER_BUILD)/source.sha256
LOWPOWER_SYNTH_DESIGN := $(LOWPOWER_BUILD)/synth.json
LOWPOWER_DESIGN := $(LOWPOWER_BUILD)/design.json
LOWPOWER_SERIES := lowpower/series
LOWPOWER_PATCHES = $(addprefix lowpower/,$(shell sed 's/#.*//' $(LOWPOWER_SERIES)))
LOWPOWER_CONFIG := flow/config_lowpower.mk
LOWPOWER_SIGNOFF_CONFIG := signoff/ppe_lowpower.toml
LOWPOWER_SYNTH := $(LOWPOWER_BUILD)/synth
LOWPOWER_NETLIST := $(LOWPOWER_SYNTH)/ppe_synth.v

.PHONY: lowpower-source lowpower-synth lowpower-floorplan lowpower-global-place lowpower-place lowpower-layout \
    lowpower-early lowpower-floorplan-check lowpower-ir lowpower-relations lowpower-clocks lowpower-picture \
    lowpower-checks lowpower-bench lowpower-congestion-map lowpower-hold-tables handoff-lowpower

lowpower-source: $(LOWPOWER_DESIGN)

# Hash the grade's copy, the series, its patches and this file
$(LOWPOWER_STAMP): FORCE
	@$(MAKE) --no-print-directory grade1125-source
	@mkdir -p $(@D)
	@{ cat $(GRADE1125_STAMP); sha256sum $(LOWPOWER_SERIES) $(LOWPOWER_PATCHES) lowpower/lowpower.mk; } \
	    | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Copy the grade's copy and apply the series in order
# A hunk that needs fuzz is refused, and any refused hunk stops make.
$(LOWPOWER_SYNTH_DESIGN): $(LOWPOWER_STAMP)
	$(shell mkdir -p $(@D))
	@echo "Copying $(GRADE1125_COPY) to $(LOWPOWER_COPY) and applying $(LOWPOWER_SERIES)"
	@rm -rf $@ $(LOWPOWER_COPY)
	@cp -a $(GRADE1125_COPY) $(LOWPOWER_COPY)
	@for patch in $(LOWPOWER_PATCHES); do \
	    test -f $$patch || { echo "FAIL: $$patch, named in $(LOWPOWER_SERIES), does not exist"; exit 1; }; \
	    echo "Applying $$patch"; \
	    patch -p1 --batch --forward --fuzz=0 --reject-file=- --no-backup-if-mismatch -d $(LOWPOWER_COPY) \
	        -i $(CURDIR)/$$patch || { echo "FAIL: $$patch does not apply after the patches before it"; exit 1; }; \
	done
	$(file > $(LOWPOWER_BUILD)/copy.py,$(ECO1_COPY_SCRIPT))
	$(file > $(LOWPOWER_BUILD)/grade.py,$(GRADE1125_DESIGN_SCRIPT))
	@set -o pipefail; python3 $(LOWPOWER_BUILD)/copy.py $(LOWPOWER_COPY) \
	    | python3 $(LOWPOWER_BUILD)/grade.py $(GRADE1125_PERIOD_NS) $(LOWPOWER_CONFIG) $(FLOW_SDC) > $@.new
	@mv $@.new $@
	@echo "Wrote $@ with clk_core at $(GRADE1125_PERIOD_NS) ns for synthesis"

# Design description of the sign-off
# The synthesis description with clk_core's period and target at the base's
$(LOWPOWER_DESIGN): $(LOWPOWER_SYNTH_DESIGN)
	$(file > $(LOWPOWER_BUILD)/design.py,$(COMPACT_DESIGN_SCRIPT))
	@python3 $(LOWPOWER_BUILD)/design.py $(COMPACT_PERIOD_NS) $(LOWPOWER_CONFIG) < $< > $@.new
	@mv $@.new $@
	@echo "Wrote $@ with clk_core at $(COMPACT_PERIOD_NS) ns"

# Synthesis of the copy by the grade's synthesis, at the grade's period
lowpower-synth: $(LOWPOWER_DESIGN)
	$(GRADE1125_ENVIRONMENT) $(MAKE) --no-print-directory synth SYNTH_DIR=$(LOWPOWER_SYNTH) \
	    SYNTH_DESIGN=$(LOWPOWER_SYNTH_DESIGN)
	@grep -h "the clock of" $(LOWPOWER_SYNTH)/synth.log || echo "No clock figure in $(LOWPOWER_SYNTH)/synth.log"

# Layout in the derivative's own flow folder, with the compact derivative's settings
LOWPOWER_WORK := $(CURDIR)/$(LOWPOWER_BUILD)/flow
LOWPOWER_RESULTS := $(LOWPOWER_WORK)/results/asap7/ppe/base
LOWPOWER_LOGS := $(LOWPOWER_WORK)/logs/asap7/ppe/base
LOWPOWER_REPORTS := $(LOWPOWER_WORK)/reports/asap7/ppe/base
LOWPOWER_FLOW = env -u PPE_CORE_PERIOD $(MAKE) --no-print-directory FLOW_WORK=$(LOWPOWER_WORK) \
    FLOW_NETLIST=$(LOWPOWER_NETLIST) FLOW_CONFIG=$(LOWPOWER_CONFIG) 'FLOW_MORE_DONT_USE=HB1xp67* *_SL' WINDOWS_SLVT=1

lowpower-floorplan: lowpower-synth
	$(LOWPOWER_FLOW) flow-floorplan

lowpower-global-place: lowpower-synth
	$(LOWPOWER_FLOW) flow-global-place

lowpower-place: lowpower-synth
	$(LOWPOWER_FLOW) flow-place

lowpower-layout: lowpower-synth
	$(LOWPOWER_FLOW) flow-final flow-gds

# Floorplan and scan rules on the placed layout
lowpower-floorplan-check: lowpower-synth
	$(LOWPOWER_FLOW) flow-check

# Static IR drop of a stage
lowpower-ir: lowpower-synth
	$(LOWPOWER_FLOW) flow-ir IR_DATABASE=$(or $(LOWPOWER_IR_STAGE),2_floorplan)
	cat $(LOWPOWER_REPORTS)/ir_drop.txt

# Setup slack by setup relation, clock trees and the layout picture of a stage
lowpower-relations: lowpower-synth
	$(LOWPOWER_FLOW) flow-relations

lowpower-clocks: lowpower-synth
	$(LOWPOWER_FLOW) flow-clocks

lowpower-picture: lowpower-synth
	$(LOWPOWER_FLOW) flow-picture

# Constraints and taps on a placed stage
LOWPOWER_EARLY_STAGE ?= 3_place
lowpower-early: lowpower-synth
	$(LOWPOWER_FLOW) $(LOWPOWER_RESULTS)/$(LOWPOWER_EARLY_STAGE).odb
	signoff run $(LOWPOWER_SIGNOFF_CONFIG) --early $(LOWPOWER_RESULTS)/$(LOWPOWER_EARLY_STAGE).def \
	    --out $(SIGNOFF_OUT)/lowpower_early

# The project's own checks and the spare report on the derivative's layout
LOWPOWER_CHECKS = CHECK_RESULTS=$(LOWPOWER_RESULTS) CHECK_LOGS=$(LOWPOWER_LOGS) \
    CHECK_SYNTH_NETLIST=$(CURDIR)/$(LOWPOWER_NETLIST) CHECK_SIGNOFF_OUT=$(CURDIR)/$(SIGNOFF_OUT)/lowpower \
    CHECK_DESIGN=$(LOWPOWER_DESIGN) CHECK_CLOCK_RESET=$(CURDIR)/$(LOWPOWER_COPY)/rtl/ppe_clock_reset.sv \
    CHECK_OUT_DIR=$(CURDIR)/build/checks/lowpower
lowpower-checks: $(LOWPOWER_DESIGN)
	@status=0; \
	env -u PPE_CORE_PERIOD $(MAKE) -k -j$(OWN_CHECK_JOBS) own-checks $(LOWPOWER_CHECKS) || status=1; \
	$(MAKE) spare-report SPARE_DEF=$(LOWPOWER_RESULTS)/3_place.def SPARE_DIR=$(CURDIR)/build/spares/lowpower \
	    || status=1; \
	exit $$status

# Function checks of the sign-off command on the derivative's copy
lowpower-bench: $(LOWPOWER_DESIGN)
	signoff run $(LOWPOWER_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_OUT)/lowpower_bench

# Hand-off views of the derivative's layout, and its LEF against the compact derivative's
# The derivative is a drop-in for the compact derivative, so its LEF keeps that outline and every
# pin in the same place and layer. The hand-off check reads the outline from the compact
# derivative's settings, which the derivative's own settings include.
LOWPOWER_HANDOFF_DIR := $(CURDIR)/build/handoff_lowpower
LOWPOWER_REFERENCE_LEF ?= $(COMPACT_HANDOFF_DIR)/ppe.lef
handoff-lowpower:
	@test -s $(LOWPOWER_REFERENCE_LEF) || \
	    { echo "FAIL: no LEF of the compact derivative at $(LOWPOWER_REFERENCE_LEF); make handoff-compact writes it"; exit 1; }
	env -u PPE_CORE_PERIOD $(MAKE) --no-print-directory handoff HANDOFF_DIR=$(LOWPOWER_HANDOFF_DIR) \
	    HANDOFF_LAYOUT=$(LOWPOWER_RESULTS)/6_final HANDOFF_SIGNOFF=$(CURDIR)/$(SIGNOFF_OUT)/lowpower \
	    HANDOFF_CONFIG=$(CURDIR)/$(LOWPOWER_CONFIG) HANDOFF_OUTLINE=$(COMPACT_CONFIG)
	python3 scripts/compare_lef.py --reference $(LOWPOWER_REFERENCE_LEF) --lef $(LOWPOWER_HANDOFF_DIR)/ppe.lef

# Congestion map: the placed cells after the tree with the global route's cells over their adjusted
# capacity
lowpower-congestion-map:
	$(KLAYOUT_PYTHON) flow/picture.py --def $(LOWPOWER_RESULTS)/4_cts.def --lef-dir $(KIT_LEF_DIR) \
	    --congestion $(LOWPOWER_REPORTS)/congestion.rpt --output $(LOWPOWER_WORK)/ppe_congestion.png

# Hold cells by stage and the capture stage's hold delay against its need
lowpower-hold-tables: $(LOWPOWER_DESIGN)
	env -u PPE_CORE_PERIOD $(MAKE) --no-print-directory hold-buffers capture-hold $(LOWPOWER_CHECKS)
