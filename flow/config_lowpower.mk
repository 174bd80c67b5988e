# Marigold-PPE layout settings of the low-power derivative

include $(dir $(lastword $(MAKEFILE_LIST)))config_compact.mk

# Netlist of the derivative's own synthesis
# Its copy adds a clock gate in front of each macro, and is synthesised at 888.88 ps as the grade's
# copy is. Everything else is the compact derivative's: outline, pins, grid, macro places and
# spares.
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/lowpower/synth/ppe_synth.v

# Clock trees
# Each macro's clock gate stands in front of its pin with the drive that the 25 fF pin needs, and
# is fed from one tree level above the tap that an ungated macro gets, so that the gate's own
# delay does not take the macro's early clock away from its inputs' hold.
export SRAM_GATE_CELL = ICGx8DC_ASAP7_75t_R
export SRAM_GATE_TAP_LEVELS = 1

# Hold margins of the tree step
# The compact derivative's margins (8.5 ps in function, 9.5 ps in shift) are the repair's margins
# after routing plus what the placement estimates overrate hold by at one end in twenty. On this
# layout the capture inputs need about 10 ps each, and the repair pads them with whole cells of 20
# ps or more, so the capture stage's hold delay came to 1.63 times its need in run r48. The tree
# step pads to the repair's margins after routing alone, and the repair after routing completes
# the few ends that its extraction finds short.
export HOLD_SLACK_MARGIN = 6.0
export SHIFT_HOLD_SLACK_MARGIN = 7.0
# The sign-off read clk_core's latest register 8.9 ps later than the tree step's estimate in run r60
# (350.2 ps against the cap of 350 ps), so the tree step keeps 10 ps under the cap, and speeds the
# latest branches of clk_core as it does those of the divided trees.
export TREE_CAP_MARGIN = 10.0

# Routing
# The repair after routing leaves the tree step's hold cells as they are, as in run r65, whose
# capture stage misses its budget for the shift need alone.
export ROUTED_HOLD_TRIM = 0
