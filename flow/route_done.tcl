# After detailed routing

source [file join [file dirname [info script]] clock_rules.tcl]

# Repair what the routed wires leave of setup and hold, on extracted parasitics
# The margin covers the difference between this extraction and the sign-off's.
tool_step repair_routed 5
