# Floorplan rules shared by the layout scripts

# Site width, row height and the grid that both share with the M4 tracks
set ::site_width 0.054
set ::row_height 0.27
set ::macro_grid 2.16

# Channel between the two columns of sample-buffer macros
# It holds the capture registers, the write fan-out to both halves and the replay staging (about
# 660 um2), and up to five BUFx2 hold buffers on each of the 1,052 macro inputs (380 um2). That
# fills 70% of 16.2 um of rows along the block's 94 um, and each side adds a 2.16 um row halo.
set ::channel_width 20.52

proc box_microns {box} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] \
        [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
}

proc core_box {} {
    return [box_microns [[ord::get_db_block] getCoreArea]]
}

proc die_box {} {
    return [box_microns [[ord::get_db_block] getDieArea]]
}

# Round a coordinate down or to the nearest step of a grid that starts at origin
proc grid_floor {value origin step} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc grid_round {value origin step} {
    return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc macro_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($unit)}] [expr {[$master getHeight] / double($unit)}]]
}

# Site of each macro: instance name, master, lower-left corner in microns and orientation
proc macro_sites {} {
    lassign [core_box] x0 y0 x1 y1
    lassign [die_box] die_x0 die_y0 die_x1 die_y1
    set middle [expr {($die_y0 + $die_y1) / 2.0}]
    lassign [macro_size fakeram7_64x256] buffer_width buffer_height
    lassign [macro_size fakeram7_128x64] small_width small_height

    # Sample buffer: 2x2 block against the west edge, centred on the clk_core pin
    # The upper row starts on the next grid step above the lower macros.
    set row_step [expr {ceil($buffer_height / $::macro_grid - 1e-6) * $::macro_grid}]
    set block_height [expr {$row_step + $buffer_height}]
    set lower [grid_round [expr {$middle - $block_height / 2.0}] $y0 $::macro_grid]
    set upper [expr {$lower + $row_step}]
    set east_column [grid_floor [expr {$x0 + $buffer_width + $::channel_width}] $x0 $::site_width]
    set sites {}
    lappend sites u_sbuf_b0 fakeram7_64x256 $x0 $lower MY
    lappend sites u_sbuf_a0 fakeram7_64x256 $x0 $upper MY
    lappend sites u_sbuf_b1 fakeram7_64x256 $east_column $lower R0
    lappend sites u_sbuf_a1 fakeram7_64x256 $east_column $upper R0

    # Preamble store: stacked against the east edge at the middle, beside the accumulators
    # One grid step between the two keeps their facing supply pins from sharing vias.
    set east [grid_floor [expr {$x1 - $small_width}] $x0 $::site_width]
    set pair_step [expr {$small_height + $::macro_grid}]
    set preamble [grid_round [expr {$middle - ($pair_step + $small_height) / 2.0}] $y0 $::macro_grid]
    lappend sites u_pre_0 fakeram7_128x64 $east $preamble R0
    lappend sites u_pre_1 fakeram7_128x64 $east [expr {$preamble + $pair_step}] R0

    # Seed table: north-east corner, beside the solver
    set seed [grid_floor [expr {$y1 - $small_height}] $y0 $::macro_grid]
    lappend sites u_seed fakeram7_128x64 $east $seed R0
    return $sites
}

# Bumps over the die: each rail on a 50 um square pitch, VDD and VSS offset by half a pitch
# Returns net, x and y of each bump centre. The lattice takes as many places as fit with the 16 um
# pads inside the die, centred, so the rail on the outer places can get more bumps than the other.
set ::bump_pitch 50.0
set ::bump_pad 16.0

proc bump_places {low high} {
    set half [expr {$::bump_pitch / 2.0}]
    set count [expr {int(floor(($high - $low - $::bump_pad) / $half)) + 1}]
    set first [expr {($low + $high - ($count - 1) * $half) / 2.0}]
    return [lmap index [lsearch -all [lrepeat $count 0] 0] {expr {$first + $index * $half}}]
}

proc bump_sites {} {
    lassign [die_box] x0 y0 x1 y1
    set sites {}
    set column 0
    foreach x [bump_places $x0 $x1] {
        set row 0
        foreach y [bump_places $y0 $y1] {
            if {$column % 2 == $row % 2} {
                lappend sites [expr {$column % 2 == 0 ? "VDD" : "VSS"}] $x $y
            }
            incr row
        }
        incr column
    }
    return $sites
}
