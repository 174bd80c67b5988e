# Clock network rules shared by the clock tree scripts

source [file join [file dirname [info script]] floorplan_rules.tcl]

# Read the layout tool's own steps, where the make include names them
if {[info exists ::env(LAYOUT_STEPS_TCL)]} {
    source $::env(LAYOUT_STEPS_TCL)
}

# Run a step of the layout tool's own, or say that it is left out
proc tool_step {name args} {
    if {[info commands $name] eq ""} {
        puts "The layout tool offers no $name step: left out"
        return
    }
    $name {*}$args
}

# Call a layout step of the tool's own, or else the given stock command
proc tool_step_or {name stock args} {
    if {[info commands $name] eq ""} {
        puts "The layout tool offers no $name step: $stock in its place"
        return [{*}$stock]
    }
    $name {*}$args
}

# Insertion delay from the pin at the slow corner: most and least mean, in ps
# Skew at every corner is held to the same limit for every clock.
set ::clock_targets {
    clk_core {350 310}
    clk_half {420 380}
    clk_qtr  {420 380}
    pclk     {{} {}}
}
set ::skew_limit 80

# Latest arrival at the divider flops, on the early tap of the clk_core trunk, in ps at the slow corner
set ::divider_tap_limit 110

# Slew at register and macro clock pins at the typical corner, in ps
set ::clock_slew_limit 60

# Instances of the clock and reset unit that the clock trees are built around
set ::divider_pattern {u_clock_reset/divider_count}
set ::divided_roots {clk_half u_clock_reset/u_half_mux/u_out clk_qtr u_clock_reset/u_qtr_mux/u_out}

# Latest register of each divided tree in scan shift, at the slow corner, in ps
# The specification's windows (section "Clock balance in scan shift"): release 1.0's shift
# arrivals less the planned moves, 67 to 70 ps for clk_half and 60 to 65 ps for clk_qtr.
set ::shift_windows {clk_half {342.2 345.2} clk_qtr {339.4 344.4}}

# How much later the clock-tree step's estimate puts each divided tree's shift latest register
# than the sign-off's extraction does, in ps at the slow corner. Run r15 read 345.6 and 344.0 ps at
# the tree step and 341.2 and 336.0 ps at sign-off, most of it in the functional trees below the
# muxes. Run r25, the first layout with spare cells, read 350.3 and 350.1 ps at the tree step and
# 341.7 and 344.7 ps at sign-off, and missed both windows with r15's leads.
set ::shift_estimate_leads {clk_half 8.6 clk_qtr 5.4}
# A layout of other logic sets its own measured leads in SHIFT_ESTIMATE_LEADS.
if {[info exists ::env(SHIFT_ESTIMATE_LEADS)]} {
    set ::shift_estimate_leads $::env(SHIFT_ESTIMATE_LEADS)
}

# Cells and places, in um west of the divider's tap, that the bypass taps may take
# Only cells with a small input (0.5 to 0.6 fF), so that the taps' choice hardly moves the pin's
# net. At the slow corner they span about 77 to 104 ps at the mux, in steps of 1 to 5 ps.
set ::bypass_tap_cells {BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L
    BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set ::bypass_tap_offsets {0 3 6}

# Whether the clock-tree step moves the west capture registers' leaves earlier (capture_leaves.tcl)
# Off: in run r14 the moves, bounded by the hold of the paths that each leaf's registers launch,
# did not lower the hold cells on the smp_ inputs and added 119 and 179 on the capture
# registers' writes into the sample buffer in the two forms tried (see the run record).
set ::move_capture_leaves 0

proc plain_name {object} {
    return [string map {\\/ / \\[ [ \\] ]} [$object getName]]
}

proc find_instances {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $pattern [plain_name $inst]] >= 0} {
            lappend found $inst
        }
    }
    if {[llength $found] == 0} {
        error "no instance matches $pattern"
    }
    return $found
}

proc find_instance {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[plain_name $inst] eq $name} {
            return $inst
        }
    }
    error "no instance $name"
}

# Buffers and inverters that a clock passes unchanged or inverted
proc is_clock_repeater {master_name} {
    return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master_name]
}

proc is_inverter {master_name} {
    return [regexp {INV} $master_name]
}

