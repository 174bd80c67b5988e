# Hand-off views of one corner

set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_OUTPUT)

# Read this corner alone
# Keep one corner to a session, because a timer with both loaded can give the fast model the slow
# corner's clock to output.
switch $corner {
    slow {set libraries $::env(SLOW_LIB_FILES)}
    fast {set libraries $::env(FAST_LIB_FILES)}
    default {error "unknown corner $corner"}
}
foreach library $libraries {
    read_liberty $library
}

# Load the final layout
read_db $::env(HANDOFF_DATABASE)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# Write the timing model
write_timing_model -library_name ppe_$corner -cell_name ppe $output/ppe_$corner.lib
puts "Timing model in $output/ppe_$corner.lib"

# Write the abstract in one session only
if {[info exists ::env(HANDOFF_LEF)] && $::env(HANDOFF_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
    puts "Abstract in $::env(HANDOFF_LEF)"
}
