# Spare cell clusters

# The flow sources hooks inside a procedure, so the names that the procedures below share are global.
global spare_block spare_db spare_unit spare_rows spare_row_height spare_site_width spare_keepouts \
    spare_cluster_width spare_total_width spare_master_of spare_roles spare_control_patterns spare_control_exclude \
    spare_reach_step spare_dont_touch spare_count spare_centres
set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_unit [$spare_block getDbUnitsPerMicron]

# Cluster contents
# Each entry is a role and a master. The flop goes into every other cluster. The gates are LVT
# and the four-input gates of the stronger size, because a late fix joins paths that are already
# built, over wires of up to 30 um: NOR4xp25 took 200 ps on such a wire at SS. The other gates are
# small, to keep the spares under 2% of the cell area.
set spare_roles {
    tie_low   TIELOx1_ASAP7_75t_R
    tie_high  TIEHIx1_ASAP7_75t_R
    inv_small INVx1_ASAP7_75t_L
    inv_large INVx3_ASAP7_75t_L
    buf_small BUFx2_ASAP7_75t_L
    buf_large BUFx3_ASAP7_75t_L
    nand2     NAND2xp5_ASAP7_75t_L
    nor2      NOR2xp33_ASAP7_75t_L
    and2      AND2x2_ASAP7_75t_L
    or2       OR2x2_ASAP7_75t_L
    nand4_0   NAND4xp75_ASAP7_75t_L
    nand4_1   NAND4xp75_ASAP7_75t_L
    nor4_0    NOR4xp75_ASAP7_75t_L
    nor4_1    NOR4xp75_ASAP7_75t_L
    aoi22     AOI22xp5_ASAP7_75t_L
    oai22     OAI22xp5_ASAP7_75t_L
    xor2      XOR2xp5_ASAP7_75t_L
    xnor2     XNOR2xp5_ASAP7_75t_L
    hold      HB1xp67_ASAP7_75t_R
    flop      SDFHx1_ASAP7_75t_R
}

