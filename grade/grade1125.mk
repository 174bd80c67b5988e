# 1.125 GHz grade

# Functional clk_core period in ps
# The grade's targets hand it to the constraints as PPE_CORE_PERIOD in their own environment alone,
# so the base and ECO 1 keep 941.17 ps.
GRADE1125_PERIOD := 888.88
GRADE1125_PERIOD_NS := $(shell awk 'BEGIN { printf "%.4f", $(GRADE1125_PERIOD) / 1000 }')
GRADE1125_ENVIRONMENT := PPE_CORE_PERIOD=$(GRADE1125_PERIOD)

GRADE1125_BUILD := build/grade1125
GRADE1125_ECO1 := $(GRADE1125_BUILD)/eco1
GRADE1125_COPY := $(GRADE1125_BUILD)/source
GRADE1125_DESIGN := $(GRADE1125_BUILD)/design.json
GRADE1125_STAMP := $(GRADE1125_BUILD)/source.sha256
GRADE1125_SERIES := grade/series
GRADE1125_PATCHES = $(addprefix grade/,$(shell sed 's/#.*//' $(GRADE1125_SERIES)))
GRADE1125_SIGNOFF_CONFIG := signoff/ppe_grade1125.toml

.PHONY: grade1125-source grade1125-synth grade1125-global-place grade1125-place grade1125-layout grade1125-early \
    grade1125-checks grade1125-bench grade1125-proof handoff-grade1125 grade1125-relations

grade1125-source: $(GRADE1125_DESIGN)

# Hash ECO 1's copy, the series, its patches and this file
# ECO 1's own procedure makes its copy in the grade's folder, with its own stamp, so that the grade
# never writes ECO 1's folder. Each copy is redone on a change of content only.
$(GRADE1125_STAMP): FORCE
	@$(MAKE) --no-print-directory eco1-source ECO1_COPY_BUILD=$(GRADE1125_ECO1)
	@{ cat $(GRADE1125_ECO1)/source.sha256; sha256sum $(GRADE1125_SERIES) $(GRADE1125_PATCHES) grade/grade1125.mk; } \
	    | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Copy ECO 1's copy and apply the series in order
# A hunk that needs fuzz is refused, and any refused hunk stops make.
$(GRADE1125_DESIGN): $(GRADE1125_STAMP)
	@echo "Copying $(GRADE1125_ECO1)/source to $(GRADE1125_COPY) and applying $(GRADE1125_SERIES)"
	@rm -rf $@ $(GRADE1125_COPY)
	@cp -a $(GRADE1125_ECO1)/source $(GRADE1125_COPY)
	@for patch in $(GRADE1125_PATCHES); do \
	    test -f $$patch || { echo "FAIL: $$patch, named in $(GRADE1125_SERIES), does not exist"; exit 1; }; \
	    echo "Applying $$patch"; \
	    patch -p1 --batch --forward --fuzz=0 --reject-file=- --no-backup-if-mismatch -d $(GRADE1125_COPY) \
	        -i $(CURDIR)/$$patch || { echo "FAIL: $$patch does not apply after the patches before it"; exit 1; }; \
	done
	$(file > $(GRADE1125_BUILD)/design.py,$(ECO1_COPY_SCRIPT))
	$(file > $(GRADE1125_BUILD)/grade.py,$(GRADE1125_DESIGN_SCRIPT))
	@set -o pipefail; python3 $(GRADE1125_BUILD)/design.py $(GRADE1125_COPY) \
	    | python3 $(GRADE1125_BUILD)/grade.py $(GRADE1125_PERIOD_NS) flow/config_grade1125.mk $(FLOW_SDC) > $@.new
	@mv $@.new $@
	@echo "Wrote $@ with clk_core at $(GRADE1125_PERIOD_NS) ns, its paths relative to the project's root"

# Design description of the grade's copy
# ECO 1's description with the copy's paths, clk_core at the grade's period, and the flow settings
# and functional constraints that the grade's layout reads. The divided clocks are not listed, since
# the description takes only clocks that are input ports of the top.
define GRADE1125_DESIGN_SCRIPT
import json
import sys

