# Clock insertion delay and skew

source [file join [file dirname [info script]] load_layout.tcl]

# Limits in ps, from the specification (Clocks)
set insertion_limits {clk_core {350 310} clk_half {420 380} clk_qtr {420 380}}
set skew_limit 80
set divider_tap_limit 110

# Latest sink of each divided tree in scan shift at SS, in ps: release 1.0's shift arrivals less the
# planned moves (Specification, Clock balance in scan shift)
set shift_windows {clk_half {342.2 345.2} clk_qtr {339.4 344.4}}

# Refuse a clock-path slew limit
# The constraints set none today. Once they do, this check must also read the slew at every
# clock-tree pin, so a limit found here fails it until that table exists.
set sdc_file [open $check_sdc]
set sdc_text [read $sdc_file]
close $sdc_file
if {[regexp -line {^\s*set_max_transition.*-clock_path} $sdc_text]} {
    puts "FAIL: $check_sdc limits the clock-path slew, which this check does not yet read"
    exit 1
}

# Find the registers that the port budgets count from
# The constraints name a reference register for each clock with ports, the one nearest the mean
# arrival; the check prints it and its arrival with the trees' figures.
set references {}
set errors {}
foreach {clock variable} {clk_core core_reference pclk apb_reference} {
    if {![info exists ::$variable] || [lsearch -exact [set ::$variable] -reference_pin] < 0} {
        lappend errors "$check_sdc sets no reference register for $clock's port budgets"
        continue
    }
    set reference [set ::$variable]
    lappend references $clock [lindex $reference [expr {[lsearch -exact $reference -reference_pin] + 1}]]
}

# Free scan_en in shift mode
# With the kit's clock-gate views the timer passes no clock edge through a gate whose test enable
# is held at 1, which would leave every gated register without an arrival. The gate's delay does
# not depend on that pin.
if {$check_mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# Confirm each reference with every register clocked
# The constraints chose it among the registers that had a clock while they were read. Under views
# that stop the clock at the gates in shift, that mean leaves out the gated registers, which the
# sign-off counts. The derates stay on here, as in the sign-off. Registers within a few femtoseconds
# of the mean can still trade places between two sessions, so the reference may lie up to 0.1 ps
# further from the mean than the nearest one.
proc midway {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}
set reference_tolerance 0.1
foreach {clock pin} $references {
    if {[catch {list [mean_clock_arrival $clock] [at_mean_arrival $clock]} found]} {
        lappend errors "cannot measure $clock's mean again: $found"
        continue
    }
    lassign $found mean words
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        lappend errors "no register nearest $clock's mean with every register clocked"
        continue
    }
    set nearest [lindex $words $at+1]
    set reference_off [expr {abs([midway $pin] - $mean)}]
    set nearest_off [expr {abs([midway $nearest] - $mean)}]
    puts [format "%s mean %.3f ps with every register clocked: reference %s %.3f ps off, nearest %s %.3f ps off" \
        $clock $mean [get_full_name $pin] $reference_off [get_full_name $nearest] $nearest_off]
    if {$reference_off > $nearest_off + $reference_tolerance} {
        lappend errors [format "%s's port budgets count from %s, %.3f ps from the mean with every register\
            clocked, but %s lies %.3f ps from it" $clock [get_full_name $pin] $reference_off \
            [get_full_name $nearest] $nearest_off]
    }
}

# Measure the tree without the OCV derates, which are a margin of the timing checks
# Each pin's figure is its late clock arrival as the timer gives it, with the largest pin loads of
# the Liberty and the constraints' driving cell at the clock port. The skew is the spread of these
# figures within a clock.
unset_timing_derate

# A timer value that is a number and not an infinite arrival
proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# A net that tie cells alone drive
proc tie_net {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return 0
    }
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            if {![regexp {^TIE(HI|LO)} [[[$iterm getInst] getMaster] getName]]} {
                return 0
            }
            incr drivers
        }
    }
    return [expr {$drivers > 0}]
}

