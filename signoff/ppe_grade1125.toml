# Marigold-PPE 1.125 GHz grade sign-off configuration
include = ["signoff/ppe_grade1125.limits.toml", "signoff/ppe_grade1125_design.toml", "flow/power_sources.toml"]
name = "ppe-grade1125"
design = "build/grade1125/design.json"
patience = 3

# The synthesis of the grade's copy, and the grade's own layout
[files]
synth = "build/grade1125/synth/ppe_synth.v"
def = "build/grade1125/flow/results/asap7/ppe/base/6_final.def"
gds = "build/grade1125/flow/results/asap7/ppe/base/6_final.gds"

# A drop-in for release 1.3's block: the base's routed layout as the start, its ports, pins and
# outline kept, and M8, V8 and M9, the power grid under the same bumps, untouched. The placement is
# new, so no goal bounds the cells.
[frozen]
start = "build/flow/results/asap7/ppe/base/6_final.def"
keep = ["ports", "pins", "outline"]
layers = ["M8", "V8", "M9"]

# The patched testbench again with the macro use and clock checks bound into the macro models,
# which the main bench may not reach; these runs count for coverage and mutants, not at a release
[[extra_bench]]
top = "ppe_tb"
files = ["build/grade1125/source/tb/ppe_tb_pkg.sv", "build/grade1125/source/tb/ppe_tb_apb.sv", "build/grade1125/source/tb/ppe_tb_stimulus.sv", "build/grade1125/source/tb/ppe_tb_records.sv", "build/grade1125/source/tb/ppe_tb.sv", "build/grade1125/source/tb/ppe_tb_macros.sv"]
defines = ["PPE_CASE_FOLDER=\"build/grade1125/source/tests/cases/\""]
plusargs = ["+test=workload", "+test=reset_sweep +pclk_phase_ps=7300", "+test=core_reset +pclk_phase_ps=2500"]
