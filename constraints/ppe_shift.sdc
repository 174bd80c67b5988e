# Marigold-PPE scan shift mode

# Core clock
# The bypass muxes pass clk_core to every divided-clock register, so no divided clock is defined.
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Test inputs
# Hold test_mode high, so that the bypass muxes pass clk_core in place of the divided clocks.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high, because this mode only shifts.
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM macros
# Derate the SRAMs by 10%, delays and checks, because their Liberty has a typical corner only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram7_*]

# Port budgets from the mean clock arrival at the port registers
# Every data port gets 4.0 ns of the 10 ns period outside the block, for the tester and the chip's
# scan routing, which leaves 6 ns for the wire to the first or from the last register.
source /opt/signoff/sdc.tcl

# clk_core ports
set core_reference [at_mean_arrival clk_core]

# West: sample bus
set sample_inputs [get_ports {smp_data[*] smp_valid smp_start}]
set_input_delay {*}$core_reference -max 4000 $sample_inputs
set_input_delay {*}$core_reference -min 0 $sample_inputs

# North: schedule words
set schedule_inputs [get_ports {sched_data[*] sched_valid}]
set_input_delay {*}$core_reference -max 4000 $schedule_inputs
set_input_delay {*}$core_reference -min 0 $schedule_inputs

# East: estimate record
set record_outputs [get_ports {est_data[*] est_valid}]
set_output_delay {*}$core_reference -max 4000 $record_outputs
set_output_delay {*}$core_reference -min 0 $record_outputs
set_input_delay {*}$core_reference -max 4000 [get_ports est_ready]
set_input_delay {*}$core_reference -min 0 [get_ports est_ready]

# South: scan chains 0 to 14
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
    scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
    scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
    scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_reference -max 4000 $core_scan_inputs
set_input_delay {*}$core_reference -min 0 $core_scan_inputs
set_output_delay {*}$core_reference -max 4000 $core_scan_outputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs

# pclk ports
set apb_reference [at_mean_arrival pclk]

# North: APB
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_reference -max 4000 $apb_inputs
set_input_delay {*}$apb_reference -min 0 $apb_inputs
set_output_delay {*}$apb_reference -max 4000 $apb_outputs
set_output_delay {*}$apb_reference -min 0 $apb_outputs

# South: scan chain 15
set_input_delay {*}$apb_reference -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_reference -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_reference -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_reference -min 0 [get_ports {scan_out[15]}]

# Functional clk_core period
# Bound the asynchronous paths by the speed grade's functional period, as the functional mode does.
set core_period [expr {[info exists ::env(PPE_CORE_PERIOD)] ? $::env(PPE_CORE_PERIOD) : 941.17}]

# Asynchronous resets
# Give each reset pin a zero input delay, only so that the timer counts its synchronizer as a timed
# endpoint. The maximum delay below is the real bound.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock pclk 0 [get_ports presetn]
# Bound each reset pin to its synchronizer by one functional clk_core period and skip hold, because
# the pin is asynchronous and only the synchronizer's first stage samples it.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_core_n presetn}]
set_false_path -hold -from [get_ports {rst_core_n presetn}]

# pclk to clk_core
# Bound the bridge request into its first synchronizer stage as in the functional mode and skip
# hold, because pclk and clk_core stay asynchronous while shifting.
set request_stage [get_pins {u_apb/u_config/u_request_sync/sync_stage0*/D}]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to $request_stage
set_false_path -hold -from [get_clocks pclk] -to $request_stage
# Bound the held address, data and direction the same way, as they stay still while sampled.
set held_command [get_cells {u_apb/u_slave/held_*}]
set_max_delay -ignore_clock_latency $core_period -from $held_command -to [get_clocks clk_core]
set_false_path -hold -from $held_command -to [get_clocks clk_core]

# clk_core to pclk
# Bound the acknowledge into its first synchronizer stage the same way.
set acknowledge_stage [get_pins {u_apb/u_slave/u_acknowledge_sync/sync_stage0*/D}]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to $acknowledge_stage
set_false_path -hold -from [get_clocks clk_core] -to $acknowledge_stage
# Bound the read data and error the same way, as they stay still while sampled.
set held_result [get_cells {u_apb/u_config/read_data* u_apb/u_config/error*}]
set_max_delay -ignore_clock_latency $core_period -from $held_result -to [get_clocks pclk]
set_false_path -hold -from $held_result -to [get_clocks pclk]
# Bound the core-in-reset flag into its first synchronizer stage the same way.
set core_reset_stage [get_pins {u_apb/u_slave/u_in_reset_sync/sync_stage0*/D}]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to $core_reset_stage
set_false_path -hold -from [get_clocks clk_core] -to $core_reset_stage
