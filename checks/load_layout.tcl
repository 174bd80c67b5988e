# Layout session for the clock checks

# Stop on a missing setting or file
proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc readable {path} {
    if {![file readable $path]} {
        puts "FAIL: cannot read $path"
        exit 1
    }
    return $path
}

set check_def [readable [required CHECK_DEF]]
set check_mode [required CHECK_MODE]
set check_corner [required CHECK_CORNER]
set check_sdc [readable [required CHECK_SDC]]
set check_out [required CHECK_OUT]
file mkdir $check_out

# Read the kit views and the layout
puts "Reading the views for $check_corner"
foreach lef [required CHECK_LEFS] {
    read_lef [readable $lef]
}
foreach liberty [required CHECK_LIBS_[string toupper $check_corner]] {
    read_liberty [readable $liberty]
}
puts "Reading $check_def"
read_def $check_def

# Read the constraints of the mode
puts "Reading $check_sdc ($check_mode)"
read_sdc $check_sdc
set_propagated_clock [all_clocks]

# Guard the time unit
# Every figure below is in ps, as the kit's Liberty and the constraints are.
set core_period [get_property [get_clocks clk_core] period]
if {$core_period < 900 || $check_mode eq "shift" && $core_period < 9000} {
    puts "FAIL: clk_core period reads $core_period, not in ps"
    exit 1
}

# Annotate parasitics
# Take a SPEF when one is given, extract a routed layout with the kit's rules, and otherwise
# estimate the wires from the placement.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef [readable $::env(CHECK_SPEF)]
    set parasitics "read from $::env(CHECK_SPEF)"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [readable [required CHECK_RCX_RULES]]
    set spef $check_out/${check_mode}_${check_corner}.spef
    write_spef $spef
    read_spef $spef
    set parasitics "extracted from the routing"
} else {
    source [readable [required CHECK_WIRE_RC]]
    estimate_parasitics -placement
    set parasitics "estimated from the placement (no routing in the layout)"
}
puts "Parasitics $parasitics"

# Read the constraints again with the tree built
# The port budgets count from the registers' mean clock arrival, which the constraints' helper
# takes from the built tree only when told so, as the sign-off reads them. Without it, every port
# path is timed from an ideal clock edge and reads one insertion delay short.
if {$routed || ([info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne "")} {
    set ::clock_tree_built 1
    read_sdc $check_sdc
    set_propagated_clock [all_clocks]
    puts "Constraints read again with the clock tree built"
}
