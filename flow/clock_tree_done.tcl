# After the clock trees

source [file join [file dirname [info script]] clock_rules.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]

# Give a tree to every gated clock that the tree builder left bare
# A clock gate or mux that drives its registers straight would fail the clock checks.
set mended 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
        set output [$inst findITerm GCLK]
    } elseif {[lsearch -exact $::divided_roots [plain_name $inst]] >= 0} {
        set output [$inst findITerm Y]
    } else {
        continue
    }
    set net [$output getNet]
    if {$net eq "NULL" || [sram_clock_gate $net] ne ""} {
        continue
    }
    set repeaters 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [is_clock_repeater [[[$iterm getInst] getMaster] getName]]} {
            incr repeaters
        }
    }
    if {$repeaters == 0} {
        set name [string map {/ _ \\ {} [ _ ] _} [plain_name $inst]]
        insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4f_ASAP7_75t_R \
            -buffer_name ${name}_clock_buffer -net_name ${name}_clock
        puts "Clock of [plain_name $inst] had no tree: buffered"
        incr mended
    }
}
puts "Mended $mended clocks without a tree"

# Even out the register trees
# The SRAM branches join after this, so that the evening does not delay them back to the
# registers' arrival.
tool_step even_clock_trees 15

# Hang each SRAM clock pin on its register tree, one level above the leaves
# Each macro gets a strong cell fed from the net that drives its nearest leaf driver's parent, so
# that it is clocked about one tree level (some 45 ps at SS) ahead of the registers around it. Every
# macro input needs about 55 ps of hold at every corner, and the early clock covers most of it in
# place of hold buffers. The clock-tree check measures the macros' arrivals with the registers'.
# The 25 fF pin would slow a leaf down if joined to it directly.
foreach entry $::sram_clock_pins {
    lassign $entry macro_name root_name gate_name
    set macro [$block findInst $macro_name]
    set clock_pin [$macro findITerm clk]

    # Put a macro's gate at the macro pin, and hang the gate in the macro's place
    # The legalization below takes the gate out of the macro's halo to the nearest free site.
    if {$gate_name ne ""} {
        lassign [pin_place $clock_pin] pin_x pin_y
        set gate [$block findInst $gate_name]
        $gate setLocation [expr {round($pin_x * $unit)}] [expr {round($pin_y * $unit)}]
        $gate setPlacementStatus PLACED
        set clock_pin [$gate findITerm CLK]
    }
    lassign [pin_place $clock_pin] pin_x pin_y
    set best ""
    set best_distance 1e9
    foreach load [clock_loads [$block findNet $root_name] 0] {
        lassign $load iterm inversions
        if {$inversions % 2 != 0 || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        set leaf [$iterm getNet]
        foreach driver [$leaf getITerms] {
            if {[$driver isOutputSignal]} {
                lassign [pin_place $driver] x y
                set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best [$driver getInst]
                }
            }
        }
    }
    if {$best eq "" || ![is_clock_repeater [[$best getMaster] getName]]} {
        error "no leaf of $root_name's tree found for [plain_name $macro]"
    }
    set inversions [is_inverter [[$best getMaster] getName]]
    set source [[$best findITerm A] getNet]
    set parent ""
    foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal]} {
            set parent [$iterm getInst]
        }
    }
    if {$parent ne "" && [is_clock_repeater [[$parent getMaster] getName]]} {
        incr inversions [is_inverter [[$parent getMaster] getName]]
        set source [[$parent findITerm A] getNet]
    } else {
        puts "Leaf [plain_name $best] has no repeater above it: [plain_name $macro] hangs beside the leaf"
    }

    # Feed a gated macro from higher up the tree
    # The gate adds a stage in front of the pin, which the levels climbed here give back.
    if {$gate_name ne ""} {
        for {set level 0} {$level < $::env(SRAM_GATE_TAP_LEVELS)} {incr level} {
            set above ""
            foreach iterm [$source getITerms] {
                if {[$iterm isOutputSignal]} {
                    set above [$iterm getInst]
                }
            }
            if {$above eq "" || ![is_clock_repeater [[$above getMaster] getName]]} {
                break
            }
            incr inversions [is_inverter [[$above getMaster] getName]]
            set source [[$above findITerm A] getNet]
            set parent $above
        }
    }
    set role [lindex [split [plain_name $macro] /] end-1]
    set cell [expr {$inversions % 2 ? "INVx8_ASAP7_75t_R" : "BUFx12f_ASAP7_75t_R"}]
    set buffer [odb::dbInst_create $block [$db findMaster $cell] ${role}_clock_buffer]
    set net [odb::dbNet_create $block ${role}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net

    # Put the buffer beside the repeater that it shares its input with
    # The wire to the macro then hangs on the buffer's own output, and the tree net above the
    # registers gains one pin and no wire, which would slow every leaf below it.
    set neighbour [expr {$parent ne "" && [is_clock_repeater [[$parent getMaster] getName]] ? $parent : $best}]
    lassign [$neighbour getLocation] x y
    $buffer setLocation $x [expr {$y + round(0.27 * $unit)}]
    $buffer setPlacementStatus PLACED
    puts [format "Hung %s on %s's tree above leaf %s (%.1f um away), fed from net %s" \
        [plain_name $macro] $root_name [plain_name $best] $best_distance [$source getName]]
}

