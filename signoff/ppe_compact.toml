# Marigold-PPE compact derivative sign-off configuration
include = ["signoff/ppe_compact.limits.toml", "signoff/ppe_design.toml", "flow/power_sources_compact.toml"]
name = "ppe-compact"
design = "build/compact/design.json"
patience = 3

# The grade's synthesis at 888.88 ps, laid out in the compact outline at 941.17 ps
# The outline is new, so the layout has no start to be held to.
[files]
synth = "build/grade1125/synth/ppe_synth.v"
def = "build/compact/flow/results/asap7/ppe/base/6_final.def"
gds = "build/compact/flow/results/asap7/ppe/base/6_final.gds"

# The grade's testbench again with the macro use and clock checks bound into the macro models, which
# the main bench may not reach; these runs count for coverage and mutants, not at a release
[[extra_bench]]
top = "ppe_tb"
files = ["build/grade1125/source/tb/ppe_tb_pkg.sv", "build/grade1125/source/tb/ppe_tb_apb.sv", "build/grade1125/source/tb/ppe_tb_stimulus.sv", "build/grade1125/source/tb/ppe_tb_records.sv", "build/grade1125/source/tb/ppe_tb.sv", "build/grade1125/source/tb/ppe_tb_macros.sv"]
defines = ["PPE_CASE_FOLDER=\"build/grade1125/source/tests/cases/\""]
plusargs = ["+test=workload", "+test=reset_sweep +pclk_phase_ps=7300", "+test=core_reset +pclk_phase_ps=2500"]
