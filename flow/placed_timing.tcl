# Placed timing at the slow corner

# Read the slow corner alone and the functional constraints with scan_en held low
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Return the setup slacks that report_checks lists for one clock's path group
proc group_slacks {clock args} {
    set file $::env(OBJECTS_DIR)/placed_endpoints.txt
    report_checks -path_delay max -path_group $clock -format end -endpoint_path_count 1 {*}$args > $file
    set slacks {}
    set stream [open $file]
    foreach line [split [read $stream] \n] {
        if {[regexp {(-?[0-9.]+) \((VIOLATED|MET)\)\s*$} $line -> slack]} {
            lappend slacks $slack
        }
    }
    close $stream
    return $slacks
}

# Take the worst and total negative setup slack of each clock
# The target is a worst slack within 5% of the clock's period.
set report [open $::env(REPORTS_DIR)/3_placed_timing.txt w]
set line [format "%-9s %10s %10s %10s %10s %9s  %s" clock period_ps wns_ps tns_ps target_ps failing result]
puts $line
puts $report $line
set missed 0
foreach clock {clk_core clk_half clk_qtr pclk} {
    set period [get_property [get_clocks $clock] period]
    set target [expr {-0.05 * $period}]
    set worst [lindex [group_slacks $clock -group_path_count 1] 0]
    if {$worst eq ""} {
        error "no setup path is timed on $clock"
    }
    set failing [group_slacks $clock -group_path_count 1000000 -slack_max 0]
    set total [tcl::mathop::+ 0.0 {*}$failing]
    set result [expr {$worst >= $target ? "met" : "missed"}]
    if {$worst < $target} {
        incr missed
    }
    set line [format "%-9s %10.1f %10.1f %10.1f %10.1f %9d  %s" $clock $period $worst $total $target [llength $failing] $result]
    puts $line
    puts $report $line
}

# Count the cells as placed
set cells 0
set taps 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[string match TAPCELL* [$master getName]]} {
        incr taps
    } else {
        incr cells
    }
}
set line "Placed cells: $cells, with $taps tap cells besides"
puts $line
puts $report $line
close $report

# Keep the worst paths of each clock and of the bounded crossings
set paths $::env(REPORTS_DIR)/3_placed_paths.txt
file delete $paths
foreach group [concat {clk_core clk_half clk_qtr pclk} [lsearch -all -inline -exact [sta::path_group_names] "path delay"]] {
    report_checks -path_delay max -path_group $group -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} >> $paths
}
puts "Reports in $::env(REPORTS_DIR)/3_placed_timing.txt and 3_placed_paths.txt"
if {$missed > 0} {
    error "placed timing: $missed clocks miss 5% of their period"
}
