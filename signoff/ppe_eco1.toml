# Marigold-PPE ECO 1 sign-off configuration
include = ["signoff/ppe.limits.toml", "signoff/ppe_design.toml", "flow/power_sources.toml"]
name = "ppe-eco1"
design = "build/eco1/design.json"
patience = 3

# The patched RTL's synthesis, and the base's routed layout with the patch in metal
[files]
synth = "build/eco1/synth/ppe_synth.v"
def = "build/eco1/results/6_final.def"
gds = "build/eco1/results/6_final.gds"

# A metal-only change on the base: its cells, places, pins, outline, ports and clock trees kept,
# and M8, V8 and M9, which carry power alone, untouched
[frozen]
start = "build/flow/results/asap7/ppe/base/6_final.def"
keep = ["ports", "pins", "outline", "clock_tree", "base_layers"]
layers = ["M8", "V8", "M9"]

# No cell added, removed, moved or resized, and exactly the patch's nets routed again
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 155
max = 155

# The patched testbench again with the macro use and clock checks bound into the macro models,
# which the main bench may not reach; these runs count for coverage and mutants, not at a release
[[extra_bench]]
top = "ppe_tb"
files = ["build/eco1/source/tb/ppe_tb_pkg.sv", "build/eco1/source/tb/ppe_tb_apb.sv", "build/eco1/source/tb/ppe_tb_stimulus.sv", "build/eco1/source/tb/ppe_tb_records.sv", "build/eco1/source/tb/ppe_tb.sv", "build/eco1/source/tb/ppe_tb_macros.sv"]
defines = ["PPE_CASE_FOLDER=\"build/eco1/source/tests/cases/\""]
plusargs = ["+test=workload", "+test=reset_sweep +pclk_phase_ps=7300", "+test=core_reset +pclk_phase_ps=2500"]
