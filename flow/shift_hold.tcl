# Hold repair in scan shift

# Load a stage's database and time the scan shift mode alone, with the trees built
# The functional constraints are dropped with the mode, so that the shift constraints' port
# budgets count from the mean arrival over all registers, as the shift clocks reach them.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] clock_rules.tcl]
set stage $::env(SHIFT_STAGE)
load_design $stage.odb 1_2_yosys.sdc
# Keep out the threshold voltages that the layout's settings hold back from placement and the tree
# step, so that the repair puts a cell only where those settings allow it
if {$::env(REPAIR_DONT_USE) ne ""} {
    set_dont_use $::env(REPAIR_DONT_USE)
}
set_mode shift
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
tool_step foretell_extraction

# Note the cells present before the repair
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] 1
}

# Repair hold in shift, on the routed wires where there are some
if {$::env(SHIFT_ROUTED)} {
    tool_step repair_routed 5
} else {
    estimate_parasitics -placement

    # Complete the ends a few ps short with slower hold cells, then repair the rest
    # A hold cell's step may spend its functional setup slack down to 50 ps.
    source [file join [file dirname [info script]] hold_trim.tcl]
    set setup_slacks {}
    set listing [open $::env(REPORTS_DIR)/${stage}_hold_setup.txt]
    while {[gets $listing line] >= 0} {
        dict set setup_slacks {*}$line
    }
    close $listing
    lift_hold_cells $::env(SHIFT_HOLD_SLACK_MARGIN) 50 0 $setup_slacks
    tool_step_or repair_placed_hold [list repair_timing -hold -hold_margin $::env(SHIFT_HOLD_SLACK_MARGIN) -verbose] \
        $::env(SHIFT_HOLD_SLACK_MARGIN)

    # Trim this repair's hold cells, which the functional mode does not need
    trim_hold_cells [lmap name [hold_cell_names] {expr {[dict exists $before $name] ? [continue] : $name}}] \
        $::env(SHIFT_HOLD_SLACK_MARGIN)

    # Legalize the new cells
    detailed_placement
    check_placement -verbose
}
report_worst_slack -min

# List the cells that the repair added, for the hold-cell breakdown
set added {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added [$inst getName]
    }
}
set listing [open $::env(REPORTS_DIR)/${stage}_shift_hold_cells.txt w]
puts $listing [join $added \n]
close $listing
puts "Shift hold repair added [llength $added] cells"
write_db $::env(RESULTS_DIR)/$stage.odb
