# Layout steps with laypnr's own commands

# The flow's hooks call these procedures where they exist. Under another OpenROAD-based tool the
# hooks leave the steps out and say so, and repair with the stock commands where a step repairs.

# Have estimates foretell extraction by the platform's rules
proc foretell_extraction {} {
    set_extraction_rules_file -flow $::env(RCX_RULES)
}

# Even out the standing clock trees by skew alone
proc even_clock_trees {max_skew} {
    repair_clock_tree -max_skew $max_skew -no_timing
}

# Repair setup and hold on the routed wires, routing and extracting again as needed
# Only the ends that miss the hold margin are padded.
proc repair_routed {hold_margin {setup_margin 0}} {
    repair_routed_timing -hold_margin $hold_margin -setup_margin $setup_margin \
        -extract_args [list -ext_model_file $::env(RCX_RULES)] -hold_args [list -hold_missed_only]
}

# Repair slew and capacitance alone on the routed wires, 5% inside the limits, with no hold repair
proc repair_routed_limits {} {
    repair_routed_timing -skip_hold -extract_args [list -ext_model_file $::env(RCX_RULES)] \
        -design_args [list -slew_margin 5 -cap_margin 5]
}

# Repair setup and hold after the tree, padding only the ends that miss the hold margin
proc repair_placed {} {
    repair_timing_helper -hold_missed_only
}

# Repair hold alone after the tree, the same way
proc repair_placed_hold {hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only -verbose
}

# Route the nets that have no wire, with every other net held as special wiring
# Antennas are cured by metal bridges alone, so that the route adds no cell, and the held design
# carries no timing.
proc route_eco_nets {seed drc_report} {
    detailed_route -or_seed $seed -bridge_antennas -no_timing -verbose 1 -output_drc $drc_report
}

# Count the wiring's opens, dead ends and rings by metal alone
proc count_wiring_faults {} {
    return [check_wiring -verbose]
}
