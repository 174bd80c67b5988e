# Mean clock arrivals for the hand-off constraints

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

# Read this corner alone
switch $corner {
    ss {set libraries $::env(SLOW_LIB_FILES)}
    ff {set libraries $::env(FAST_LIB_FILES)}
    default {error "unknown corner $corner"}
}
foreach library $libraries {
    read_liberty $library
}

# Load the final layout and its extraction at this corner
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)

# Read the mode's constraints with the tree built
# The port budgets then count from the mean clock arrival at the registers, as in the sign-off.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# Write each clock's mean arrival
set output [open $::env(HANDOFF_ARRIVALS) w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set mean [mean_clock_arrival $name]
    if {$mean <= 0} {
        error "$name has no measured arrival in $mode at $corner"
    }
    puts $output [format "%s %.2f" $name $mean]
    puts [format "%s %s: %s mean arrival %.2f ps" $mode $corner $name $mean]
}
close $output
