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

# Hold cells of the capture stage: chains of hold cells that end at a capture register's data pin
# or at an input of a sample-buffer macro
proc capture_hold_cells {} {
    set block [ord::get_db_block]
    set names {}
    foreach name [hold_cell_names] {
        set pending [list [$block findInst $name]]
        set seen {}
        set reached 0
        while {[llength $pending] > 0 && !$reached} {
            set pending [lassign $pending inst]
            foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
                set load_name [plain_name [$iterm getInst]]
                if {[$iterm isOutputSignal] || [dict exists $seen $load_name]} {
                    continue
                }
                dict set seen $load_name 1
                if {[string match hold* $load_name]} {
                    lappend pending [$iterm getInst]
                } elseif {[regexp {^u_capture/bus_(data\[\d+\]|valid|start)[$]} $load_name]} {
                    set reached [expr {[[$iterm getMTerm] getName] eq "D"}]
                } elseif {[regexp {^u_sample_buffer/u_sbuf_\w+/u_macro$} $load_name]} {
                    set reached 1
                }
            }
        }
        if {$reached} {
            lappend names $name
        }
    }
    return $names
}

# Pins whose hold a hold cell's delay moves: its output and the loads on its input and output nets
proc hold_cell_pins {name} {
    set inst [[ord::get_db_block] findInst $name]
    set pins [list $name/Y]
    foreach terminal {A Y} {
        foreach iterm [[[$inst findITerm $terminal] getNet] getITerms] {
            if {![$iterm isOutputSignal] && [$iterm getInst] ne $inst} {
                lappend pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]
            }
        }
    }
    return $pins
}

# Worst hold slack through each pin at each corner, as {pin {corner ps ...} ...}
proc corner_hold_slacks {pins} {
    set slacks {}
    foreach pin $pins {
        foreach corner $::env(CORNERS) {
            set slack 1e30
            foreach path_end [find_timing_paths -through [get_pins $pin] -path_delay min -corner $corner \
                    -group_path_count 1 -endpoint_path_count 1] {
                set slack [expr {min($slack, [get_property $path_end slack])}]
            }
            dict set slacks $pin $corner $slack
        }
    }
    return $slacks
}

# Slack of another mode less this mode's, at each pin and corner of both
proc slack_offsets {other here} {
    set offsets {}
    dict for {pin corners} $other {
        if {[dict exists $here $pin]} {
            dict for {corner slack} $corners {
                dict set offsets $pin $corner [expr {$slack - [dict get $here $pin $corner]}]
            }
        }
    }
    return $offsets
}

# Hold floors of pins in both modes: each margin, or the slack that the pin has now if less
proc trim_floors {pins margin other_margin offsets} {
    set floors {}
    dict for {pin corners} [corner_hold_slacks $pins] {
        dict for {corner slack} $corners {
            set other [expr {$slack + [dict get $offsets $pin $corner]}]
            dict set floors $pin $corner [list [expr {min($margin, $slack)}] [expr {min($other_margin, $other)}]]
        }
    }
    return $floors
}

# Whether every pin keeps its floors in both modes
proc trim_floors_hold {floors offsets} {
    dict for {pin corners} [corner_hold_slacks [dict keys $floors]] {
        dict for {corner slack} $corners {
            lassign [dict get $floors $pin $corner] floor other_floor
            if {$slack < $floor || $slack + [dict get $offsets $pin $corner] < $other_floor} {
                return 0
            }
        }
    }
    return 1
}

# Take a hold cell out, joining its loads to its input net, where every pin keeps its floors
# The cell stays placed but unconnected while the timer reads the loads on the input net, so that
# a refusal puts it back as it was.
proc remove_hold_cell {inst margin other_margin offsets} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[[$iterm getInst] isDoNotTouch]} {
            return 0
        }
        lappend loads $iterm
    }
    set pins [lrange [hold_cell_pins [$inst getName]] 1 end]
    set floors [trim_floors $pins $margin $other_margin $offsets]
    [$inst findITerm A] disconnect
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    if {![trim_floors_hold $floors $offsets]} {
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $output
        }
        [$inst findITerm A] connect $input
        return 0
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    return 1
}

# Step hold cells down on routed wires while both modes keep their hold margins
# The session times one mode. The other mode's slack at a pin is taken as this mode's slack plus
# the difference that the two showed before (offsets), since a cell's delay moves every path
# through it alike in both. Each cell takes the next faster delay cell, and at the fastest is
# taken out, while every pin on its nets keeps each mode's margin at each corner, or where it had
# less, what it had. Returns the counts of cells trimmed, steps and cells taken out, and the nets
# whose pins the changes moved.
proc trim_routed_hold_cells {names margin other_margin offsets} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set delay_cells {}
    foreach size {HB4xp67 HB3xp67 HB2xp67 HB1xp67} {
        lappend delay_cells ${size}_ASAP7_75t_R ${size}_ASAP7_75t_L
    }
    set ladders [list $delay_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L}]
    set moved {}
    set trimmed 0
    set steps 0
    set removed 0
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set ladder {}
        foreach candidate $ladders {
            if {[lsearch -exact $candidate [[$inst getMaster] getName]] >= 0} {
                set ladder $candidate
            }
        }
        set index [lsearch -exact $ladder [[$inst getMaster] getName]]
        set pins [hold_cell_pins $name]
        if {$index < 0 || [llength [lmap pin $pins {expr {[dict exists $offsets $pin] ? [continue] : $pin}}]] > 0} {
            continue
        }
        set width [[$inst getMaster] getWidth]
        set first $index
        set floors [trim_floors $pins $margin $other_margin $offsets]
        while {$index < [llength $ladder] - 1} {
            set current [$inst getMaster]
            $inst swapMaster [$db findMaster [lindex $ladder [expr {$index + 1}]]]
            if {![trim_floors_hold $floors $offsets]} {
                $inst swapMaster $current
                break
            }
            incr index
        }
        incr steps [expr {$index - $first}]
        if {$index > $first} {
            incr trimmed
        }
        set input [[[$inst findITerm A] getNet] getName]
        set output [[[$inst findITerm Y] getNet] getName]
        if {$index == [llength $ladder] - 1 && [remove_hold_cell $inst $margin $other_margin $offsets]} {
            incr removed
            dict unset moved $output
            dict set moved $input 1
        } elseif {[[$inst getMaster] getWidth] != $width} {
            dict set moved $output 1
        }
    }
    return [list $trimmed $steps $removed [dict keys $moved]]
}
