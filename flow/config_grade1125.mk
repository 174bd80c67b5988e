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

# Timing closure
