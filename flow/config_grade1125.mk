# Marigold-PPE layout settings of the 1.125 GHz grade

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Netlist of the grade's synthesis
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/grade1125/synth/ppe_synth.v

# Functional clk_core period
# The constraints read PPE_CORE_PERIOD from the environment, where the grade's make targets put it,
# so that the period stands in one place. Without it every stage would time the base's period, so
# the flow stops here instead.
ifeq ($(strip $(PPE_CORE_PERIOD)),)
$(error PPE_CORE_PERIOD is unset: lay out the grade through its make targets (make help))
endif
export PPE_CORE_PERIOD

# Placement
# Time the timing-driven placement and the repair after it against the trees' planned latencies,
# which ideal clocks leave out: the divided trees end about 70 ps after clk_core's, and the sample
# buffer's macros are clocked about 44 ps ahead of its mean.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/planned_latency.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/planned_latency.tcl
export PLANNED_DIVIDED_LATENCY = 70
export PLANNED_MACRO_LATENCY = -44

# Clock trees
# The tree step's shift estimate of each divided tree's latest register runs ahead of the routed
# extraction by 3.8 and 6.5 ps on this logic (first trial at this period) and by 5.0 and 3.7 ps on
# the base (run r29), so the bypass taps aim with the means of the two.
export SHIFT_ESTIMATE_LEADS = clk_half 4.4 clk_qtr 5.1
# This layout's divided trees reach their mean floors at the sign-off with a tree-step margin of 6 ps
export TREE_MEAN_MARGIN = 6.0
# The tree step pads hold to the repair's own margins after routing, as the low-power derivative's
# does: with the base's tree-step margins the grade's capture stage took 1.52 times its functional
# need at FF in run r56 (873 hold cells).
export HOLD_SLACK_MARGIN = 6.0
export SHIFT_HOLD_SLACK_MARGIN = 7.0

# Routing
# The repair after routing chooses the port budgets' reference register on the extracted wires
# (flow/eco.tcl). Without them, the capture stage came to 1.52 times its functional need at FF in
# run r57, 171 of its 672 hold cells from that repair.
export PORT_REFERENCE_EXTRACTED = 1

# Spare cell clusters
# In run r57 one register lay 15.02 um from its nearest cluster and one had no spares for two
# patches within 30 um; clusters aimed at 14.3 and 28.5 um met both at placement in run r58.
export SPARE_NEAREST = 14.3
export SPARE_REACH = 28.5

# SLVT views
# Load them for the shift window stage after routing, which may take a clock cell one step past
# LVT. The make targets keep SLVT out of placement, the tree step and every repair, the one after
# routing included, since all of them read the same cell list.
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_GDS += $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
# Fill beside an SLVT cell takes SLVT fill. The platform adds the LVT fill to this list.
export FILL_CELLS = $(addsuffix R,$(FILL_CELLS_T)) $(addsuffix SL,$(FILL_CELLS_T))
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(subst PLACEHOLDER,SL,$(WC_NLDM_LIB_FILES_T)) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(subst PLACEHOLDER,SL,$(BC_NLDM_LIB_FILES_T)) $(ADDITIONAL_LIBS)
