# Move the west capture registers' clock leaves earlier where the paths that they launch allow
#
# Sourced by the clock-tree step with the trees built, the constraints read with their port
# budgets and no hold cells yet. The registers that the smp_ ports feed sit late on their leaves,
# so their port inputs need hold delay. A register clocked earlier needs that much less, but each
# also launches two to four writes into the sample-buffer macros, whose hold does not shrink at the
# fast corner, and any other path that it launches loses the same amount (finding S1 of the design
# review). A leaf therefore moves only as far as the worst hold slack of the paths that its
# registers launch allows, less the repair's margin, so that no launched path needs a hold cell
# that it did not need before; the total over both stages then falls by what the port inputs save.
#
# The tree offers three moves a leaf, tried from the largest down, each timed and kept only if it
# holds every bound:
#   level     the leaf is fed straight from the net above its parent, one tree level earlier
#   private   the leaf is fed from that net through a small buffer of its own
#   faster    the leaf cell goes to low Vt or one drive size up
# Bounds, at both corners with the constraints' derates: launched hold slack at least the margin,
# setup into the leaf's registers at least the setup floor, and every sink no earlier than the
# skew limit less 5 ps under clk_core's latest sink at the slow corner, nor further than the port
# window below clk_core's mean. A move must make the leaf's earliest sink at least 1 ps earlier,
# and must move no SRAM's clock by more than 1 ps at either corner: the SRAMs' clock buffers hang
# on the nets above the leaves (see the clock-tree step), so a leaf fed from there loads an SRAM's
# net, and every write into that SRAM, from every capture register, loses the SRAM's delay as
# hold. Run r14 moved nine leaves without this bound, and the b-side sample-buffer macros came
# 10.4 ps later at SS (8.6 ps at FF) than without moves, which cost 119 more hold cells on the
# writes into the sample buffer.
# Only leaves whose registers are at least half capture registers move, and only leaves that
# clock registers alone.

set ::capture_setup_floor 30.0
set ::capture_sram_shift 1.0
set ::capture_port_window 40.0

# Worst value of a pin property over pins, ignoring pins that the timer leaves unconstrained
proc worst_property {pins property} {
    set worst ""
    foreach pin $pins {
        set value [get_property $pin $property]
        if {![string is double -strict $value] || abs($value) > 1e6} {
            continue
        }
        if {$worst eq "" || $value < $worst} {
            set worst $value
        }
    }
    return $worst
}

# Figures of a leaf: launched hold, setup into its registers, hold into them, earliest sink at
# the slow corner
proc leaf_figures {sinks} {
    set outputs {}
    set inputs {}
    set clocks {}
    foreach inst $sinks {
        foreach pin [get_pins -of_objects $inst] {
            set direction [get_property $pin direction]
            set name [get_property $pin lib_pin_name]
            if {$direction eq "output"} {
                lappend outputs $pin
            } elseif {$name eq "CLK"} {
                lappend clocks $pin
            } elseif {$direction eq "input"} {
                lappend inputs $pin
            }
        }
    }
    set earliest ""
    foreach pin $clocks {
        set arrival [rise_arrival $pin clk_core slow]
        if {$earliest eq "" || $arrival < $earliest} {
            set earliest $arrival
        }
    }
    return [list [worst_property $outputs slack_min] [worst_property $inputs slack_max] \
        [worst_property $inputs slack_min] $earliest]
}

# A figure for the log, or "none" where the timer gives none
proc figure {value} {
    return [expr {$value eq "" ? "none" : [format %.1f $value]}]
}

# Whether a leaf's figures after a move hold every bound
proc leaf_bounds_hold {launched setup earliest margin earliest_allowed} {
    if {$launched eq "" || $launched < $margin + 1.0 || $earliest eq "" || $earliest < $earliest_allowed} {
        return 0
    }
    return [expr {$setup eq "" || $setup >= $::capture_setup_floor}]
}

# Clock arrival of every SRAM at both corners, late, without derates
proc sram_clock_arrivals {} {
    set arrivals {}
    foreach entry $::sram_clock_pins {
        set pin [get_pins [lindex $entry 0]/clk]
        set clock [get_name [lindex [get_property $pin clocks] 0]]
        foreach scene {slow fast} {
            lappend arrivals [rise_arrival $pin $clock $scene]
        }
    }
    return $arrivals
}

# Largest change of an SRAM clock arrival against the step's start, in ps
proc sram_clock_shift {start} {
    set worst 0.0
    foreach before $start after [sram_clock_arrivals] {
        set worst [expr {max($worst, abs($after - $before))}]
    }
    return $worst
}

# Undo a move
proc undo_leaf_move {move leaf parent_net original_master private} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    switch $move {
        faster {
            $leaf swapMaster $original_master
        }
        level {
            [$leaf findITerm A] disconnect
            [$leaf findITerm A] connect $parent_net
        }
        private {
            set net [[$private findITerm Y] getNet]
            [$leaf findITerm A] disconnect
            [$leaf findITerm A] connect $parent_net
            odb::dbInst_destroy $private
            odb::dbNet_destroy $net
        }
    }
}

