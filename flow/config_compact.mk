# Marigold-PPE layout settings of the compact derivative

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Netlist of the 1.125 GHz grade's synthesis
# The derivative is laid out from the grade's own netlist, synthesised at 888.88 ps, and timed at
# the base's 941.17 ps, which the constraints take when PPE_CORE_PERIOD is unset.
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/grade1125/synth/ppe_synth.v
ifneq ($(strip $(PPE_CORE_PERIOD)),)
$(error PPE_CORE_PERIOD is set to $(PPE_CORE_PERIOD): the derivative is laid out at the base's period)
endif

# Outline
# Fixed, not generated from the netlist: the first floorplan's arithmetic at 64% starting
# utilization with the core width rounded down to the 2.16 um grid (specification, Compact
# derivative). The outline generator rounds to the nearest step, which gives a die over the goal.
export CORE_AREA = 2.16 2.16 136.08 170.64
export DIE_AREA = 0 0 138.24 172.80
# Placed utilization window of the floorplan check: cells, taps and macros over the core
FLOORPLAN_UTILIZATION = 0.60 0.73

# Placement
# The rows outside the macros and their keep-outs hold about 14,170 um2, which the placed cells fill
# to about 61%. The tree, the hold cells and the repairs add 7 to 9 points, so the target density
# leaves them that room.
export PLACE_DENSITY = 0.70
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/planned_latency.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/planned_latency.tcl
export PLANNED_DIVIDED_LATENCY = 70
export PLANNED_MACRO_LATENCY = -44

# Clock trees
# With the fastest delay cell HB1xp67 kept out of the tree step and every repair (the make targets
# do that), the routed extraction read each divided tree's latest register in shift later than the
# tree step's estimate, by 4.1 ps on clk_half and 8.6 ps on clk_qtr (run r42), so the bypass taps
# aim with these leads and not with the base's.
export SHIFT_ESTIMATE_LEADS = clk_half -4.1 clk_qtr -8.6
# This layout's divided trees reach their mean floors at the sign-off with a tree-step margin of 6 ps
export TREE_MEAN_MARGIN = 6.0
# The tree step pads hold to the repair's own margins after routing: with the base's tree-step
# margins the capture stage took 2.19 times its functional need at FF in run r59.
export HOLD_SLACK_MARGIN = 6.0
export SHIFT_HOLD_SLACK_MARGIN = 7.0

# SLVT views
# Load them for the shift window stage after routing, which may take a clock cell one step past
# LVT, as the grade's settings do: without that step the window stage could not bring clk_half into
# its window once HB1xp67 was out (runs r42 and r43). The make targets keep SLVT out of placement,
# the tree step and every repair, the one after routing included.
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_GDS += $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
# Fill beside an SLVT cell takes SLVT fill. The platform adds the LVT fill to this list.
export FILL_CELLS = $(addsuffix R,$(FILL_CELLS_T)) $(addsuffix SL,$(FILL_CELLS_T))
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(subst PLACEHOLDER,SL,$(WC_NLDM_LIB_FILES_T)) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(subst PLACEHOLDER,SL,$(BC_NLDM_LIB_FILES_T)) $(ADDITIONAL_LIBS)

# Routing
# Both modes hold scan_en constant, so the repairs never see the slew of its buffer tree. In the
# first trials, inverters of it that timing-driven placement had put in drove 20 scan enables over
# up to 18 um, at 343 ps against the 320 ps limit at sign-off, so the repair after routing mends the
# tree's limits with scan_en freed.
export REPAIR_SCAN_ENABLE_LIMITS = 1
# The repair after routing chooses the port budgets' reference register on the extracted wires
# (flow/eco.tcl). Without them, on the low-power derivative's layout of run r64, it read the sample
# inputs' hold 12 ps short of the sign-off's reading and padded the capture stage to 4.89 times its
# functional need at FF.
export PORT_REFERENCE_EXTRACTED = 1
# The tree step's shift repair reads its constraints before the placement estimates, so that its
# port budgets count from a register chosen on clock arrivals without wires, and it read the
# capture inputs' hold 4.4 ps lower on the layout of run r61 than it does with the constraints read
# after the estimates. It pads them with whole cells on top of that. After routing they had 14.9 ps
# of hold in shift at FF (median) against the margin of 7 ps, so the repair after routing trims
# the capture stage's hold cells to both modes' margins on the extracted wires.
export ROUTED_HOLD_TRIM = 1

# Spare cell clusters
# Detailed placement at this density spreads a cluster's cells further than in the base: in run
# r39 a capture register that had four clusters within 29 um at placement kept only seven NAND4 and
# seven NOR4 within 30 um. The step aims 2 um inside the reach here.
export SPARE_REACH = 28.0

# Power grid feed points for the sign-off's IR analysis
export IR_SOURCES_TOML = $(FLOW_DIR)/power_sources_compact.toml
