# ECO 1 loss counter proof

# Run from the top of the project, with ECO1_PROOF_RTL set to the patched RTL folder.

[tasks]
capture_pdr capture pdr
capture_induction capture induction
capture_cover capture cover
queue_pdr queue pdr
queue_induction queue induction
queue_cover queue cover

[options]
pdr: mode prove
induction: mode prove
induction: depth 4
cover: mode cover
cover: depth 4
timeout 300

[engines]
pdr: abc --keep-going pdr
induction: smtbmc yices
cover: smtbmc yices

[script]
# Read the patched RTL without its own concurrent assertions
# The reader takes no SVA, and those assertions hold only with the block's clock phases.
capture: read_slang --ignore-assertions ppe_capture.sv
queue: read_slang --ignore-assertions ppe_sched_queue.sv

# Bring the increments and the clear out as ports
capture: expose ppe_capture/w:check_overrun ppe_capture/w:check_no_word ppe_capture/w:cut_short
capture: expose ppe_capture/w:finish ppe_capture/w:finish_found ppe_capture/w:clear_pending
queue: expose ppe_sched_queue/w:lost ppe_sched_queue/w:clear_pending

# Read the harness and the properties
capture: read_slang saturating_counter_check.sv capture_counters.sv --top capture_counters
queue: read_slang saturating_counter_check.sv queue_counters.sv --top queue_counters
capture: prep -flatten -top capture_counters
queue: prep -flatten -top queue_counters

[files]
saturating_counter_check.sv eco/proof/saturating_counter_check.sv
capture: capture_counters.sv eco/proof/capture_counters.sv
capture: ppe_capture.sv $ECO1_PROOF_RTL/ppe_capture.sv
queue: queue_counters.sv eco/proof/queue_counters.sv
queue: ppe_sched_queue.sv $ECO1_PROOF_RTL/ppe_sched_queue.sv
