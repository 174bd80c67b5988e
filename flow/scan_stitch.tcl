# Scan chain stitching

source [file join [file dirname [info script]] floorplan_rules.tcl]

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core_chains 15

# Find the driver of a net: an output pin of an instance, or an input port
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return "NULL"
}

# Follow a clock pin back through buffers, inverters and clock gates to its source
# The bypass mux outputs are the divided clocks' sources, as in the constraints. The name of the
# first clock gate on the way is left in ::clock_gate, or "" where there is none.
proc clock_source {iterm} {
    set ::clock_gate ""
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return "undriven"
        }
        if {[string match "*dbBTerm*" $driver]} {
            return [$driver getName]
        }
        set inst [$driver getInst]
        set name [string map {\\/ /} [$inst getName]]
        if {[regexp {u_clock_reset/u_half_mux/u_out$} $name]} {
            return clk_half
        }
        if {[regexp {u_clock_reset/u_qtr_mux/u_out$} $name]} {
            return clk_qtr
        }
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            if {$::clock_gate eq ""} {
                set ::clock_gate $name
            }
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return "$name ($master)"
        }
    }
    return "unresolved"
}

# Sort the scan flops by the clock that drives them in shift mode
# In shift mode the bypass muxes pass clk_core to both divided trees, so clk_core, clk_half and
# clk_qtr flops share chains 0 to 14. The pclk flops form chain 15.
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set source [clock_source [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    set entry [list $inst [expr {$x / double($unit)}] [expr {$y / double($unit)}] $source $::clock_gate]
    switch $source {
        clk_core - clk_half - clk_qtr {lappend core_flops $entry}
        pclk {lappend apb_flops $entry}
        default {error "scan flop [$inst getName] has no known clock: $source"}
    }
}
puts "Scan flops: [llength $core_flops] on clk_core and its divided clocks, [llength $apb_flops] on pclk"

# Order flops as a loop: up the west half of their strip, down the east half
# The chain then starts and ends near the south edge, where its scan ports are.
proc loop_order {flops} {
    set by_x [lsort -real -index 1 $flops]
    set half [expr {([llength $by_x] + 1) / 2}]
    set up [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
    return [concat $up $down]
}

# Order flops behind clock gates: a loop for each gate in turn, the gates in the order in which
# the loop of all the flops first meets them
# Flops behind one gate share its branch of the tree, so that a scan input seldom takes its data
# from another branch, whose skew would need hold buffers.
proc gate_order {flops} {
    set gates {}
    foreach entry [loop_order $flops] {
        dict lappend gates [lindex $entry 4] $entry
    }
    set order {}
    dict for {gate members} $gates {
        set order [concat $order [loop_order $members]]
    }
    return $order
}

# Order one chain's flops, a loop for each clock in turn
# The chain starts on clk_core, whose registers the scan ports' budgets count from, and steps
# once from clk_core to the divided clocks, whose trees end later, in shift as in function. The
# divider flops, clocked from the early tap, lead the clk_core loop: they then take their scan
# input straight from the port and hand on to a register that the hold repair times anyway.
proc chain_order {flops} {
    set order {}
    foreach clock {clk_core clk_half clk_qtr pclk} {
        set group [gate_order [lsearch -all -inline -exact -index 3 $flops $clock]]
        set divider {}
        set others {}
        foreach entry $group {
            if {[string match *u_clock_reset?divider_count* [[lindex $entry 0] getName]]} {
                lappend divider $entry
            } else {
                lappend others $entry
            }
        }
        set order [concat $order $divider $others]
    }

    # End on no synchronizer's first stage
    # Each pass moves the last flop to the front. A pass can leave another first stage at the end,
    # where two of them closed the order, so the passes go on until a flop of another kind ends it.
    for {set pass 0} {$pass < [llength $order] && [string match *sync_stage0* [[lindex $order end 0] getName]]} \
        {incr pass} {
        set last [expr {[llength $order] - 1}]
        while {$last > 0 && [string match *sync_stage0* [[lindex $order $last 0] getName]]} {
            set order [lreplace $order $last-1 $last [lindex $order $last] [lindex $order $last-1]]
            incr last -1
        }
    }
    if {[string match *sync_stage0* [[lindex $order end 0] getName]]} {
        error "chain ends on a synchronizer's first stage: every flop is one"
    }
    return [lmap entry $order {lindex $entry 0}]
}

# Split the core flops into vertical strips of equal count
set chains {}
set by_x [lsort -real -index 1 $core_flops]
set total [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    lappend chains [chain_order [lrange $by_x $first $last]]
}
lappend chains [chain_order $apb_flops]

# Return the net on a port, making one if the port has none
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Return the net on a flop's QN, making one if it has none
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Remove a net that nothing reads, with the buffers and tie cells that drove only it
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                return
            }
            set driver [$iterm getInst]
        }
        set next "NULL"
        if {$driver ne "NULL"} {
            set master [[$driver getMaster] getName]
            if {![regexp {^(BUF|INV|HB|CKINV|CKBUF|TIE)} $master]} {
                return
            }
            if {![string match TIE* $master]} {
                set next [[$driver findITerm A] getNet]
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

# Place a new cell inside the core at the x of a port on the south edge
proc place_by_port {inst bterm} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [core_box] core_x0 core_y0 core_x1 core_y1
    lassign [box_microns [[lindex [$bterm getBPins] 0] getBBox]] pin_x0 pin_y0 pin_x1 pin_y1
    set x [expr {min(max(($pin_x0 + $pin_x1) / 2.0, $core_x0), $core_x1 - 1.0)}]
    $inst setLocation [expr {round($x * $unit)}] [expr {round($core_y0 * $unit)}]
    $inst setPlacementStatus PLACED
}

# Stitch scan_in[i] through chain i to scan_out[i]
# The RTL ties scan_out low. Each port leaves its tie cell for an AND of the chain's last QN with
# scan_en, so that scan_out stays 0 in function and starts no functional path. Both scan ports
# get a buffer of their own, since the flow's port buffers leave out inputs under case analysis.
set scan_enable [[$block findBTerm scan_en] getNet]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set chain 0
foreach flops $chains {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    [$in_buffer findITerm A] connect [port_net "scan_in\[$chain\]"]
    set previous [odb::dbNet_create $block scan_in_buffered_$chain]
    [$in_buffer findITerm Y] connect $previous
    place_by_port $in_buffer $in_port
    foreach inst $flops {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [output_net $inst]
    }

    set port_name "scan_out\[$chain\]"
    set bterm [$block findBTerm $port_name]
    set old_net [$bterm getNet]
    $bterm disconnect
    if {[$old_net getName] eq $port_name} {
        $old_net rename scan_out_tie_$chain
    }
    remove_dead_drivers $old_net
    set gated [odb::dbNet_create $block scan_out_gated_$chain]
    set out_net [odb::dbNet_create $block scan_out_buffered_$chain]
    $bterm connect $out_net

    set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] scan_out_gate_$chain]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $gated
    place_by_port $gate $bterm
    set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$out_buffer findITerm A] connect $gated
    [$out_buffer findITerm Y] connect $out_net
    place_by_port $out_buffer $bterm

    # Keep the port cells through the repairs, which see the scan ports as constant in function
    foreach inst [list $in_buffer $gate $out_buffer] {
        $inst setDoNotTouch 1
    }
    puts [format "Chain %2d: %5d flops, scan_in\[%d\] to scan_out\[%d\] through [$gate getName]" \
        $chain [llength $flops] $chain $chain]
    incr chain
}

# Chains 0 to 14 must stay within 10% of each other
set lengths [lmap flops [lrange $chains 0 end-1] {llength $flops}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.1 * $shortest} {
    error "core chains range from $shortest to $longest flops"
}
puts "Core chains hold $shortest to $longest flops; chain 15 holds [llength [lindex $chains end]] pclk flops"
