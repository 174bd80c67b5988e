# Marigold-PPE layout settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = ppe
export DESIGN_NICKNAME = ppe
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/ppe_synth.v
export SDC_FILE = $(PROJECT_DIR)/constraints/ppe_func.sdc
# The scan shift constraints, for the hold repairs in shift after the tree and after routing
export SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/ppe_shift.sdc

# Libraries: RVT and LVT cells, SRAM macros in both corners
# The SRAMs have a typical view only, which the constraints derate by 10%.
export ASAP7_USE_VT = RVT LVT
MACRO_NAMES = fakeram7_64x256 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
include $(FLOW_DIR)/outline.mk
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2.16 1.08
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/floorplan_checks.tcl

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_done.tcl

# Spare cell clusters, placed after the first global placement (specification, Spare cells)
# A 20 um grid keeps every register within about 15 um of a cluster, 16 um over control logic, and
# clusters go beside any register still farther, or with fewer than four clusters within 30 um.
# The step aims 0.5 and 1 um inside those bounds, since detailed placement still moves registers.
export SPARE_PITCH = 20.0
export SPARE_CONTROL_PITCH = 16.0
export SPARE_NEAREST = 14.5
export SPARE_REACH = 29.0
export SPARE_CLUSTERS_IN_REACH = 4
export POST_RESIZE_TCL = $(FLOW_DIR)/resize_done.tcl

# Routing layers
# Signals stay on M2 to M7 (M1 is left to the cells' own pins), and M8 and M9 carry power alone.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock trees
# The hooks take the SRAM clock pins off before the tree builder and hang them on the register
# trees after it, and they move the divider onto an early tap of the clk_core trunk.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree_setup.tcl
# Repair after the tree in the hook, once the constraints are read again with the trees built.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree_done.tcl
# The tree step lifts each tree's mean insertion this far over its floor, since its estimate reads
# the mean later than the sign-off's extraction does (by 4.5 ps on clk_half and 7.9 ps on clk_qtr
# in run r52, whose margin was 6 ps).
export TREE_MEAN_MARGIN = 10.0
# It keeps each tree's latest register this far under its cap.
export TREE_CAP_MARGIN = 8.0
# The shift window stage after routing can delay a divided tree's latest register into its window
# but cannot advance it, so the bypass taps aim at the window's early side. Runs r52 and r53 read
# clk_half's latest register in shift 8.0 and 6.7 ps earlier at the sign-off than at the tree step,
# so clk_half aims with a lead of 5 ps.
export SHIFT_ESTIMATE_LEADS = clk_half 5.0 clk_qtr 5.4
# The tree step's hold margins are the repair's margins after routing (6 ps in function, 7 ps in
# shift) plus what its placement estimates overrate hold by against the repair's extraction at one
# end in twenty (2.3 and 2.4 ps), rounded up to half a ps (specification, Hold margins).
export HOLD_SLACK_MARGIN = 8.5
export SHIFT_HOLD_SLACK_MARGIN = 9.5

# Routing
# Global routing repairs nothing: its wire estimates read hold some 10 ps worse than extraction
# does, where the tree step's estimates agree with it. The repair after routing, on extracted
# wires, mends what the tree step's repair leaves.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_setup.tcl
export SKIP_INCREMENTAL_REPAIR = 1
# The repair after routing leaves the scan-enable tree's limits alone unless a layout asks for it
export REPAIR_SCAN_ENABLE_LIMITS = 0
# The repair after routing reads its constraints before it extracts the wires, so that the port
# budgets' reference register is chosen on clock arrivals without wires, unless a layout asks for
# the extracted wires first (flow/eco.tcl says what that changes). The base and ECO 1 of release
# 1.7 were laid out this way (run r54), and ECO 1's patch stands on the base's cells.
export PORT_REFERENCE_EXTRACTED = 0
# The repair after routing leaves the tree step's hold cells as they are, unless a layout asks it to
# trim the capture stage's cells to both modes' margins on the extracted wires (flow/eco.tcl).
export ROUTED_HOLD_TRIM = 0

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report_setup.tcl
