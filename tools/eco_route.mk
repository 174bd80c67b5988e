# ECO 1 routing with laypnr: the patch's nets routed with every other net held, then spliced

ECO1_PATCHED_DEF ?= build/eco1/patched/ppe_patched.def
ECO1_PATCHED_NETS ?= build/eco1/patched/touched_nets.txt
ECO1_RESULTS := build/eco1/results
ECO1_WORK := build/eco1_route_work
ECO1_REPORTS := $(ECO1_WORK)/reports
ECO1_SEED ?= 1
# Spacing of the patch's wires on each signal layer, in the form that create_ndr takes
ECO1_PATCH_SPACING ?= M2:M7 *2
ECO1_THREADS := 4
ECO1_FROZEN_LAYERS := M8 M9 V7 V8

# The flow's own settings give the scripts their LEF, libraries, layers and extraction rules. Its
# results folder is the ECO's for the GDS, because the technology file that KLayout reads finds
# the LEF files relative to the DEF's folder.
ECO1_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(CURDIR)/$(ECO1_WORK)/flow OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(ECO1_THREADS) \
    LAYOUT_STEPS_TCL=$(CURDIR)/tools/layout_steps.tcl

.PHONY: eco1-route eco1-gds eco1-views eco1-route-faulty eco1-gds-faulty

