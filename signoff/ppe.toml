# Marigold-PPE sign-off configuration
include = ["signoff/ppe.limits.toml", "signoff/ppe_design.toml", "flow/power_sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/ppe_synth.v"
def = "build/flow/results/asap7/ppe/base/6_final.def"
gds = "build/flow/results/asap7/ppe/base/6_final.gds"

# The testbench again with the macro use and clock checks bound into the macro models, which the
# main bench may not reach; these runs count for coverage and mutants, not at a release
[[extra_bench]]
top = "ppe_tb"
files = ["tb/ppe_tb_pkg.sv", "tb/ppe_tb_apb.sv", "tb/ppe_tb_stimulus.sv", "tb/ppe_tb_records.sv", "tb/ppe_tb.sv", "tb/ppe_tb_macros.sv"]
plusargs = ["+test=workload", "+test=reset_sweep +pclk_phase_ps=7300", "+test=core_reset +pclk_phase_ps=2500"]
