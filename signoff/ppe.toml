# Marigold-PPE sign-off configuration
include = "signoff/ppe.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/ppe_synth.v"
def = "build/flow/results/asap7/ppe/base/6_final.def"
gds = "build/flow/results/asap7/ppe/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ppe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppe_shift.sdc"]

# Macros with project models
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

# Scan added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# Shift mode: 40% of the 100 MHz period to the tester and the chip's scan routing, in and out
[[timing.port]]
name = ["smp_*", "sched_*", "est_ready", "apb_paddr", "apb_psel", "apb_penable", "apb_pwrite", "apb_pwdata", "scan_in"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["est_data", "est_valid", "apb_prdata", "apb_pready", "apb_pslverr", "scan_out"]
modes = ["shift"]
output_ns = [0.0, 4.0]
