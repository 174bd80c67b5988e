# Before global routing

source [file join [file dirname [info script]] clock_rules.tcl]

# Have the estimates on global routes foretell the extraction, as in the clock tree step
tool_step foretell_extraction
