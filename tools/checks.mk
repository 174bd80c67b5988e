# The project's own checks with openroad, poppy and Verilator

CHECK_DIR := $(CURDIR)/build/checks
# Own checks that run side by side on a layout: each layout check runs up to four timing sessions
# of about 3 GB, and each simulation check builds with four threads
OWN_CHECK_JOBS ?= 3
CHECK_THREADS := 4
CHECK_RESULTS ?= $(CURDIR)/build/flow/results/asap7/ppe/base
CHECK_LOGS ?= $(CURDIR)/build/flow/logs/asap7/ppe/base
# The design description whose RTL and bench the simulations read (an ECO's patched copy has its own)
CHECK_DESIGN ?= design.json
CHECK_DEF ?= $(CHECK_RESULTS)/6_final.def
CHECK_SPEF ?= $(wildcard $(basename $(CHECK_DEF)).spef)
CHECK_NETLIST ?= $(CHECK_RESULTS)/6_final.v
CHECK_SYNTH_NETLIST ?= $(CURDIR)/build/synth/ppe_synth.v
CHECK_SCAN_RECORD ?= $(CHECK_LOGS)/3_3_place_gp.log
CHECK_SEED ?= 1
# The bench's clk_core period in ns, as the design description gives it
CHECK_PERIOD_NS ?= 0.9412
CHECK_OUT_DIR ?= $(CHECK_DIR)
CHECK_SIGNOFF_OUT ?= $(CURDIR)/build/signoff/full
CHECK_SIGNOFF_PARASITICS ?= $(CHECK_SIGNOFF_OUT)/parasitics

