# Setup slack by setup relation of one stage

# Load a stage of the layout at the slow corner alone
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
set stage $::env(RELATION_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
if {![string match 3_* $stage]} {
    set ::clock_tree_built 1
}
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Time the clocks as built, or ideal before the tree, with the planned latencies where the settings
# give them and RELATION_IDEAL does not leave them out
if {[string match 3_* $stage]} {
    if {[info exists ::env(PLANNED_DIVIDED_LATENCY)] && !$::env(RELATION_IDEAL)} {
        source [file join [file dirname [info script]] planned_latency.tcl]
    }
    estimate_parasitics -placement
} else {
    set_propagated_clock [all_clocks]
    if {[string match 4_* $stage]} {
        estimate_parasitics -placement
    } else {
        estimate_parasitics -global_routing
    }
}

# List the worst path of each relation
# A relation spans the shortest launch to capture interval in clk_core periods, so that the zero
# slack period is the period less the slack over that span.
set period [get_property [get_clocks clk_core] period]
set report [open $::env(REPORTS_DIR)/${stage}_relations$::env(RELATION_SUFFIX).txt w]
set line [format "%-9s %-9s %4s %9s %9s  %s" launch capture span slack_ps zero_ps path]
puts $line
puts $report $line
set spans {clk_core 1 clk_half 2 clk_qtr 4}
set zero 0.0
foreach launch {clk_core clk_half clk_qtr} {
    foreach capture {clk_core clk_half clk_qtr} {
        set span [expr {min([dict get $spans $launch], [dict get $spans $capture])}]
        set path_ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max -sort_by_slack \
            -group_path_count 1 -endpoint_path_count 1]
        if {[llength $path_ends] == 0} {
            continue
        }
        set path_end [lindex $path_ends 0]
        set slack [get_property $path_end slack]
        set zero_period [expr {$period - $slack / $span}]
        set zero [expr {max($zero, $zero_period)}]
        set line [format "%-9s %-9s %4d %9.1f %9.1f  %s -> %s" $launch $capture $span $slack $zero_period \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
        puts $line
        puts $report $line
    }
}
set line [format "clk_core period for zero slack: %.1f ps (now %.1f ps)" $zero $period]
puts $line
puts $report $line
close $report

# List the worst ends of the two crossing classes that ideal clocks misread
# The clk_qtr to clk_core paths start late on the divided tree, and the writes into the sample
# buffer end on macros clocked ahead of clk_core's mean.
set class_file [open $::env(REPORTS_DIR)/${stage}_classes$::env(RELATION_SUFFIX).txt w]
set classes [list clk_qtr_to_clk_core [list -from [get_clocks clk_qtr] -to [get_clocks clk_core]] \
    sample_buffer_writes [list -to [get_pins -of_objects [get_cells u_sample_buffer/*/u_macro] -filter "direction == input"]]]
foreach {class selection} $classes {
    foreach path_end [find_timing_paths {*}$selection -path_delay max -sort_by_slack -group_path_count 200 \
            -endpoint_path_count 1] {
        set line [format "%-22s %9.1f  %s -> %s" $class [get_property $path_end slack] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
        puts $line
        puts $class_file $line
    }
}
close $class_file
