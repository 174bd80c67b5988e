# Tool and kit locations

# Every location comes from the environment and is checked where a recipe first uses it. An unset
# or wrong one stops make with its name, because no script here guesses an install path. Define
# these recursively (=) and never export them, so that targets that need no tool (make test) run
# without them.
location = $(or $(wildcard $(strip $($(1)))),$(error $(1) is unset or names nothing: set it to $(2)))
command_path = $(or $(shell command -v $(1)),$(error $(1) is not on PATH))

# OpenROAD-flow-scripts and its ASAP7 platform, which holds the kit's views
FLOW_DIR = $(call location,FLOW_HOME,the flow folder of OpenROAD-flow-scripts)
KIT_DIR = $(FLOW_DIR)/platforms/asap7
KIT_LEF_DIR = $(KIT_DIR)/lef
KIT_LIB_DIR = $(KIT_DIR)/lib/NLDM
KIT_CELL_MODEL_DIR = $(KIT_DIR)/verilog/stdcell
KIT_LAYERS = $(KIT_DIR)/KLayout/asap7.lyt

# Python with KLayout's module, for the scripts that edit a GDS or draw the layout
KLAYOUT_PYTHON = $(call location,PYTHON_EXE,a Python 3 that imports klayout)

# The sign-off command's install, whose constraint helper the mode constraints source
SIGNOFF_DIR = $(abspath $(dir $(realpath $(call command_path,signoff)))..)
