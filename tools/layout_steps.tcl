# Layout steps with laypnr's own commands

# The flow's hooks call these procedures where they exist. Under another OpenROAD-based tool the
# hooks leave the steps out and say so.

# Have estimates foretell extraction by the platform's rules
proc foretell_extraction {} {
    set_extraction_rules_file -flow $::env(RCX_RULES)
}

# Even out the standing clock trees by skew alone
proc even_clock_trees {max_skew} {
    repair_clock_tree -max_skew $max_skew -no_timing
}

# Repair setup and hold on the routed wires, routing and extracting again as needed
proc repair_routed {hold_margin {setup_margin 0}} {
    repair_routed_timing -hold_margin $hold_margin -setup_margin $setup_margin \
        -extract_args [list -ext_model_file $::env(RCX_RULES)]
}
