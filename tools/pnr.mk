# Layout with laypnr through OpenROAD-flow-scripts

FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/ppe/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/ppe/base
FLOW_NETLIST ?= build/synth/ppe_synth.v
FLOW_SDC ?= constraints/ppe_func.sdc
FLOW_CONFIG ?= flow/config.mk
FLOW_THREADS := 8
LAYPNR = $(call command_path,laypnr)

# Each stage runs through the flow's do- targets, so that make here alone decides what is stale, and
# leaves a database, a DEF and a netlist. The tree builder spends skew on timing unless -max_skew
# bounds it, and the hooks take the tool's own commands from the layout steps file.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
    WORK_HOME=$(FLOW_WORK) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
    REPAIR_DONT_USE="$(FLOW_MORE_DONT_USE)" CTS_ARGS="-max_skew 40 -max_slew 60" LAYOUT_STEPS_TCL=$(CURDIR)/tools/layout_steps.tcl

# Cells kept out of the layout: the platform's weak cells (x1p and xp in the name) but the hold
# delay cells HB*, which pad a hold path with one cell where buffers take two or three, and the scan
# flops and clock gates, which the hooks and the netlist place themselves. The list goes on the
# command line, because the platform's settings overwrite the design's. A layout's own settings add
# the threshold voltages that they hold back (FLOW_MORE_DONT_USE), and the hold repair in shift and
# the repair after routing, which run in sessions of their own, keep those out as well.
FLOW_WEAK_CELLS = $(shell grep -ohE '^MACRO [A-Za-z0-9]*x1?p[A-Za-z0-9_]*' \
    $(KIT_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef | cut -d' ' -f2)
FLOW_DONT_USE = $(strip $(filter-out HB%,$(FLOW_WEAK_CELLS)) SDF* ICG* $(FLOW_MORE_DONT_USE))
FLOW_VIEWS = ODB_FILE=$(FLOW_RESULTS)/$(1).odb DEF_FILE=$(FLOW_RESULTS)/$(1).def \
    $(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) $(FLOW_DIR)/scripts/write_def.tcl > $(FLOW_LOGS)/$(1)_def.log && \
    ODB_FILE=$(FLOW_RESULTS)/$(1).odb VERILOG_FILE=$(FLOW_RESULTS)/$(1).v \
    $(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) $(FLOW_DIR)/scripts/write_verilog.tcl > $(FLOW_LOGS)/$(1)_verilog.log

FLOORPLAN_SCRIPTS := $(sort flow/config.mk $(FLOW_CONFIG)) flow/outline.mk flow/floorplan_rules.tcl flow/pins.tcl \
    flow/scan_swap.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/floorplan_checks.tcl
GLOBAL_PLACE_SCRIPTS := flow/global_place_done.tcl flow/scan_stitch.tcl flow/spare_cells.tcl
CLOCK_SCRIPTS := flow/clock_rules.tcl flow/clock_tree_setup.tcl flow/clock_tree_done.tcl flow/capture_leaves.tcl \
    flow/hold_trim.tcl tools/layout_steps.tcl

.DELETE_ON_ERROR:

.PHONY: flow-outline flow-floorplan flow-global-place flow-place flow-ci flow-timing flow-ir flow-picture flow-check \
    flow-cts flow-clocks flow-grt flow-route flow-final flow-gds

# Size the outline from the synthesized netlist
flow-outline: $(FLOW_NETLIST)
	python3 flow/floorplan.py --netlist $(FLOW_NETLIST) --lef-dir $(KIT_LEF_DIR) --output flow/outline.mk

# Start again when another netlist or constraint file is named
$(FLOW_WORK)/inputs.txt: flow-inputs-named
	@mkdir -p $(@D)
	@echo "$(FLOW_NETLIST) $(FLOW_SDC)" | cmp -s - $@ || echo "$(FLOW_NETLIST) $(FLOW_SDC)" > $@

.PHONY: flow-inputs-named
flow-inputs-named:

# Netlist into the flow's database, and the constraint check
# The check stops at any constraint that names nothing or is dropped.
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_WORK)/inputs.txt flow/check_constraints.tcl \
    tools/check_constraints.tcl
	mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/tools/check_constraints.tcl RUN_LOG_NAME_STEM=1_3_constraints OR_ARGS=--no-guess

# Floorplan: outline, pins, scan swap, macros, taps and power grid
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOORPLAN_SCRIPTS)
	$(FLOW_MAKE) do-floorplan
	$(call FLOW_VIEWS,2_floorplan)
flow-floorplan: $(FLOW_RESULTS)/2_floorplan.odb

# First global placement, timing driven, then the scan chains
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(GLOBAL_PLACE_SCRIPTS)
	$(FLOW_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call FLOW_VIEWS,3_3_place_gp)
flow-global-place: $(FLOW_RESULTS)/3_3_place_gp.odb

# Repair and detailed placement
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb flow/resize_done.tcl
	$(FLOW_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call FLOW_VIEWS,3_place)
flow-place: $(FLOW_RESULTS)/3_place.odb

