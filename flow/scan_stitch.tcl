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
# The bypass mux outputs are the divided clocks' sources, as in the constraints.
proc clock_source {iterm} {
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
    set entry [list $inst [expr {$x / double($unit)}] [expr {$y / double($unit)}]]
    switch $source {
        clk_core - clk_half - clk_qtr {lappend core_flops $entry}
        pclk {lappend apb_flops $entry}
        default {error "scan flop [$inst getName] has no known clock: $source"}
    }
}
puts "Scan flops: [llength $core_flops] on clk_core and its divided clocks, [llength $apb_flops] on pclk"

# Order one chain's flops as a loop: up the west half of its strip, down the east half
# The chain then starts and ends near the south edge, where its scan ports are.
proc loop_order {flops} {
    set by_x [lsort -real -index 1 $flops]
    set half [expr {([llength $by_x] + 1) / 2}]
    set up [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
    set order [concat $up $down]

    # End on no synchronizer's first stage
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [string match *sync_stage0* [[lindex $order $last 0] getName]]} {
        set order [lreplace $order $last-1 $last [lindex $order $last] [lindex $order $last-1]]
        incr last -1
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
    lappend chains [loop_order [lrange $by_x $first $last]]
}
lappend chains [loop_order $apb_flops]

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

# Stitch scan_in[i] through chain i to scan_out[i]
# The RTL ties scan_out low. Each port leaves its tie cell for an AND of the chain's last QN with
# scan_en, so that scan_out stays 0 in function and starts no functional path.
set scan_enable [[$block findBTerm scan_en] getNet]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set chain 0
foreach flops $chains {
    set previous [port_net "scan_in\[$chain\]"]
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
    remove_dead_drivers $old_net
    set out_net [odb::dbNet_create $block "scan_out_gated_$chain"]
    $bterm connect $out_net

    # Place the gate inside the core next to its port
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $out_net
    lassign [box_microns [[lindex [$bterm getBPins] 0] getBBox]] pin_x0 pin_y0 pin_x1 pin_y1
    set gate_x [expr {min(max(($pin_x0 + $pin_x1) / 2.0, $core_x0), $core_x1 - 1.0)}]
    $gate setLocation [expr {round($gate_x * $unit)}] [expr {round($core_y0 * $unit)}]
    $gate setPlacementStatus PLACED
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
