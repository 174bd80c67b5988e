# Scan flop swap

# Each DFFHQN becomes the SDFH of the same drive and threshold. Both give QN as the inverse of the
# captured bit, so the functional polarity stays as synthesized; SI stays open until the chains are
# stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "no scan flop for $master_name"
    }

    # Note the pins' nets, then rebuild the instance under its own name
    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN} {
        set net [dict get $nets $pin]
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

# Put the clock gates' test enables on scan_en
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set old_net [$test_enable getNet]
    if {$old_net ne $scan_enable} {
        set old_name [expr {$old_net eq "NULL" ? "nothing" : [$old_net getName]}]
        puts "Clock gate [$inst getName] had its test enable on $old_name; moved to scan_en"
        $test_enable disconnect
        $test_enable connect $scan_enable
    }
    incr gates
}

# Every flop must now be a scan flop
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFF* $master_name] || [string match DHL* $master_name] || [string match DLL* $master_name]} {
        error "[$inst getName] is a $master_name, which has no scan form"
    }
}
puts "Scan swap: $swapped flops to SDFH, $gates clock gates with scan_en on SE"

# Read the constraints again
# Exceptions that named a swapped flop were dropped with the old instance; reading the file again
# puts them on the new one under the same name.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