# Route the patch's nets in a session of their own, splice their wiring into the patched DEF,
# compare the result with it and check the whole layout
$(ECO1_RESULTS)/6_final.def: $(ECO1_PATCHED_DEF) $(ECO1_PATCHED_NETS) flow/eco_route.tcl flow/eco_check.tcl \
    scripts/eco_splice.py scripts/eco_compare.py scripts/def_sections.py tools/layout_steps.tcl
	mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS)
	$(ECO1_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=eco1_route \
	    ECO_DEF=$(abspath $(ECO1_PATCHED_DEF)) ECO_NETS=$(abspath $(ECO1_PATCHED_NETS)) \
	    ECO_ROUTED_DEF=$(CURDIR)/$(ECO1_WORK)/eco1_routed.def ECO_SEED=$(ECO1_SEED) \
	    ECO_PATCH_SPACING="$(ECO1_PATCH_SPACING)" \
	    ECO_WORK=$(CURDIR)/$(ECO1_REPORTS)
	python3 scripts/eco_splice.py --patched $(ECO1_PATCHED_DEF) --routed $(ECO1_WORK)/eco1_routed.def \
	    --nets $(ECO1_PATCHED_NETS) --output $(ECO1_WORK)/eco1_spliced.def
	python3 scripts/eco_compare.py --patched $(ECO1_PATCHED_DEF) --routed $(ECO1_WORK)/eco1_spliced.def \
	    --nets $(ECO1_PATCHED_NETS) --lef $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef \
	    --frozen-layers $(ECO1_FROZEN_LAYERS) --report $(ECO1_REPORTS)/eco1_compare.rpt
	$(ECO1_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_check.tcl RUN_LOG_NAME_STEM=eco1_check \
	    ECO_FINAL_DEF=$(CURDIR)/$(ECO1_WORK)/eco1_spliced.def ECO_WORK=$(CURDIR)/$(ECO1_REPORTS)
	cp $(ECO1_REPORTS)/eco1_compare.rpt $(ECO1_RESULTS)/6_final_compare.rpt
	cp $(ECO1_WORK)/eco1_spliced.def $@
eco1-route: $(ECO1_RESULTS)/6_final.def

# GDS the way the flow writes it, pins copied onto the drawn metal, and every via of the DEF found
$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_final.def flow/gds_pins.py scripts/gds_via_check.py
	$(ECO1_FLOW_MAKE) RESULTS_DIR=$(CURDIR)/$(ECO1_RESULTS) do-gds
	$(KLAYOUT_PYTHON) flow/gds_pins.py $@ --tech $(KIT_LAYERS)
	$(KLAYOUT_PYTHON) scripts/gds_via_check.py --def $< --gds $@ | tee $(ECO1_REPORTS)/eco1_gds_vias.rpt
eco1-gds: $(ECO1_RESULTS)/6_final.gds

# Netlist and parasitics as the final report writes them, and the database for the hand-off
$(ECO1_RESULTS)/6_final.v: $(ECO1_RESULTS)/6_final.def flow/eco_views.tcl
	$(ECO1_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_views.tcl RUN_LOG_NAME_STEM=eco1_views \
	    ECO_FINAL_DEF=$(CURDIR)/$< ECO_FINAL_VERILOG=$(CURDIR)/$(ECO1_RESULTS)/6_final.v \
	    ECO_FINAL_SPEF=$(CURDIR)/$(ECO1_RESULTS)/6_final.spef ECO_FINAL_ODB=$(CURDIR)/$(ECO1_RESULTS)/6_final.odb
$(ECO1_RESULTS)/6_final.spef $(ECO1_RESULTS)/6_final.odb: $(ECO1_RESULTS)/6_final.v ;
eco1-views: $(ECO1_RESULTS)/6_final.v $(ECO1_RESULTS)/6_final.spef $(ECO1_RESULTS)/6_final.odb

# The comparison and the layout check on faults planted in copies of the routed DEF, each of which
# they must reject for the reason given in the case list
ECO1_FAULTY := $(ECO1_WORK)/faulty
eco1-route-faulty: $(ECO1_RESULTS)/6_final.def
	mkdir -p $(ECO1_FAULTY)
	status=0; \
	python3 scripts/eco_faults.py --patched $(ECO1_PATCHED_DEF) --routed $< --nets $(ECO1_PATCHED_NETS) \
	    --cases tests/cases/eco_route/faults.txt --out-dir $(ECO1_FAULTY) --layout-list $(ECO1_FAULTY)/layout.txt \
	    --compare-args --lef $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef --frozen-layers $(ECO1_FROZEN_LAYERS) || status=1; \
	while read kind path expected; do \
	    log=$(ECO1_FAULTY)/$$kind.log; \
	    if $(ECO1_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_check.tcl RUN_LOG_NAME_STEM=eco1_faulty_$$kind \
	        ECO_FINAL_DEF=$(CURDIR)/$$path ECO_WORK=$(CURDIR)/$(ECO1_FAULTY) > $$log 2>&1; then \
	        echo "$$kind: NOT rejected by the layout check"; status=1; \
	    elif grep '^Error' $$log | grep -q "$$expected"; then \
	        echo "$$kind: rejected ($$(grep '^Error' $$log | head -1 | cut -c1-120))"; \
	    else \
	        echo "$$kind: NOT rejected for '$$expected' (see $$log)"; status=1; \
	    fi; \
	done < $(ECO1_FAULTY)/layout.txt; \
	if [ $$status -ne 0 ]; then echo "FAIL: an ECO route check passed a faulty input"; exit 1; fi; \
	echo "PASS: the ECO route checks rejected every faulty input"

# The via check on a GDS streamed from a deeper folder with the technology file made for the
# results folder, whose LEF paths then resolve to nothing, so that its signal vias are lost
ECO1_FAULTY_GDS := $(ECO1_FAULTY)/gds/streamed/elsewhere
eco1-gds-faulty: $(ECO1_RESULTS)/6_final.gds
	mkdir -p $(ECO1_FAULTY_GDS)
	cp $(ECO1_RESULTS)/6_final.def $(ECO1_FAULTY_GDS)/6_final.def
	$(ECO1_FLOW_MAKE) RESULTS_DIR=$(CURDIR)/$(ECO1_FAULTY_GDS) do-gds-merged > $(ECO1_FAULTY)/gds.log 2>&1
	if $(KLAYOUT_PYTHON) scripts/gds_via_check.py --def $(ECO1_FAULTY_GDS)/6_final.def \
	    --gds $(ECO1_FAULTY_GDS)/6_1_merged.gds > $(ECO1_FAULTY)/gds_vias.rpt 2>&1; then \
	    echo "FAIL: the via check passed a GDS without its vias"; exit 1; fi
	grep -q 'FAIL: .* lacks vias' $(ECO1_FAULTY)/gds_vias.rpt
	echo "PASS: the via check rejected a GDS streamed from another folder ($$(grep -c differs $(ECO1_FAULTY)/gds_vias.rpt) kinds of via missing)"
