# Hold of the west capture registers

source [file join [file dirname [info script]] load_layout.tcl]
source [file join [file dirname [info script]] hold_cells.tcl]

# A timer value that is a number and not an infinite arrival
proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# Clock arrival of a pin midway between early and late, as the port budgets take it
proc midway_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![finite $early] || ![finite $late]} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

# Hold cells as cell:ps,... or - for none
proc cell_list {delays} {
    if {[dict size $delays] == 0} {
        return -
    }
    return [join [lmap {cell delay} $delays {format %s:%.2f $cell $delay}] ,]
}

set table_name $check_out/capture_${check_mode}_${check_corner}.txt
set table [open $table_name w]
set period [get_property [get_clocks clk_core] period]
puts $table "fact period $period"
puts $table "fact window [expr {max(0.05 * $period, 30.0)}]"

# Measure the clk_core registers that the port budgets count from
# The constraints' helper leaves out macros, clock gates and the divider flops, and the count is
# what moves the mean when some registers move. The earliest and latest sinks include the macros.
puts "Measuring the clk_core registers"
set sum 0.0
set count 0
set earliest ""
set latest ""
set sinks [concat [all_registers -rise_clock clk_core -edge_triggered -clock_pins] \
    [get_pins -quiet */u_*/u_macro/clk]]
foreach pin [lsort -unique $sinks] {
    set instance [get_full_name [$pin instance]]
    set master [get_property [$pin instance] ref_name]
    if {"clk_core" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        continue
    }
    if {[string match ICG* $master] || [string match u_clock_reset/divider_count* $instance]} {
        continue
    }
    set arrival [midway_arrival $pin]
    if {$arrival eq ""} {
        continue
    }
    if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
    }
    if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
    }
    if {[string match fakeram* $master]} {
        continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
}
if {$count == 0} {
    puts "FAIL: no clk_core register has a clock arrival"
    exit 1
}
set mean [expr {$sum / $count}]
set helper_mean [mean_clock_arrival clk_core]
puts [format "clk_core registers: %d, mean %.2f ps (constraints' helper %.2f ps), sinks %.2f to %.2f ps" \
    $count $mean $helper_mean $earliest $latest]
if {abs($mean - $helper_mean) > 1.0} {
    puts "FAIL: the register count does not give the mean that the port budgets count from"
    exit 1
}
puts $table "fact registers $count"
puts $table "fact mean $helper_mean"
puts $table "fact earliest $earliest"
puts $table "fact latest $latest"

