# Hand-off views with laypnr

HANDOFF_DIR := $(CURDIR)/build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_THREADS := 4
HANDOFF_CORNERS := ss ff
HANDOFF_SCENES := func_ss func_ff shift_ss shift_ff

# The routed database and the sign-off run that extracted it: ECO 1's layout, which ships
# Another database (the base's, for example) can be handed off with its own .odb, .def, .v and
# .gds and the output folder of its own sign-off run.
HANDOFF_LAYOUT ?= $(CURDIR)/build/eco1/results/6_final
HANDOFF_SIGNOFF ?= $(CURDIR)/$(SIGNOFF_OUT)/eco1
HANDOFF_INPUTS = $(addprefix $(HANDOFF_LAYOUT).,odb def v gds) $(HANDOFF_SIGNOFF)/layout/final.def \
    $(HANDOFF_SIGNOFF)/parasitics/SS.spef $(HANDOFF_SIGNOFF)/parasitics/FF.spef

HANDOFF_VIEWS := ppe.gds ppe.lef ppe.v $(foreach corner,$(HANDOFF_CORNERS),ppe_$(corner).lib ppe_$(corner).spef) \
    $(foreach scene,$(HANDOFF_SCENES),ppe_$(scene).sdc)

# Each session runs through the flow's run target, which gives the script the library lists for the
# slow and the fast corner from the layout's own settings. A layout with SLVT cells needs settings
# that list the SLVT views, or its sessions read those cells without timing.
HANDOFF_CONFIG ?= $(CURDIR)/flow/config.mk
# Settings file whose DIE_AREA the views' outline must match
HANDOFF_OUTLINE ?= flow/outline.mk
HANDOFF_MAKE = $(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile DESIGN_CONFIG=$(HANDOFF_CONFIG) \
    WORK_HOME=$(HANDOFF_WORK) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(HANDOFF_THREADS)

.PHONY: handoff handoff-faulty

# GDS, LEF, Liberty, netlist and SPEF at SS and FF, and each mode's constraints at each corner
# The target takes the database and the sign-off's extraction as they stand and rebuilds neither.
handoff:
	@for file in $(HANDOFF_INPUTS); do \
	    test -s $$file || { echo "handoff: $$file is missing; make signoff writes it"; exit 1; }; \
	done
	@echo "Comparing $(HANDOFF_LAYOUT).def with the layout that the sign-off extracted"
	@# A segment's TAPER mark names the rule it was routed under, not its shape, and the sign-off's
	@# copy drops it on nets that carry no non-default rule, as ECO 1's patch nets do once routed.
	@cmp -s <(grep -v '^#' $(HANDOFF_LAYOUT).def | sed 's/ TAPER / /') \
	    <(grep -v '^#' $(HANDOFF_SIGNOFF)/layout/final.def | sed 's/ TAPER / /') \
	    || { echo "handoff: the sign-off in $(HANDOFF_SIGNOFF) extracted another layout; run it again"; exit 1; }
	rm -rf $(HANDOFF_WORK) $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
	mkdir -p $(HANDOFF_WORK)

# Measure each clock's mean arrival in each mode and corner, and resolve the constraints
	for scene in $(HANDOFF_SCENES); do \
	    mode=$${scene%_*}; corner=$${scene#*_}; \
	    HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_DATABASE=$(HANDOFF_LAYOUT).odb \
	    HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/parasitics/$${corner^^}.spef HANDOFF_SDC=$(CURDIR)/constraints/ppe_$$mode.sdc \
	    HANDOFF_ARRIVALS=$(HANDOFF_WORK)/arrivals_$$scene.txt \
	        $(HANDOFF_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/handoff_clocks.tcl RUN_LOG_NAME_STEM=clocks_$$scene || exit 1; \
	    python3 flow/handoff_sdc.py --sdc constraints/ppe_$$mode.sdc --arrivals $(HANDOFF_WORK)/arrivals_$$scene.txt \
	        --corner $${corner^^} --output $(HANDOFF_DIR)/ppe_$$scene.sdc || exit 1; \
	done

# Write each corner's timing model in a session of its own, the abstract with the first
	for corner in $(HANDOFF_CORNERS); do \
	    python3 flow/handoff_sdc.py --sdc constraints/ppe_func.sdc --arrivals $(HANDOFF_WORK)/arrivals_func_$$corner.txt \
	        --corner $${corner^^} --without-driving-cells --output $(HANDOFF_WORK)/ppe_model_$$corner.sdc || exit 1; \
	    HANDOFF_CORNER=$$corner HANDOFF_DATABASE=$(HANDOFF_LAYOUT).odb \
	    HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/parasitics/$${corner^^}.spef HANDOFF_SDC=$(HANDOFF_WORK)/ppe_model_$$corner.sdc \
	    HANDOFF_LIBERTY=$(HANDOFF_DIR)/ppe_$$corner.lib \
	    HANDOFF_LEF=$$([ $$corner = $(firstword $(HANDOFF_CORNERS)) ] && echo $(HANDOFF_DIR)/ppe.lef) \
	        $(HANDOFF_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done

# Copy the layout, the netlist and the sign-off's extraction
	cp $(HANDOFF_LAYOUT).gds $(HANDOFF_DIR)/ppe.gds
	cp $(HANDOFF_LAYOUT).v $(HANDOFF_DIR)/ppe.v
	for corner in $(HANDOFF_CORNERS); do \
	    cp $(HANDOFF_SIGNOFF)/parasitics/$${corner^^}.spef $(HANDOFF_DIR)/ppe_$$corner.spef || exit 1; \
	done

	set -o pipefail; $(KLAYOUT_PYTHON) scripts/check_handoff.py --folder $(HANDOFF_DIR) \
	    --outline $(HANDOFF_OUTLINE) --kit-liberty $(call check_libs,SS) | tee $(HANDOFF_WORK)/check.txt

# The view check on a faulty copy of the views, and the LEF comparison on a faulty copy of the LEF,
# which they must reject
HANDOFF_FAULTY := $(HANDOFF_DIR)/faulty
handoff-faulty:
	@test -s $(HANDOFF_DIR)/ppe_ss.lib || { echo "handoff-faulty: no views in $(HANDOFF_DIR); run make handoff"; exit 1; }
	rm -rf $(HANDOFF_FAULTY)
	python3 checks/bad_inputs.py handoff-views --source $(HANDOFF_DIR) --output $(HANDOFF_FAULTY)
	python3 checks/bad_inputs.py lef-pins --source $(HANDOFF_DIR)/ppe.lef --output $(HANDOFF_FAULTY)/lef/ppe.lef
	@if $(KLAYOUT_PYTHON) scripts/check_handoff.py --folder $(HANDOFF_FAULTY) --kit-liberty $(call check_libs,SS) \
	    > $(HANDOFF_FAULTY)/check.txt 2>&1; then \
	    echo "FAIL: the hand-off check passed the faulty views in $(HANDOFF_FAULTY)"; exit 1; \
	fi; \
	if python3 scripts/compare_lef.py --reference $(HANDOFF_DIR)/ppe.lef --lef $(HANDOFF_FAULTY)/lef/ppe.lef \
	    >> $(HANDOFF_FAULTY)/check.txt 2>&1; then \
	    echo "FAIL: the LEF comparison passed the faulty LEF in $(HANDOFF_FAULTY)/lef"; exit 1; \
	fi; \
	grep -E "MISS|FAILED" $(HANDOFF_FAULTY)/check.txt; \
	for fault in "as if the slow corner were loaded" "sources" "read the environment" "ppe_shift_ff.sdc: .*est_ready" \
	    "outline .* where the reference has" "pins of the reference that are missing .*sched_valid" \
	    "pin est_ready: shape" "pin smp_start: layers"; do \
	    grep -qE "MISS.*$$fault" $(HANDOFF_FAULTY)/check.txt \
	        || { echo "FAIL: the hand-off checks missed the fault '$$fault'"; exit 1; }; \
	done; \
	echo "PASS: the hand-off check and the LEF comparison rejected each fault"
