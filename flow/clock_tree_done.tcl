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
    if {$net eq "NULL"} {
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

# Hang each SRAM clock pin on its register tree
# Each macro gets a strong cell of the same polarity as the nearest leaf driver of its clock, fed
# from that leaf's parent net, so that it is clocked with the registers around it. Its 25 fF pin
# would slow a leaf down if joined to it directly.
foreach entry $::sram_clock_pins {
    lassign $entry macro_name root_name
    set macro [$block findInst $macro_name]
    set clock_pin [$macro findITerm clk]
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
    set role [lindex [split [plain_name $macro] /] end-1]
    set cell [expr {[is_inverter [[$best getMaster] getName]] ? "INVx8_ASAP7_75t_R" : "BUFx12f_ASAP7_75t_R"}]
    set buffer [odb::dbInst_create $block [$db findMaster $cell] ${role}_clock_buffer]
    set net [odb::dbNet_create $block ${role}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net

    # Keep the buffer clear of the macro's halo, on the side of its pins
    lassign [box_microns [$macro getBBox]] left bottom right top
    set side [expr {abs($pin_x - $left) < abs($pin_x - $right) ? -3.0 : 3.0}]
    $buffer setLocation [expr {round(($pin_x + $side) * $unit)}] [expr {round(min($pin_y, $top - 1.0) * $unit)}]
    $buffer setPlacementStatus PLACED
    puts [format "Hung %s on %s's tree beside leaf %s (%.1f um away)" \
        [plain_name $macro] $root_name [plain_name $best] $best_distance]
}

# Even out the trees with the SRAM branches in
tool_step even_clock_trees 25

# Clock the divider from an early tap of the clk_core trunk
# The divider flops are the roots of the divided trees. On the balanced tree they would spend
# about 300 ps of the divided clocks' 420 ps, so a buffer beside the tree's root, fed straight
# from the clk_core pin, drives them and the muxes' test inputs, which carry clk_core in shift
# mode. The trunk from it runs to the divider at the divided clocks' centroid.
set clock_net [[$block findBTerm clk_core] getNet]
set tap_loads {}
foreach inst [find_instances $::divider_pattern] {
    lappend tap_loads [$inst findITerm CLK]
}
foreach {clock mux_name} $::divided_roots {
    lappend tap_loads [[find_instance $mux_name] findITerm B1]
}
set tree_roots {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isOutputSignal] && [lsearch -exact $tap_loads $iterm] < 0} {
        lappend tree_roots $iterm
    }
}
lassign [pin_place [lindex $tree_roots 0]] root_x root_y
set tap [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] clock_tap_buffer]
set tap_net [odb::dbNet_create $block clock_tap]
$tap_net setSigType CLOCK
[$tap findITerm A] connect $clock_net
[$tap findITerm Y] connect $tap_net
foreach iterm $tap_loads {
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $tap_net
    $inst setDoNotTouch 1
}
$tap setLocation [expr {round($root_x * $unit)}] [expr {round(($root_y + 1.0) * $unit)}]
$tap setPlacementStatus PLACED
puts [format "Early tap: clock_tap_buffer at %.1f %.1f um drives %d pins" $root_x $root_y [llength $tap_loads]]
detailed_placement
estimate_parasitics -placement

# Feed the muxes' test inputs through a delay like the divider's own clock-to-output
# In shift mode the muxes pass clk_core from the tap in place of the divider's outputs. Delayed
# alike, the divided trees end as late in shift as in function, so that the functional hold
# repair covers the shift paths between the clocks too, and the scan ports see one set of
# clock arrivals.
set muxes [lmap {clock mux_name} $::divided_roots {find_instance $mux_name}]
set test_pins [lmap {clock mux_name} $::divided_roots {get_pins $mux_name/B1}]
foreach inst $muxes {
    $inst setDoNotTouch 0
}
for {set step 0} {$step < 8} {incr step} {
    set wanted 0.0
    foreach {clock mux_name} $::divided_roots {
        set wanted [expr {max($wanted, [rise_arrival [get_pins $mux_name/A1] clk_core slow])}]
    }
    set reached [rise_arrival [lindex $test_pins 0] clk_core slow]
    if {$reached >= $wanted - 10.0} {
        break
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $test_pins -buffer_name test_clock_delay \
        -net_name test_clock_delayed
    estimate_parasitics -placement
}
puts [format "Test clock inputs: %d delay buffers, %.1f ps against %.1f ps at the divider's outputs" \
    $step $reached $wanted]
foreach inst [concat $muxes $tap] {
    $inst setDoNotTouch 1
}
$tap_net setDoNotTouch 1

# Delay a clock's tree at its root until its mean insertion at the slow corner reaches the floor
# Each step puts one more small fast buffer in front of the tree's first cells, given as load
# pins, so that the mean lands within one such step above the floor. The neighbours' trees set
# the floor, and 5 ps are kept in hand for routing.
proc pad_clock {clock load_pins} {
    set floor [expr {[lindex [dict get $::clock_targets $clock] 1] + 5.0}]
    for {set step 0} {1} {incr step} {
        lassign [arrival_summary [clock_arrivals $clock slow]] lowest mean highest
        if {$mean >= $floor} {
            break
        }
        if {$step == 16} {
            error "$clock stays at a mean insertion of $mean ps after $step delay buffers"
        }
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $load_pins \
            -buffer_name ${clock}_delay -net_name ${clock}_delayed]
        set load_pins [get_pins [get_full_name $buffer]/A]
        estimate_parasitics -placement
    }
    puts [format "%s: %d delay buffers at the root, insertion %.1f to %.1f ps, mean %.1f ps at the slow corner" \
        $clock $step $lowest $highest $mean]
}

set tree_pins {}
foreach iterm $tree_roots {
    lappend tree_pins [get_pins [get_full_name [get_cells [plain_name [$iterm getInst]]]]/[[$iterm getMTerm] getName]]
}
pad_clock clk_core $tree_pins
foreach {clock mux_name} $::divided_roots {
    set root_net [get_nets -of_objects [get_pins $mux_name/Y]]
    pad_clock $clock [get_pins -of_objects $root_net -filter "direction == input"]
}
detailed_placement

# Read the constraints again with the trees built, so that the port budgets count from the
# registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold with the trees in, and legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
