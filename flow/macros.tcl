# Macro placement

source [file join [file dirname [info script]] floorplan_rules.tcl]

# Find the SRAM macros by master and name them by their wrapper instance
set block [ord::get_db_block]
set found [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [string map {\\/ /} [$inst getName]]
    if {![regexp {(u_sbuf_[ab][01]|u_pre_[01]|u_seed)/u_macro$} $name -> role]} {
        error "macro [$inst getName] ([$master getName]) has no place in the floorplan"
    }
    dict set found $role [list $inst [$master getName]]
}

# Place each one on its site and fix it
foreach {role master_name x y orientation} [macro_sites] {
    if {![dict exists $found $role]} {
        error "no $master_name instance found for $role"
    }
    lassign [dict get $found $role] inst found_master
    if {$found_master ne $master_name} {
        error "$role is a $found_master, expected $master_name"
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lassign [box_microns [$inst getBBox]] left bottom right top
    puts [format "Placed %-10s %-16s %-3s at %7.3f %7.3f to %7.3f %7.3f" $role $master_name $orientation $left $bottom $right $top]
}
if {[dict size $found] != 7} {
    error "expected 7 SRAM macros, found [dict size $found]"
}
