# Before the clock trees

source [file join [file dirname [info script]] clock_rules.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]

# Price the clock wires on M5, where the tree's trunks run, and have every estimate from here on
# foretell the extraction
# The platform's own values read the routed trees about 20 ps later than extraction does, which
# would leave the divided trees short of their floor once routed.
set_wire_rc -clock -layer M5
tool_step foretell_extraction

# Take the SRAM clock pins off the trees
# The tree builder would put the macros on a tree of their own, clocked well ahead of the
# registers. They are hung on the register trees once these are built.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm clk]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
        error "macro [plain_name $inst] has no clock"
    }

    # Take a macro's own clock gate off the tree in its place
    # The gate stays beside the macro pin and takes a stronger drive for the pin's 25 fF.
    set gate [sram_clock_gate $net]
    if {$gate ne ""} {
        set gate_clock [$gate findITerm CLK]
        lappend ::sram_clock_pins [list [$inst getName] [[$gate_clock getNet] getName] [$gate getName]]
        $gate swapMaster [$db findMaster $::env(SRAM_GATE_CELL)]
        $gate_clock disconnect
        continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
    $clock_pin disconnect
}
puts "Took [llength $::sram_clock_pins] SRAM clock pins off the clock nets"

# Put the divider and its clock muxes at the centroid of the divided clocks' sinks
# The divided trees then start in the middle of their registers.
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach {clock mux_name} $::divided_roots {
    set mux [find_instance $mux_name]
    foreach load [clock_loads [[$mux findITerm Y] getNet]] {
        lassign [pin_place [lindex $load 0]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr sinks
    }
}
set centre_x [expr {$sum_x / $sinks}]
set centre_y [expr {$sum_y / $sinks}]
puts [format "Divided clocks: %d sinks around %.1f %.1f um" $sinks $centre_x $centre_y]

set divider [concat [find_instances $::divider_pattern] [lmap {clock mux_name} $::divided_roots {find_instance $mux_name}]]

# Make the divider and its muxes fast cells
# Their clock-to-output delay lies inside both divided clocks' insertion delay.
foreach inst $divider {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        $inst swapMaster [$db findMaster SDFHx2_ASAP7_75t_L]
    } else {
        $inst swapMaster [$db findMaster AO22x2_ASAP7_75t_L]
    }
    $inst setLocation [expr {round($centre_x * $unit)}] [expr {round($centre_y * $unit)}]
    $inst setPlacementStatus PLACED
    puts "Moved [plain_name $inst] to the divided clocks' centroid"
}

# Drive each mux's divided input straight from its divider flop
# Placement repairs may have buffered that net, which would put the buffers inside both divided
# clocks' insertion delay.
foreach {clock mux_name} $::divided_roots {
    set input [[find_instance $mux_name] findITerm A1]
    set net [$input getNet]
    set inversions 0
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "$mux_name/A1 has no driver"
        }
        set master_name [[$driver getMaster] getName]
        if {[string first $::divider_pattern [plain_name $driver]] >= 0} {
            break
        }
        if {![is_clock_repeater $master_name]} {
            error "$mux_name/A1 is driven by [plain_name $driver] ($master_name), not by the divider"
        }
        incr inversions [is_inverter $master_name]
        set net [[$driver findITerm A] getNet]
    }
    if {$inversions % 2 != 0} {
        error "$mux_name/A1 reaches the divider through an odd number of inverters"
    }
    if {$net ne [$input getNet]} {
        $input disconnect
        $input connect $net
        puts "Joined $mux_name/A1 straight to [plain_name $driver]"
    }
}

# Give each divider flop's other loads a buffer of their own, so that its output drives the clock
# mux alone
set index 0
foreach inst [find_instances $::divider_pattern] {
    set output [[$inst findITerm QN] getNet]
    set copy [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] divider_output_buffer_$index]
    set copy_net [odb::dbNet_create $block divider_output_$index]
    foreach iterm [$output getITerms] {
        set load [$iterm getInst]
        if {[$iterm isOutputSignal] || [lsearch -exact [lmap {clock mux_name} $::divided_roots {set mux_name}] \
                [plain_name $load]] >= 0} {
            continue
        }
        $iterm disconnect
        $iterm connect $copy_net
    }
    [$copy findITerm A] connect $output
    [$copy findITerm Y] connect $copy_net
    $copy setLocation [expr {round($centre_x * $unit)}] [expr {round($centre_y * $unit)}]
    $copy setPlacementStatus PLACED
    incr index
}
detailed_placement

# Hold them there, since the tree builder would move the muxes to their own sinks, away from the
# divider
foreach inst $divider {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}
