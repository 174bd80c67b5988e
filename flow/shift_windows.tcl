# Shift windows of the divided trees, on the routed wires

# Load the routed and filled layout in scan shift at the slow corner
# The divided trees are measured as the clock-tree check measures them: late arrivals without the
# OCV derates, scan_en free. The router's own extraction reads their latest sinks 4 to 5 ps later
# than the sign-off's, against windows of 3 and 5 ps, so this session extracts with the kit's
# resistance of each cut layer, which the extraction rules leave at zero, and then reads as the
# sign-off does.
source [file join [file dirname [info script]] clock_rules.tcl]
foreach lef $::env(WINDOWS_LEFS) {
    read_lef $lef
}
foreach liberty $::env(WINDOWS_LIBS) {
    read_liberty $liberty
}
read_def $::env(WINDOWS_DEF)
set rc_file [open $::env(WINDOWS_RC)]
set cuts 0
foreach line [split [read $rc_file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
        incr cuts
    }
}
close $rc_file
if {$cuts == 0} {
    error "no via resistance found in $::env(WINDOWS_RC)"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(WINDOWS_RCX_RULES)
set spef $::env(WINDOWS_OUT).spef
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(WINDOWS_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef
file delete $spef
unset_case_analysis [get_ports scan_en]
unset_timing_derate
set report [open $::env(WINDOWS_OUT).rpt w]
set swaps [open $::env(WINDOWS_OUT).txt w]

# Write a line to the log and the report
proc note {text} {
    puts $text
    puts $::windows_report $text
}
set ::windows_report $report

# Clock pins of each divided tree in shift, with the cells on each pin's clock path
# Returns {tree {{pin arrival cells} ...}}; a pin belongs to a divided tree when its clock path
# passes that tree's mux.
proc divided_sinks {} {
    set trees [dict create]
    foreach pin [all_registers -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            continue
        }
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} {
            continue
        }
        set path_pins [lmap path_pin [$path pins] {get_full_name $path_pin}]
        foreach {tree mux} $::divided_roots {
            if {[lsearch -exact $path_pins $mux/Y] < 0} {
                continue
            }
            # Keep the cells from the sink back to the mux's bypass tap, which clock this tree alone
            # The path runs from the sink back to the clock's source.
            set cells {}
            set mux_index -1
            foreach path_pin [$path pins] {
                set inst [$path_pin instance]
                if {$inst eq "NULL" || $inst eq "" || ![$path_pin is_driver]} {
                    continue
                }
                set db_inst [sta::sta_to_db_inst $inst]
                if {$db_inst eq "NULL"} {
                    continue
                }
                if {[get_full_name $path_pin] eq "$mux/Y"} {
                    set mux_index [llength $cells]
                }
                lappend cells $db_inst
            }
            set cells [lrange $cells 0 [expr {$mux_index + 1}]]
            dict lappend trees $tree [list [get_full_name $pin] $arrival $cells]
        }
    }
    return $trees
}

# Latest sink of a tree, and its mean
proc tree_latest {sinks} {
    return [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]]
}
proc tree_mean {sinks} {
    return [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / double([llength $sinks])}]
}
proc tree_figures {tree} {
    set sinks [dict get [divided_sinks] $tree]
    return [list [tree_latest $sinks] [tree_mean $sinks]]
}

# The same cell one threshold voltage faster or slower, or "" where there is none
# SLVT is the ladder's fastest step only where WINDOWS_SLVT is 1, since a layout that has no SLVT
# views loaded can't take it.
set ::vt_ladder {_R _L}
if {[info exists ::env(WINDOWS_SLVT)] && $::env(WINDOWS_SLVT)} {
    lappend ::vt_ladder _SL
}
proc vt_twin {inst faster} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)(_[A-Z]+)$} $name -> stem suffix]} {
        return ""
    }
    set step [expr {[lsearch -exact $::vt_ladder $suffix] + ($faster ? 1 : -1)}]
    if {[lsearch -exact $::vt_ladder $suffix] < 0 || $step < 0 || $step >= [llength $::vt_ladder]} {
        return ""
    }
    set master [[ord::get_db] findMaster $stem[lindex $::vt_ladder $step]]
    if {$master ne "NULL"} {
        return $master
    }
    return ""
}

# Cells on the clock paths of the latest sinks, nearest the sinks first, that have a twin, each
# alone and with the cells that share its input net
# Returns a list of candidates, each a list of cells that are swapped together.
proc late_path_cells {sinks faster count} {
    set candidates {}
    foreach sink [lrange [lsort -real -decreasing -index 1 $sinks] 0 [expr {$count - 1}]] {
        set cells [lindex $sink 2]
        foreach inst $cells {
            if {[vt_twin $inst $faster] eq "" || [list $inst] in $candidates} {
                continue
            }
            lappend candidates [list $inst]
            if {[lsearch -exact [lrange $cells end-1 end] $inst] >= 0} {
                continue
            }
            set siblings {}
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$iterm getNet] getITerms] {
                    set other [$load getInst]
                    if {[$load isInputSignal] && $other ni $siblings && ![[$other getMaster] isSequential]
                            && [vt_twin $other $faster] ne ""} {
                        lappend siblings $other
                    }
                }
            }
            if {[llength $siblings] > 1 && [lsort $siblings] ni $candidates} {
                lappend candidates [lsort $siblings]
            }
        }
    }
    return $candidates
}

# Cells in both lists
proc common_cells {first second} {
    return [lmap inst $first {expr {$inst in $second ? $inst : [continue]}}]
}

