# ECO 1 loss counter proof

# The proof reads ppe_capture.sv and ppe_sched_queue.sv from the patched copy. Every task runs on
# one core, four at a time. sby gives up on an engine after 300 s (the timeout in the sby file), and
# a run that hangs is stopped after 600 s.
ECO1_PROOF_RTL ?= build/eco1/source/rtl
ECO1_PROOF_OUT := $(CURDIR)/build/eco1_proof
ECO1_PROOF_JOBS := 4
ECO1_PROOF_TASKS := capture_pdr capture_induction capture_cover queue_pdr queue_induction \
    queue_cover
ECO1_PROOF_FAULT := tests/cases/eco1_proof/drop_short_wraps.patch
ECO1_PROOF_FAULTY_COUNTER := DROP_SHORT
ECO1_PROOF_FAULTY_TASKS := capture_pdr queue_pdr
ECO1_PROOF_FAULTY_RTL := $(ECO1_PROOF_OUT)/faulty_source/rtl

define eco1_rtl_present
	@test -f $(ECO1_PROOF_RTL)/ppe_capture.sv -a -f $(ECO1_PROOF_RTL)/ppe_sched_queue.sv || \
	    { echo "FAIL: no patched RTL in $(ECO1_PROOF_RTL); run make eco1-source or set ECO1_PROOF_RTL"; \
	    exit 1; }
endef

# Run the proof tasks on an RTL folder and tabulate their results
# $(1) RTL folder, $(2) run folder, $(3) tasks, $(4) options of the result check
define eco1_prove
	rm -rf $(2) && mkdir -p $(2)
	@echo "Proving the loss counters on $(1) in $(2): $(3)"
	@start=$$(date +%s); \
	ECO1_PROOF_RTL=$(abspath $(1)) timeout 600 \
	    sby -j $(ECO1_PROOF_JOBS) --prefix $(2)/counters eco/proof/eco1_counters.sby $(3) 2>&1 \
	    | tee $(2)/sby.log | grep --line-buffered -E 'DONE|Properties:|ERROR|rror:'; \
	sby_status=$${PIPESTATUS[0]}; \
	echo "Proof tasks took $$(( $$(date +%s) - start )) s, sby exit status $$sby_status"; \
	sby --statusfmt csv --latest $(2)/counters > $(2)/status.csv || \
	    { echo "FAIL: no proof results in $(2)/counters; see $(2)/sby.log"; exit 1; }; \
	python3 eco/proof/check_proof.py $(2)/status.csv $(3) --table $(2)/results.txt $(4); \
	check_status=$$?; \
	if [ -z "$(4)" ] && [ $$sby_status -ne 0 ]; then \
	    echo "FAIL: sby ended with status $$sby_status; see $(2)/sby.log"; exit 1; \
	fi; \
	exit $$check_status
endef

.PHONY: eco1-proof eco1-proof-faulty
eco1-proof:
	$(eco1_rtl_present)
	$(call eco1_prove,$(ECO1_PROOF_RTL),$(ECO1_PROOF_OUT)/proof,$(ECO1_PROOF_TASKS),)

# Proof of a patched copy with a counter planted to wrap, which must fail on that counter alone
eco1-proof-faulty:
	$(eco1_rtl_present)
	rm -rf $(ECO1_PROOF_FAULTY_RTL) && mkdir -p $(ECO1_PROOF_FAULTY_RTL)
	cp $(ECO1_PROOF_RTL)/ppe_capture.sv $(ECO1_PROOF_RTL)/ppe_sched_queue.sv $(ECO1_PROOF_FAULTY_RTL)/
	@echo "Planting $(ECO1_PROOF_FAULT)"
	@patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(dir $(ECO1_PROOF_FAULTY_RTL)) \
	    < $(ECO1_PROOF_FAULT) || { echo "FAIL: $(ECO1_PROOF_FAULT) does not apply to $(ECO1_PROOF_RTL)"; exit 1; }
	$(call eco1_prove,$(ECO1_PROOF_FAULTY_RTL),$(ECO1_PROOF_OUT)/faulty,$(ECO1_PROOF_FAULTY_TASKS), \
	    --expect-failure $(ECO1_PROOF_FAULTY_COUNTER))
