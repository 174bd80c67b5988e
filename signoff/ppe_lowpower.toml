# Marigold-PPE low-power derivative sign-off configuration
include = ["signoff/ppe_lowpower.limits.toml", "signoff/ppe_design.toml", "flow/power_sources_compact.toml"]
name = "ppe-lowpower"
design = "build/lowpower/design.json"
patience = 3

# The derivative's copy synthesised at 888.88 ps, laid out in the compact outline at 941.17 ps
[files]
synth = "build/lowpower/synth/ppe_synth.v"
def = "build/lowpower/flow/results/asap7/ppe/base/6_final.def"
gds = "build/lowpower/flow/results/asap7/ppe/base/6_final.gds"

# A drop-in for the compact derivative: its routed layout as the start, its ports, pins and outline
# kept, and M8, V8 and M9, the power grid under the same bumps, untouched. The placement is new, so
# no goal bounds the cells.
[frozen]
start = "build/compact/flow/results/asap7/ppe/base/6_final.def"
keep = ["ports", "pins", "outline"]
layers = ["M8", "V8", "M9"]

# The derivative's testbench again with the macro use, clock and clock edge checks bound into the
# macro models, which the main bench may not reach; these runs count for coverage and mutants, not
# at a release
[[extra_bench]]
top = "ppe_tb"
files = ["build/lowpower/source/tb/ppe_tb_pkg.sv", "build/lowpower/source/tb/ppe_tb_apb.sv", "build/lowpower/source/tb/ppe_tb_stimulus.sv", "build/lowpower/source/tb/ppe_tb_records.sv", "build/lowpower/source/tb/ppe_tb.sv", "build/lowpower/source/tb/ppe_tb_macros.sv"]
defines = ["PPE_CASE_FOLDER=\"build/lowpower/source/tests/cases/\""]
plusargs = ["+test=workload", "+test=reset_sweep +pclk_phase_ps=7300", "+test=core_reset +pclk_phase_ps=2500", "+test=burst_reset"]