# Clock the divider from an early tap of the clk_core trunk, and each mux's bypass input from a
# tap of its own
# The divider flops are the roots of the divided trees. On the balanced tree they would spend
# about 300 ps of the divided clocks' 420 ps, so a buffer beside the tree's root, fed straight
# from the clk_core pin, drives them. The trunk from the pin runs to the tree's root at the
# divided clocks' centroid, beside the divider and the muxes. Each mux's bypass input gets a small
# buffer of its own on the pin's net, beside the divider's, so that in shift each divided tree
# starts as early as its own budget asks (see the bypass taps below). The pin's net is a long wire
# from the west edge, and every femtofarad at its end delays all clk_core sinks by about 3.6 ps
# at the slow corner, so the three buffers together load it about as much as one BUFx12f did.
set clock_net [[$block findBTerm clk_core] getNet]
set tap_loads {}
foreach inst [find_instances $::divider_pattern] {
    lappend tap_loads [$inst findITerm CLK]
}
set bypass_pins {}
foreach {clock mux_name} $::divided_roots {
    lappend bypass_pins $clock [[find_instance $mux_name] findITerm B1]
}
set tree_roots {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isOutputSignal] && [lsearch -exact $tap_loads $iterm] < 0
            && [lsearch -exact [dict values $bypass_pins] $iterm] < 0} {
        lappend tree_roots $iterm
    }
}
lassign [pin_place [lindex $tree_roots 0]] root_x root_y

# Put a new buffer on the pin's net, driving the given pins on a net of its own, and place it
proc tap_buffer {name cell net_name loads x y} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$block findBTerm clk_core] getNet]
    [$buffer findITerm Y] connect $net
    foreach iterm $loads {
        set inst [$iterm getInst]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch 1
    }
    $buffer setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}
set tap [tap_buffer clock_tap_buffer BUFx6f_ASAP7_75t_L clock_tap $tap_loads $root_x [expr {$root_y + 1.0}]]
puts [format "Early tap: clock_tap_buffer at %.1f %.1f um drives %d divider flops" $root_x $root_y [llength $tap_loads]]
set bypass_taps {}
foreach {clock pin} $bypass_pins {
    set buffer [tap_buffer ${clock}_bypass_tap [lindex $::bypass_tap_cells 0] ${clock}_bypass [list $pin] \
        $root_x [expr {$root_y + 1.0}]]
    lappend bypass_taps $clock $buffer
}
detailed_placement
estimate_parasitics -placement

foreach inst [concat [lmap {clock mux_name} $::divided_roots {find_instance $mux_name}] $tap [dict values $bypass_taps]] {
    $inst setDoNotTouch 1
}
foreach net_name [concat clock_tap [lmap clock [dict keys $bypass_taps] {string cat $clock _bypass}]] {
    [$block findNet $net_name] setDoNotTouch 1
}

# Delay a clock's tree at its root until its insertion at the slow corner lies in its window
# The window is read as the clock-tree check reads insertion: the latest arrival of each register
# clock pin, without the derates. Its mean must reach the floor and its latest sink must stay
# under the cap, with TREE_MEAN_MARGIN and TREE_CAP_MARGIN kept for the difference between this
# estimate and extraction.
# Each step puts one more small buffer in front of the tree's first cells, in whichever of a few
# cells lands best, or none where no step helps. A divided tree stops as soon as it lies in its
# window, and clk_core goes on while the cap allows, so that clk_core's registers launch as late
# as they may into the divided trees.
set ::pad_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set ::pad_finest_step 8.0

# How far a tree's figures lie outside its window, 0 inside it
proc window_miss {mean highest floor cap} {
    return [expr {max(0.0, $floor - $mean, $highest - $cap)}]
}

