# Marigold-PPE layout settings of the low-power derivative

include $(dir $(lastword $(MAKEFILE_LIST)))config_compact.mk

# Netlist of the derivative's own synthesis
# Its copy adds a clock gate in front of each macro, and is synthesised at 888.88 ps as the grade's
# copy is. Everything else is the compact derivative's: outline, pins, grid, macro places and
# spares.
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/lowpower/synth/ppe_synth.v
