# Marigold-PPE sign-off settings shared by the base, its ECOs and the 1.125 GHz grade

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

# Crossings between pclk and the core clocks, and the reset pins
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own two-flop synchronizer (specification, Resets)"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_slave.request", "u_apb.u_config.acknowledge", "u_clock_reset.in_reset"]
gated_by = ["u_clock_reset.rst_qtr"]
reason = "four-phase request and acknowledge of the APB bridge, and the core-in-reset flag into pclk (specification, Crossings); the request synchronizer is cleared by the clk_qtr domain's own reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_slave.held_address", "u_apb.u_slave.held_write_data", "u_apb.u_slave.held_write", "u_apb.u_config.read_data", "u_apb.u_config.error"]
reason = "held in the source domain and captured only on the synchronized request or acknowledge (specification, Crossings)"

# Inputs that the slave does not read
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are word aligned and the slave starts a transfer on psel and holds pready low until it completes (interface, APB)"
