# Static IR drop

source [file join [file dirname [info script]] floorplan_rules.tcl]

set supply 0.70
set limit_pct 2.5
set activity 0.2
set database [expr {[info exists ::env(IR_DATABASE)] ? $::env(IR_DATABASE) : "3_place"}]

# Read the typical corner, at which the drop is judged, and the placed design
foreach library [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/$database.odb
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
# Give M8 and M9 the extraction rules' resistance, which the platform leaves out.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

# Cell power at a flat activity, macros at their budget
# Each net toggles in 20% of the cycles of its fastest clock until a workload gives real activity.
set_power_activity -global -activity $activity
set block [ord::get_db_block]
set scene [sta::cmd_scene]
set macro_power 0.0
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_64x256 {set watts 0.008}
        fakeram7_128x64 {set watts 0.003}
        default {continue}
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set macro_power [expr {$macro_power + $watts}]
}

# Spread each clock net's switching power over its registers
# Before the tree is built, one clock gate or port buffer drives thousands of clock pins and would
# draw the whole net's power through a single cell's rails. The tree's buffers will sit among the
# registers, so their share goes there.
set clock_sinks [dict create]
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [[$inst getMaster] isBlock] || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    dict lappend clock_sinks [[$clock_pin getNet] getName] $inst
}
set own_power [dict create]
set spread [dict create]
set moved 0.0
dict for {net_name sinks} $clock_sinks {
    if {[llength $sinks] < 32} {
        continue
    }
    foreach iterm [[$block findNet $net_name] getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set root [[$iterm getInst] getName]
        lassign [sta::instance_power [get_cells $root] $scene] internal switching leakage
        dict set own_power $root [expr {$internal + $leakage}]
        set share [expr {$switching / [llength $sinks]}]
        foreach sink $sinks {
            set name [$sink getName]
            if {![dict exists $spread $name]} {
                dict set spread $name 0.0
            }
            dict set spread $name [expr {[dict get $spread $name] + $share}]
        }
        set moved [expr {$moved + $switching}]
    }
}
foreach name [lsort -unique [concat [dict keys $own_power] [dict keys $spread]]] {
    if {[dict exists $own_power $name]} {
        set watts [dict get $own_power $name]
    } else {
        set watts [lindex [sta::instance_power [get_cells $name] $scene] 3]
    }
    if {[dict exists $spread $name]} {
        set watts [expr {$watts + [dict get $spread $name]}]
    }
    set_pdnsim_inst_power -inst $name -power $watts
}

# Total the cells' power apart from the macros
set cell_power 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set cell_power [expr {$cell_power + [lindex [sta::instance_power [get_cells [$inst getName]] $scene] 3]}]
    }
}
report_power > $::env(REPORTS_DIR)/ir_power.txt
puts [format "Power: cells %.1f mW at activity %.1f, macros %.1f mW; %.2f mW of clock nets spread over %d registers" \
    [expr {$cell_power * 1e3}] $activity [expr {$macro_power * 1e3}] [expr {$moved * 1e3}] [dict size $spread]]

# Find the feed points of each bump: where the rail's own M9 and M8 straps cross under its pad
proc strap_centres {net layer direction} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set centres {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                continue
            }
            if {$direction eq "x"} {
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
            } else {
                lappend centres [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
            }
        }
    }
    return [lsort -real -unique $centres]
}

set half_pad [expr {$::bump_pad / 2.0}]
set sources [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    dict set columns $net_name [strap_centres $net M9 x]
    dict set rows $net_name [strap_centres $net M8 y]
}
foreach {net_name bump_x bump_y} [bump_sites] {
    set points 0
    foreach x [dict get $columns $net_name] {
        if {abs($x - $bump_x) > $half_pad} {
            continue
        }
        foreach y [dict get $rows $net_name] {
            if {abs($y - $bump_y) <= $half_pad} {
                dict lappend sources $net_name [list $x $y]
                incr points
            }
        }
    }
    if {$points == 0} {
        error "the $net_name bump at $bump_x $bump_y has no strap crossing under its pad"
    }
}

# Write the feed points for sign-off's power sources
set toml [expr {[info exists ::env(IR_SOURCES_TOML)] ? $::env(IR_SOURCES_TOML) \
    : [file join [file dirname [info script]] power_sources.toml]}]
set stream [open $toml w]
puts $stream "# Generated by flow/ir_drop.tcl from the power grid's M9 and M8 straps under each bump, not edited by hand"
puts $stream "\[power\]"
foreach net_name {VDD VSS} {
    set entries [lmap point [dict get $sources $net_name] {format {["M9", %.3f, %.3f]} {*}$point}]
    puts $stream "sources.$net_name = \[\n    [join $entries ",\n    "],\n\]"
}
close $stream
puts "Wrote [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points to $toml"

# Analyse each rail fed at its points
set failures 0
set summary [open $::env(REPORTS_DIR)/ir_drop.txt w]
foreach net_name {VDD VSS} rail_voltage [list $supply 0.0] {
    set vsrc $::env(OBJECTS_DIR)/$net_name.vsrc
    set stream [open $vsrc w]
    foreach point [dict get $sources $net_name] {
        puts $stream [format "%.3f, %.3f, 1.6, %.3f" {*}$point $rail_voltage]
    }
    close $stream
    set_pdnsim_net_voltage -net $net_name -voltage $rail_voltage
    set voltages $::env(REPORTS_DIR)/ir_$net_name.csv
    analyze_power_grid -net $net_name -vsrc $vsrc -voltage_file $voltages

    # Take the worst pin voltage from the file
    set worst 0.0
    set worst_place {}
    set pins 0
    set stream [open $voltages]
    gets $stream
    while {[gets $stream line] >= 0} {
        set fields [lmap field [split $line ,] {string trim $field}]
        set voltage [lindex $fields end]
        if {![string is double -strict $voltage]} {
            error "unreadable line in $voltages: $line"
        }
        if {abs($voltage - $rail_voltage) > $worst} {
            set worst [expr {abs($voltage - $rail_voltage)}]
            set worst_place [lrange $fields 0 end-1]
        }
        incr pins
    }
    close $stream
    if {$pins == 0} {
        error "no pin voltages in $voltages"
    }
    set percent [expr {100.0 * $worst / $supply}]
    set result [expr {$percent <= $limit_pct ? "met" : "missed"}]
    if {$percent > $limit_pct} {
        incr failures
    }
    set line [format "%s: worst static drop %.2f mV, %.2f%% of %.2f V against %.1f%%, %s, at %s" \
        $net_name [expr {$worst * 1e3}] $percent $supply $limit_pct $result [join $worst_place " "]]
    puts $line
    puts $summary $line
}
close $summary
if {$failures > 0} {
    error "IR drop over $limit_pct% on $failures rails"
}