# Take a delay buffer out again, joining its loads back to its input net
proc remove_delay {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

proc pad_clock {clock load_pins fill} {
    lassign [dict get $::clock_targets $clock] cap floor
    set floor [expr {$floor + $::env(TREE_MEAN_MARGIN)}]
    set cap [expr {$cap - $::env(TREE_CAP_MARGIN)}]
    set db [ord::get_db]
    for {set step 0} {1} {incr step} {
        lassign [late_summary $clock slow] lowest mean highest
        set miss [window_miss $mean $highest $floor $cap]
        if {$miss == 0.0 && (!$fill || $highest + $::pad_finest_step > $cap)} {
            break
        }
        if {$highest > $cap || $step == 16} {
            break
        }

        # Try each cell for this step
        set buffer [insert_buffer -buffer_cell [lindex $::pad_cells 0] -load_pins $load_pins \
            -buffer_name ${clock}_delay -net_name ${clock}_delayed]
        set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
        set choice [list none $mean $highest $miss]
        foreach cell $::pad_cells {
            $inst swapMaster [$db findMaster $cell]
            estimate_parasitics -placement
            lassign [late_summary $clock slow] step_lowest step_mean step_highest
            set step_miss [window_miss $step_mean $step_highest $floor $cap]
            puts [format "%s: step %d in %s: latest %.1f ps, mean %.1f ps" $clock $step $cell $step_highest $step_mean]
            lassign $choice best_cell best_mean best_highest best_miss
            if {$step_miss < $best_miss - 0.1 \
                    || ($step_miss == 0.0 && $best_miss == 0.0 && ($fill ? $step_mean > $best_mean : $step_highest < $best_highest))} {
                set choice [list $cell $step_mean $step_highest $step_miss]
            }
        }

        # Keep the best cell, or take the step out again where none helps
        set best_cell [lindex $choice 0]
        if {$best_cell eq "none"} {
            remove_delay $inst
            estimate_parasitics -placement
            puts "$clock: no step $step helps"
            break
        }
        $inst swapMaster [$db findMaster $best_cell]
        estimate_parasitics -placement
        set load_pins [get_pins [get_full_name $buffer]/A]
        puts "$clock: step $step takes $best_cell"
    }
    lassign [late_summary $clock slow] lowest mean highest
    puts [format "%s: %d delay buffers at the root, latest arrival %.1f to %.1f ps, mean %.1f ps at the slow corner \
        (window: mean from %.1f, latest to %.1f)" $clock [llength [get_cells ${clock}_delay*]] $lowest $highest $mean \
        $floor $cap]
    if {[window_miss $mean $highest $floor $cap] > 0.0} {
        puts "Warning: $clock lies outside its window"
    }
}

# Speed up the branches of a tree's latest registers where they pass the cap
# The tree builder balances a long branch with weak trunk cells. Each repeater on the clock path
# of the registers within 5 ps of the latest one goes to low Vt and, if it is still late, to the
# next drive size, so that the spread narrows from above. The padding cells stay as chosen.
set ::buffer_sizes {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
proc speed_late_branches {clock} {
    lassign [dict get $::clock_targets $clock] cap floor
    set cap [expr {$cap - $::env(TREE_CAP_MARGIN)}]
    set db [ord::get_db]
    set total 0
    for {set round 0} {$round < 4} {incr round} {
        lassign [late_summary $clock slow] lowest mean highest
        if {$highest <= $cap} {
            break
        }

        # Collect the repeaters on the latest registers' clock paths
        set repeaters {}
        foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
            if {[lsearch -exact [get_name [get_property $pin clocks]] $clock] < 0} {
                continue
            }
            if {[get_property [$pin instance] is_memory] || [rise_arrival $pin $clock slow] < $highest - 5.0} {
                continue
            }
            set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
            foreach path_pin [$path pins] {
                if {[get_property $path_pin direction] ne "output"} {
                    continue
                }
                set cell [get_full_name [$path_pin instance]]
                if {[string match *_delay* $cell] || [dict exists $repeaters $cell]} {
                    continue
                }
                set master [get_property [get_lib_cells -of_objects [$path_pin instance]] name]
                if {[regexp {^(BUFx[0-9]+f?)_ASAP7_75t_([RL])$} $master -> size flavour]} {
                    dict set repeaters $cell [list $size $flavour]
                }
            }
        }

        # Take each to low Vt, or else one size up
        set changed 0
        dict for {cell entry} $repeaters {
            lassign $entry size flavour
            set index [lsearch -exact $::buffer_sizes $size]
            set next [expr {$index < 0 ? "" : [lindex $::buffer_sizes [expr {$index + 1}]]}]
            if {$flavour eq "R"} {
                set master ${size}_ASAP7_75t_L
            } elseif {$next ne ""} {
                set master ${next}_ASAP7_75t_L
            } else {
                continue
            }
            [[ord::get_db_block] findInst $cell] swapMaster [$db findMaster $master]
            incr changed
        }
        estimate_parasitics -placement
        puts "$clock: sped up $changed repeaters on the latest branches in round $round"
        incr total $changed
        if {$changed == 0} {
            break
        }
    }
    lassign [late_summary $clock slow] lowest mean highest
    puts [format "%s: latest arrival %.1f to %.1f ps, mean %.1f ps at the slow corner after speeding the latest branches" \
        $clock $lowest $highest $mean]
    return $total
}

# Delay the earliest leaves of a tree whose mean stays under its floor
# Where a root step would push the latest sink over the cap, the tree's spread is too wide for its
# window. A delay buffer in front of each early leaf driver, earliest leaves first, then raises
# the mean and narrows the spread without moving the latest sink.
proc lift_early_leaves {clock} {
    lassign [dict get $::clock_targets $clock] cap floor
    set floor [expr {$floor + $::env(TREE_MEAN_MARGIN)}]
    set cap [expr {$cap - $::env(TREE_CAP_MARGIN)}]
    for {set round 0} {$round < 4} {incr round} {
        lassign [late_summary $clock slow] lowest mean highest
        if {$mean >= $floor} {
            break
        }

        # Group the registers by the repeater that drives their clock pins
        set leaves {}
        set sinks 0
        foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
            if {[lsearch -exact [get_name [get_property $pin clocks]] $clock] < 0} {
                continue
            }
            set cell [$pin instance]
            if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
                continue
            }
            incr sinks
            set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            set driver_cell [get_cells -of_objects $driver]
            if {![is_clock_repeater [get_property [get_lib_cells -of_objects $driver_cell] name]]} {
                continue
            }
            dict lappend leaves [get_full_name $driver_cell] [rise_arrival $pin $clock slow]
        }

        # Lift the earliest leaves until the mean should reach the floor
        set ranked {}
        dict for {leaf arrivals} $leaves {
            lappend ranked [list $leaf [tcl::mathfunc::max {*}$arrivals] [llength $arrivals] \
                [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
        }
        set wanted [expr {($floor - $mean) * $sinks}]
        set lifted 0
        foreach entry [lsort -real -index 3 $ranked] {
            lassign $entry leaf latest count
            if {$wanted <= 0 || $latest + 16.0 > $cap} {
                continue
            }
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $leaf/A] -buffer_name ${clock}_leaf_delay \
                -net_name ${clock}_leaf_delayed
            set wanted [expr {$wanted - 13.0 * $count}]
            incr lifted
        }
        estimate_parasitics -placement
        puts "$clock: lifted $lifted early leaves in round $round"
        if {$lifted == 0} {
            break
        }
    }
    lassign [late_summary $clock slow] lowest mean highest
    puts [format "%s: latest arrival %.1f to %.1f ps, mean %.1f ps at the slow corner after lifting early leaves" \
        $clock $lowest $highest $mean]
}

