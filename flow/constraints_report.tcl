# Constraints of one mode as a stage reads them

set database $::env(CONSTRAINTS_DATABASE)
set mode $::env(CONSTRAINTS_MODE)

# Read the stage's database and the mode's constraints, each from where the flow's hooks take it
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/$database.odb
switch $mode {
    func {set constraints $::env(RESULTS_DIR)/1_2_yosys.sdc}
    shift {set constraints $::env(SHIFT_SDC_FILE)}
    default {error "unknown mode $mode"}
}
read_sdc $constraints

# Write the constraints as the timer holds them
set written $::env(REPORTS_DIR)/constraints_${database}_$mode.sdc
write_sdc -no_timestamp $written
set stream [open $written]
set statements [split [regsub -all {\\\n\s*} [read $stream] " "] \n]
close $stream

# Print clk_core's period and the bound of every set_max_delay
set period [get_property [get_clocks clk_core] period]
puts [format "%s at %s: clk_core period %.2f ps, read from %s" $mode $database $period $constraints]
set bounds {}
foreach statement $statements {
    if {[regexp {^set_max_delay\s.*\s(-?[\d.]+)$} $statement -> bound]} {
        lappend bounds [format %.2f $bound]
    }
}
if {[llength $bounds] == 0} {
    error "$mode: no set_max_delay in $written"
}
foreach bound [lsort -unique $bounds] {
    puts [format "%s at %s: %d set_max_delay bounds of %s ps" $mode $database [llength [lsearch -all $bounds $bound]] \
        $bound]
}
puts "Constraints as read in $written"
