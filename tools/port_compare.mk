# Port comparison of the low-power derivative

# Every bench run of the design descriptions runs on the grade's copy and on the derivative's in
# poppy's four-state simulation, with checks/port_trace.sv bound into ppe. The trace holds every
# output port after every rising clk_core edge, so the pclk outputs are read on clk_core edges too.
# Both copies run at the derivative's clk_core period, because at the grade's own 888.88 ps the
# pclk edges would fall on other clk_core cycles. scripts/compare_ports.py plans the runs and
# compares the traces.
PORTS_BUILD := build/lp_ports
PORTS_JOBS := 3
PORTS_TIMEOUT := 600
PORTS_SEED := 1
PORTS_LABELS := reference:grade candidate:derivative
PORTS_CELL_MODELS = $(CHECK_GATE_MODELS) $(CHECK_FLOP_MODELS)
PORTS_SIMULATOR := poppy sim --seed $(PORTS_SEED) --threads 1 --build-threads 1

.PHONY: lowpower-ports lowpower-ports-faulty

# Compare the grade's copy with the copy that $(1) describes, whose macro models are in $(2), in the
# folder $(3)
# Each run writes its log, its exit status and its trace beside the copy's options file. A run keeps
# two of the simulator's threads busy even with one asked for, so three runs at a time stay within
# six threads.
define port_compare
started=$$SECONDS; \
rm -rf $(3); \
mkdir -p $(3); \
python3 scripts/compare_ports.py plan --reference $(GRADE1125_DESIGN) --candidate $(1) \
    --reference-macros $(GRADE1125_COPY)/macros --candidate-macros $(2) --output $(3) || exit 1; \
for side in reference candidate; do \
    { for model in $(PORTS_CELL_MODELS); do echo "-v $$model"; done; \
      cat $(3)/$$side/sources.txt; \
      sed 's/"/\\"/g; s/^/+define+/' $(3)/$$side/defines.txt; \
      sed 's/^/+incdir+/' $(3)/$$side/include.txt; \
      echo checks/port_trace.sv; } > $(3)/$$side/simulator.f; \
done; \
top=$$(cat $(3)/top.txt); \
count=$$(wc -l < $(3)/runs.tsv); \
echo "Running $$count runs on both copies, $(PORTS_JOBS) at a time, in $(3)"; \
while IFS=$$'\t' read -r stem name plusargs; do \
    for pair in $(PORTS_LABELS); do \
        side=$${pair%%:*}; label=$${pair#*:}; \
        while [ $$(jobs -rp | wc -l) -ge $(PORTS_JOBS) ]; do wait -n; done; \
        ( SECONDS=0; folder=$(3)/$$side; \
          timeout $(PORTS_TIMEOUT) $(PORTS_SIMULATOR) -f $$folder/simulator.f --top $$top $$plusargs \
              +port_trace=$$folder/$$stem.trace < /dev/null > $$folder/$$stem.log 2>&1; \
          code=$$?; \
          echo $$code > $$folder/$$stem.status; \
          verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$folder/$$stem.log | tail -1); \
          echo "$$label $$name: $${verdict:-no BENCH verdict}, exit status $$code, $$SECONDS s" ) & \
    done; \
done < $(3)/runs.tsv; \
wait; \
echo "Simulated $$((2 * count)) runs in $$((SECONDS - started)) s, comparing the traces"; \
python3 scripts/compare_ports.py compare --plan $(3) --reference-label grade --candidate-label derivative; \
status=$$?; \
echo "Port comparison took $$((SECONDS - started)) s"; \
exit $$status
endef

# Every bench run on both copies
lowpower-ports: $(LOWPOWER_DESIGN)
	@$(call port_compare,$(LOWPOWER_DESIGN),$(LOWPOWER_COPY)/macros,$(PORTS_BUILD)/ports)

# The same comparison on the derivative's series with a read moved by one cycle
# The case's series is appended to the derivative's, and the copy is made in a build folder of its
# own. The target passes only if the comparison fails on a difference at the case's port, with
# every run of the grade's copy finished and passed.
PORTS_FAULTY_BUILD := $(PORTS_BUILD)/faulty
PORTS_FAULTY_CASE := tests/cases/lowpower_ports/series
PORTS_FAULTY_PORT := est_data
PORTS_FAULTY_LOG := $(PORTS_FAULTY_BUILD)/compare.log
lowpower-ports-faulty:
	@test -s $(PORTS_FAULTY_CASE) || { echo "FAIL: no planted series at $(PORTS_FAULTY_CASE)"; exit 1; }
	@mkdir -p $(PORTS_FAULTY_BUILD)
	@cat $(LOWPOWER_SERIES) $(PORTS_FAULTY_CASE) > $(PORTS_FAULTY_BUILD)/series
	@echo "Making the derivative's copy with $(PORTS_FAULTY_BUILD)/series in $(PORTS_FAULTY_BUILD)/lowpower"
	@$(MAKE) --no-print-directory lowpower-source LOWPOWER_BUILD=$(PORTS_FAULTY_BUILD)/lowpower \
	    LOWPOWER_SERIES=$(PORTS_FAULTY_BUILD)/series \
	    || { echo "FAIL: the planted series does not make a copy"; exit 1; }
	@( $(call port_compare,$(PORTS_FAULTY_BUILD)/lowpower/design.json,$(PORTS_FAULTY_BUILD)/lowpower/source/macros,$(PORTS_FAULTY_BUILD)/ports) ) \
	    2>&1 | tee $(PORTS_FAULTY_LOG); \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ]; then \
	    echo "FAIL: the port comparison passed the planted series"; exit 1; \
	fi; \
	if ! grep -q "^Port comparison took" $(PORTS_FAULTY_LOG); then \
	    echo "FAIL: the port comparison stopped before comparing (see $(PORTS_FAULTY_LOG))"; exit 1; \
	fi; \
	if grep -E "^FAIL: [^ ]*: the grade's run" $(PORTS_FAULTY_LOG); then \
	    echo "FAIL: a run of the grade's copy did not finish or pass, so the comparison proves nothing"; exit 1; \
	fi; \
	found=$$(grep -cE "^FAIL: [^ ]*: first difference at clk_core cycle .* (on|and) $(PORTS_FAULTY_PORT) \(" \
	    $(PORTS_FAULTY_LOG)); \
	if [ $$found -eq 0 ]; then \
	    echo "FAIL: the port comparison failed, but on no difference at $(PORTS_FAULTY_PORT)"; exit 1; \
	fi; \
	echo "PASS: the port comparison failed on the planted series, with a first difference at" \
	    "$(PORTS_FAULTY_PORT) in $$found runs"