# Set aside the spare flops
# A spare has the prefix and its clock, D, SI and SE all on tie nets, so it is no sink of any tree.
# A prefixed flop with one live pin is a register like any other.
set block [ord::get_db_block]
set registers {}
set spare_count 0
set live_spares {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set instance_name [string range $name 0 [expr {[string last / $name] - 1}]]
    if {[string match spare_* $instance_name]} {
        set inst [$block findInst $instance_name]
        set live {}
        foreach tied_pin {CLK D SI SE} {
            set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $tied_pin]}]
            if {$iterm eq "NULL" || ![tie_net [$iterm getNet]]} {
                lappend live $tied_pin
            }
        }
        if {![llength $live]} {
            incr spare_count
            continue
        }
        lappend live_spares "$instance_name ([join $live {, }] live)"
    }
    lappend registers $pin
}
set spares_set_aside "$spare_count spare flops (prefix spare_, clock, D, SI and SE tied)"
puts "Set aside $spares_set_aside"
if {[llength $live_spares]} {
    puts "  [llength $live_spares] flops with the prefix are not set aside: [join [lrange $live_spares 0 4] {, }]"
}

# Sort the clock pins of registers and macros by clock and tree
# A divided sink is told by the bypass mux on its clock path, so the trees keep their names in
# shift mode too, where both muxes pass clk_core.
puts "Tracing the clock of every register and macro clock pin"
set groups [dict create]
foreach pin $registers {
    set name [get_full_name $pin]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] == 0} {
        lappend errors "$name has no clock"
        continue
    }
    if {[llength $clocks] != 1} {
        lappend errors "$name has [llength $clocks] clocks: $clocks"
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![finite $arrival]} {
        lappend errors "$name has no clock arrival"
        continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        lappend errors "$name has no clock path"
        continue
    }
    set path_pins [lmap path_pin [$path pins] {get_full_name $path_pin}]
    if {[lsearch -exact $path_pins u_clock_reset/u_half_mux/u_out/Y] >= 0} {
        set tree clk_half
    } elseif {[lsearch -exact $path_pins u_clock_reset/u_qtr_mux/u_out/Y] >= 0} {
        set tree clk_qtr
    } else {
        set tree [lindex $clocks 0]
    }
    if {$check_mode eq "func" && $tree ne [lindex $clocks 0]} {
        lappend errors "$name is on the $tree tree but carries [lindex $clocks 0]"
        continue
    }

    # Keep the divider flops apart
    # They clock no data and are the roots of the divided trees, so they stay out of clk_core's
    # figures and are held to the early tap's own limit instead.
    if {[string match u_clock_reset/divider_count* $name]} {
        set tree divider
    }
    dict lappend groups $tree [list $name $arrival]
}
puts "Clock pins: [join [lmap {tree sinks} $groups {format "%s %d" $tree [llength $sinks]}] {, }]"

# Figures of each group
set table_name $check_out/clock_tree_${check_mode}_${check_corner}.txt
set table [open $table_name w]
puts $table [format "%-6s %-3s %-9s %6s %8s %8s %8s %7s  %-40s %s" mode corner tree sinks min mean max skew limits \
    result]
