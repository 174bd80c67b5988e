# Repair after routing

# Load the routed and filled layout with the trees built
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] clock_rules.tcl]
load_design 5_3_shift_windows.odb 1_2_yosys.sdc
# Keep out the threshold voltages that the layout's settings hold back from placement and the tree
# step, so that the repair puts a cell only where those settings allow it
if {$::env(REPAIR_DONT_USE) ne ""} {
    set_dont_use $::env(REPAIR_DONT_USE)
}
set ::clock_tree_built 1

# Extract the routed wires and read them back
proc extract_routed {label} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/5_4_eco_$label.spef
    write_spef $spef
    read_spef $spef
    file delete $spef
}

# Read a mode's constraints, on the extracted wires where the layout's settings ask for it
# The port budgets count from the register whose clock arrives nearest the mean, and the
# constraints choose it from the clock arrivals that the session has when they are read. The
# database that this step loads has no parasitics, so without the wires the choice falls elsewhere.
# On the layout of run r64 it fell on a macro's clock pin, whose early arrival at FF is 150.2 ps
# against 162.2 ps for the sign-off's reference, and the sample inputs read 12 ps less hold slack
# here than in the sign-off (16.5 against 28.5 ps on smp_data[1], on the sign-off's parasitics),
# so that this step padded them for a need that the sign-off does not see. On the extracted wires
# the choice is the register nearest the mean at both corners at once, 3.1 ps before the mean at FF
# on the same layout.
proc read_mode_constraints {sdc label} {
    if {$::env(PORT_REFERENCE_EXTRACTED)} {
        extract_routed $label
    }
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}
if {$::env(PORT_REFERENCE_EXTRACTED)} {
    set_propagated_clock [all_clocks]
    tool_step foretell_extraction
    read_mode_constraints $::env(RESULTS_DIR)/1_2_yosys.sdc reference
} else {
    read_mode_constraints $::env(RESULTS_DIR)/1_2_yosys.sdc reference
    tool_step foretell_extraction
}
set block [ord::get_db_block]
set report_name $::env(REPORTS_DIR)/5_4_eco.rpt
set report [open $report_name w]

# Write a line to the log and the report
proc note {text} {
    puts $text
    puts $::eco_report $text
}
set ::eco_report $report

# Record every instance's cell, to tell later what the repair changed
proc cell_map {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE_SPACER"} {
            dict set cells [$inst getName] [$master getName]
        }
    }
    return $cells
}

# Time the routed layout on extracted wires
proc time_routed {label} {
    extract_routed $label
    foreach side {max min} name {setup hold} {
        note [format "%-8s %-6s worst %8.1f ps, total negative %10.1f ps" $label $name \
            [sta::format_time [sta::worst_slack_cmd $side] 3] [sta::format_time [sta::total_negative_slack_cmd $side] 3]]
    }
}

# Time the routed layout before the repair
note "Repair after routing on [file tail $::env(RESULTS_DIR)]/5_3_shift_windows.odb, functional mode, both corners"
time_routed before
set before [cell_map]

# Repair setup and hold on the routed wires, fillers out of the way
# The hold margins of 6 ps in function and 7 ps in shift cover the sign-off's extraction, which
# reads hold up to 5.6 and 7.0 ps lower than this one (specification, Hold margins). Setup reads 7
# to 12 ps worse here than in the sign-off on the correlator's worst paths (10.6 against 22.1 ps in
# run r11, 18.6 against 25.5 ps in run r15), so the setup target of 20 ps stands for a sign-off
# setup margin of 25 ps with 2 ps to spare at the smaller gap.
remove_fillers

# Repair the scan-enable tree's slew first
# Both modes hold scan_en constant, so the repairs below never see the slew on its nets, which the
# sign-off judges all the same. Where the layout's settings ask for it, scan_en is freed and only
# the slew and capacitance limits are repaired. This comes ahead of the hold repairs, so that they
# see the wires that its routing moves (run r38 lost 10 ps of hold at FF with it last).
if {$::env(REPAIR_SCAN_ENABLE_LIMITS)} {
    unset_case_analysis [get_ports scan_en]
    note "Scan-enable tree with scan_en free: slew and capacitance limits alone"
    report_check_types -max_slew -max_capacitance -violators
    tool_step repair_routed_limits
    report_check_types -max_slew -max_capacitance -violators
    set_case_analysis 0 [get_ports scan_en]
    time_routed limits
}

