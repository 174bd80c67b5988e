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