set failures 0
foreach tree {clk_core clk_half clk_qtr pclk divider} {
    if {![dict exists $groups $tree]} {
        if {$tree eq "pclk" || $tree eq "divider" || $check_mode eq "func"} {
            lappend errors "no clock pins on $tree"
        }
        continue
    }
    set sinks [dict get $groups $tree]
    set arrivals [lmap sink $sinks {lindex $sink 1}]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set total 0.0
    foreach arrival $arrivals {
        set total [expr {$total + $arrival}]
    }
    set mean [expr {$total / [llength $sinks]}]
    set skew [expr {$latest - $earliest}]

    # Judge insertion at SS in the functional mode, skew at every corner and mode
    set misses {}
    set limits "skew <= $skew_limit"
    if {$tree eq "divider"} {
        set limits "max <= $divider_tap_limit at ss"
        if {$check_corner eq "ss" && $latest > $divider_tap_limit} {
            lappend misses "tap"
        }
    } else {
        if {$skew > $skew_limit} {
            lappend misses "skew"
        }
        if {[dict exists $insertion_limits $tree] && $check_mode eq "func" && $check_corner eq "ss"} {
            lassign [dict get $insertion_limits $tree] max_limit mean_limit
            append limits ", max <= $max_limit, mean >= $mean_limit"
            if {$latest > $max_limit} {
                lappend misses "max"
            }
            if {$mean < $mean_limit} {
                lappend misses "mean"
            }
        }
        if {[dict exists $shift_windows $tree] && $check_mode eq "shift" && $check_corner eq "ss"} {
            lassign [dict get $shift_windows $tree] window_low window_high
            append limits ", max $window_low to $window_high"
            if {$latest < $window_low || $latest > $window_high} {
                lappend misses "window"
            }
        }
    }
    set verdict [expr {[llength $misses] ? "MISS [join $misses ,]" : "ok"}]
    if {[llength $misses]} {
        incr failures
    }
    set row [format "%-6s %-3s %-9s %6d %8.1f %8.1f %8.1f %7.1f  %-40s %s" $check_mode $check_corner $tree \
        [llength $sinks] $earliest $mean $latest $skew $limits $verdict]
    puts $table $row
    puts $row
}

# Whole clk_core domain in shift mode
# In shift the bypass muxes pass clk_core to the divided trees, so clk_core's domain is all three
# trees, SRAM clock pins included and the divider flops left out as above. The domain is held to
# clk_core's own limits: every sink at most 350 ps at SS, and a spread of at most 80 ps at every
# corner (Specification, Clocking).
if {$check_mode eq "shift"} {
    set arrivals {}
    foreach tree {clk_core clk_half clk_qtr} {
        if {[dict exists $groups $tree]} {
            lappend arrivals {*}[lmap sink [dict get $groups $tree] {lindex $sink 1}]
        } else {
            lappend errors "no clock pins on $tree in the shift domain"
        }
    }
    if {[llength $arrivals]} {
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set latest [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set spread [expr {$latest - $earliest}]
        set max_limit [lindex [dict get $insertion_limits clk_core] 0]
        set limits "skew <= $skew_limit"
        set misses {}
        if {$spread > $skew_limit} {
            lappend misses "skew"
        }
        if {$check_corner eq "ss"} {
            append limits ", max <= $max_limit"
            if {$latest > $max_limit} {
                lappend misses "max"
            }
        }
        set verdict [expr {[llength $misses] ? "MISS [join $misses ,]" : "ok"}]
        if {[llength $misses]} {
            incr failures
        }
        set row [format "%-6s %-3s %-9s %6d %8.1f %8.1f %8.1f %7.1f  %-40s %s" $check_mode $check_corner all_core \
            [llength $arrivals] $earliest $mean $latest $spread $limits $verdict]
        puts $table $row
        puts $row
    }
}
foreach {clock pin} $references {
    set row [format "%-6s %-3s port budgets of %s count from %s at %.1f ps" $check_mode $check_corner $clock \
        [get_full_name $pin] [get_property $pin arrival_max_rise]]
    puts $table $row
    puts $row
}
puts $table "$check_mode $check_corner set aside $spares_set_aside"
close $table

foreach error [lrange $errors 0 19] {
    puts "  $error"
}
if {[llength $errors] || $failures} {
    set first [expr {[llength $errors] ? ", the first: [lindex $errors 0]" : ""}]
    puts "FAIL: clock tree $check_mode $check_corner: $failures groups miss a limit, [llength $errors] other errors$first"
    exit 1
}
puts "PASS: clock tree $check_mode $check_corner"