# Complete the ends a few ps short with slower hold cells of the same footprint, then repair
# A step keeps the hold cell's setup slack at 30 ps or more.
source [file join [file dirname [info script]] hold_trim.tcl]
lift_hold_cells 6 30 1
tool_step repair_routed 6 20
time_routed after
set setup_slacks [hold_setup_slacks]

# Note the functional hold on the capture stage's hold cells, for their trim in shift below
if {$::env(ROUTED_HOLD_TRIM)} {
    set trim_names [capture_hold_cells]
    set trim_pins [lsort -unique [concat {*}[lmap name $trim_names {hold_cell_pins $name}]]]
    set function_slacks [corner_hold_slacks $trim_pins]
}

# Repair shift-mode hold the same way
# The functional constraints are dropped with the mode, so that the shift constraints' port
# budgets count from the mean arrival over all registers, as the shift clocks reach them.
set_mode shift
read_mode_constraints $::env(SHIFT_SDC_FILE) shift_reference
note "Shift mode"
time_routed shift_before

# Trim the capture stage's hold cells where the layout's settings ask for it
# The repairs here only add delay, so where the tree step padded the capture inputs beyond their
# routed need, the cells step down while both modes keep their margins at both corners, and the
# nets whose pins moved are routed again. The timer estimates a net that a removal joins until it
# is routed, and the estimate can read hold a few ps high, so the shift repair below completes
# the ends that the new wiring leaves short.
if {$::env(ROUTED_HOLD_TRIM)} {
    set offsets [slack_offsets $function_slacks [corner_hold_slacks $trim_pins]]
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    global_route -start_incremental
    lassign [trim_routed_hold_cells $trim_names 7 6 $offsets] trimmed steps removed nets
    note "Trimmed $trimmed of [llength $trim_names] capture hold cells by $steps steps and took out $removed"
    foreach name $nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_trim_drc.rpt -verbose 1
    note "Routed [llength $nets] nets again"
    time_routed trimmed

    # Estimate the functional hold of the pins that remain
    set remaining [lmap pin $trim_pins {expr {[llength [get_pins -quiet $pin]] ? $pin : [continue]}}]
    set worst {}
    dict for {pin corners} [corner_hold_slacks $remaining] {
        dict for {corner slack} $corners {
            set estimate [expr {$slack + [dict get $offsets $pin $corner]}]
            if {![dict exists $worst $corner] || $estimate < [dict get $worst $corner]} {
                dict set worst $corner $estimate
            }
        }
    }
    dict for {corner slack} $worst {
        note [format "Functional hold on the trimmed cells' pins at the %s corner, estimated: worst %.1f ps" $corner $slack]
    }
}
lift_hold_cells 7 30 1 $setup_slacks
tool_step repair_routed 7
time_routed shift_after

# Say plainly what the repair changed
set after [cell_map]
set added {}
set resized 0
dict for {name cell} $after {
    if {![dict exists $before $name]} {
        regexp {^[a-z_]+} $name prefix
        dict incr added $prefix
    } elseif {[dict get $before $name] ne $cell} {
        incr resized
    }
}
set removed 0
dict for {name cell} $before {
    if {![dict exists $after $name]} {
        incr removed
    }
}
if {[dict size $added] == 0 && $resized == 0 && $removed == 0} {
    note "Nothing needed repair"
} else {
    dict for {prefix count} $added {
        note "Added $count cells named $prefix*"
    }
    note "Resized $resized cells, removed $removed"
}
note [format "Cells before %d, after %d (fillers apart)" [dict size $before] [dict size $after]]
close $report

# Fill the rows again and save the stage
filler_placement $::env(FILL_CELLS)
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
