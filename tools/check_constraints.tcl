# Constraint check under laypnr

# Judge the run by its constraints alone: clocks reach every register and every endpoint is timed.
# Slack is not judged before placement.
check_run {clocked timed}
source [file join [file dirname [info script]] .. flow check_constraints.tcl]