# Time the padding without the derates, as the check reads insertion
# The constraints are read again below, which sets the derates back.
unset_timing_derate

set tree_pins {}
foreach iterm $tree_roots {
    lappend tree_pins [get_pins [get_full_name [get_cells [plain_name [$iterm getInst]]]]/[[$iterm getMTerm] getName]]
}
pad_clock clk_core $tree_pins 1

# Speed up a clk_core tree that the tree builder left over its cap, then pad its root again
# The sped repeaters include trunk cells, which move every sink earlier.
if {[speed_late_branches clk_core] > 0} {
    pad_clock clk_core $tree_pins 1
}
foreach {clock mux_name} $::divided_roots {
    set root_net [get_nets -of_objects [get_pins $mux_name/Y]]
    pad_clock $clock [get_pins -of_objects $root_net -filter "direction == input"] 0
    speed_late_branches $clock
    lift_early_leaves $clock
}

# Time each bypass tap for the divided tree's latest register in shift
# The tree below each mux serves both modes, so in shift its latest register is the functional one
# moved by the bypass input's lead on the divider's output. Each tap tries a few small cells, and
# places west of the muxes, toward the pin, which lengthens only its own wire to the mux; it keeps
# the cell and place whose shift estimate lands nearest its target. The targets are the middles of
# the shift windows of the specification (section "Clock balance in scan shift") plus the
# estimate's lead on the sign-off's extraction for each tree (clock_rules.tcl).
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
foreach {clock buffer} $bypass_taps {
    set mux_name [dict get $::divided_roots $clock]
    lassign [dict get $::shift_windows $clock] window_low window_high
    set target [expr {($window_low + $window_high) / 2.0 + [dict get $::shift_estimate_leads $clock]}]
    $buffer setDoNotTouch 0
    lassign [$buffer getLocation] home_x home_y
    set choice {}
    foreach cell $::bypass_tap_cells {
        foreach offset $::bypass_tap_offsets {
            $buffer swapMaster [$db findMaster $cell]
            $buffer setLocation [expr {$home_x - round($offset * $unit)}] $home_y
            estimate_parasitics -placement
            lassign [late_summary $clock slow] lowest mean latest
            set divided [rise_arrival [get_pins $mux_name/A1] clk_core slow]
            set bypass [rise_arrival [get_pins $mux_name/B1] clk_core slow]
            set shift_latest [expr {$latest + $bypass - $divided}]
            puts [format "%s: bypass tap %s %.1f um west: bypass input at %.1f ps, divider output at %.1f ps, latest \
                register %.1f ps in function and %.1f ps in shift (target %.1f)" $clock $cell $offset $bypass $divided \
                $latest $shift_latest $target]
            if {$choice eq "" || abs($shift_latest - $target) < abs([lindex $choice 2] - $target)} {
                set choice [list $cell $offset $shift_latest]
            }
        }
    }
    lassign $choice cell offset shift_latest
    $buffer swapMaster [$db findMaster $cell]
    $buffer setLocation [expr {$home_x - round($offset * $unit)}] $home_y
    $buffer setDoNotTouch 1
    estimate_parasitics -placement
    puts [format "%s: bypass tap %s %.1f um west, latest register %.1f ps in shift at the slow corner (target %.1f, \
        window %.1f to %.1f at sign-off)" $clock $cell $offset $shift_latest $target $window_low $window_high]
    if {abs($shift_latest - $target) > ($window_high - $window_low) / 2.0} {
        puts [format "Warning: %s lands %.1f ps from its shift target" $clock [expr {$shift_latest - $target}]]
    }
}

