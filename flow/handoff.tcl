# Hand-off views of one corner

set corner $::env(HANDOFF_CORNER)

# Read this corner alone
# Keep one corner to a session, because a timer with both loaded gives the fast model the slow
# corner's clock to output.
switch $corner {
    ss {set libraries $::env(SLOW_LIB_FILES)}
    ff {set libraries $::env(FAST_LIB_FILES)}
    default {error "unknown corner $corner"}
}
foreach library $libraries {
    read_liberty $library
}

# Load the final layout, its extraction and the resolved constraints without driving cells
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Write the timing model
write_timing_model -library_name ppe_$corner -cell_name ppe $::env(HANDOFF_LIBERTY)
puts "Timing model in $::env(HANDOFF_LIBERTY)"

# Write the abstract in one session only
if {[info exists ::env(HANDOFF_LEF)] && $::env(HANDOFF_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
    puts "Abstract in $::env(HANDOFF_LEF)"
}
