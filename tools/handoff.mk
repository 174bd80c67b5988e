# Hand-off views with laypnr

HANDOFF_DIR := $(CURDIR)/build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_THREADS := 4
# Another routed database (an ECO's, for example) can be handed off with its .def, .v, .spef and .gds.
HANDOFF_LAYOUT ?= $(FLOW_RESULTS)/6_final
HANDOFF_VIEWS := ppe.gds ppe.lef ppe_slow.lib ppe_fast.lib ppe.v ppe.spef ppe_func.sdc ppe_shift.sdc

# Each corner is written in a session of its own through the flow's run target, which gives the
# script the platform's library lists.
HANDOFF_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(HANDOFF_WORK) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(HANDOFF_THREADS)
HANDOFF_SESSION = HANDOFF_DATABASE=$(HANDOFF_LAYOUT).odb HANDOFF_SPEF=$(HANDOFF_LAYOUT).spef \
    HANDOFF_SDC=$(HANDOFF_WORK)/ppe_model.sdc HANDOFF_OUTPUT=$(HANDOFF_DIR)

.PHONY: handoff

# GDS, LEF, Liberty at SS and FF, netlist, SPEF and both modes' constraints, then their check
handoff: $(HANDOFF_LAYOUT).def $(HANDOFF_LAYOUT).gds constraints/ppe_func.sdc constraints/ppe_shift.sdc \
    flow/handoff.tcl flow/handoff_sdc.py scripts/check_handoff.py
	rm -rf $(HANDOFF_WORK) $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
	mkdir -p $(HANDOFF_WORK)
	python3 flow/handoff_sdc.py --sdc constraints/ppe_func.sdc --output $(HANDOFF_WORK)/ppe_model.sdc
	HANDOFF_CORNER=slow HANDOFF_LEF=$(HANDOFF_DIR)/ppe.lef $(HANDOFF_SESSION) \
	    $(HANDOFF_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl RUN_LOG_NAME_STEM=handoff_slow
	HANDOFF_CORNER=fast $(HANDOFF_SESSION) \
	    $(HANDOFF_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl RUN_LOG_NAME_STEM=handoff_fast
	cp $(HANDOFF_LAYOUT).gds $(HANDOFF_DIR)/ppe.gds
	cp $(HANDOFF_LAYOUT).v $(HANDOFF_DIR)/ppe.v
	cp $(HANDOFF_LAYOUT).spef $(HANDOFF_DIR)/ppe.spef
	cp constraints/ppe_func.sdc constraints/ppe_shift.sdc $(HANDOFF_DIR)/
	set -o pipefail; $(PYTHON_EXE) scripts/check_handoff.py --folder $(HANDOFF_DIR) | tee $(HANDOFF_WORK)/check.txt