design = json.load(sys.stdin)
period = float(sys.argv[1])
cores = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
if len(cores) != 1:
    sys.exit("the design description does not list clk_core once")
cores[0].update(period_ns=period, target_ns=period)
design["flow"]["config"] = sys.argv[2]
design["flow"]["sdc"] = [sys.argv[3]]
print(json.dumps(design, indent=2))
endef

# Synthesis of the grade's copy at the grade's period
GRADE1125_SYNTH := $(GRADE1125_BUILD)/synth
grade1125-synth: $(GRADE1125_DESIGN)
	$(GRADE1125_ENVIRONMENT) $(MAKE) --no-print-directory synth SYNTH_DIR=$(GRADE1125_SYNTH) \
	    SYNTH_DESIGN=$(GRADE1125_DESIGN)
	@grep -h "the clock of" $(GRADE1125_SYNTH)/synth.log || echo "No clock figure in $(GRADE1125_SYNTH)/synth.log"

# Layout in the grade's own flow folder, with the grade's flow settings
# Each stage that reads the constraints, the hooks and the shift window stage included, takes the
# period from the environment that these targets give. SLVT stays out of placement, the tree step
# and every repair, the one after routing included. The shift window stage alone may take a clock
# cell to it.
GRADE1125_WORK := $(CURDIR)/$(GRADE1125_BUILD)/flow
GRADE1125_RESULTS := $(GRADE1125_WORK)/results/asap7/ppe/base
GRADE1125_LOGS := $(GRADE1125_WORK)/logs/asap7/ppe/base
GRADE1125_FLOW = $(GRADE1125_ENVIRONMENT) $(MAKE) --no-print-directory FLOW_WORK=$(GRADE1125_WORK) \
    FLOW_NETLIST=$(GRADE1125_SYNTH)/ppe_synth.v FLOW_CONFIG=flow/config_grade1125.mk \
    'FLOW_MORE_DONT_USE=*_SL' WINDOWS_SLVT=1

# Global placement, then the period and bounds of each mode as the netlist and the placement read them
grade1125-global-place: grade1125-synth
	$(GRADE1125_FLOW) flow-global-place
	$(GRADE1125_FLOW) flow-constraints CONSTRAINTS_DATABASE=1_synth
	$(GRADE1125_FLOW) flow-constraints CONSTRAINTS_DATABASE=3_3_place_gp

grade1125-place: grade1125-synth
	$(GRADE1125_FLOW) flow-place

grade1125-layout: grade1125-synth
	$(GRADE1125_FLOW) flow-final flow-gds

# Constraints and taps on a placed stage of the grade
GRADE1125_EARLY_STAGE ?= 3_place
grade1125-early: grade1125-synth
	$(GRADE1125_FLOW) $(GRADE1125_RESULTS)/$(GRADE1125_EARLY_STAGE).odb
	signoff run $(GRADE1125_SIGNOFF_CONFIG) --early $(GRADE1125_RESULTS)/$(GRADE1125_EARLY_STAGE).def \
	    --out $(SIGNOFF_OUT)/grade1125_early

# The project's own checks and the spare report on the grade's layout
GRADE1125_CHECKS = CHECK_RESULTS=$(GRADE1125_RESULTS) CHECK_LOGS=$(GRADE1125_LOGS) \
    CHECK_SYNTH_NETLIST=$(CURDIR)/$(GRADE1125_SYNTH)/ppe_synth.v CHECK_SIGNOFF_OUT=$(CURDIR)/$(SIGNOFF_OUT)/grade1125 \
    CHECK_DESIGN=$(GRADE1125_DESIGN) CHECK_CLOCK_RESET=$(CURDIR)/$(GRADE1125_COPY)/rtl/ppe_clock_reset.sv \
    CHECK_PERIOD_NS=$(GRADE1125_PERIOD_NS) CHECK_OUT_DIR=$(CURDIR)/build/checks/grade1125
grade1125-checks: $(GRADE1125_DESIGN)
	@status=0; \
	$(GRADE1125_ENVIRONMENT) $(MAKE) -k -j$(OWN_CHECK_JOBS) own-checks $(GRADE1125_CHECKS) || status=1; \
	$(MAKE) spare-report SPARE_DEF=$(GRADE1125_RESULTS)/3_place.def SPARE_DIR=$(CURDIR)/build/spares/grade1125 \
	    || status=1; \
	exit $$status

