# Equivalence of a netlist with the RTL, by eqcheck

# NETLIST must come from the synthesis whose stages lie in $(SYNTH_DIR)/stages
NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_DIR = $(SYNTH_DIR)/eqcheck

.PHONY: equivalence
equivalence: synth
	@test -f "$(NETLIST)" || { echo "eqcheck: no netlist $(NETLIST)"; exit 1; }
	@rm -rf $(EQCHECK_DIR)
	@mkdir -p $(EQCHECK_DIR)/in
	@echo "Writing the reference from the RTL at REPLAY_WIDTH=$(REPLAY_WIDTH)"
	@gatesyn ref --top ppe $(foreach lib,$(SYNTH_LIBERTY),--lib $(lib)) -G REPLAY_WIDTH=$(REPLAY_WIDTH) \
	    $(foreach folder,$(SYNTH_INCLUDE),-I $(folder)) $(foreach name,$(SYNTH_DEFINES),-D $(name)) \
	    --remove-port scan_out --findings $(EQCHECK_DIR)/in/ref.found -o $(EQCHECK_DIR)/in/ref.v $(SYNTH_SOURCES)
	@python3 tools/eqcheck_netlist.py $(NETLIST) $(EQCHECK_DIR)/in/net.v \
	    --remove-port scan_out --drop-cells TAPCELL --drop-cells FILLER --drop-cells DECAP
	@cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	@sed "s|@LIBERTY@|$(foreach lib,$(SYNTH_LIBERTY),'$(lib)',)|; s|,\]|]|" tools/eqcheck_job.yaml > $(EQCHECK_DIR)/job.yaml
	@echo "Proving $(NETLIST) equal to the RTL, log in $(EQCHECK_DIR)/eqcheck.log"
	@cd $$(realpath $(EQCHECK_DIR)) && eqcheck --config job.yaml