# Swap cells to their twins, or back
proc swap_cells {cells faster} {
    foreach inst $cells {
        $inst swapMaster [vt_twin $inst $faster]
    }
}
proc cell_names {cells} {
    return [join [lmap inst $cells {$inst getName}] ", "]
}

# Swap cells to their twins for good and note them
proc swap_twin {cells faster tree} {
    foreach inst $cells {
        set was [[$inst getMaster] getName]
        $inst swapMaster [vt_twin $inst $faster]
        note [format "  %s %s to %s" [$inst getName] $was [[$inst getMaster] getName]]
        puts $::swap_list "[$inst getName] [[$inst getMaster] getName]"
    }
    set latest [tree_latest [dict get [divided_sinks] $tree]]
    note [format "  latest sink %.1f ps" $latest]
    return $latest
}

# Bring each tree's latest sink inside its window by the threshold voltage of clock cells
# A cell and its twin in the other threshold voltage share their footprint and pins, so the swap
# leaves every wire as routed. The candidates are the cells on the latest sinks' clock paths from
# the bypass tap on, alone or with the cells that share their input net, and for a tree that ends
# too late, the leaf cells of all its sinks past the aim together. A tree that ends too late
# tries each faster candidate, and where one overshoots the window, each slower candidate after it;
# one that ends too early the same the other way round. Of those that land inside, a single swap
# goes before a pair, and then the one that moves the tree's mean least, since the functional
# arrivals move with it. The aim keeps 0.3 ps inside each edge, for the wires that the repair
# after routing moves (under 0.1 ps in run r28).
# The functional mean must stay 380 ps or more at SS (specification, Tree targets). It is the shift
# mean plus the divided input's lead over the bypass input at the mux, which the swaps below the
# mux leave alone, so the shift mean keeps that floor less the lead, with 0.5 ps for the mux's two
# arcs (0.4 ps apart in run r27).
set guard 0.3
set ::swap_list $swaps
foreach {tree mux} $::divided_roots {
    lassign [dict get $::shift_windows $tree] window_low window_high
    set low [expr {$window_low + $guard}]
    set high [expr {$window_high - $guard}]
    set sinks [dict get [divided_sinks] $tree]
    set latest [tree_latest $sinks]
    set mean [tree_mean $sinks]
    set lead [expr {[get_property [get_pins $mux/A1] arrival_max_rise] - [get_property [get_pins $mux/B1] arrival_max_rise]}]
    set mean_floor [expr {380.0 + 0.5 - $lead}]
    note [format "%s: latest sink %.1f ps in shift at the slow corner, window %.1f to %.1f, aimed at %.1f to %.1f;\
        mean %.1f ps, to stay above %.1f (divided input %.1f ps ahead)" $tree $latest $window_low $window_high $low \
        $high $mean $mean_floor $lead]
    if {$latest >= $low && $latest <= $high} {
        continue
    }
    set first_faster [expr {$latest > $high}]
    set candidates [lrange [late_path_cells $sinks $first_faster 12] 0 23]

    # Where it ends too late, also the leaf cells of every sink past the aim, together
    if {$first_faster} {
        set late_leaves {}
        foreach sink $sinks {
            set leaf [lindex $sink 2 0]
            if {[lindex $sink 1] > $high && $leaf ni $late_leaves && [vt_twin $leaf 1] ne ""} {
                lappend late_leaves $leaf
            }
        }
        if {[llength $late_leaves]} {
            lappend candidates [lsort $late_leaves]
        }
    }
    set best {}
    set best_move 0.0
    foreach first $candidates {
        swap_cells $first $first_faster
        set first_sinks [dict get [divided_sinks] $tree]
        set trials [list [list $first {} [tree_latest $first_sinks] [tree_mean $first_sinks]]]
        set first_latest [lindex $trials 0 2]
        set overshot [expr {$first_faster ? $first_latest < $low : $first_latest > $high}]
        if {$overshot} {
            foreach second [lrange [late_path_cells $first_sinks [expr {!$first_faster}] 12] 0 23] {
                if {[llength [common_cells $first $second]]} {
                    continue
                }
                swap_cells $second [expr {!$first_faster}]
                lappend trials [list $first $second {*}[tree_figures $tree]]
                swap_cells $second $first_faster
            }
        }
        swap_cells $first [expr {!$first_faster}]
        foreach trial $trials {
            lassign $trial first_cells second_cells trial_latest trial_mean
            note [format "  try %s, then %s: latest sink %.1f ps, mean %.1f ps" [cell_names $first_cells] \
                [cell_names $second_cells] $trial_latest $trial_mean]
            if {$trial_latest < $low || $trial_latest > $high || $trial_mean < $mean_floor} {
                continue
            }
            set move [expr {abs($trial_mean - $mean)}]
            set better [expr {$best eq "" || [llength [lindex $best 1]] > [llength $second_cells] \
                || [llength [lindex $best 1]] == [llength $second_cells] && $move < $best_move}]
            if {$better} {
                set best [list $first_cells $second_cells]
                set best_move $move
            }
        }
    }
    if {[llength $best]} {
        lassign $best first_cells second_cells
        set latest [swap_twin $first_cells $first_faster $tree]
        if {[llength $second_cells]} {
            set latest [swap_twin $second_cells [expr {!$first_faster}] $tree]
        }
    }
    if {$latest < $window_low || $latest > $window_high} {
        note [format "Warning: %s ends at %.1f ps in shift, outside its window" $tree $latest]
    }
}
close $report
close $swaps
