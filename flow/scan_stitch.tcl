# Scan chain stitching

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
# The RTL ties scan_out low: each port leaves its tie cell for the last QN of its chain.
set chain 0
foreach flops $chains {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $flops {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [output_net $inst]
    }

    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$bterm getNet]
    $bterm connect $previous
    remove_dead_drivers $old_net
    puts [format "Chain %2d: %5d flops, scan_in\[%d\] to scan_out\[%d\]" $chain [llength $flops] $chain $chain]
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
