# Pin placement

source [file join [file dirname [info script]] floorplan_rules.tcl]

lassign [die_box] die_x0 die_y0 die_x1 die_y1
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set middle [expr {($die_y0 + $die_y1) / 2.0}]

# Find the ports of a bus in bit order
proc bus_ports {pattern} {
    set ports {}
    foreach port [get_ports $pattern] {
        set name [get_property $port name]
        regexp {\[(\d+)\]$} $name -> bit
        lappend ports [list $bit $name]
    }
    if {[llength $ports] == 0} {
        error "no port matches $pattern"
    }
    return [lmap entry [lsort -integer -index 0 $ports] {lindex $entry 1}]
}

# Place pins evenly along one edge from start to end
proc place_row {names layer edge start end} {
    lassign [die_box] x0 y0 x1 y1
    set count [llength $names]
    set step [expr {($end - $start) / double($count)}]
    set index 0
    foreach name $names {
        set position [expr {$start + ($index + 0.5) * $step}]
        switch $edge {
            west {set location [list $x0 $position]}
            east {set location [list $x1 $position]}
            south {set location [list $position $y0]}
            north {set location [list $position $y1]}
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
    puts "Placed $count pins on the $edge edge ($layer) from [format %.2f $start] to [format %.2f $end] um"
}

# Return the box of a macro's site
proc site_of {sites instance} {
    foreach {name master x y orientation} $sites {
        if {$name eq $instance} {
            lassign [macro_size $master] width height
            return [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
        }
    }
    error "no site for $instance"
}
set sites [macro_sites]

# West: the sample bus in bit order over the sample-buffer block
# The bus runs on M6 so that it crosses the west macro column into the channel. The clock and
# reset sit at mid-edge between the two halves of the bus.
set block_bottom [lindex [site_of $sites u_sbuf_b0] 1]
set block_top [lindex [site_of $sites u_sbuf_a0] 3]
set samples [bus_ports {smp_data[*]}]
place_row [lrange $samples 0 255] M6 west $block_bottom [expr {$middle - 1.6}]
place_row {rst_core_n clk_core smp_valid smp_start} M6 west [expr {$middle - 1.6}] [expr {$middle + 1.6}]
place_row [lrange $samples 256 end] M6 west [expr {$middle + 1.6}] $block_top

# North: schedule words over the west half, APB between them and the seed macro
set seed_x0 [lindex [site_of $sites u_seed] 0]
set schedule [concat [bus_ports {sched_data[*]}] sched_valid]
set north_middle [expr {($core_x0 + $seed_x0) / 2.0}]
place_row $schedule M5 north [expr {$north_middle - 20.0}] [expr {$north_middle - 10.0}]
set apb [concat pclk presetn apb_psel apb_penable apb_pwrite [bus_ports {apb_paddr[*]}] \
    [bus_ports {apb_pwdata[*]}] [bus_ports {apb_prdata[*]}] apb_pready apb_pslverr]
place_row $apb M5 north $north_middle [expr {$seed_x0 - 4.0}]

# East: the estimate record between the preamble macros and the seed macro
set preamble_top [lindex [site_of $sites u_pre_1] 3]
set seed_bottom [lindex [site_of $sites u_seed] 1]
set record [concat [bus_ports {est_data[*]}] est_valid est_ready]
place_row $record M4 east [expr {$preamble_top + 4.0}] [expr {$seed_bottom - 4.0}]

# South: test controls, then a scan input and output pair for each chain by x
set scan_in [bus_ports {scan_in[*]}]
set scan_out [bus_ports {scan_out[*]}]
set test {test_mode scan_en}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend test [lindex $scan_in $chain] [lindex $scan_out $chain]
}
place_row $test M5 south [expr {$core_x0 + 4.0}] [expr {$core_x1 - 4.0}]

# Every port must now have a pin
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        error "port [$bterm getName] has no pin"
    }
}
