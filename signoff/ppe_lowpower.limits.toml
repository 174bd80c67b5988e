# Marigold-PPE sign-off limits of the low-power derivative, from the specification

kind = "block"
kit = "asap7"

# Twice the planned 52,000 cells: a ceiling, not the size target
cells = 104000

[limits]
ir_drop_pct = 2.5

# Signals on M1 to M7, power alone on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for the IR analysis
[power]
macro_mw.fakeram7_64x256 = 8.0
macro_mw.fakeram7_128x64 = 3.0

# Functional clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.9412
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk_half"]
modes = ["func"]
period_ns = 1.8824
uncertainty_ns = [0.008, 0.056]

[[timing.clock]]
name = ["clk_qtr"]
modes = ["func"]
period_ns = 3.7647
uncertainty_ns = [0.008, 0.112]

# Scan shift at 100 MHz with the dividers bypassed
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk_half"]
modes = ["shift"]
optional = true
period_ns = 10.0
uncertainty_ns = [0.008, 0.056]

[[timing.clock]]
name = ["clk_qtr"]
modes = ["shift"]
optional = true
period_ns = 10.0
uncertainty_ns = [0.008, 0.112]

# APB clock in both modes
[[timing.clock]]
name = ["pclk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# West: sample bus, valid and burst start
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

# North: burst schedule from the MAC
[[timing.port]]
name = ["sched_*"]
modes = ["func"]
input_ns = [0.0, 0.350]

# North: APB
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# East: estimate record and its ready
[[timing.port]]
name = ["est_data", "est_valid"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["est_ready"]
modes = ["func"]
input_ns = [0.0, 0.500]

# Burst latency at the built REPLAY_WIDTH of 1 (4 x 1024 + 552 cycles), from the workload's FIGURE latency_cycles
[[goal]]
figure = "bench_latency_cycles"
max = 4648

# Sustained throughput at the closest burst spacing S_min = B(1) = 4,648 cycles, from the workload's FIGURE throughput_bursts_per_mcycle
[[goal]]
figure = "bench_throughput_bursts_per_mcycle"
min = 215.0

# Compact outline: 138.24 x 172.80 um, from 64% starting utilization
[[goal]]
figure = "die_area_um2"
max = 23888.0

# Power on the workload at TT with the macro clocks gated to their access edges, 18% under the compact derivative's 65.95 mW
[[goal]]
figure = "power_mw"
max = 54.0