# Function checks of the sign-off command on the grade's copy
grade1125-bench: $(GRADE1125_DESIGN)
	signoff run $(GRADE1125_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_OUT)/grade1125_bench

# Counter proof on the grade's copy, where the series changes either file that it reads
# The files come from the patches' headers: both paths of each pair, with their first folder cut.
GRADE1125_PROOF_FILES := rtl/ppe_capture.sv rtl/ppe_sched_queue.sv
grade1125-proof: $(GRADE1125_DESIGN)
	@set -o pipefail; \
	touched=$$(awk 'FNR == 1 { previous = "" } \
	        previous ~ /^--- / && /^\+\+\+ / { split(previous, old); print old[2]; print $$2 } \
	        { previous = $$0 }' /dev/null $(GRADE1125_PATCHES) \
	    | sed 's|^[^/]*/||' | { grep -xF $(addprefix -e ,$(GRADE1125_PROOF_FILES)) || test $$? -eq 1; } \
	    | sort -u | paste -sd ' ') || { echo "FAIL: cannot read the headers of $(GRADE1125_PATCHES)"; exit 1; }; \
	if [ -n "$$touched" ]; then \
	    echo "The grade's patches change $$touched, so the loss counter proof runs on $(GRADE1125_COPY)"; \
	    $(MAKE) --no-print-directory eco1-proof ECO1_PROOF_RTL=$(GRADE1125_COPY)/rtl \
	        ECO1_PROOF_OUT=$(CURDIR)/$(GRADE1125_BUILD)/proof; \
	else \
	    echo "The grade's patches touch neither $(firstword $(GRADE1125_PROOF_FILES)) nor" \
	        "$(lastword $(GRADE1125_PROOF_FILES)), so ECO 1's loss counter proof holds for the grade"; \
	fi

