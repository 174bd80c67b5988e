# Shift windows: threshold voltages of the divided trees' clock cells

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 1_2_yosys.sdc
set block [ord::get_db_block]

# Swap each listed cell to its twin, which must share its footprint
set listing [open $::env(REPORTS_DIR)/5_3_shift_windows.txt]
set count 0
while {[gets $listing line] >= 0} {
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "shift windows: no instance $name or cell $master_name"
    }
    set old [$inst getMaster]
    if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
        error "shift windows: $master_name does not share the footprint of [$old getName] at $name"
    }
    # The bypass taps are kept from every repair, but their threshold voltage is the stage's to set
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $held
    puts "$name: [$old getName] to $master_name"
    incr count
}
close $listing
puts "Swapped $count clock cells for the shift windows"

orfs_write_db $::env(RESULTS_DIR)/5_3_shift_windows.odb
