# Design rules, antennas and wiring of an ECO's routed DEF

# Read the layout tool's own steps, where the make include names them
if {[info exists ::env(LAYOUT_STEPS_TCL)]} {
    source $::env(LAYOUT_STEPS_TCL)
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_FINAL_DEF)

# Check every wire against the router's rules
set drc_report $::env(ECO_WORK)/eco_final_drc.rpt
drt::check_drc -output_file $drc_report
set stream [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
puts "Router DRC violations in the whole layout: $violations"

# Check the antenna rules
set antennas [check_antennas -report_file $::env(ECO_WORK)/eco_final_antennas.rpt]
puts "Antenna violations in the whole layout: $antennas"

# Check the wiring for opens by metal alone
# Without the tool's own step the check can't run, and that fails the layout.
if {[info commands count_wiring_faults] eq ""} {
    error "the layout tool offers no wiring check (count_wiring_faults)"
}
set faults [count_wiring_faults]
puts "Wiring faults in the whole layout: $faults"

set failures {}
foreach {count what} [list $violations "DRC violations" $antennas "antenna violations" $faults "wiring faults"] {
    if {$count > 0} {
        lappend failures "$count $what"
    }
}
if {$failures ne ""} {
    error "$::env(ECO_FINAL_DEF): [join $failures {, }]"
}
