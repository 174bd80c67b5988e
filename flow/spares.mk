# Spare cell report

SPARE_DIR := $(CURDIR)/build/spares
SPARE_RESULTS := $(CURDIR)/build/flow/results/asap7/ppe/base
SPARE_DEF ?= $(SPARE_RESULTS)/3_place.def
SPARE_ROUTED_DEF ?= $(dir $(SPARE_DEF))6_final.def
SPARE_ARGS ?=

.PHONY: spare-report spare-report-faulty

# Report on the placed layout, and on the routed one where it exists
# Each layout gets build/spares/report_<stage>.txt, named after its DEF.
spare-report:
	@mkdir -p $(SPARE_DIR)
	@test -s $(SPARE_DEF) || { echo "FAIL: no layout at $(SPARE_DEF)"; exit 1; }
	@status=0; \
	for layout in $(SPARE_DEF) $(filter-out $(SPARE_DEF),$(wildcard $(SPARE_ROUTED_DEF))); do \
	    stage=$$(basename $$layout .def); \
	    echo "Spare report on $$layout"; \
	    python3 scripts/spare_report.py --def $$layout --lef-dir $(KIT_LEF_DIR) $(SPARE_ARGS) \
	        --output $(SPARE_DIR)/report_$$stage.txt || status=1; \
	done; \
	test -s $(SPARE_ROUTED_DEF) || echo "No routed layout at $(SPARE_ROUTED_DEF), so the placed one alone was reported"; \
	if [ $$status -ne 0 ]; then echo "FAIL: spare report"; exit 1; fi; \
	echo "PASS: spare report"

# Report on the placed layout with every spare taken out, which it must reject
SPARE_FAULTY := $(SPARE_DIR)/faulty
spare-report-faulty:
	@mkdir -p $(SPARE_FAULTY)
	python3 checks/bad_inputs.py stripped-spares --source $(SPARE_DEF) --output $(SPARE_FAULTY)/no_spares.def
	@if python3 scripts/spare_report.py --def $(SPARE_FAULTY)/no_spares.def --lef-dir $(KIT_LEF_DIR) \
	    > $(SPARE_FAULTY)/no_spares.log 2>&1; then \
	    echo "FAIL: the spare report passed a layout without spares"; exit 1; \
	fi; \
	reason="no spare cells"; \
	if ! grep -E "^FAIL" $(SPARE_FAULTY)/no_spares.log | grep -qF "$$reason"; then \
	    echo "FAIL: the spare report rejected a layout without spares for another reason than '$$reason'," \
	        "see $(SPARE_FAULTY)/no_spares.log"; exit 1; \
	fi; \
	echo "no_spares: rejected, $$(grep -E '^FAIL' $(SPARE_FAULTY)/no_spares.log)"; \
	echo "PASS: the spare report rejected a layout without spares"
