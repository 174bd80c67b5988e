# Hold cell trimming

# Hold slack floor of each load on a net: the margin, or the slack that it has now if less
proc hold_floors {net margin} {
    set floors {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            dict set floors $pin [expr {min($margin, [get_property $pin slack_min])}]
        }
    }
    return $floors
}

# Whether every load keeps its floor
proc floors_hold {floors} {
    dict for {pin floor} $floors {
        if {[get_property $pin slack_min] < $floor} {
            return 0
        }
    }
    return 1
}

# Step hold cells down the delay cells while their paths keep the hold margin
# The repair pads a path with whole delay cells, so a path that is a few ps short often gets a cell
# of 30 ps or more. Each given hold cell tries the next faster delay cell, the same size at low Vt
# before the next size down, and keeps it while the worst hold slack through the cell and through
# every other load of its input net stays at the margin, or where less, where it was. The timer has
# every corner of the session loaded. A faster cell only speeds its paths up, so setup never loses.
proc trim_hold_cells {names margin} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set ladder {}
    foreach size {HB4xp67 HB3xp67 HB2xp67 HB1xp67} {
        lappend ladder ${size}_ASAP7_75t_R ${size}_ASAP7_75t_L
    }
    set stepped 0
    set trimmed 0
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set index [lsearch -exact $ladder [[$inst getMaster] getName]]
        if {$index < 0} {
            continue
        }
        set floors [hold_floors [[$inst findITerm A] getNet] $margin]
        set output [get_pins $name/Y]
        set first $index
        while {$index < [llength $ladder] - 1} {
            set current [$inst getMaster]
            $inst swapMaster [$db findMaster [lindex $ladder [expr {$index + 1}]]]
            if {[get_property $output slack_min] < $margin || ![floors_hold $floors]} {
                $inst swapMaster $current
                break
            }
            incr index
        }
        if {$index > $first} {
            incr trimmed
            incr stepped [expr {$index - $first}]
        }
    }
    puts "Trimmed $trimmed of [llength $names] hold cells by $stepped steps in all, to a hold margin of $margin ps"
}

# Names of the hold cells in the design
proc hold_cell_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    return $names
}

# Delay cells from fastest to slowest, and those that keep a cell's footprint
proc delay_ladder {same_footprint} {
    set ladder {}
    foreach size {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
        lappend ladder ${size}_ASAP7_75t_L ${size}_ASAP7_75t_R
    }
    if {$same_footprint} {
        return [lmap {fast slow} $ladder {list $fast $slow}]
    }
    return [list $ladder]
}

# Setup slack through each hold cell's output, as {name ps ...}
proc hold_setup_slacks {} {
    set slacks {}
    foreach name [hold_cell_names] {
        dict set slacks $name [get_property [get_pins $name/Y] slack_max]
    }
    return $slacks
}

# Step hold cells up the delay cells on the ends that miss the hold margin
# A path that is a few ps short is completed by a slower delay cell in place of one already on it,
# where the repair would add a cell of 13 ps or more. Each end below the margin steps the hold cells
# on its worst path up one at a time, the cell nearest the end first, while each step raises the
# end's slack, every other load on the cell's input net keeps its hold, and the cell's setup slack
# stays at or above setup_floor. Where the session times another mode than the one that binds
# setup, setup_slacks gives each cell's setup slack in that mode, and a step may spend no more of
# it than the current mode shows the step to cost, down to setup_floor. With same_footprint, a
# cell changes only its threshold voltage, so that routed wires stay as they are.
proc lift_hold_cells {margin setup_floor same_footprint {setup_slacks {}}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set ladders [delay_ladder $same_footprint]
    set spent {}
    set lifted 0
    set steps 0
    set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
    puts "Lifting hold cells on [llength $ends] ends under a hold margin of $margin ps"
    foreach path_end $ends {
        set end [$path_end pin]
        set names {}
        foreach point [get_property $path_end points] {
            if {[regexp {^(hold[^/]*)/Y$} [get_full_name [get_property $point pin]] -> name]} {
                set names [linsert $names 0 $name]
            }
        }
        foreach name $names {
            set inst [$block findInst $name]
            set ladder {}
            foreach candidate $ladders {
                if {[lsearch -exact $candidate [[$inst getMaster] getName]] >= 0} {
                    set ladder $candidate
                }
            }
            set index [lsearch -exact $ladder [[$inst getMaster] getName]]
            if {$index < 0} {
                continue
            }
            set output [get_pins $name/Y]
            set floors [hold_floors [[$inst findITerm A] getNet] $margin]
            dict unset floors [get_pins $name/A]
            while {$index < [llength $ladder] - 1 && [get_property $end slack_min] < $margin} {
                set current [$inst getMaster]
                set end_before [get_property $end slack_min]
                set setup_before [get_property $output slack_max]
                $inst swapMaster [$db findMaster [lindex $ladder [expr {$index + 1}]]]
                set cost [expr {$setup_before - [get_property $output slack_max]}]
                set left [expr {[dict exists $setup_slacks $name] \
                    ? [dict get $setup_slacks $name] - [dict_value $spent $name] - $cost \
                    : [get_property $output slack_max]}]
                if {[get_property $end slack_min] <= $end_before || $left < $setup_floor || ![floors_hold $floors]} {
                    $inst swapMaster $current
                    break
                }
                dict set spent $name [expr {[dict_value $spent $name] + $cost}]
                incr index
                incr steps
            }
            if {[get_property $end slack_min] >= $margin} {
                break
            }
        }
        if {[get_property $end slack_min] >= $margin} {
            incr lifted
        }
    }
    puts "Lifted $lifted of [llength $ends] ends to the hold margin by $steps steps of hold cells"
}

# Value of a key in a dictionary, 0 where absent
proc dict_value {dictionary key} {
    return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : 0.0}]
}
