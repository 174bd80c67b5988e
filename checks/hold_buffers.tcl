# Hold buffers by endpoint and clock pair

source [file join [file dirname [info script]] load_layout.tcl]
source [file join [file dirname [info script]] hold_cells.tcl]

# Walk forward from a hold buffer through further hold buffers to the pins that it serves
proc served_pins {inst} {
    set pending [list [[$inst findITerm Y] getNet]]
    set seen {}
    set pins {}
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[string match hold* [$load getName]]} {
                lappend pending [[$load findITerm Y] getNet]
            } else {
                lappend pins [get_pins -quiet [$load getName]/[[$iterm getMTerm] getName]]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend pins [get_ports [$bterm getName]]
        }
    }
    return $pins
}

# Worst hold path through a pin: launch clock, capture clock, startpoint, endpoint, slack and the
# delay of each hold cell on it
proc hold_path {pin} {
    if {[dict exists $::paths $pin]} {
        return [dict get $::paths $pin]
    }
    set path_ends [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {[llength $path_ends] == 0} {
        set path_ends [find_timing_paths -through $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
    }
    set result {- - - - - {}}
    if {[llength $path_ends] > 0} {
        set path_end [lindex $path_ends 0]
        set names {}
        foreach property {startpoint_clock endpoint_clock} {
            set clock [get_property $path_end $property]
            lappend names [expr {$clock eq "" ? "none" : [get_name $clock]}]
        }
        lappend names [get_full_name [get_property $path_end startpoint]] [get_full_name [$path_end pin]]
        lappend names [get_property $path_end slack] [hold_cell_delays $path_end]
        set result $names
    }
    dict set ::paths $pin $result
    return $result
}

# One line for each hold buffer, with its delay in ps on that path, the path's slack and the summed
# delay of every hold cell on the path
set ::paths {}
set listing $check_out/listing_${check_mode}_${check_corner}.txt
set out [open $listing w]
set count 0
set off_path 0
puts "Listing the hold buffers of $check_def ($check_mode $check_corner)"
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match hold* $name]} {
        continue
    }
    set pins [served_pins $inst]
    set first [lindex $pins 0]
    if {$first eq ""} {
        puts $out "$name - - - - - - -"
    } else {
        lassign [hold_path $first] launch capture start end slack delays
        if {[dict exists $delays $name]} {
            set delay [format %.2f [dict get $delays $name]]
        } else {
            set delay -
            if {$launch ne "-"} {
                incr off_path
            }
        }
        if {$launch eq "-"} {
            puts $out "$name - - - - - - -"
        } else {
            puts $out [format "%s %s %s %s %s %s %.2f %.2f" $name $launch $capture $start $end $delay $slack \
                [delay_sum $delays]]
        }
    }
    incr count
    if {$count % 250 == 0} {
        puts "Listed $count hold buffers so far"
    }
}
close $out
puts "Listed $count hold buffers in $listing"

# Every buffer on a timed path must lie on the path found through its first load
if {$off_path > 0} {
    puts "FAIL: $off_path hold buffers are not on the worst hold path through their first load"
    exit 1
}
puts "PASS: hold buffers listed"