# The same target on the grade's series with a loss counter planted to wrap in ppe_capture.sv
# The case's series is appended to the grade's, and the copy and the proof are made in a build folder
# of their own. The verdict is taken from the PDR tasks alone, as in eco1-proof-faulty, because
# induction stops at its first failure and leaves the other properties undecided, and a wrapping
# counter is never held at 0xFFFF against an increment, so its cover stays unreached.
GRADE1125_PROOF_FAULTY_BUILD ?= build/grade1125_proof_faulty
GRADE1125_PROOF_FAULTY_CASE ?= tests/cases/grade1125_proof/series
GRADE1125_PROOF_FAULTY_FILE := rtl/ppe_capture.sv
GRADE1125_PROOF_FAULTY_COUNTER := DROP_OVERRUN
GRADE1125_PROOF_FAULTY_SERIES = $(GRADE1125_PROOF_FAULTY_BUILD)/series
GRADE1125_PROOF_FAULTY_LOG = $(GRADE1125_PROOF_FAULTY_BUILD)/proof.log
GRADE1125_PROOF_FAULTY_STATUS = $(GRADE1125_PROOF_FAULTY_BUILD)/proof/proof/status.csv
GRADE1125_PROOF_FAULTY_CHECK = $(GRADE1125_PROOF_FAULTY_BUILD)/check.log
.PHONY: grade1125-proof-faulty
grade1125-proof-faulty:
	@test -s $(GRADE1125_PROOF_FAULTY_CASE) || { echo "FAIL: no planted series at $(GRADE1125_PROOF_FAULTY_CASE)"; exit 1; }
	@mkdir -p $(GRADE1125_PROOF_FAULTY_BUILD)
	@rm -rf $(GRADE1125_PROOF_FAULTY_BUILD)/proof
	@cat $(GRADE1125_SERIES) $(GRADE1125_PROOF_FAULTY_CASE) > $(GRADE1125_PROOF_FAULTY_SERIES)
	@echo "Running make grade1125-proof on $(GRADE1125_PROOF_FAULTY_SERIES) in $(GRADE1125_PROOF_FAULTY_BUILD)"
	@log=$(GRADE1125_PROOF_FAULTY_LOG); \
	$(MAKE) --no-print-directory grade1125-proof GRADE1125_BUILD=$(GRADE1125_PROOF_FAULTY_BUILD) \
	    GRADE1125_SERIES=$(GRADE1125_PROOF_FAULTY_SERIES) > $$log 2>&1; \
	status=$$?; \
	grep -E "^Applying " $$log; \
	decision=$$(grep -E "^The grade's patches (change|touch neither) " $$log); \
	if [ -z "$$decision" ]; then \
	    tail -5 $$log; echo "FAIL: make grade1125-proof stopped before its decision (see $$log)"; exit 1; \
	fi; \
	echo "$$decision"; \
	touched=$$(echo "$$decision" | sed -n "s/^The grade's patches change \(.*\), so the loss counter proof runs on .*/\1/p"); \
	if [ -z "$$touched" ]; then \
	    echo "FAIL: the decision skipped the proof on the planted series, which is meant to change" \
	        "$(GRADE1125_PROOF_FAULTY_FILE)"; exit 1; \
	fi; \
	if [[ " $$touched " != *" $(GRADE1125_PROOF_FAULTY_FILE) "* ]]; then \
	    echo "FAIL: the decision names $$touched but not $(GRADE1125_PROOF_FAULTY_FILE)"; exit 1; \
	fi; \
	grep -E "^Proof tasks took|FAILED in" $$log; \
	if [ $$status -eq 0 ]; then \
	    echo "FAIL: make grade1125-proof passed with $(GRADE1125_PROOF_FAULTY_COUNTER) planted to wrap"; exit 1; \
	fi; \
	echo "make grade1125-proof ended with status $$status; judging $(ECO1_PROOF_FAULTY_TASKS)"; \
	python3 eco/proof/check_proof.py $(GRADE1125_PROOF_FAULTY_STATUS) $(ECO1_PROOF_FAULTY_TASKS) \
	    --expect-failure $(GRADE1125_PROOF_FAULTY_COUNTER) > $(GRADE1125_PROOF_FAULTY_CHECK); \
	verdict=$$?; \
	grep -E "^(PASS|FAIL)" $(GRADE1125_PROOF_FAULTY_CHECK); \
	if [ $$verdict -ne 0 ]; then \
	    echo "FAIL: the grade's proof did not fail on $(GRADE1125_PROOF_FAULTY_COUNTER) alone (see $$log)"; exit 1; \
	fi; \
	echo "PASS: make grade1125-proof ran the proof on a series that changes $(GRADE1125_PROOF_FAULTY_FILE)," \
	    "and failed on the planted $(GRADE1125_PROOF_FAULTY_COUNTER)"

# Hand-off views of the grade's layout, and its LEF against release 1.3's
# Release 1.3 ships ECO 1's views, which make handoff writes into build/handoff.
GRADE1125_HANDOFF_DIR := $(CURDIR)/build/handoff_grade1125
GRADE1125_REFERENCE_LEF ?= $(CURDIR)/build/handoff/ppe.lef
handoff-grade1125:
	@test -s $(GRADE1125_REFERENCE_LEF) || \
	    { echo "FAIL: no LEF of release 1.3 at $(GRADE1125_REFERENCE_LEF); make handoff writes it"; exit 1; }
	$(GRADE1125_ENVIRONMENT) $(MAKE) --no-print-directory handoff HANDOFF_DIR=$(GRADE1125_HANDOFF_DIR) \
	    HANDOFF_LAYOUT=$(GRADE1125_RESULTS)/6_final HANDOFF_SIGNOFF=$(CURDIR)/$(SIGNOFF_OUT)/grade1125 \
	    HANDOFF_CONFIG=$(CURDIR)/flow/config_grade1125.mk
	python3 scripts/compare_lef.py --reference $(GRADE1125_REFERENCE_LEF) --lef $(GRADE1125_HANDOFF_DIR)/ppe.lef

# Setup slack by setup relation of a stage of the grade's layout
grade1125-relations: grade1125-synth
	$(GRADE1125_FLOW) flow-relations
