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

# Find the corner's SPEF when a folder of them is named
# This is the sign-off's extraction, which the crossing report must share. No other source of
# parasitics stands in for a missing file.
set spef ""
if {[info exists ::env(CHECK_SPEF_DIR)] && $::env(CHECK_SPEF_DIR) ne ""} {
    set spef [file join $::env(CHECK_SPEF_DIR) [string toupper $check_corner].spef]
    if {![file readable $spef]} {
        puts "FAIL: no parasitics for corner $check_corner: cannot read $spef"
        exit 1
    }
}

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

# Annotate parasitics
# Take the corner's SPEF found above, else a SPEF when one is given, extract a routed layout with
# the kit's rules, and otherwise estimate the wires from the placement.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$spef ne ""} {
    set parasitics "read from $spef"
} elseif {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    set spef [readable $::env(CHECK_SPEF)]
    set parasitics "read from $spef"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [readable [required CHECK_RCX_RULES]]
    set spef $check_out/${check_mode}_${check_corner}.spef
    write_spef $spef
    set parasitics "extracted from the routing"
}
if {$spef ne ""} {
    read_spef $spef
} else {
    source [readable [required CHECK_WIRE_RC]]
    estimate_parasitics -placement
    set parasitics "estimated from the placement (no routing in the layout)"
}
puts "Parasitics $parasitics"

# Guard the annotation
# A SPEF of another layout leaves most drivers bare. The few bare ones of a matching SPEF are
# dangling adder outputs and a few input ports. Output pins on no net, such as the open outputs
# of the spare cells, have no wire to annotate, so they are left out of the count.
if {$spef ne ""} {
    with_output_to_variable annotation {report_parasitic_annotation}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
        puts "FAIL: cannot read the parasitic annotation of $spef"
        exit 1
    }
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
                incr open
            }
        }
    }
    set bare [expr {$bare - $open}]
    set drivers [llength [get_nets *]]
    puts "Unannotated drivers: $bare of $drivers nets ($open open outputs left out)"
    if {$bare > 0.01 * $drivers} {
        puts "FAIL: $spef leaves $bare drivers unannotated, so it does not match $check_def"
        exit 1
    }
}

# Read the constraints of the mode
# With parasitics of a routed layout the tree is built, so the constraints' helper counts the port
# budgets from the registers' mean clock arrival, as in the sign-off. Reading them once, after the
# parasitics, keeps that arrival on the same wires as every path.
if {$spef ne ""} {
    set ::clock_tree_built 1
}
puts "Reading $check_sdc ($check_mode)"
read_sdc $check_sdc

# Time as the sign-off does
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Read the parasitics again
# Once the constraints have asked for a clock arrival, the timer keeps each net's reduced model,
# which the port loads set afterwards do not reach.
if {$spef ne ""} {
    read_spef $spef
}

# Guard the time unit
# Every figure below is in ps, as the kit's Liberty and the constraints are. Each grade's clk_core
# period is some 900 ps and would read under 1 in ns.
set core_period [get_property [get_clocks clk_core] period]
if {$core_period < 500 || $check_mode eq "shift" && $core_period < 9000} {
    puts "FAIL: clk_core period reads $core_period, not in ps"
    exit 1
}