# Hold each SRAM clock within the skew limit of its tree's latest register
# One tree level can be worth far more than the 45 ps aimed at where the divided trees branch
# high above their leaves, so a macro more than 65 ps ahead of the latest register at the slow
# corner gets delay buffers in front of its clock pin.
foreach entry $::sram_clock_pins {
    set pin [get_pins [lindex $entry 0]/clk]
    set clock [get_name [lindex [get_property $pin clocks] 0]]

    # Delay a gated macro in front of its gate, where a small buffer makes a finer step
    set load_pin $pin
    if {[lindex $entry 2] ne ""} {
        set load_pin [get_pins [lindex $entry 2]/CLK]
    }
    lassign [late_summary $clock slow] lowest mean highest
    for {set step 0} {$step < 8} {incr step} {
        set arrival [rise_arrival $pin $clock slow]
        if {$arrival >= $highest - 65.0} {
            break
        }
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $load_pin -buffer_name sram_clock_delay \
            -net_name sram_clock_delayed
        estimate_parasitics -placement
    }
    puts [format "%s: clock at %.1f ps, %d delay buffers, registers of %s %.1f to %.1f ps at the slow corner" \
        [lindex $entry 0] [rise_arrival $pin $clock slow] $step $clock $lowest $highest]
}
detailed_placement

# Read the constraints again with the trees built, so that the port budgets count from the
# registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Move the west capture registers' leaves earlier where the paths that they launch allow, if the
# rules ask for it (they do not: see clock_rules.tcl)
if {$::move_capture_leaves} {
    source [file join [file dirname [info script]] capture_leaves.tcl]
}

# Repair setup and hold with the trees in, and legalize
# Only the ends that miss the hold margin are padded. The stock repair also pads ends that meet it
# narrowly, and so put a whole delay cell (about 40 ps at FF beside a macro pin) on sample-buffer
# writes that had 6 to 15 ps of hold in hand (run r18 record).
tool_step_or repair_placed repair_timing_helper

# Trim the hold cells to the delay that their paths need
source [file join [file dirname [info script]] hold_trim.tcl]
trim_hold_cells [hold_cell_names] $::env(HOLD_SLACK_MARGIN)

# Note each hold cell's setup slack, which the shift session may spend on slower hold cells
set listing [open $::env(REPORTS_DIR)/4_1_cts_hold_setup.txt w]
dict for {name slack} [hold_setup_slacks] {
    puts $listing "$name $slack"
}
close $listing
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