# Units whose control logic gets the finer grid
set spare_control_patterns {u_capture/* u_sched_queue/* u_apb/* u_sequencer/* u_output/*}
set spare_control_exclude {u_capture/bus_*}

proc microns {value} {
    return [expr {double($value) / $::spare_unit}]
}

proc is_control {name} {
    foreach pattern $::spare_control_exclude {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    foreach pattern $::spare_control_patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Find the rows and the macros with their halos
set spare_rows {}
foreach row [$spare_block getRows] {
    set box [$row getBBox]
    lappend spare_rows [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
        [$row getOrient] [$row getSite]]
}
set spare_rows [lsort -real -index 1 $spare_rows]
set spare_row_height [expr {[lindex $spare_rows 0 3] - [lindex $spare_rows 0 1]}]
set spare_site_width [microns [[lindex $spare_rows 0 5] getWidth]]

set spare_keepouts {}
foreach inst [$spare_block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set grow_x [expr {$halo eq "NULL" ? 2.16 : [microns [$halo xMin]]}]
    set grow_y [expr {$halo eq "NULL" ? 1.08 : [microns [$halo yMin]]}]
    lappend spare_keepouts [list [expr {[microns [$box xMin]] - $grow_x}] [expr {[microns [$box yMin]] - $grow_y}] \
        [expr {[microns [$box xMax]] + $grow_x}] [expr {[microns [$box yMax]] + $grow_y}]]
}
set core [$spare_block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
puts [format "Spare grid over core %.2f %.2f to %.2f %.2f, %d rows, %d macro keep-outs" \
    $core_x0 $core_y0 $core_x1 $core_y1 [llength $spare_rows] [llength $spare_keepouts]]

# Width of a cluster, laid over two rows
set spare_master_of [dict create]
set half_width 0.0
set spare_total_width 0.0
foreach {role name} $spare_roles {
    set master [$spare_db findMaster $name]
    if {$master eq "NULL"} {
        error "spare master $name not found"
    }
    dict set spare_master_of $role $master
    set spare_total_width [expr {$spare_total_width + [microns [$master getWidth]]}]
}
set spare_cluster_width [expr {ceil(($spare_total_width / 2.0 + 0.5) / $spare_site_width) * $spare_site_width}]

# A cluster fits where two stacked rows cover its width clear of every keep-out
# It returns the upper row's index, or -1.
proc cluster_fits {x row_index} {
    lassign [lindex $::spare_rows $row_index] left bottom right top
    set x_end [expr {$x + $::spare_cluster_width}]
    if {$left > $x + 0.001 || $right < $x_end - 0.001} {
        return -1
    }
    set y_end [expr {$bottom + 2 * $::spare_row_height}]
    foreach box $::spare_keepouts {
        lassign $box box_left box_bottom box_right box_top
        if {$x < $box_right && $x_end > $box_left && $bottom < $box_top && $y_end > $box_bottom} {
            return -1
        }
    }
    for {set index [expr {$row_index + 1}]} {$index < [llength $::spare_rows]} {incr index} {
        lassign [lindex $::spare_rows $index] row_left row_bottom row_right
        if {$row_bottom > $top + 0.001} {
            break
        }
        if {abs($row_bottom - $top) < 0.001 && $row_left <= $x + 0.001 && $row_right >= $x_end - 0.001} {
            return $index
        }
    }
    return -1
}

# Nearest fitting spot to a grid point, searched outward up to half a pitch
proc nearest_spot {x y reach} {
    set best {}
    set best_distance 1e9
    for {set index 0} {$index < [llength $::spare_rows]} {incr index} {
        set row_bottom [lindex $::spare_rows $index 1]
        set dy [expr {$row_bottom + $::spare_row_height - $y}]
        if {abs($dy) > $reach} {
            continue
        }
        lassign [lindex $::spare_rows $index] row_left
        for {set step -40} {$step <= 40} {incr step} {
            set left [expr {$x - $::spare_cluster_width / 2.0 + $step * 0.5 * $::spare_reach_step}]
            set left [expr {$row_left + round(($left - $row_left) / $::spare_site_width) * $::spare_site_width}]
            set dx [expr {$left + $::spare_cluster_width / 2.0 - $x}]
            set distance [expr {hypot($dx, $dy)}]
            if {$distance >= $best_distance || $distance > $reach} {
                continue
            }
            set upper [cluster_fits $left $index]
            if {$upper >= 0} {
                set best [list $left $index $upper]
                set best_distance $distance
            }
        }
    }
    return $best
}

# Control logic by tile of the coarse grid
set spare_pitch $::env(SPARE_PITCH)
set spare_control_pitch $::env(SPARE_CONTROL_PITCH)
set spare_reach_step [expr {$spare_pitch / 40.0}]
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_pitch))}]
set tiers [expr {int(ceil(($core_y1 - $core_y0) / $spare_pitch))}]
set control_count [dict create]
set cell_count [dict create]
foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    lassign [$inst getLocation] x y
    set column [expr {int(([microns $x] - $core_x0) / $spare_pitch)}]
    set tier [expr {int(([microns $y] - $core_y0) / $spare_pitch)}]
    dict incr cell_count "$column $tier"
    if {[is_control [string map {\\/ /} [$inst getName]]]} {
        dict incr control_count "$column $tier"
    }
}

# Grid points: the coarse pitch, and the finer pitch in tiles where control logic is a quarter or more
set points {}
for {set column 0} {$column < $columns} {incr column} {
    for {set tier 0} {$tier < $tiers} {incr tier} {
        set cells [expr {[dict exists $cell_count "$column $tier"] ? [dict get $cell_count "$column $tier"] : 0}]
        set control [expr {[dict exists $control_count "$column $tier"] ? [dict get $control_count "$column $tier"] : 0}]
        set tile_x0 [expr {$core_x0 + $column * $spare_pitch}]
        set tile_y0 [expr {$core_y0 + $tier * $spare_pitch}]
        if {$cells > 0 && $control >= 0.25 * $cells} {
            set pitch $spare_control_pitch
        } else {
            set pitch $spare_pitch
        }
        for {set x [expr {$core_x0 + $pitch / 2.0}]} {$x < $core_x1} {set x [expr {$x + $pitch}]} {
            if {$x < $tile_x0 || $x >= $tile_x0 + $spare_pitch} {
                continue
            }
            for {set y [expr {$core_y0 + $pitch / 2.0}]} {$y < $core_y1} {set y [expr {$y + $pitch}]} {
                if {$y < $tile_y0 || $y >= $tile_y0 + $spare_pitch} {
                    continue
                }
                lappend points [list $x $y $pitch]
            }
        }
    }
}

# Snap each point to a fitting spot, and drop a spot that lands within half a pitch of a kept one
set spots {}
foreach point $points {
    lassign $point x y pitch
    set spot [nearest_spot $x $y [expr {$pitch / 2.0}]]
    if {$spot eq ""} {
        continue
    }
    lassign $spot left index upper
    set centre_x [expr {$left + $spare_cluster_width / 2.0}]
    set centre_y [expr {[lindex $spare_rows $index 1] + $spare_row_height}]
    set crowded 0
    foreach kept $spots {
        lassign $kept kept_x kept_y kept_pitch
        if {hypot($kept_x - $centre_x, $kept_y - $centre_y) < 0.5 * min($pitch, $kept_pitch)} {
            set crowded 1
            break
        }
    }
    if {!$crowded} {
        lappend spots [list $centre_x $centre_y $pitch $left $index $upper]
    }
}

# Place one cluster: half the cells in each row, inputs tied, outputs open
set spare_dont_touch {}
set spare_count 0
set spare_centres {}
proc place_cluster {left index upper} {
    global spare_block spare_unit spare_rows spare_roles spare_master_of spare_total_width spare_dont_touch spare_count \
        spare_centres
    set cluster [llength $spare_centres]
    set prefix [format "spare_%03d" $cluster]
    set low [odb::dbNet_create $spare_block ${prefix}_low]
    set high [odb::dbNet_create $spare_block ${prefix}_high]
    $low setSigType SIGNAL
    $high setSigType SIGNAL
    set x [list $left $left]
    set row_cursor 0
    set placed_width 0.0
    foreach {role name} $spare_roles {
        if {$role eq "flop" && $cluster % 2 != 0} {
            continue
        }
        set master [dict get $spare_master_of $role]
        set inst [odb::dbInst_create $spare_block $master ${prefix}_$role]
        set row [lindex $spare_rows [lindex [list $index $upper] $row_cursor]]
        set cursor [lindex $x $row_cursor]
        $inst setOrient [lindex $row 4]
        $inst setLocation [expr {round($cursor * $spare_unit)}] [expr {round([lindex $row 1] * $spare_unit)}]
        $inst setPlacementStatus PLACED
        lset x $row_cursor [expr {$cursor + [microns [$master getWidth]]}]
        set placed_width [expr {$placed_width + [microns [$master getWidth]]}]
        if {$row_cursor == 0 && $placed_width >= $spare_total_width / 2.0} {
            set row_cursor 1
        }
        incr spare_count

        # Tie every input: the flop's to the low net, the gates' alternately high and low
        set input 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            if {$role eq "flop" || ($spare_count + $input) % 2 == 0} {
                odb::dbITerm_connect [$inst findITerm [$mterm getName]] $low
            } else {
                odb::dbITerm_connect [$inst findITerm [$mterm getName]] $high
            }
            incr input
        }
        if {$role eq "tie_low"} {
            odb::dbITerm_connect [$inst findITerm L] $low
        } elseif {$role eq "tie_high"} {
            odb::dbITerm_connect [$inst findITerm H] $high
        }
        if {$role ne "flop"} {
            lappend spare_dont_touch $inst
        }
    }
    lappend spare_centres [list [expr {$left + $::spare_cluster_width / 2.0}] [expr {[lindex $spare_rows $index 1] + $::spare_row_height}]]
    return $prefix
}

# Grid clusters
foreach spot $spots {
    lassign $spot centre_x centre_y pitch left index upper
    set prefix [place_cluster $left $index $upper]
    puts [format "  %s at %7.2f %7.2f, grid pitch %4.1f" $prefix $centre_x $centre_y $pitch]
}
set grid_clusters [llength $spare_centres]

# Registers: every flop and latch but the spares
set registers {}
foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match spare_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {[microns [$box xMin]] / 2.0 + [microns [$box xMax]] / 2.0}]
    set y [expr {[microns [$box yMin]] / 2.0 + [microns [$box yMax]] / 2.0}]
    set inside 0
    foreach keepout $spare_keepouts {
        lassign $keepout box_left box_bottom box_right box_top
        if {$x > $box_left && $x < $box_right && $y > $box_bottom && $y < $box_top} {
            set inside 1
        }
    }
    if {$inside} {
        continue
    }
    lappend registers [list [$inst getName] [expr {[microns [$box xMin]] / 2.0 + [microns [$box xMax]] / 2.0}] \
        [expr {[microns [$box yMin]] / 2.0 + [microns [$box yMax]] / 2.0}]]
}

# Nearest cluster and clusters within reach of each register
# Two patches of a 16-bit compare and its gate take eight 4-input gates of one kind and two of the
# other, which is four clusters of two NAND4 and two NOR4 within the reach.
set spare_nearest $::env(SPARE_NEAREST)
set spare_reach $::env(SPARE_REACH)
set spare_clusters_in_reach $::env(SPARE_CLUSTERS_IN_REACH)
set nearest {}
set in_reach {}
foreach register $registers {
    lassign $register name x y
    set best 1e9
    set count 0
    foreach centre $spare_centres {
        set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
        set best [expr {min($best, $distance)}]
        if {$distance <= $spare_reach} {
            incr count
        }
    }
    lappend nearest $best
    lappend in_reach $count
}

# Fill the gaps: a cluster beside the register worst served, first by distance, then by capacity
set unserved {}
while {1} {
    set worst -1
    set worst_need 0.0
    for {set i 0} {$i < [llength $registers]} {incr i} {
        if {$i in $unserved} {
            continue
        }
        set need 0.0
        if {[lindex $nearest $i] > $spare_nearest} {
            set need [expr {1000.0 + [lindex $nearest $i]}]
        } elseif {[lindex $in_reach $i] < $spare_clusters_in_reach} {
            set need [expr {$spare_clusters_in_reach - [lindex $in_reach $i]}]
        }
        if {$need > $worst_need} {
            set worst $i
            set worst_need $need
        }
    }
    if {$worst < 0} {
        break
    }
    lassign [lindex $registers $worst] name x y
    set spot [nearest_spot $x $y [expr {$spare_nearest / 2.0}]]
    if {$spot eq ""} {
        lappend unserved $worst
        continue
    }
    set prefix [place_cluster {*}$spot]
    lassign [lindex $spare_centres end] centre_x centre_y
    puts [format "  %s at %7.2f %7.2f, beside %s" $prefix $centre_x $centre_y [string map {\\/ /} $name]]
    for {set i 0} {$i < [llength $registers]} {incr i} {
        lassign [lindex $registers $i] name x y
        set distance [expr {hypot($centre_x - $x, $centre_y - $y)}]
        lset nearest $i [expr {min([lindex $nearest $i], $distance)}]
        if {$distance <= $spare_reach} {
            lset in_reach $i [expr {[lindex $in_reach $i] + 1}]
        }
    }
}

# Keep repair off the spare gates and their tie nets
foreach inst $spare_dont_touch {
    $inst setDoNotTouch 1
}
foreach net [$spare_block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
set farthest [tcl::mathfunc::max {*}$nearest]
set fewest [tcl::mathfunc::min {*}$in_reach]
puts [format "Placed %d spare clusters of %d cells: %d on the grid (%.1f um, %.1f um over control logic), %d beside registers" \
    [llength $spare_centres] $spare_count $grid_clusters $spare_pitch $spare_control_pitch \
    [expr {[llength $spare_centres] - $grid_clusters}]]
puts [format "Every register within %.1f um of a cluster, and at least %d clusters within %.1f um (%d registers)" \
    $farthest $fewest $spare_reach [llength $registers]]
if {[llength $unserved] > 0} {
    puts "No spot for a cluster beside [llength $unserved] registers:"
    foreach i [lrange $unserved 0 9] {
        lassign [lindex $registers $i] name x y
        puts [format "  %s at %.2f %.2f, %.1f um from a cluster, %d clusters in reach" [string map {\\/ /} $name] \
            $x $y [lindex $nearest $i] [lindex $in_reach $i]]
    }
}