# Kit views and cell models
# The kit's folders come from locations.mk, so these stay recursive (=) and reach the layout
# sessions on their command lines, not by export.
CHECK_MACROS := fakeram7_64x256 fakeram7_128x64
CHECK_LEFS = $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,$(CHECK_MACROS),$(KIT_LEF_DIR)/$(macro).lef)
check_libs = $(foreach vt,RVT LVT SLVT, \
    $(foreach group,AO OA SIMPLE,$(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_211120.lib.gz) \
    $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
    $(foreach macro,$(CHECK_MACROS),$(KIT_LIB_DIR)/$(macro).lib)
CHECK_GATE_MODELS = $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020, \
    $(KIT_CELL_MODEL_DIR)/asap7sc7p5t_$(group).v) $(KIT_CELL_MODEL_DIR)/empty.v
CHECK_FLOP_MODELS = $(KIT_CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
CHECK_MACRO_MODELS := $(foreach macro,$(CHECK_MACROS),$(CURDIR)/macros/$(macro).sv)
CHECK_RTL = $(addprefix $(CURDIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CHECK_DESIGN)))
CHECK_CELLS := $(CHECK_DIR)/cells

# Run-time cell models: the kit's models for every threshold (four-state simulator), and for
# Verilator the same gates with flops read from the kit's Liberty and clock gates written out,
# because in Verilator the kit's flop primitives pass a new value down a whole chain on one edge.
$(CHECK_CELLS)/done: checks/cell_models.py
	@echo "Writing run-time cell models to $(CHECK_CELLS)"
	@rm -rf $(CHECK_CELLS)
	python3 checks/cell_models.py --models $(CHECK_GATE_MODELS) $(CHECK_FLOP_MODELS) --output $(CHECK_CELLS)
	for vt in RVT LVT SLVT; do \
	    yosys -q -p "read_liberty -ignore_miss_func $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$${vt}_TT_nldm_220123.lib; \
	        write_verilog -noattr $(CHECK_CELLS)/liberty_flops_$$vt.v" || exit 1; \
	done
	@touch $@

CHECK_POPPY_CELLS = $(foreach model,$(wildcard $(CHECK_CELLS)/asap7sc7p5t_*.v $(CHECK_CELLS)/empty_*.v),-v $(model))
CHECK_VERILATOR_CELLS = $(foreach model,$(filter-out %SEQ_RVT_TT_220101_R.v %SEQ_RVT_TT_220101_L.v \
    %SEQ_RVT_TT_220101_SL.v,$(wildcard $(CHECK_CELLS)/*.v)),-v $(model))
CHECK_VERILATOR_JOBS = $(CHECK_THREADS)
CHECK_VERILATOR = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(CHECK_VERILATOR_JOBS) \
    --x-initial unique --x-assign unique

.PHONY: own-checks check-clock-tree check-crossings check-vt check-divider check-divider-netlist check-scan check-xprop \
    check-reset-start check-record-reset

own-checks: check-vt check-divider check-divider-netlist check-xprop check-reset-start check-record-reset check-scan \
    check-clock-tree check-crossings check-hold-budget

# Layout checks in openroad
# Each mode and corner gets a session of its own, as in the sign-off, because a divided clock's
# latency mixes corners when several are loaded. The four run side by side.
CHECK_SCENES := func_ss func_ff shift_ss shift_ff
CHECK_KIT_VIEWS = CHECK_LEFS="$(CHECK_LEFS)" CHECK_LIBS_SS="$(call check_libs,SS)" CHECK_LIBS_FF="$(call check_libs,FF)" \
    CHECK_WIRE_RC=$(KIT_DIR)/setRC.tcl CHECK_RCX_RULES=$(KIT_DIR)/rcx_patterns.rules

define run_scenes
	@mkdir -p $(CHECK_OUT_DIR)/$(1)
	@echo "Running $(1) on $(CHECK_DEF) in $(CHECK_SCENES)"
	@pids=""; \
	for scene in $(CHECK_SCENES); do \
	    mode=$${scene%_*}; corner=$${scene#*_}; \
	    CHECK_DEF=$(CHECK_DEF) CHECK_SPEF="$(CHECK_SPEF)" CHECK_OUT=$(CHECK_OUT_DIR)/$(1) CHECK_MODE=$$mode \
	    CHECK_CORNER=$$corner CHECK_SDC=$(or $(CHECK_SDC),constraints/ppe_$$mode.sdc) $(CHECK_KIT_VIEWS) $(2) \
	    timeout 1800 openroad -exit -no_init -threads 1 checks/$(1).tcl > $(CHECK_OUT_DIR)/$(1)/$$scene.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	rm -f $(CHECK_OUT_DIR)/$(1).rpt; \
	for scene in $(CHECK_SCENES); do \
	    cat $(CHECK_OUT_DIR)/$(1)/$(1)_$$scene.txt >> $(CHECK_OUT_DIR)/$(1).rpt 2>/dev/null; \
	    grep -E "^(Parasitics|Unannotated|Set aside|Wrote|PASS|FAIL)|^  " $(CHECK_OUT_DIR)/$(1)/$$scene.log | head -12 \
	        | sed "s/^/$$scene: /"; \
	    grep -qE "^(PASS|FAIL)" $(CHECK_OUT_DIR)/$(1)/$$scene.log \
	        || { echo "$$scene: no verdict, see $(CHECK_OUT_DIR)/$(1)/$$scene.log"; status=1; }; \
	done; \
	echo "Report $(CHECK_OUT_DIR)/$(1).rpt:"; cat $(CHECK_OUT_DIR)/$(1).rpt 2>/dev/null; \
	if [ $$status -ne 0 ]; then echo "FAIL: $(1)"; exit 1; fi; \
	echo "PASS: $(1)"
endef

# Crossing report on the sign-off's parasitics
# Each corner reads the sign-off's extraction of that corner, so that the figures can be compared
# with its slack, and stops where the file is missing. The sequential views are copies whose clock
# gates keep their clock in shift mode (see checks/clock_gate_liberty.py), as in the sign-off.
CHECK_GATE_VIEWS := $(CHECK_DIR)/liberty
check_seq_views = $(foreach vt,RVT LVT SLVT,asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
crossing_libs = $(filter-out $(addprefix $(KIT_LIB_DIR)/,$(call check_seq_views,$(1))),$(call check_libs,$(1))) \
    $(addprefix $(CHECK_GATE_VIEWS)/,$(call check_seq_views,$(1)))

$(CHECK_GATE_VIEWS)/%.lib: $(KIT_LIB_DIR)/%.lib checks/clock_gate_liberty.py
	@mkdir -p $(@D)
	python3 checks/clock_gate_liberty.py --source $< --output $@

CROSSING_LIBS_SS = $(call crossing_libs,SS)
CROSSING_LIBS_FF = $(call crossing_libs,FF)
check-crossings: $(addprefix $(CHECK_GATE_VIEWS)/,$(call check_seq_views,SS) $(call check_seq_views,FF))
	$(call run_scenes,crossings,CHECK_SPEF= CHECK_SPEF_DIR=$(CHECK_SIGNOFF_PARASITICS) \
	    CHECK_LIBS_SS="$(CROSSING_LIBS_SS)" CHECK_LIBS_FF="$(CROSSING_LIBS_FF)")

# Clock trees on the sign-off's parasitics and clock-gate views, as the crossing report reads them
# In shift the constraints pick the port reference from the registers that are clocked while they
# are read. The kit's gate views stop the clock there with scan_en at 1, which would leave every
# gated register out of that mean.
check-clock-tree: $(addprefix $(CHECK_GATE_VIEWS)/,$(call check_seq_views,SS) $(call check_seq_views,FF))
	$(call run_scenes,clock_tree,CHECK_SPEF= CHECK_SPEF_DIR=$(CHECK_SIGNOFF_PARASITICS) \
	    CHECK_LIBS_SS="$(CROSSING_LIBS_SS)" CHECK_LIBS_FF="$(CROSSING_LIBS_FF)")

# Hold buffers by stage, clock pair and endpoint class, with the need of their paths
# Each scene lists every buffer with its delay, the slack of the worst hold path through its first
# load and the summed delay of the hold cells on that path. The table counts the need of each path
# (endpoint) once, at the scene where it is largest. The need is the delay that the path lacks,
# without its hold cells, to reach 5 ps of hold slack on the sign-off's extraction, whatever margin
# the flow's repair steps keep. A path that a scene does not time needs nothing there.
# Each buffer takes the stage of the first file that names it, in the order given: a stage's DEF,
# or a list of the buffers that a stage added (one name a line), given ahead of the DEF that holds
# them. For example HOLD_STAGE_ARGS='--stage "shift hold, tree step=NAMES.txt" --stage "tree step=DEF"'.
# The listings use the crossing report's clock-gate views, so that gated registers keep their
# clock in shift mode, as in the sign-off.
HOLD_SCENES := $(CHECK_SCENES)
HOLD_MARGIN ?= 5
HOLD_STAGE_DEF ?= $(CHECK_RESULTS)/4_cts.def
HOLD_STAGE_ARGS ?= --stage "tree step=$(HOLD_STAGE_DEF)"
HOLD_LISTINGS ?= $(foreach scene,$(HOLD_SCENES),$(CHECK_OUT_DIR)/hold_buffers/listing_$(scene).txt)
CHECK_GATE_FILES = $(addprefix $(CHECK_GATE_VIEWS)/,$(call check_seq_views,SS) $(call check_seq_views,FF))
.PHONY: hold-buffers run-hold-buffers hold-buffers-table
hold-buffers:
	$(MAKE) --no-print-directory run-hold-buffers CHECK_SCENES="$(HOLD_SCENES)"
	$(MAKE) --no-print-directory hold-buffers-table

run-hold-buffers: $(CHECK_GATE_FILES)
	$(call run_scenes,hold_buffers,CHECK_SPEF= CHECK_SPEF_DIR=$(CHECK_SIGNOFF_PARASITICS) \
	    CHECK_LIBS_SS="$(CROSSING_LIBS_SS)" CHECK_LIBS_FF="$(CROSSING_LIBS_FF)")

hold-buffers-table:
	python3 scripts/hold_buffers.py --margin "$(HOLD_MARGIN)" $(HOLD_LISTINGS) $(HOLD_STAGE_ARGS)

# West capture registers: hold on their port inputs and on their writes into the sample buffer
# Each mode is reported at SS and FF, and then the port inputs and the writes together, each path
# at the scene where its need is largest, against the hold delay placed on them. The ratio is a
# figure, not a limit. An input from a port with no hold path fails, unless a hold false path of the
# scene's constraints names it, as one can in shift, where scan enable deselects D.
CAPTURE_HOLD_TABLES ?= $(foreach scene,$(CHECK_SCENES),$(CHECK_OUT_DIR)/capture_hold/capture_$(scene).txt)
.PHONY: capture-hold run-capture-hold capture-hold-table
capture-hold:
	$(MAKE) --no-print-directory run-capture-hold
	$(MAKE) --no-print-directory capture-hold-table

run-capture-hold: $(CHECK_GATE_FILES)
	$(call run_scenes,capture_hold,CHECK_SPEF= CHECK_SPEF_DIR=$(CHECK_SIGNOFF_PARASITICS) \
	    CHECK_LIBS_SS="$(CROSSING_LIBS_SS)" CHECK_LIBS_FF="$(CROSSING_LIBS_FF)")

capture-hold-table:
	python3 scripts/capture_hold.py --margin "$(HOLD_MARGIN)" $(CAPTURE_HOLD_TABLES) \
	    --details $(CHECK_OUT_DIR)/capture_hold/registers.txt

# Hold breakdowns of faulty inputs, each of which they must reject for the reason given
# The case listings are of the older six-field form, which the table refuses as a whole. Their lines
# are still read one by one first, so that the unparsed line fails at its own number. The cases on a
# table's own input name no stage, so that a missing stage DEF cannot stop them first. The missing
# hold path runs one functional scene on constraints without the sample bus's minimum delay.
HOLD_CASES := $(CURDIR)/tests/cases/hold_breakdown
.PHONY: hold-checks-faulty
hold-checks-faulty:
	@mkdir -p $(CHECK_FAULTY)
	python3 checks/bad_inputs.py unheld-sample-inputs --source constraints/ppe_func.sdc \
	    --output $(CHECK_FAULTY)/unheld_sample.sdc
	@status=0; \
	$(call expect_failure,hold_stage_names,hold-buffers-table HOLD_LISTINGS=$(HOLD_CASES)/listing_func_ff.txt \
	    HOLD_STAGE_ARGS='--stage "shift hold=$(HOLD_CASES)/unparsed_names.txt"',unparsed_names.txt:2: not one); \
	$(call expect_failure,hold_listing,hold-buffers-table HOLD_LISTINGS=$(HOLD_CASES)/unparsed_listing.txt \
	    HOLD_STAGE_ARGS=,unparsed_listing.txt:2: cannot read); \
	$(call expect_failure,hold_older_listing,hold-buffers-table HOLD_LISTINGS=$(HOLD_CASES)/listing_func_ff.txt \
	    HOLD_STAGE_ARGS=,listing_func_ff.txt:1: a line of the older six-field form); \
	$(call expect_failure,hold_missing_listing,hold-buffers-table HOLD_STAGE_ARGS= \
	    HOLD_LISTINGS=$(CHECK_FAULTY)/none/listing_func_ff.txt,cannot read $(CHECK_FAULTY)/none/listing_func_ff.txt); \
	$(call expect_failure,hold_parasitics,run-hold-buffers CHECK_SCENES=func_ff \
	    CHECK_SIGNOFF_PARASITICS=$(CHECK_FAULTY)/none,no parasitics for corner ff); \
	$(call expect_failure,capture_table,capture-hold-table \
	    CAPTURE_HOLD_TABLES=$(HOLD_CASES)/capture_func_ff.txt,capture_func_ff.txt:8: cannot read); \
	$(call expect_failure,capture_parasitics,run-capture-hold \
	    CHECK_SIGNOFF_PARASITICS=$(CHECK_FAULTY)/none,no parasitics for corner); \
	$(call expect_failure,capture_untimed,run-capture-hold CHECK_SCENES=func_ff \
	    CHECK_SDC=$(CHECK_FAULTY)/unheld_sample.sdc,and no hold false path declares it); \
	if [ $$status -ne 0 ]; then echo "FAIL: a hold breakdown passed a faulty input"; exit 1; fi; \
	echo "PASS: the hold breakdowns rejected every faulty input"

# Hold budget: the hold cells, and the capture stage's hold delay at FF against its functional need
# The capture registers are timed at FF in both modes on the sign-off's extraction, as capture-hold
# times them, in a folder of their own. The figures go to a file that the judging step reads, and
# the bounds stand in scripts/hold_budget.py alone.
HOLD_BUDGET_DIR = $(CHECK_OUT_DIR)/hold_budget
HOLD_BUDGET_TABLES ?= $(foreach scene,func_ff shift_ff,$(HOLD_BUDGET_DIR)/capture_hold/capture_$(scene).txt)
HOLD_BUDGET_FIGURES ?= $(HOLD_BUDGET_DIR)/hold_budget.txt
.PHONY: check-hold-budget hold-budget-figures hold-budget-judge hold-budget-faulty
check-hold-budget: $(CHECK_GATE_FILES)
	@rm -f $(HOLD_BUDGET_FIGURES)
	$(MAKE) --no-print-directory run-capture-hold CHECK_SCENES="func_ff shift_ff" CHECK_OUT_DIR=$(HOLD_BUDGET_DIR)
	$(MAKE) --no-print-directory hold-budget-figures
	$(MAKE) --no-print-directory hold-budget-judge

hold-budget-figures:
	python3 scripts/hold_budget.py measure --def $(CHECK_DEF) --margin $(HOLD_MARGIN) $(HOLD_BUDGET_TABLES) \
	    --output $(HOLD_BUDGET_FIGURES)

hold-budget-judge:
	python3 scripts/hold_budget.py judge $(HOLD_BUDGET_FIGURES)

# Hold budget of faulty figures and inputs, each of which it must reject for the reason given
# Run r46's figures come first and must pass. Run r40's must fail on each bound.
HOLD_BUDGET_CASES := $(CURDIR)/tests/cases/hold_budget
hold-budget-faulty: $(CHECK_GATE_FILES)
	@mkdir -p $(CHECK_FAULTY)
	$(MAKE) --no-print-directory hold-budget-judge HOLD_BUDGET_FIGURES=$(HOLD_BUDGET_CASES)/r46_hold_budget.txt
	@status=0; \
	$(call expect_failure,hold_budget_cells,hold-budget-judge \
	    HOLD_BUDGET_FIGURES=$(HOLD_BUDGET_CASES)/r40_hold_budget.txt,910 hold cells); \
	$(call expect_failure,hold_budget_capture,hold-budget-judge \
	    HOLD_BUDGET_FIGURES=$(HOLD_BUDGET_CASES)/r40_hold_budget.txt,1.752 times its functional need at FF); \
	$(call expect_failure,hold_budget_unparsed,hold-budget-judge \
	    HOLD_BUDGET_FIGURES=$(HOLD_BUDGET_CASES)/unparsed_hold_budget.txt,unparsed_hold_budget.txt:5: cannot read); \
	$(call expect_failure,hold_budget_missing,hold-budget-judge \
	    HOLD_BUDGET_FIGURES=$(CHECK_FAULTY)/none/hold_budget.txt,cannot read $(CHECK_FAULTY)/none/hold_budget.txt); \
	$(call expect_failure,hold_budget_table,hold-budget-figures HOLD_BUDGET_FIGURES=$(CHECK_FAULTY)/hold_budget.txt \
	    HOLD_BUDGET_TABLES="$(CHECK_FAULTY)/none/capture_func_ff.txt $(CHECK_FAULTY)/none/capture_shift_ff.txt", \
	    cannot read $(CHECK_FAULTY)/none/capture_func_ff.txt); \
	$(call expect_failure,hold_budget_parasitics,check-hold-budget CHECK_SIGNOFF_PARASITICS=$(CHECK_FAULTY)/none, \
	    no parasitics for corner ff); \
	if [ $$status -ne 0 ]; then echo "FAIL: the hold budget passed a faulty input"; exit 1; fi; \
	echo "PASS: the hold budget rejected every faulty input"

# Timing triage
# The sign-off's path reports and the crossing check's path files, each set in a table of its own
TRIAGE_NEAR_PS ?= 50
TRIAGE_SIGNOFF_REPORTS ?= $(foreach mode,func shift,$(foreach corner,SS FF,$(foreach check,setup hold, \
    $(CHECK_SIGNOFF_OUT)/timing/$(mode)/$(corner)/$(check).rpt)))
TRIAGE_CHECK_PATHS ?= $(foreach scene,$(CHECK_SCENES),$(CHECK_OUT_DIR)/crossings/paths_$(scene).rpt)

.PHONY: timing-triage timing-triage-faulty
timing-triage:
	python3 scripts/timing_triage.py --near $(TRIAGE_NEAR_PS) --title "Sign-off reports" $(TRIAGE_SIGNOFF_REPORTS)
	python3 scripts/timing_triage.py --near $(TRIAGE_NEAR_PS) --title "Crossing check paths" $(TRIAGE_CHECK_PATHS)

# Triage of faulty reports, each of which it must reject
TRIAGE_CASES := $(CURDIR)/tests/cases/timing_triage
timing-triage-faulty:
	@mkdir -p $(CHECK_FAULTY)
	@: > $(CHECK_FAULTY)/empty.rpt
	@status=0; \
	$(call expect_failure,triage_unparsed,timing-triage TRIAGE_SIGNOFF_REPORTS=$(TRIAGE_CASES)/unparsed_row.rpt); \
	$(call expect_failure,triage_cut,timing-triage TRIAGE_SIGNOFF_REPORTS=$(TRIAGE_CASES)/cut_path.rpt); \
	$(call expect_failure,triage_empty,timing-triage TRIAGE_SIGNOFF_REPORTS=$(CHECK_FAULTY)/empty.rpt); \
	$(call expect_failure,triage_missing,timing-triage TRIAGE_SIGNOFF_REPORTS=$(CHECK_FAULTY)/missing.rpt); \
	$(call expect_failure,triage_none,timing-triage TRIAGE_SIGNOFF_REPORTS=); \
	if [ $$status -ne 0 ]; then echo "FAIL: the triage passed a faulty report"; exit 1; fi; \
	echo "PASS: the triage rejected every faulty report"

# Setup slack by setup relation, func mode at SS
# The sign-off lists the five worst endpoints of each path group, so only each group's worst
# relation is exact there. setup-relations-exact first times the sign-off's layout on its own
# extraction with the crossing report, whose paths of every clock pair make each relation exact.
SIGNOFF_OUT_DIR ?= $(CHECK_SIGNOFF_OUT)
RELATION_PERIOD ?= $(GRADE1125_PERIOD)
RELATION_REPORT_PERIOD ?= 941.17
RELATION_REPORTS ?= $(SIGNOFF_OUT_DIR)/timing/func/SS/setup.rpt
RELATION_PAIR_REPORTS ?=
RELATION_OUT_DIR ?= $(CHECK_OUT_DIR)/relations

.PHONY: setup-relations setup-relations-exact setup-relations-faulty
setup-relations:
	python3 scripts/setup_relations.py --period $(RELATION_PERIOD) --report-period $(RELATION_REPORT_PERIOD) \
	    $(RELATION_REPORTS) \
	    $(if $(strip $(RELATION_PAIR_REPORTS)),--pairs $(RELATION_PAIR_REPORTS))

setup-relations-exact:
	$(MAKE) --no-print-directory check-crossings CHECK_SCENES=func_ss CHECK_OUT_DIR=$(RELATION_OUT_DIR) \
	    CHECK_DEF=$(SIGNOFF_OUT_DIR)/layout/final.def CHECK_SIGNOFF_PARASITICS=$(SIGNOFF_OUT_DIR)/parasitics
	$(MAKE) --no-print-directory setup-relations RELATION_PAIR_REPORTS=$(RELATION_OUT_DIR)/crossings/paths_func_ss.rpt

# Relation tables of faulty reports, each of which it must reject for the reason given
# The well-formed report comes first and must pass, so that each rejection is the fault's.
RELATION_CASES := $(CURDIR)/tests/cases/setup_relations
setup-relations-faulty:
	@mkdir -p $(CHECK_FAULTY)
	$(MAKE) --no-print-directory setup-relations RELATION_REPORTS=$(RELATION_CASES)/whole_func_ss.rpt
	@status=0; \
	$(call expect_failure,relations_cut,setup-relations RELATION_REPORTS=$(RELATION_CASES)/cut_path_func_ss.rpt, \
	    ends before its slack); \
	$(call expect_failure,relations_section,setup-relations \
	    RELATION_REPORTS=$(RELATION_CASES)/no_qtr_group_func_ss.rpt,missing report section); \
	$(call expect_failure,relations_span,setup-relations RELATION_REPORTS=$(RELATION_CASES)/short_span_func_ss.rpt, \
	    not 2 x 941.17 ps); \
	$(call expect_failure,relations_open,setup-relations RELATION_REPORTS=$(RELATION_CASES)/undecided_func_ss.rpt, \
	    not decided by these reports); \
	$(call expect_failure,relations_missing,setup-relations SIGNOFF_OUT_DIR=$(CHECK_FAULTY)/none,cannot read); \
	$(call expect_failure,relations_none,setup-relations RELATION_REPORTS=,no group report); \
	if [ $$status -ne 0 ]; then echo "FAIL: the relation table passed a faulty report"; exit 1; fi; \
	echo "PASS: the relation table rejected every faulty report"

# Floorplan and scan rules on a placed DEF, as CI holds the flow's placement to them
# CI runs the same script through the flow's own target. This one takes any DEF and builds nothing.
CHECK_PLACED_DEF ?= $(CHECK_RESULTS)/3_place.def
.PHONY: check-floorplan
check-floorplan:
	python3 scripts/check_floorplan.py --def $(CHECK_PLACED_DEF) --config flow/config.mk --lef-dir $(KIT_LEF_DIR)

# Cell count and utilization
check-vt:
	python3 checks/vt_share.py --def $(CHECK_DEF) --lef $(CHECK_LEFS)

# Divider alignment in four states, from random two-state starts, and in Verilator
# The RTL's own assertions are left out, because the bench loads counter states that they reject
# until the next reset.
CHECK_CLOCK_RESET ?= $(CURDIR)/rtl/ppe_clock_reset.sv
CHECK_DIVIDER_SOURCES = $(CURDIR)/rtl/ppe_sync.sv $(CURDIR)/rtl/ppe_clock_mux.sv $(CHECK_CLOCK_RESET) \
    $(CURDIR)/checks/divider_tb.sv

check-divider: $(CHECK_CELLS)/done
	@mkdir -p $(CHECK_OUT_DIR)/divider
	@cd $(CHECK_OUT_DIR)/divider; status=0; \
	echo "Divider alignment on $(CHECK_CLOCK_RESET), four states"; \
	timeout 300 poppy sim --no-assert --seed $(CHECK_SEED) $(CHECK_POPPY_CELLS) $(CHECK_DIVIDER_SOURCES) \
	    --top divider_tb > four_state.log 2>&1 && grep -q "^PASS" four_state.log || status=1; \
	grep -E "^(trial|PASS|FAIL|[0-9]+ trials)" four_state.log | tail -4; \
	echo "Divider alignment, random two-state start"; \
	timeout 300 poppy sim --no-assert --seed $(CHECK_SEED) --two-state=random:$(CHECK_SEED) \
	    --two-state-module ppe_clock_reset $(CHECK_POPPY_CELLS) $(CHECK_DIVIDER_SOURCES) \
	    --top divider_tb > two_state.log 2>&1 && grep -q "^PASS" two_state.log || status=1; \
	grep -E "^(trial|PASS|FAIL|[0-9]+ trials)" two_state.log | tail -4; \
	echo "Divider alignment, Verilator"; \
	rm -rf obj; \
	timeout 600 $(CHECK_VERILATOR) --no-assert $(CHECK_VERILATOR_CELLS) $(CHECK_DIVIDER_SOURCES) \
	    --top-module divider_tb -Mdir obj -o divider_tb > verilator_build.log 2>&1 \
	    && timeout 300 obj/divider_tb +verilator+seed+$(CHECK_SEED) +verilator+rand+reset+2 > verilator.log 2>&1 \
	    && grep -q "^PASS" verilator.log || status=1; \
	grep -E "^(trial|PASS|FAIL|[0-9]+ trials)|%Error" verilator_build.log verilator.log | tail -4; \
	if [ $$status -ne 0 ]; then echo "FAIL: divider alignment"; exit 1; fi; \
	echo "PASS: divider alignment in all three runs"

# Divider alignment on the layout's netlist
# The same testbench runs on a ppe_clock_reset that wraps the whole netlist (checks/divider_netlist.sv).
# The netlist has no delays, so the runs cover the divider's logic, its hold at count 3, the muxes
# and the clock tap's wiring, and leave the timing to the sign-off. The three runs go side by side,
# within CHECK_THREADS. Verilator compiles the model unoptimized, which saves minutes of build for
# seconds of run.
CHECK_DIVIDER_NETLIST_SOURCES = $(CHECK_MACRO_MODELS) $(CHECK_NETLIST) $(CURDIR)/checks/divider_netlist.sv \
    $(CURDIR)/checks/divider_tb.sv
CHECK_DIVIDER_POPPY = poppy sim -nospecify --seed $(CHECK_SEED) --threads 1 --build-threads 1

check-divider-netlist: CHECK_VERILATOR_JOBS = 2
check-divider-netlist: $(CHECK_CELLS)/done
	@mkdir -p $(CHECK_OUT_DIR)/divider_netlist
	@cd $(CHECK_OUT_DIR)/divider_netlist; status=0; \
	rm -rf obj *.log *.seconds; \
	test -s $(CHECK_NETLIST) || { echo "FAIL: no netlist at $(CHECK_NETLIST)"; exit 1; }; \
	echo "Divider alignment on $(CHECK_NETLIST): four states, random two-state start and Verilator"; \
	( SECONDS=0; timeout 600 $(CHECK_DIVIDER_POPPY) $(CHECK_POPPY_CELLS) $(CHECK_DIVIDER_NETLIST_SOURCES) \
	    --top divider_tb > four_state.log 2>&1; code=$$?; echo $$SECONDS > four_state.seconds; exit $$code ) & \
	four_state=$$!; \
	( SECONDS=0; timeout 600 $(CHECK_DIVIDER_POPPY) --two-state=random:$(CHECK_SEED) \
	    --two-state-module ppe_clock_reset $(CHECK_POPPY_CELLS) $(CHECK_DIVIDER_NETLIST_SOURCES) \
	    --top divider_tb > two_state.log 2>&1; code=$$?; echo $$SECONDS > two_state.seconds; exit $$code ) & \
	two_state=$$!; \
	echo "Four-state and two-state runs started, building the Verilator model"; \
	SECONDS=0; \
	timeout 900 $(CHECK_VERILATOR) -CFLAGS -O0 $(CHECK_VERILATOR_CELLS) $(CHECK_DIVIDER_NETLIST_SOURCES) \
	    --top-module divider_tb -Mdir obj -o divider_tb > verilator_build.log 2>&1 \
	    && timeout 300 obj/divider_tb +verilator+seed+$(CHECK_SEED) +verilator+rand+reset+2 > verilator.log 2>&1 \
	    || { status=1; grep -E "%Error" verilator_build.log | head -5; }; \
	echo $$SECONDS > verilator.seconds; \
	echo "Verilator run done, waiting for the simulator's runs"; \
	wait $$four_state || status=1; \
	wait $$two_state || status=1; \
	for run in four_state two_state verilator; do \
	    grep -E "^(netlist: (start|[0-9])|[0-9]+ trials|PASS|FAIL)" $$run.log 2>/dev/null | sed "s/^/$$run: /"; \
	    grep -q "^PASS" $$run.log 2>/dev/null && ! grep -q "^FAIL" $$run.log || status=1; \
	    echo "$$run: $$(cat $$run.seconds 2>/dev/null) s, log $(CHECK_OUT_DIR)/divider_netlist/$$run.log"; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL: divider alignment on the netlist"; exit 1; fi; \
	echo "PASS: divider alignment on the netlist in all three runs"

# Scan shift through every chain of the layout's netlist, in Verilator and in four states
# The west bus inputs change on both clk_core edges, and every capture register must still take SI.
# The sign-off still times hold from smp_ into their D pins in shift, which this shows is not real.
check-scan: $(CHECK_CELLS)/done
	@mkdir -p $(CHECK_OUT_DIR)/scan
	python3 checks/scan_chains.py --netlist $(CHECK_NETLIST) --lef $(CHECK_LEFS) --record $(CHECK_SCAN_RECORD) \
	    --output $(CHECK_OUT_DIR)/scan/scan_chains.svh --order $(CHECK_OUT_DIR)/scan/scan_chains.txt
	@cd $(CHECK_OUT_DIR)/scan; status=0; \
	echo "Building the shift bench on $(CHECK_NETLIST) in Verilator"; \
	rm -rf obj; \
	timeout 1200 $(CHECK_VERILATOR) -CFLAGS -O1 $(CHECK_VERILATOR_CELLS) $(CHECK_MACRO_MODELS) $(CHECK_NETLIST) \
	    $(CURDIR)/checks/scan_shift_tb.sv +incdir+$(CHECK_OUT_DIR)/scan --top-module scan_shift_tb -Mdir obj \
	    -o scan_shift_tb > verilator_build.log 2>&1 \
	    && timeout 120 obj/scan_shift_tb +verilator+seed+$(CHECK_SEED) +verilator+rand+reset+2 > verilator.log 2>&1 \
	    && grep -q "^PASS" verilator.log || status=1; \
	grep -E "^(chain|capture|PASS|FAIL)|%Error" verilator_build.log verilator.log | tail -24; \
	echo "Shifting in four states"; \
	timeout 300 poppy sim -nospecify --seed $(CHECK_SEED) $(CHECK_POPPY_CELLS) $(CHECK_MACRO_MODELS) \
	    $(CHECK_NETLIST) $(CURDIR)/checks/scan_shift_tb.sv +incdir+$(CHECK_OUT_DIR)/scan --top scan_shift_tb \
	    > four_state.log 2>&1 && grep -q "^PASS" four_state.log || status=1; \
	grep -E "^(capture|PASS|FAIL)|error" four_state.log | tail -6; \
	takers=$$(sed -n 's/^capture register \([^ ]*\) took D.*/\1/p' verilator.log four_state.log 2>/dev/null \
	    | sort -u | paste -sd ' '); \
	if [ $$status -ne 0 ]; then echo "FAIL: scan shift$${takers:+, D taken in shift by $$takers}"; exit 1; fi; \
	echo "PASS: scan shift in both simulators, every capture register took SI"

# Four-state reset on the RTL and the synthesized netlist
check-xprop: $(CHECK_CELLS)/done
	@mkdir -p $(CHECK_OUT_DIR)/xprop
	@cd $(CHECK_OUT_DIR)/xprop; status=0; \
	echo "Four-state reset on the RTL"; \
	timeout 300 poppy sim --seed $(CHECK_SEED) $(CHECK_POPPY_CELLS) $(CHECK_MACRO_MODELS) $(CHECK_RTL) \
	    $(CURDIR)/checks/xprop_tb.sv --top xprop_tb > rtl.log 2>&1 && grep -q "^PASS" rtl.log || status=1; \
	grep -E "^(  [0-9]|[0-9]+ clk_core|PASS|FAIL)" rtl.log | tail -8; \
	echo "Four-state reset on $(CHECK_SYNTH_NETLIST)"; \
	timeout 300 poppy sim -nospecify --seed $(CHECK_SEED) $(CHECK_POPPY_CELLS) $(CHECK_MACRO_MODELS) \
	    $(CHECK_SYNTH_NETLIST) $(CURDIR)/checks/xprop_tb.sv --top xprop_tb > netlist.log 2>&1 \
	    && grep -q "^PASS" netlist.log || status=1; \
	grep -E "^(  [0-9]|[0-9]+ clk_core|PASS|FAIL)" netlist.log | tail -8; \
	if [ $$status -ne 0 ]; then echo "FAIL: four-state reset"; exit 1; fi; \
	echo "PASS: four-state reset on the RTL and the netlist"

# Minimum resets from random starts: testbench runs in two states with every register and memory
# word of ppe drawn at random, both resets at their minimum length from power-up, and everything
# that a core reset clears read back before the run goes on
CHECK_RESET_SEEDS ?= 1 2 3
CHECK_RESET_RUNS ?= reset_sweep workload
CHECK_BENCH = $(addprefix $(CURDIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(CHECK_DESIGN)))
# The bench's defines of the design description, each quoted for the shell: a copy's names its
# own case folder, which the runs below read from the project's root
CHECK_BENCH_DEFINES = $(shell python3 -c 'import json, sys; q = chr(39); print(" ".join("-D " + q + d + q for d in json.load(open(sys.argv[1]))["bench"].get("defines") or []))' $(CHECK_DESIGN))

check-reset-start: $(CHECK_CELLS)/done
	@mkdir -p $(CHECK_OUT_DIR)/reset_start
	@status=0; \
	for seed in $(CHECK_RESET_SEEDS); do \
	    for run in $(CHECK_RESET_RUNS); do \
	        log=$(CHECK_OUT_DIR)/reset_start/$$run.$$seed.log; \
	        echo "Random start $$seed, run $$run"; \
	        timeout 600 poppy sim --seed $$seed --two-state=random:$$seed --two-state-module ppe \
	            $(CHECK_POPPY_CELLS) $(CHECK_MACRO_MODELS) $(CHECK_RTL) $(CHECK_BENCH) $(CHECK_BENCH_DEFINES) --top ppe_tb \
	            +test=$$run +minimum_power_on +seed=$$seed +period_ns=$(CHECK_PERIOD_NS) > $$log 2>&1 \
	            && grep -q "^BENCH PASS" $$log || status=1; \
	        grep -E "^bench: .*(minimum resets|error)|^BENCH" $$log | head -3; \
	    done; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL: minimum resets from random starts"; exit 1; fi; \
	echo "PASS: minimum resets from random starts"

# A record waiting at the port through a minimum core reset, with est_ready 1 from the reset's
# fifth cycle: est_valid must be 0 from the third clk_core edge and nothing may leave. This run
# stays out of the sign-off bench while it fails, because a failing run stops coverage and mutants.
check-record-reset: $(CHECK_CELLS)/done
	@mkdir -p $(CHECK_OUT_DIR)/record_reset
	@cd $(CURDIR); status=0; \
	log=$(CHECK_OUT_DIR)/record_reset/core_reset.log; \
	echo "Record waiting through a core reset, four states"; \
	timeout 600 poppy sim --seed $(CHECK_SEED) $(CHECK_POPPY_CELLS) $(CHECK_MACRO_MODELS) $(CHECK_RTL) $(CHECK_BENCH) \
	    $(CHECK_BENCH_DEFINES) \
	    --top ppe_tb +test=core_reset +record_through_reset +pclk_phase_ps=2500 +period_ns=$(CHECK_PERIOD_NS) > $$log 2>&1 \
	    && grep -q "^BENCH PASS" $$log || status=1; \
	grep -E "^bench: .*(est_ready|error)|^BENCH" $$log | head -3; \
	if [ $$status -ne 0 ]; then echo "FAIL: record through a core reset"; exit 1; fi; \
	echo "PASS: record through a core reset"

# Each check on a faulty input, which it must reject
CHECK_FAULTY := $(CHECK_DIR)/faulty
CHECK_FAULTY_PLACED ?= $(CHECK_RESULTS)/3_place.def
# The scan check must name this capture register and no other. Capture registers after it on its
# chain shift what it took, and must still pass.
CHECK_FAULTY_CAPTURE := u_capture/bus_data[239]
CHECK_MAKEFILE := $(firstword $(MAKEFILE_LIST))
# A third argument, where given, is a piece of text that a FAIL line must hold, so that a faulty
# input rejected for some other reason does not count.
expect_failure = if $(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) $(2) CHECK_OUT_DIR=$(CHECK_FAULTY) \
        > $(CHECK_FAULTY)/$(1).log 2>&1; \
    then echo "$(1): the check passed a faulty input"; status=1; \
    elif ! grep -qE '^FAIL' $(CHECK_FAULTY)/$(1).log; \
    then echo "$(1): stopped without a verdict, see $(CHECK_FAULTY)/$(1).log"; status=1; \
    elif ! grep -E 'FAIL' $(CHECK_FAULTY)/$(1).log | grep -qF -- '$(strip $(3))'; \
    then echo "$(1): rejected for another reason than '$(strip $(3))', see $(CHECK_FAULTY)/$(1).log"; status=1; \
    else echo "$(1): rejected, $$(grep -E 'FAIL' $(CHECK_FAULTY)/$(1).log | grep -F -- '$(strip $(3))' | tail -1)"; fi

# Spare flops with one live pin, which the scan and clock-tree checks must not set aside
# The flop of the first cluster gets its SE from the nearest scan flop's enable net, and in the
# placed layout once more its clock from that flop's clock net. The scan checks must then find it
# on no chain, and the clock-tree check without a clock.
CHECK_FAULTY_SPARE := spare_000_flop
define spare_faulty_inputs
	python3 checks/bad_inputs.py live-spare-flop --register $(CHECK_FAULTY_SPARE) --pin SE \
	    --source $(CHECK_FAULTY_PLACED) --output $(CHECK_FAULTY)/live_spare_placed.def
	python3 checks/bad_inputs.py live-spare-flop --register $(CHECK_FAULTY_SPARE) --pin CLK \
	    --source $(CHECK_FAULTY_PLACED) --output $(CHECK_FAULTY)/live_spare_clock.def
	python3 checks/bad_inputs.py live-spare-flop --register $(CHECK_FAULTY_SPARE) --pin SE \
	    --source $(CHECK_NETLIST) --output $(CHECK_FAULTY)/live_spare.v
	python3 checks/bad_inputs.py live-spare-flop --register $(CHECK_FAULTY_SPARE) --pin SE \
	    --source $(CHECK_DEF) --output $(CHECK_FAULTY)/live_spare.def
endef
spare_faulty_cases = \
	$(call expect_failure,floorplan_spare,check-floorplan CHECK_PLACED_DEF=$(CHECK_FAULTY)/live_spare_placed.def, \
	    on no chain: $(CHECK_FAULTY_SPARE)); \
	$(call expect_failure,floorplan_spare_clock,check-floorplan \
	    CHECK_PLACED_DEF=$(CHECK_FAULTY)/live_spare_clock.def,on no chain: $(CHECK_FAULTY_SPARE)); \
	$(call expect_failure,scan_spare,check-scan CHECK_NETLIST=$(CHECK_FAULTY)/live_spare.v, \
	    on no chain: $(CHECK_FAULTY_SPARE)); \
	$(call expect_failure,clock_tree_spare,check-clock-tree CHECK_DEF=$(CHECK_FAULTY)/live_spare.def, \
	    $(CHECK_FAULTY_SPARE)/CLK has no clock)

.PHONY: spare-checks-faulty
spare-checks-faulty:
	@mkdir -p $(CHECK_FAULTY)
	$(spare_faulty_inputs)
	@status=0; \
	$(spare_faulty_cases); \
	if [ $$status -ne 0 ]; then echo "FAIL: a check set aside a spare flop with a live pin"; exit 1; fi; \
	echo "PASS: the scan and clock-tree checks rejected every spare flop with a live pin"

.PHONY: own-checks-faulty
own-checks-faulty: $(CHECK_CELLS)/done
	@mkdir -p $(CHECK_FAULTY)
	python3 checks/bad_inputs.py slvt-layout --source $(CHECK_DEF) --output $(CHECK_FAULTY)/slvt.def
	python3 checks/bad_inputs.py misaligned-divider --source rtl/ppe_clock_reset.sv \
	    --output $(CHECK_FAULTY)/ppe_clock_reset.sv
	python3 checks/bad_inputs.py unreset-output --source rtl/ppe_output.sv --output $(CHECK_FAULTY)/ppe_output.sv
	python3 checks/bad_inputs.py partial-store-clear --source rtl/ppe_sequencer.sv \
	    --output $(CHECK_FAULTY)/ppe_sequencer.sv
	python3 checks/scan_chains.py --netlist $(CHECK_NETLIST) --lef $(CHECK_LEFS) --record $(CHECK_SCAN_RECORD) \
	    --output $(CHECK_FAULTY)/scan_chains.svh --order $(CHECK_FAULTY)/scan_chains.txt > /dev/null
	python3 checks/bad_inputs.py cut-scan-enable --source $(CHECK_NETLIST) --order $(CHECK_FAULTY)/scan_chains.txt \
	    --output $(CHECK_FAULTY)/scan_cut.v
	python3 checks/bad_inputs.py capture-scan-enable --source $(CHECK_NETLIST) --register '$(CHECK_FAULTY_CAPTURE)' \
	    --output $(CHECK_FAULTY)/scan_capture.v
	python3 checks/bad_inputs.py swapped-clock-mux --source $(CHECK_NETLIST) --output $(CHECK_FAULTY)/mux_swapped.v
	python3 checks/bad_inputs.py broken-constraints --source constraints/ppe_func.sdc \
	    --output $(CHECK_FAULTY)/broken.sdc
	$(spare_faulty_inputs)
	@status=0; \
	$(call expect_failure,vt,check-vt CHECK_DEF=$(CHECK_FAULTY)/slvt.def); \
	$(call expect_failure,divider,check-divider CHECK_CLOCK_RESET=$(CHECK_FAULTY)/ppe_clock_reset.sv); \
	$(call expect_failure,divider_netlist,check-divider-netlist CHECK_NETLIST=$(CHECK_FAULTY)/mux_swapped.v); \
	$(call expect_failure,xprop,check-xprop \
	    CHECK_RTL="$(filter-out %/ppe_output.sv,$(CHECK_RTL)) $(CHECK_FAULTY)/ppe_output.sv"); \
	$(call expect_failure,record_reset,check-record-reset \
	    CHECK_RTL="$(filter-out %/ppe_output.sv,$(CHECK_RTL)) $(CHECK_FAULTY)/ppe_output.sv"); \
	$(call expect_failure,reset_start,check-reset-start \
	    CHECK_RTL="$(filter-out %/ppe_sequencer.sv,$(CHECK_RTL)) $(CHECK_FAULTY)/ppe_sequencer.sv"); \
	$(call expect_failure,scan,check-scan CHECK_NETLIST=$(CHECK_FAULTY)/scan_cut.v); \
	$(call expect_failure,scan_capture,check-scan CHECK_NETLIST=$(CHECK_FAULTY)/scan_capture.v, \
	    D taken in shift by $(CHECK_FAULTY_CAPTURE)); \
	for run in verilator four_state; do \
	    grep -qxF 'FAIL: scan shift, D taken in shift by $(CHECK_FAULTY_CAPTURE)' $(CHECK_FAULTY)/scan/$$run.log \
	        || { echo "scan_capture: the $$run run does not name $(CHECK_FAULTY_CAPTURE) alone"; status=1; }; \
	done; \
	$(call expect_failure,clock_tree,check-clock-tree CHECK_DEF=$(CHECK_FAULTY_PLACED) CHECK_SIGNOFF_PARASITICS=); \
	$(call expect_failure,clock_tree_gate_views,check-clock-tree CHECK_SCENES=shift_ss \
	    CROSSING_LIBS_SS='$(call check_libs,SS)' CROSSING_LIBS_FF='$(call check_libs,FF)',from the mean with every register); \
	$(spare_faulty_cases); \
	$(call expect_failure,crossings,check-crossings CHECK_SDC=$(CHECK_FAULTY)/broken.sdc); \
	$(call expect_failure,crossings_parasitics,check-crossings CHECK_SIGNOFF_PARASITICS=$(CHECK_FAULTY)/none); \
	$(call expect_failure,triage,timing-triage TRIAGE_SIGNOFF_REPORTS=$(TRIAGE_CASES)/unparsed_row.rpt); \
	$(call expect_failure,hold_stage_names,hold-buffers-table HOLD_LISTINGS=$(HOLD_CASES)/listing_func_ff.txt \
	    HOLD_STAGE_ARGS='--stage "shift hold=$(HOLD_CASES)/unparsed_names.txt"',unparsed_names.txt:2: not one); \
	$(call expect_failure,capture_hold,run-capture-hold \
	    CHECK_SIGNOFF_PARASITICS=$(CHECK_FAULTY)/none,no parasitics for corner); \
	if [ $$status -ne 0 ]; then echo "FAIL: a check passed a faulty input"; exit 1; fi; \
	echo "PASS: every check rejected its faulty input"
