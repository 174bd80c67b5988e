# Marigold-PPE functional mode

# Core clock
# Take the period from the speed grade's PPE_CORE_PERIOD, 888.88 ps at 1.125 GHz. Without it the
# period is 1.0625 GHz rounded down to 941.17 ps. Both keep four periods within clk_qtr's period.
set core_period [expr {[info exists ::env(PPE_CORE_PERIOD)] ? $::env(PPE_CORE_PERIOD) : 941.17}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Divided clocks
# Define the divided clocks on the bypass mux outputs, the roots of the divided trees. A generated
# clock on a divider flop's own output crashes the tree builder.
create_generated_clock -name clk_half -source [get_ports clk_core] -master_clock clk_core \
    -divide_by 2 [get_pins u_clock_reset/u_half_mux/u_out/Y]
create_generated_clock -name clk_qtr -source [get_ports clk_core] -master_clock clk_core \
    -divide_by 4 [get_pins u_clock_reset/u_qtr_mux/u_out/Y]
set_clock_uncertainty -setup 56 [get_clocks clk_half]
set_clock_uncertainty -hold 8 [get_clocks clk_half]
set_clock_uncertainty -setup 112 [get_clocks clk_qtr]
set_clock_uncertainty -hold 8 [get_clocks clk_qtr]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Test inputs
# Hold test_mode low, so that the bypass muxes pass the divided clocks and not clk_core.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low, because the functional mode never shifts.
set_case_analysis 0 [get_ports scan_en]
# Hold the scan inputs low, as the chip does outside test, so that they start no functional path.
set_case_analysis 0 [get_ports {scan_in[*]}]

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
source /opt/signoff/sdc.tcl

# clk_core ports
set core_reference [at_mean_arrival clk_core]

# West: sample bus
set sample_inputs [get_ports {smp_data[*] smp_valid smp_start}]
set_input_delay {*}$core_reference -max 400 $sample_inputs
set_input_delay {*}$core_reference -min 0 $sample_inputs

# North: schedule words
set schedule_inputs [get_ports {sched_data[*] sched_valid}]
set_input_delay {*}$core_reference -max 350 $schedule_inputs
set_input_delay {*}$core_reference -min 0 $schedule_inputs

# East: estimate record
set record_outputs [get_ports {est_data[*] est_valid}]
set_output_delay {*}$core_reference -max 450 $record_outputs
set_output_delay {*}$core_reference -min 0 $record_outputs
set_input_delay {*}$core_reference -max 500 [get_ports est_ready]
set_input_delay {*}$core_reference -min 0 [get_ports est_ready]

# pclk ports
set apb_reference [at_mean_arrival pclk]

# North: APB
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_reference -max 4000 $apb_inputs
set_input_delay {*}$apb_reference -min 0 $apb_inputs
set_output_delay {*}$apb_reference -max 4000 $apb_outputs
set_output_delay {*}$apb_reference -min 0 $apb_outputs

# Asynchronous resets
# Give each reset pin a zero input delay, only so that the timer counts its synchronizer as a timed
# endpoint. The maximum delay below is the real bound.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock pclk 0 [get_ports presetn]
# Bound each reset pin to its synchronizer by one clk_core period and skip hold, because the
# pin is asynchronous and only the synchronizer's first stage samples it.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_core_n presetn}]
set_false_path -hold -from [get_ports {rst_core_n presetn}]

# pclk to clk_qtr
# Bound the bridge request into its first synchronizer stage by one clk_core period and skip hold,
# because pclk and clk_qtr are asynchronous.
set request_stage [get_pins {u_apb/u_config/u_request_sync/sync_stage0*/D}]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to $request_stage
set_false_path -hold -from [get_clocks pclk] -to $request_stage
# Bound the held address, data and direction the same way. They load only when a transfer starts
# and stay still until clk_qtr has seen the synchronized request.
set held_command [get_cells {u_apb/u_slave/held_*}]
set_max_delay -ignore_clock_latency $core_period -from $held_command -to [get_clocks clk_qtr]
set_false_path -hold -from $held_command -to [get_clocks clk_qtr]

# clk_qtr to pclk
# Bound the acknowledge into its first synchronizer stage the same way.
set acknowledge_stage [get_pins {u_apb/u_slave/u_acknowledge_sync/sync_stage0*/D}]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_qtr] -to $acknowledge_stage
set_false_path -hold -from [get_clocks clk_qtr] -to $acknowledge_stage
# Bound the read data and error the same way. They load with the acknowledge and stay still until
# the request falls.
set held_result [get_cells {u_apb/u_config/read_data* u_apb/u_config/error*}]
set_max_delay -ignore_clock_latency $core_period -from $held_result -to [get_clocks pclk]
set_false_path -hold -from $held_result -to [get_clocks pclk]

# clk_core to pclk
# Bound the core-in-reset flag into its first synchronizer stage the same way.
set core_reset_stage [get_pins {u_apb/u_slave/u_in_reset_sync/sync_stage0*/D}]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to $core_reset_stage
set_false_path -hold -from [get_clocks clk_core] -to $core_reset_stage
