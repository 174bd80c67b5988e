# Floorplan checks

source [file join [file dirname [info script]] floorplan_rules.tcl]

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set failures 0

# Check that every macro is fixed, inside the core, on the row grid and clear of the others
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    lassign [box_microns [$inst getBBox]] left bottom right top
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "Macro $name is not fixed ([$inst getPlacementStatus])"
        incr failures
    }
    if {$left < $core_x0 - 1e-6 || $bottom < $core_y0 - 1e-6 || $right > $core_x1 + 1e-6 || $top > $core_y1 + 1e-6} {
        puts "Macro $name lies outside the core"
        incr failures
    }
    set column [expr {($left - $core_x0) / $::site_width}]
    set row [expr {($bottom - $core_y0) / $::row_height}]
    if {abs($column - round($column)) > 1e-4 || abs($row - round($row)) > 1e-4} {
        puts "Macro $name is off the placement grid at $left $bottom"
        incr failures
    }
    foreach other $macros {
        if {$other eq $inst || [string compare [$other getName] $name] < 0} {
            continue
        }
        lassign [box_microns [$other getBBox]] other_left other_bottom other_right other_top
        if {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top} {
            puts "Macro $name overlaps [$other getName]"
            incr failures
        }
    }
}
puts "Checked [llength $macros] macros"

# Check that no row piece is shorter than 14 um
foreach row [$block getRows] {
    lassign [box_microns [$row getBBox]] left bottom right top
    if {$right - $left < 14.0 - 1e-6} {
        puts "Row [$row getName] is [format %.2f [expr {$right - $left}]] um long"
        incr failures
    }
}
puts "Checked [llength [$block getRows]] rows"

# Check that both supplies reach every instance and form one grid each
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            incr failures
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        puts "Supply $net: $message"
        incr failures
    }
}
puts "Checked the supplies"

if {$failures > 0} {
    error "floorplan checks: $failures failures"
}
puts "Floorplan checks passed"
