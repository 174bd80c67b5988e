# Synthesis with gatesyn

REPLAY_WIDTH ?= $(shell sed -n "s/.*parameter int REPLAY_WIDTH = \([0-9]\).*/\1/p" rtl/ppe.sv)
SYNTH_DIR ?= build/synth
SYNTH_THREADS := 4
SYNTH_NETLIST := $(SYNTH_DIR)/ppe_synth.v
SYNTH_SDC := constraints/ppe_func.sdc
# An earlier run's operator choices and module borders to build like, each written beside its netlist
SYNTH_LIKE ?=
SYNTH_BORDERS ?=

# Kit views: slow corner, RVT and LVT, macros last
# The kit's folders come from locations.mk, so these stay recursive (=).
SYNTH_VTS := RVT LVT
SYNTH_MACROS := fakeram7_64x256 fakeram7_128x64
SYNTH_LIBERTY = $(foreach vt,$(SYNTH_VTS), \
    $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(foreach macro,$(SYNTH_MACROS),$(KIT_LIB_DIR)/$(macro).lib)
SYNTH_LEF = $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef \
    $(KIT_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
    $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
    $(foreach macro,$(SYNTH_MACROS),$(KIT_LEF_DIR)/$(macro).lef)

# RTL from design.json, or from the design description that SYNTH_DESIGN names. The macro models
# stay out, because the Liberty views stand for them.
SYNTH_DESIGN ?= design.json
design_field = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[2])).get(sys.argv[1]) or []))' $(1) $(SYNTH_DESIGN))
SYNTH_SOURCES ?= $(filter-out macros/%,$(call design_field,files))
SYNTH_INCLUDE ?= $(call design_field,inc)
SYNTH_DEFINES ?= $(call design_field,defines)

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Rebuild when the parameter changes
$(SYNTH_DIR)/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "REPLAY_WIDTH=$(REPLAY_WIDTH)" | cmp -s - $@ || echo "REPLAY_WIDTH=$(REPLAY_WIDTH)" > $@

# The netlist and the operator choices that a later run may build like are written together
$(SYNTH_NETLIST) $(SYNTH_DIR)/ppe_synth.choices.txt &: tools/synth.tcl $(SYNTH_SDC) $(wildcard $(SYNTH_DESIGN)) \
    $(SYNTH_SOURCES) $(SYNTH_DIR)/settings.txt $(SYNTH_LIKE) $(SYNTH_BORDERS)
	@echo "Synthesizing ppe at REPLAY_WIDTH=$(REPLAY_WIDTH) on $(SYNTH_THREADS) threads, log in $(SYNTH_DIR)/synth.log"
	@rm -rf $(SYNTH_DIR)/stages
	@SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) REPLAY_WIDTH=$(REPLAY_WIDTH) \
	SYNTH_LIBERTY="$(SYNTH_LIBERTY)" SYNTH_LEF="$(SYNTH_LEF)" SYNTH_WIRE_RC=$(KIT_DIR)/setRC.tcl \
	SYNTH_SDC=$(SYNTH_SDC) SYNTH_SDC_HELPER_DIR=$(SIGNOFF_DIR) \
	SYNTH_SOURCES="$(SYNTH_SOURCES)" SYNTH_INCLUDE="$(SYNTH_INCLUDE)" SYNTH_DEFINES="$(SYNTH_DEFINES)" \
	SYNTH_LIKE="$(SYNTH_LIKE)" SYNTH_BORDERS="$(SYNTH_BORDERS)" \
	bash -o pipefail -c 'time gatesyn tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log'
	@cat $(SYNTH_DIR)/ppe_synth.units.txt

.PHONY: FORCE
FORCE:
