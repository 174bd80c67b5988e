# After the first global placement

source [file join [file dirname [info script]] scan_stitch.tcl]

# Stop on any endpoint or register clock that the constraints leave untimed
if {![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks]} {
    error "the constraints leave endpoints or clocks untimed"
}
puts "Every endpoint is constrained"

source [file join [file dirname [info script]] spare_cells.tcl]