# Walk a clock net forward through repeaters and, if asked, clock gates
# Returns a list of {iterm inversions gated} for each pin where the walk stops: register and macro
# clock pins, and the inputs of any other cell.
proc clock_loads {net {through_gates 1}} {
    set found {}
    set pending [list [list $net 0 0]]
    set seen {}
    while {[llength $pending] > 0} {
        set pending [lassign $pending entry]
        lassign $entry current inversions gated
        if {[dict exists $seen [$current getId]]} {
            continue
        }
        dict set seen [$current getId] 1
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            set pin_name [[$iterm getMTerm] getName]
            if {[is_clock_repeater $master_name] && $pin_name eq "A"} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend pending [list $next [expr {$inversions + [is_inverter $master_name]}] $gated]
                }
            } elseif {$through_gates && [string match ICG* $master_name] && $pin_name eq "CLK"} {
                set next [[$inst findITerm GCLK] getNet]
                if {$next ne "NULL"} {
                    lappend pending [list $next $inversions 1]
                }
            } else {
                lappend found [list $iterm $inversions $gated]
            }
        }
    }
    return $found
}

# Place of an instance pin, in microns
proc pin_place {iterm} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    if {[catch {$iterm getAvgXY} place] || [lindex $place 0] == 0} {
        lassign [[$iterm getInst] getLocation] x y
    } else {
        lassign $place valid x y
    }
    return [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]]
}

# Rising-edge clock arrival at each register of a clock in one scene, midway between early and late
# Returns {pin {arrival is_macro slew}}, with the pin's worst rising slew in the scene. The divider flops are left out of clk_core: they sit on the
# early tap on purpose, as the roots of the divided trees, and clock no data that clk_core's
# registers exchange.
proc clock_arrivals {clock scene} {
    set found {}
    set head "($clock ^) r "
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {[lsearch -exact [get_name [get_property $pin clocks]] $clock] < 0} {
            continue
        }
        set cell [$pin instance]
        if {$clock eq "clk_core" && [string first $::divider_pattern [get_full_name $cell]] >= 0} {
            continue
        }
        with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            error "no rising clock arrival at [get_full_name $pin] in $scene"
        }
        set macro [expr {[get_property $cell is_macro] || [get_property $cell is_memory]}]
        dict set found [get_full_name $pin] [list [expr {($early + $late) / 2.0}] $macro \
            [get_property $pin slew_max_rise]]
    }
    return $found
}

# Lowest, mean and highest arrival at a clock's registers, macros apart
proc arrival_summary {arrivals} {
    set registers {}
    dict for {pin entry} $arrivals {
        lassign $entry arrival macro
        if {!$macro} {
            lappend registers $arrival
        }
    }
    if {[llength $registers] == 0} {
        error "no register arrivals"
    }
    return [list [tcl::mathfunc::min {*}$registers] [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] \
        [tcl::mathfunc::max {*}$registers]]
}

# Late arrival of a rising edge at a pin in one scene, launched by a clock's rising edge
proc rise_arrival {pin clock scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no rising arrival of $clock at [get_full_name $pin] in $scene"
    }
    return $late
}

# Lowest, mean and highest late rising arrival at a clock's registers in one scene, macros and
# divider flops apart
proc late_summary {clock scene} {
    set lates {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {[lsearch -exact [get_name [get_property $pin clocks]] $clock] < 0} {
            continue
        }
        set cell [$pin instance]
        if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
            continue
        }
        if {[string first $::divider_pattern [get_full_name $cell]] >= 0} {
            continue
        }
        lappend lates [rise_arrival $pin $clock $scene]
    }
    if {[llength $lates] == 0} {
        error "no register arrivals on $clock"
    }
    return [list [tcl::mathfunc::min {*}$lates] [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}] \
        [tcl::mathfunc::max {*}$lates]]
}

# The clock gate that drives a macro's clock net and nothing else, or an empty string
proc sram_clock_gate {net} {
    set gate ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            if {[string match ICG* [[$inst getMaster] getName]]} {
                set gate $inst
            }
        } elseif {![[$inst getMaster] isBlock]} {
            return ""
        }
    }
    return $gate
}
