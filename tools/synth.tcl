# Marigold-PPE synthesis

set out $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# Slow corner libraries, macros last
read_liberty -cache $out/liberty_cache {*}$::env(SYNTH_LIBERTY)
read_lef {*}$::env(SYNTH_LEF)
flow_source $::env(SYNTH_WIRE_RC)

# Bar the cells that the flow must not use
# Flops map to DFFHQNx1 alone, since scan later swaps each one for an SDFHx1 in its place.
set_dont_use {DFF* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
unset_dont_use {DFFHQNx1_ASAP7_75t_R ICGx1_ASAP7_75t_R}

# Read the design
set_flatten_separator /
set_keep_hierarchy -all -across
read_rtl -top ppe -parameter REPLAY_WIDTH=$::env(REPLAY_WIDTH) \
    {*}[lmap folder $::env(SYNTH_INCLUDE) {list -include $folder}] \
    {*}[lmap name $::env(SYNTH_DEFINES) {list -define $name}] \
    {*}$::env(SYNTH_SOURCES)

# Keep every register of the text, stored as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n presetn}

read_sdc -read_dir $::env(SYNTH_SDC_HELPER_DIR) $::env(SYNTH_SDC)

# Time the ports from the registers' clock edge, since the budgets count from the mean arrival there
# The divided trees end about 70 ps after clk_core's, which crossings between them lose or gain.
set_clock_latency 0 [get_clocks {clk_core pclk}]
set_clock_latency 70 [get_clocks {clk_half clk_qtr}]

# Keep the clock muxes and clock gates as written
# The divided clocks are defined on the mux outputs, and a gate that is always open is otherwise
# removed.
set_dont_touch [get_cells {u_clock_reset/u_half_mux u_clock_reset/u_qtr_mux}]
set_dont_touch [get_cells -hierarchical *u_icg]

# Build the operators and the kept modules' borders as an earlier run did, where SYNTH_LIKE and
# SYNTH_BORDERS name what that run wrote: a small change of the text then leaves the unchanged logic
# mapped as before, so that a netlist patched on the earlier layout can be proved against this one
set like {}
foreach {variable option} {SYNTH_LIKE -like SYNTH_BORDERS -borders} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        lappend like $option $::env($variable)
    }
}
synthesize -stages $out/stages {*}$like

# Write the netlist and reports
write_netlist -flat -paths $out/ppe_synth.v
write_register_record -flat $out/ppe_synth.registers.tsv
report_results > $out/ppe_synth.results.txt
report_cell_usage -flat > $out/ppe_synth.cells.txt
report_checks -path_count 20 > $out/ppe_synth.paths.txt
report_estimate -path_count 4 > $out/ppe_synth.estimate.txt
report_choices > $out/ppe_synth.choices.txt
report_borders > $out/ppe_synth.borders.txt

# List the registers of the text that have no flop of their own
set record [open $out/ppe_synth.registers.tsv]
set removed [open $out/ppe_synth.removed.txt w]
set lost 0
foreach line [split [read $record] \n] {
    set fields [split $line \t]
    if {[llength $fields] > 2 && [string index $line 0] ne "#" && [lindex $fields 1] ne "kept"} {
        puts $removed [join [lrange $fields 0 1] " "]
        incr lost
    }
}
close $record
close $removed
puts "Registers without a flop of their own: $lost, listed in $out/ppe_synth.removed.txt"

# Count cells by unit
set counts [dict create]
set netlist [open $out/ppe_synth.v]
foreach line [split [read $netlist] \n] {
    if {[regexp {^\s+([A-Za-z]\w*)\s+\\?(\S+)\s*\(} $line -> cell name] && $cell ni {module input output wire}} {
        set unit [expr {[string first / $name] < 0 ? "top" : [lindex [split $name /] 0]}]
        dict incr counts $unit
    }
}
close $netlist
set table [open $out/ppe_synth.units.txt w]
set total 0
foreach unit [lsort [dict keys $counts]] {
    puts $table [format "%-20s %8d" $unit [dict get $counts $unit]]
    incr total [dict get $counts $unit]
}
puts $table [format "%-20s %8d" total $total]
close $table
puts "Cells by unit in $out/ppe_synth.units.txt, $total in all"
