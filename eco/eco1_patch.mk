# ECO 1 spare-cell patch and its netlist edit

ECO1_BASE ?= build/flow/results/asap7/ppe/base
ECO1_CHANGE := eco/eco1_change.toml
ECO1_PATCH := eco/eco1_patch.tsv
ECO1_PATCHED := $(CURDIR)/build/eco1/patched
ECO1_PATCH_WORK := $(CURDIR)/build/eco1_patch_work
ECO1_PATCH_FAULTS := $(wildcard tests/cases/eco1_patch/*.tsv)
ECO1_PATCH_LEFS = $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,fakeram7_64x256 fakeram7_128x64,$(KIT_LEF_DIR)/$(macro).lef)

.PHONY: eco1-patch-file eco1-patch-file-faulty eco1-apply eco1-apply-faulty

# Regenerate the patch from the base and compare it with the committed one
eco1-patch-file:
	mkdir -p $(ECO1_PATCH_WORK)
	python3 scripts/eco_patch.py --change $(ECO1_CHANGE) --def $(ECO1_BASE)/6_final.def \
	    --lef $(ECO1_PATCH_LEFS) --output $(ECO1_PATCH_WORK)/eco1_patch.tsv
	@diff -u $(ECO1_PATCH) $(ECO1_PATCH_WORK)/eco1_patch.tsv || \
	    { echo "FAIL: $(ECO1_PATCH) differs from the patch of $(ECO1_BASE)/6_final.def" \
	        "(new one: $(ECO1_PATCH_WORK)/eco1_patch.tsv)"; exit 1; }
	@echo "PASS: $(ECO1_PATCH) is the patch of $(ECO1_BASE)/6_final.def"

# The same comparison on a base DEF with one spare of the patch moved 10 um along its row, which it
# must reject with a difference that names that spare
ECO1_FAULTY_SPARE := spare_055_nor4_1
ECO1_MOVED_BASE = $(ECO1_PATCH_WORK)/faulty/moved_spare
eco1-patch-file-faulty:
	python3 checks/bad_inputs.py moved-spare --source $(ECO1_BASE)/6_final.def --instance $(ECO1_FAULTY_SPARE) \
	    --distance 10 --output $(ECO1_MOVED_BASE)/6_final.def
	@log=$(ECO1_MOVED_BASE)/compare.log; \
	if $(MAKE) --no-print-directory eco1-patch-file ECO1_BASE=$(ECO1_MOVED_BASE) \
	    ECO1_PATCH_WORK=$(ECO1_MOVED_BASE)/work > $$log 2>&1; then \
	    echo "FAIL: the patch check passed a base with $(ECO1_FAULTY_SPARE) moved"; exit 1; \
	fi; \
	verdict=$$(grep "^FAIL: $(ECO1_PATCH) differs from the patch of $(ECO1_MOVED_BASE)/6_final.def" $$log); \
	named=$$(grep -E "^[-+][a-z]+[[:space:]].*\b$(ECO1_FAULTY_SPARE)\b" $$log); \
	if [ -z "$$verdict" ]; then echo "FAIL: the patch check stopped without its verdict (see $$log)"; exit 1; fi; \
	if [ -z "$$named" ]; then echo "FAIL: the difference does not name $(ECO1_FAULTY_SPARE) (see $$log)"; exit 1; fi; \
	echo "$$verdict"; \
	echo "$$named" | head -4; \
	echo "PASS: the patch check rejected a base with $(ECO1_FAULTY_SPARE) moved"

# Edit the routed base's netlist: spares connected, pins moved, the touched nets unrouted
# The edit runs through the flow's run target, so that the router's session reads it, with a
# work folder and thread count of its own.
eco1-apply: $(ECO1_PATCHED)/ppe_patched.def

$(ECO1_PATCHED)/ppe_patched.def: $(ECO1_PATCH) eco/eco1_apply.tcl $(ECO1_BASE)/6_final.def
	mkdir -p $(ECO1_PATCHED) $(ECO1_PATCH_WORK)
	ECO1_LEFS="$(ECO1_PATCH_LEFS)" ECO1_BASE_DEF=$(abspath $(ECO1_BASE)/6_final.def) \
	    ECO1_PATCH=$(CURDIR)/$(ECO1_PATCH) ECO1_OUT=$(ECO1_PATCHED) \
	    $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/eco/eco1_apply.tcl RUN_LOG_NAME_STEM=eco1_apply \
	    WORK_HOME=$(ECO1_PATCH_WORK)/flow NUM_CORES=4

# Apply each faulty patch, which must stop the edit with the message that it expects
eco1-apply-faulty:
	@mkdir -p $(ECO1_PATCH_WORK)/faulty
	@test -n "$(ECO1_PATCH_FAULTS)" || { echo "FAIL: no faulty patches in tests/cases/eco1_patch"; exit 1; }
	@failed=0; \
	for case in $(ECO1_PATCH_FAULTS); do \
	    name=$$(basename $$case .tsv); \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    log=$(ECO1_PATCH_WORK)/faulty/$$name.log; \
	    if ECO1_LEFS="$(ECO1_PATCH_LEFS)" ECO1_BASE_DEF=$(abspath $(ECO1_BASE)/6_final.def) \
	        ECO1_PATCH=$(CURDIR)/$$case ECO1_OUT=$(ECO1_PATCH_WORK)/faulty/$$name \
	        $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/eco/eco1_apply.tcl RUN_LOG_NAME_STEM=eco1_apply_$$name \
	        WORK_HOME=$(ECO1_PATCH_WORK)/flow NUM_CORES=4 > $$log 2>&1; then \
	        echo "FAIL: $$name was applied"; failed=1; \
	    elif [ -z "$$expect" ] || ! grep -qF "$$expect" $$log; then \
	        echo "FAIL: $$name stopped without '$$expect' (see $$log)"; failed=1; \
	    else \
	        echo "PASS: $$name stopped: $$expect"; \
	    fi; \
	done; \
	exit $$failed