# Clock trees, the SRAM clocks, the divider's and the bypass inputs' taps, then repair with the
# trees in
# The shift mode's hold is repaired in a session of its own, whose port budgets count from the
# shift clocks' arrivals alone. It comes after the functional repair, which weighs setup as it
# places hold cells: the shift repair sees only shift's relaxed setup, and where it went first
# its hold cells on paths that both modes share cost function 37 ps of setup on the sample
# buffer's address (run r14).
SHIFT_HOLD = $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=$(1)_shift_hold \
    SHIFT_STAGE=$(1) SHIFT_ROUTED=$(2)
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(CLOCK_SCRIPTS) flow/shift_hold.tcl constraints/ppe_shift.sdc
	$(FLOW_MAKE) do-4_1_cts
	$(call SHIFT_HOLD,4_1_cts,0)
	$(FLOW_MAKE) do-4_cts
	$(call FLOW_VIEWS,4_cts)
flow-cts: $(FLOW_RESULTS)/4_cts.odb

# Insertion delay and skew of each clock at both corners
CLOCK_DATABASE ?= 4_cts
flow-clocks: $(FLOW_RESULTS)/$(CLOCK_DATABASE).odb
	failed=0; for corner in slow fast typical; do \
	    CLOCK_CORNER=$$corner CLOCK_DATABASE=$(CLOCK_DATABASE) $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl \
	        RUN_LOG_NAME_STEM=clocks_$(CLOCK_DATABASE)_$$corner || failed=1; \
	done; exit $$failed

# Clock period and set_max_delay bounds of each mode as a stage reads them
CONSTRAINTS_DATABASE ?= 3_3_place_gp
.PHONY: flow-constraints
flow-constraints: $(FLOW_RESULTS)/$(CONSTRAINTS_DATABASE).odb
	for mode in func shift; do \
	    CONSTRAINTS_MODE=$$mode CONSTRAINTS_DATABASE=$(CONSTRAINTS_DATABASE) $(FLOW_MAKE) run \
	        RUN_SCRIPT=$(CURDIR)/flow/constraints_report.tcl RUN_LOG_NAME_STEM=constraints_$(CONSTRAINTS_DATABASE)_$$mode \
	        || exit 1; \
	done

# Setup slack by setup relation at the slow corner of a stage: ideal clocks with the planned
# latencies before the tree (RELATION_IDEAL=1 leaves those out), the trees after it
RELATION_STAGE ?= 3_place
RELATION_IDEAL ?= 0
.PHONY: flow-relations
flow-relations: $(FLOW_RESULTS)/$(RELATION_STAGE).odb
	RELATION_STAGE=$(RELATION_STAGE) RELATION_IDEAL=$(RELATION_IDEAL) \
	RELATION_SUFFIX=$(if $(filter 1,$(RELATION_IDEAL)),_ideal) $(FLOW_MAKE) run \
	    RUN_SCRIPT=$(CURDIR)/flow/relation_slack.tcl RUN_LOG_NAME_STEM=relations_$(RELATION_STAGE)
	cat $(FLOW_WORK)/reports/asap7/ppe/base/$(RELATION_STAGE)_relations$(if $(filter 1,$(RELATION_IDEAL)),_ideal).txt

# Global route with repair on its parasitics
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb flow/global_route_setup.tcl
	$(FLOW_MAKE) do-5_1_grt
flow-grt: $(FLOW_RESULTS)/5_1_grt.odb

# Detailed route and fill cells, then the repair after routing on extracted wires in both modes
# The repair's database becomes the routed stage's, which the final stage and the sign-off read.
# Its report says what it changed, or that nothing needed repair.
# Ahead of the repair, the divided trees' clock cells are set for the shift windows in openroad,
# whose extraction with the kit's via resistances equals the sign-off's. The router's own reads the
# trees' latest sinks 4 ps later (346.0 against 341.7 ps on clk_half in run r25), against windows
# of 3 and 5 ps.
WINDOWS_OUT = $(FLOW_WORK)/reports/asap7/ppe/base/5_3_shift_windows
# The stage's session: $(call SHIFT_WINDOWS,DEF,OUT,LOG) writes OUT.rpt and the swap list OUT.txt
SHIFT_WINDOWS = WINDOWS_DEF=$(1) $(if $(WINDOWS_SLVT),WINDOWS_SLVT=$(WINDOWS_SLVT) )WINDOWS_LEFS="$(CHECK_LEFS)" WINDOWS_LIBS="$(call check_libs,SS)" \
    WINDOWS_RC=$(KIT_DIR)/setRC.tcl WINDOWS_RCX_RULES=$(KIT_DIR)/rcx_patterns.rules \
    WINDOWS_SDC=constraints/ppe_shift.sdc WINDOWS_OUT=$(2) \
    timeout 1800 openroad -exit -no_init -no_splash -threads 4 flow/shift_windows.tcl > $(3) 2>&1
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb flow/eco.tcl flow/hold_trim.tcl constraints/ppe_shift.sdc \
    tools/layout_steps.tcl flow/shift_windows.tcl flow/shift_windows_apply.tcl
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell
	$(call FLOW_VIEWS,5_3_fillcell)
	mkdir -p $(dir $(WINDOWS_OUT))
	$(call SHIFT_WINDOWS,$(FLOW_RESULTS)/5_3_fillcell.def,$(WINDOWS_OUT),$(FLOW_LOGS)/5_3_shift_windows.log) \
	    || { tail -20 $(FLOW_LOGS)/5_3_shift_windows.log; exit 1; }
	cat $(WINDOWS_OUT).rpt
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/shift_windows_apply.tcl RUN_LOG_NAME_STEM=5_3_shift_windows_apply
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cat $(FLOW_WORK)/reports/asap7/ppe/base/5_4_eco.rpt
	cp $(FLOW_RESULTS)/5_4_eco.odb $@
	$(FLOW_MAKE) do-5_route.sdc
