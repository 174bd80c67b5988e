# Clock insertion delay and skew at one corner

source [file join [file dirname [info script]] clock_rules.tcl]

set corner $::env(CLOCK_CORNER)
set database $::env(CLOCK_DATABASE)

# Read one corner alone, so that the divided clocks take that corner's latency up to the divider
switch $corner {
    slow {set libraries $::env(SLOW_LIB_FILES)}
    fast {set libraries $::env(FAST_LIB_FILES)}
    typical {set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]}
    default {error "unknown corner $corner"}
}
foreach library $libraries {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/$database.odb
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(RESULTS_DIR)/$database.spef]} {
    read_spef $::env(RESULTS_DIR)/$database.spef
    puts "Parasitics from $database.spef"
} else {
    estimate_parasitics -placement
    puts "Parasitics estimated from the placement"
}

# Measure each clock at its registers and SRAM clock pins, the mean at the registers alone
set scene [[lindex [sta::scenes] 0] name]
set report_file $::env(REPORTS_DIR)/clock_tree_${database}_$corner.txt
set report [open $report_file w]
set line [format "%-9s %6s %9s %9s %9s %9s %13s %8s  %s" clock sinks min_ps mean_ps max_ps skew_ps macros_ps slew_ps \
    result]
puts $line
puts $report $line
set misses 0
dict for {clock limits} $::clock_targets {
    lassign $limits insertion_limit mean_floor
    set arrivals [clock_arrivals $clock $scene]
    lassign [arrival_summary $arrivals] lowest mean highest
    set macro_arrivals {}
    set slews {}
    foreach entry [dict values $arrivals] {
        lassign $entry arrival macro slew
        if {$macro} {
            lappend macro_arrivals $arrival
        }
        lappend slews $slew
    }
    set slew [tcl::mathfunc::max {*}$slews]

    # Hold the SRAM clock pins to the same window as the registers
    set lowest [tcl::mathfunc::min $lowest {*}$macro_arrivals]
    set highest [tcl::mathfunc::max $highest {*}$macro_arrivals]
    set skew [expr {$highest - $lowest}]
    set macros [expr {[llength $macro_arrivals] ? [format %.1f-%.1f [tcl::mathfunc::min {*}$macro_arrivals] \
        [tcl::mathfunc::max {*}$macro_arrivals]] : "-"}]

    set result met
    if {$skew > $::skew_limit} {
        set result "missed: skew"
    }
    if {$corner eq "typical" && $slew > $::clock_slew_limit} {
        set result "missed: slew over $::clock_slew_limit"
    }
    if {$corner eq "slow" && $insertion_limit ne ""} {
        if {$highest > $insertion_limit} {
            set result "missed: insertion over $insertion_limit"
        } elseif {$mean < $mean_floor} {
            set result "missed: mean under $mean_floor"
        }
    }
    if {$result ne "met"} {
        incr misses
    }
    set line [format "%-9s %6d %9.1f %9.1f %9.1f %9.1f %13s %8.1f  %s" $clock \
        [expr {[dict size $arrivals] - [llength $macro_arrivals]}] $lowest $mean $highest $skew $macros $slew $result]
    puts $line
    puts $report $line
}

# Measure the divider flops on the early tap
set tap_arrivals {}
foreach pin [all_registers -rise_clock [get_clocks clk_core] -edge_triggered -clock_pins] {
    if {[string first $::divider_pattern [get_full_name [$pin instance]]] >= 0} {
        lappend tap_arrivals [rise_arrival $pin clk_core $scene]
    }
}
if {[llength $tap_arrivals] == 0} {
    error "no divider flop found on clk_core"
}
set tap_latest [tcl::mathfunc::max {*}$tap_arrivals]
set result met
if {$corner eq "slow" && $tap_latest > $::divider_tap_limit} {
    set result "missed: over $::divider_tap_limit"
    incr misses
}
set line [format "%-9s %6d %9s %9s %9.1f %9s %13s %8s  %s" divider [llength $tap_arrivals] "" "" $tap_latest "" "" "" \
    $result]
puts $line
puts $report $line
close $report
puts "Report in $report_file"
if {$misses > 0} {
    error "clock trees: $misses clocks miss their targets at the $corner corner"
}