# Find the capture registers
set registers {}
foreach cell [get_cells u_capture/bus_*] {
    set name [get_full_name $cell]
    if {[regexp {^u_capture/bus_(data\[\d+\]|valid|start)[$]} $name]} {
        lappend registers $name
    }
}
set registers [lsort -dictionary $registers]
puts "Capture registers: [llength $registers]"
if {[llength $registers] != 514} {
    puts "FAIL: found [llength $registers] capture registers, not 512 data bits, valid and start"
    exit 1
}
set west_ports [get_ports {smp_data[*] smp_valid smp_start}]
set macro_pins [get_pins u_sample_buffer/u_sbuf_*/u_macro/*_in*]
puts "Sample-buffer macro input pins: [llength $macro_pins]"
if {[llength $macro_pins] == 0} {
    puts "FAIL: no sample-buffer macro input pin found"
    exit 1
}

# Read the false paths back from the timer
# The timer writes each exception with full object names, whatever form the constraints gave it, and
# a safe interpreter reads that copy with every other command ignored.
set written $check_out/exceptions_${check_mode}_${check_corner}.sdc
write_sdc -no_timestamp $written
set reader [interp create -safe]
$reader eval {
    set false_paths {}
    proc unknown {args} {}
    foreach kind {port pin cell clock net} {
        proc get_${kind}s {args} [format {lmap name [lindex $args end] {string cat %s: $name}} $kind]
    }
    proc set_false_path {args} {
        set path {setup 1 hold 1 from {} through {} to {}}
        for {set i 0} {$i < [llength $args]} {incr i} {
            switch -regexp -- [lindex $args $i] {
                {^-setup$} {dict set path hold 0}
                {^-hold$} {dict set path setup 0}
                {^-(rise_|fall_)?from$} {dict set path from [concat {*}[lindex $args [incr i]]]}
                {^-(rise_|fall_)?through$} {dict lappend path through [concat {*}[lindex $args [incr i]]]}
                {^-(rise_|fall_)?to$} {dict set path to [concat {*}[lindex $args [incr i]]]}
                {^-(rise|fall)$} {}
                {^-comment$} {incr i}
                default {error "cannot read set_false_path [lindex $args $i]"}
            }
        }
        lappend ::false_paths $path
    }
}
if {[catch {$reader invokehidden source $written} error]} {
    puts "FAIL: cannot read the exceptions back from $written: $error"
    exit 1
}
set hold_false_paths {}
foreach path [$reader eval {set false_paths}] {
    if {[dict get $path hold] && [llength [dict get $path through]] == 0} {
        lappend hold_false_paths $path
    }
}
interp delete $reader
puts "Hold false paths without -through: [llength $hold_false_paths], read from $written"

# Time each register's input path and every path that it launches
# A path's natural slack is its slack less the delay of the hold cells on it. Each write into the
# sample buffer gets a line of its own after its register's line.
set done 0
set untimed 0
foreach name $registers {
    set clock_pin [get_pins -quiet $name/CLK]
    set data_pin [get_pins -quiet $name/D]
    if {[llength $clock_pin] != 1 || [llength $data_pin] != 1} {
        puts "FAIL: $name has no CLK or D pin"
        exit 1
    }
    set arrival [midway_arrival $clock_pin]
    if {$arrival eq ""} {
        puts "FAIL: $name has no clock arrival"
        exit 1
    }

    # Input path from the west port
    set path_ends [find_timing_paths -from $west_ports -to $data_pin -path_delay min -group_path_count 1 \
        -endpoint_path_count 1]
    if {[llength $path_ends] > 0} {
        set path_end [lindex $path_ends 0]
        set input_slack [get_property $path_end slack]
        set input_delays [hold_cell_delays $path_end]
        set port [get_full_name [get_property $path_end startpoint]]
        set port_arrival [get_property [lindex [get_property $path_end points] 0] arrival]
    } else {
        # Accept an untimed input only where a hold false path names its port and this register's D
        # pin or the register, with no -through. Any other missing path is a fault of the layout or
        # the constraints.
        set path_ends [find_timing_paths -from $west_ports -to $data_pin -path_delay max -group_path_count 1 \
            -endpoint_path_count 1]
        if {[llength $path_ends] == 0} {
            puts "FAIL: no path from a west port into $name"
            exit 1
        }
        set port [get_full_name [get_property [lindex $path_ends 0] startpoint]]
        set declared 0
        foreach path $hold_false_paths {
            set from [dict get $path from]
            set to [dict get $path to]
            if {[llength $from] + [llength $to] > 0 && ([llength $from] == 0 || "port:$port" in $from)
                && ([llength $to] == 0 || "pin:$name/D" in $to || "cell:$name" in $to)} {
                set declared 1
                break
            }
        }
        if {!$declared} {
            puts "FAIL: no hold path from $port into $name, and no hold false path declares it"
            exit 1
        }
        set input_slack untimed
        set input_delays {}
        set port_arrival -
        incr untimed
    }

    # Launched paths, split into macro writes and the rest
    set path_ends [find_timing_paths -from $clock_pin -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint]
    set write {pins 0 slack "" natural "" cells {}}
    set write_rows {}
    set other {pins 0 slack "" natural "" cells {}}
    foreach path_end $path_ends {
        set slack [get_property $path_end slack]
        if {![finite $slack]} {
            puts "FAIL: a hold path from $name reads slack '$slack'"
            exit 1
        }
        set delays [hold_cell_delays $path_end]
        set natural [expr {$slack - [delay_sum $delays]}]
        set end [get_full_name [$path_end pin]]
        if {[string match u_sample_buffer/u_sbuf_*/u_macro/* $end]} {
            set kind write
            lappend write_rows [list write $name $end $slack $natural [cell_list $delays]]
        } else {
            set kind other
        }
        dict incr $kind pins
        foreach field {slack natural} value [list $slack $natural] {
            set worst [dict get [set $kind] $field]
            if {$worst eq "" || $value < $worst} {
                dict set $kind $field $value
            }
        }
        dict set $kind cells [dict merge [dict get [set $kind] cells] $delays]
    }
    if {[dict get $write pins] == 0} {
        puts "FAIL: $name writes no sample-buffer macro pin"
        exit 1
    }

    set row [list register $name $arrival $port $port_arrival $input_slack [cell_list $input_delays]]
    foreach kind {write other} {
        set fields [set $kind]
        if {[dict get $fields pins] == 0} {
            lappend row 0 - - -
        } else {
            lappend row [dict get $fields pins] [dict get $fields slack] [dict get $fields natural] \
                [cell_list [dict get $fields cells]]
        }
    }
    puts $table [join $row]
    foreach write_row $write_rows {
        puts $table [join $write_row]
    }
    incr done
    if {$done % 50 == 0} {
        puts "Timed $done capture registers"
    }
}
close $table
puts "Wrote $done capture registers to $table_name, $untimed of them with an input untimed by a hold false path"
puts "PASS: capture registers timed in $check_mode $check_corner"
