# Marigold-PPE sign-off settings of the 1.125 GHz grade
include = ["signoff/ppe_common.toml"]

# Modes at the grade's clk_core period
# The constraints take clk_core's functional period from PPE_CORE_PERIOD, and in both modes the
# bounds of the pclk crossings and the reset pins with it.
[[mode]]
name = "func"
sdc = ["constraints/ppe_func.sdc"]
vars = { PPE_CORE_PERIOD = "888.88" }

[[mode]]
name = "shift"
sdc = ["constraints/ppe_shift.sdc"]
vars = { PPE_CORE_PERIOD = "888.88" }

# Shift mode: 40% of the 100 MHz period to the tester and the chip's scan routing, in and out, as in
# the base, since scan shift does not change with the grade
[[timing.port]]
name = ["smp_*", "sched_*", "est_ready", "apb_paddr", "apb_psel", "apb_penable", "apb_pwrite", "apb_pwdata", "scan_in"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["est_data", "est_valid", "apb_prdata", "apb_pready", "apb_pslverr", "scan_out"]
modes = ["shift"]
output_ns = [0.0, 4.0]
