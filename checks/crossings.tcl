# Worst slack between each pair of clocks

source [file join [file dirname [info script]] load_layout.tcl]

set clock_names {clk_core clk_half clk_qtr pclk}

# Worst path of one kind between two clocks, as "slack endpoint", or "no path"
proc worst_path {launch capture delay} {
    set path_ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $path_ends] == 0} {
        return "no path"
    }
    set path_end [lindex $path_ends 0]
    set slack [sta::format_time [$path_end slack] 1]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        error "slack reads '$slack'"
    }
    return [list $slack [get_full_name [$path_end pin]]]
}

puts "Timing each ordered pair of $clock_names"
set table_name $check_out/crossings_${check_mode}_${check_corner}.txt
set table [open $table_name w]
puts $table [format "%-6s %-3s %-9s %-9s %18s %18s   %s" mode corner launch capture "setup slack" "hold slack" \
    "worst endpoints"]
set unread 0
set violated 0
foreach launch $clock_names {
    foreach capture $clock_names {
        set cells {}
        foreach delay {max min} {
            if {[llength [get_clocks -quiet $launch]] == 0 || [llength [get_clocks -quiet $capture]] == 0} {
                lappend cells "not in this mode" ""
                continue
            }
            if {[catch {worst_path $launch $capture $delay} result]} {
                lappend cells "UNREAD" $result
                incr unread
                continue
            }
            if {$result eq "no path"} {
                lappend cells "no path" ""
                continue
            }
            lassign $result slack endpoint
            if {$slack < 0} {
                incr violated
                lappend cells "$slack VIOLATED" $endpoint
            } else {
                lappend cells $slack $endpoint
            }
        }
        lassign $cells setup setup_endpoint hold hold_endpoint
        set row [format "%-6s %-3s %-9s %-9s %18s %18s   setup at %s   hold at %s" $check_mode $check_corner \
            $launch $capture $setup $hold [expr {$setup_endpoint eq "" ? "-" : $setup_endpoint}] \
            [expr {$hold_endpoint eq "" ? "-" : $hold_endpoint}]]
        puts $table $row
        puts $row
    }
}
close $table

# Write the ten worst paths of each pair for the timing triage
# The paths are in ns with four digits, as in the sign-off's reports, so that one reader takes both.
set paths_name $check_out/paths_${check_mode}_${check_corner}.rpt
close [open $paths_name w]
set_cmd_units -time ns
foreach launch $clock_names {
    foreach capture $clock_names {
        if {[llength [get_clocks -quiet $launch]] == 0 || [llength [get_clocks -quiet $capture]] == 0} {
            continue
        }
        foreach delay {max min} {
            report_checks -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
                -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
                -fields {slew cap fanout} -digits 4 >> $paths_name
        }
    }
}
set_cmd_units -time ps
set paths_file [open $paths_name]
set path_count [regexp -all -line {^Startpoint: } [read $paths_file]]
close $paths_file
puts "Wrote $path_count paths to $paths_name"
if {$path_count == 0} {
    puts "FAIL: crossings $check_mode $check_corner: no path written to $paths_name"
    exit 1
}

# Judge the report, not the slack
# Slack itself is the sign-off's timing check. This report fails only where a pair could not be
# read.
puts "Pairs with negative slack: $violated"
if {$unread} {
    puts "FAIL: crossings $check_mode $check_corner: $unread reports unread"
    exit 1
}
puts "PASS: crossings $check_mode $check_corner, report complete"