# Make a move; returns the private buffer, if the move made one
proc make_leaf_move {move leaf parent grand_net index} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    switch $move {
        faster {
            set master [[$leaf getMaster] getName]
            if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_([RL])$} $master -> size flavour]} {
                return -code error "leaf [plain_name $leaf] is a $master"
            }
            if {$flavour eq "R"} {
                set next ${size}_ASAP7_75t_L
            } else {
                set position [lsearch -exact $::buffer_sizes $size]
                if {$position < 0 || $position + 1 >= [llength $::buffer_sizes]} {
                    return -code error "no faster cell than $master"
                }
                set next [lindex $::buffer_sizes [expr {$position + 1}]]_ASAP7_75t_L
            }
            $leaf swapMaster [$db findMaster $next]
            return ""
        }
        level {
            [$leaf findITerm A] disconnect
            [$leaf findITerm A] connect $grand_net
            return ""
        }
        private {
            set buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_L] capture_leaf_feed_$index]
            set net [odb::dbNet_create $block capture_leaf_fed_$index]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $grand_net
            [$buffer findITerm Y] connect $net
            [$leaf findITerm A] disconnect
            [$leaf findITerm A] connect $net
            lassign [$parent getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            return $buffer
        }
    }
}

# The registers that the west ports feed, by their leaves
set capture_registers {}
foreach pin [get_fanout -from [get_ports smp_*] -endpoints_only -flat] {
    set inst [$pin instance]
    if {[regexp {^(SDFH|DFF)} [get_property $inst ref_name]]} {
        dict set capture_registers [get_full_name $inst] 1
    }
}
set block [ord::get_db_block]
set leaves {}
foreach name [dict keys $capture_registers] {
    set inst [$block findInst $name]
    set clock_net [[$inst findITerm CLK] getNet]
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict lappend leaves [[$iterm getInst] getName] $name
        }
    }
}
puts [format "Capture registers: %d on %d leaves" [dict size $capture_registers] [dict size $leaves]]
if {[dict size $capture_registers] == 0} {
    error "no register found behind the smp_ ports"
}

lassign [late_summary clk_core slow] core_lowest core_mean core_latest
set earliest_allowed [expr {max($core_latest - $::skew_limit + 5.0, $core_mean - $::capture_port_window)}]
set margin $::env(HOLD_SLACK_MARGIN)
puts [format "clk_core at the slow corner: %.1f to %.1f ps, mean %.1f ps; sinks may move down to %.1f ps" \
    $core_lowest $core_latest $core_mean $earliest_allowed]

set sram_start [sram_clock_arrivals]
set index 0
set moved 0
dict for {leaf_name registers} $leaves {
    set leaf [$block findInst $leaf_name]
    set master [[$leaf getMaster] getName]
    if {![is_clock_repeater $master] || [is_inverter $master]} {
        puts "Leaf $leaf_name is a $master: left"
        continue
    }
    set leaf_net [[$leaf findITerm Y] getNet]
    set sinks {}
    set others 0
    foreach iterm [$leaf_net getITerms] {
        if {![$iterm isOutputSignal]} {
            if {[regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
                lappend sinks [get_cells [plain_name [$iterm getInst]]]
            } else {
                incr others
            }
        }
    }
    if {$others > 0} {
        puts "Leaf $leaf_name clocks $others cells other than registers: left"
        continue
    }
    if {2 * [llength $registers] < [llength $sinks]} {
        puts [format "Leaf %s clocks %d registers, %d of them capture registers: left" $leaf_name [llength $sinks] \
            [llength $registers]]
        continue
    }
    set parent_net [[$leaf findITerm A] getNet]
    set parent ""
    foreach iterm [$parent_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set parent [$iterm getInst]
        }
    }
    set moves {}
    if {$parent ne "" && [is_clock_repeater [[$parent getMaster] getName]] && ![is_inverter [[$parent getMaster] getName]]} {
        set grand_net [[$parent findITerm A] getNet]
        lappend moves level private
    } else {
        set grand_net ""
    }
    lappend moves faster

    lassign [leaf_figures $sinks] launched setup_in hold_in earliest
    set line [format "Leaf %s: %d sinks, %d capture registers; launched hold %s, setup in %s, hold in %s ps, \
        earliest %s ps" $leaf_name [llength $sinks] [llength $registers] [figure $launched] [figure $setup_in] \
        [figure $hold_in] [figure $earliest]]
    if {$launched eq "" || $launched < $margin + 1.0} {
        puts "$line: no room"
        continue
    }
    puts $line
    set original_master [$leaf getMaster]
    set kept ""
    foreach move $moves {
        if {[catch {make_leaf_move $move $leaf $parent $grand_net $index} private]} {
            puts "  $move: $private"
            continue
        }
        estimate_parasitics -placement
        lassign [leaf_figures $sinks] new_launched new_setup new_hold new_earliest
        set sram_shift [sram_clock_shift $sram_start]
        set ok [expr {[leaf_bounds_hold $new_launched $new_setup $new_earliest $margin $earliest_allowed]
            && $new_earliest < $earliest - 1.0 && $sram_shift <= $::capture_sram_shift}]
        puts [format "  %s: launched hold %s, setup in %s, hold in %s ps, earliest %s ps, SRAM clocks moved up to \
            %.1f ps: %s" $move [figure $new_launched] [figure $new_setup] [figure $new_hold] [figure $new_earliest] \
            $sram_shift [expr {$ok ? "kept" : "undone"}]]
        if {$ok} {
            set kept $move
            break
        }
        undo_leaf_move $move $leaf $parent_net $original_master $private
        estimate_parasitics -placement
    }
    if {$kept ne ""} {
        incr moved
        incr index
    }
}
puts "Moved $moved of [dict size $leaves] capture leaves"