flow-route: $(FLOW_RESULTS)/5_route.odb

# The shift window stage on a filled layout whose clk_qtr tree starts with a much weaker cell, which
# it must report outside its window
# The weaker cell is a hold delay cell with the buffer's footprint and pin places, so that the routed
# wires still reach its pins. The stage only warns where no swap lands a tree inside its window (the
# clock-tree check on the final layout gives the verdict), so its message decides here, whatever
# its status.
WINDOWS_FAULTY_SOURCE ?= $(FLOW_RESULTS)/5_3_fillcell.def
WINDOWS_FAULTY ?= $(FLOW_WORK)/faulty/shift_windows
WINDOWS_FAULTY_TREE := clk_qtr
WINDOWS_FAULTY_DRIVER := u_clock_reset/u_qtr_mux/u_out
WINDOWS_FAULTY_CELL := HB3xp67_ASAP7_75t_L
.PHONY: shift-windows-faulty
shift-windows-faulty:
	python3 checks/bad_inputs.py weak-clock-buffer --source $(WINDOWS_FAULTY_SOURCE) --instance $(WINDOWS_FAULTY_DRIVER) \
	    --master $(WINDOWS_FAULTY_CELL) --output $(WINDOWS_FAULTY)/weak_buffer.def
	@log=$(WINDOWS_FAULTY)/weak_buffer.log; \
	echo "Running the shift window stage on $(WINDOWS_FAULTY)/weak_buffer.def"; \
	$(call SHIFT_WINDOWS,$(WINDOWS_FAULTY)/weak_buffer.def,$(WINDOWS_FAULTY)/weak_buffer,$$log); \
	status=$$?; \
	message=$$(grep -E "$(WINDOWS_FAULTY_TREE) ends at [0-9.]+ ps in shift, outside its window" $$log); \
	if [ -z "$$message" ] && [ $$status -eq 0 ]; then \
	    echo "FAIL: the shift window stage passed $(WINDOWS_FAULTY_TREE) with a weaker cell"; exit 1; \
	fi; \
	if [ -z "$$message" ]; then \
	    tail -5 $$log; echo "FAIL: the shift window stage stopped without its message (see $$log)"; exit 1; \
	fi; \
	grep -E "^$(WINDOWS_FAULTY_TREE): latest sink" $$log; \
	echo "$$message"; \
	echo "The stage ended with status $$status"; \
	echo "PASS: the shift window stage found $(WINDOWS_FAULTY_TREE) outside its window with a weaker cell"

# Final database, DEF, netlist and report
$(FLOW_RESULTS)/6_final.def: $(FLOW_RESULTS)/5_route.odb flow/final_report_setup.tcl
	$(FLOW_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
flow-final: $(FLOW_RESULTS)/6_final.def

# GDS from the final DEF, with the pins copied onto the drawn metal
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def flow/gds_pins.py
	$(FLOW_MAKE) do-gds
	$(KLAYOUT_PYTHON) flow/gds_pins.py $@ --tech $(KIT_LAYERS)
flow-gds: $(FLOW_RESULTS)/6_final.gds

# The part that CI runs after synthesis: the flow through detailed placement and the floorplan check
flow-ci: flow-check

# Placed timing at the slow corner, IR drop and the floorplan check
flow-timing: $(FLOW_RESULTS)/3_place.odb
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/placed_timing.tcl RUN_LOG_NAME_STEM=3_timing

IR_DATABASE ?= 3_place
flow-ir: $(FLOW_RESULTS)/$(IR_DATABASE).odb
	IR_DATABASE=$(IR_DATABASE) $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/ir_drop.tcl RUN_LOG_NAME_STEM=ir_$(IR_DATABASE)

flow-check: $(FLOW_RESULTS)/3_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_RESULTS)/3_place.def --config $(FLOW_CONFIG) --lef-dir $(KIT_LEF_DIR)

# DEF views written beside the stages' databases
$(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/4_cts.def: $(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb ;

# Picture of the placed or final layout, cells colored by unit, drawn by KLayout from the DEF
PICTURE_STAGE ?= 3_place
flow-picture: $(FLOW_RESULTS)/$(PICTURE_STAGE).def flow/picture.py
	$(KLAYOUT_PYTHON) flow/picture.py --def $< --lef-dir $(KIT_LEF_DIR) --output $(FLOW_WORK)/ppe_$(PICTURE_STAGE).png
