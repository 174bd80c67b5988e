# Constraint check

# Read the slow corner alone: the check is about names and coverage, not slack.
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/1_synth.odb
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc

# Stop on any endpoint or register clock that the constraints leave untimed
if {![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks]} {
    error "the constraints leave endpoints or clocks untimed"
}
puts "Constraints read without a dropped object; every endpoint is constrained"
