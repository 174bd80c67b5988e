# Marigold-PPE sign-off settings of the base and its ECOs
include = ["signoff/ppe_common.toml"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ppe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppe_shift.sdc"]

# Shift mode: 40% of the 100 MHz period to the tester and the chip's scan routing, in and out
[[timing.port]]
name = ["smp_*", "sched_*", "est_ready", "apb_paddr", "apb_psel", "apb_penable", "apb_pwrite", "apb_pwdata", "scan_in"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["est_data", "est_valid", "apb_prdata", "apb_pready", "apb_pslverr", "scan_out"]
modes = ["shift"]
output_ns = [0.0, 4.0]
