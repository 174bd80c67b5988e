# Route an ECO's nets with every other net held

# Read the layout tool's own steps, where the make include names them
if {[info exists ::env(LAYOUT_STEPS_TCL)]} {
    source $::env(LAYOUT_STEPS_TCL)
}

# Read the patched layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

# Read the patch's net list
set patch_nets {}
set stream [open $::env(ECO_NETS)]
foreach line [split [read $stream] "\n"] {
    set name [string trim $line]
    if {$name ne "" && ![string match "#*" $name]} {
        lappend patch_nets $name
    }
}
close $stream
if {$patch_nets eq ""} {
    error "$::env(ECO_NETS) names no net"
}

# Find each net, whose name a list may give (u_capture/x) or as the database holds it (u_capture\/x)
proc find_patch_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {/ \\/ [ \\[ ] \\]} $name]]
    }
    return $net
}
set patch [dict create]
set names {}
foreach name $patch_nets {
    set net [find_patch_net $block $name]
    if {$net eq "NULL"} {
        error "patch net $name is not in $::env(ECO_DEF)"
    }
    set name [$net getName]
    lappend names $name
    if {[$net isSpecial]} {
        error "patch net $name is a special net"
    }
    dict set patch $name 1
}
set patch_nets $names
puts "Patch nets: [llength $patch_nets]"

# Clear any wiring left on the patch's nets
# The patch is meant to leave them bare. A net that still has wire is routed anew all the same,
# since the splice takes every patch net from this session.
set leftover 0
foreach name $patch_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr leftover
    }
}
puts "Patch nets that still had wire, now cleared: $leftover"

# Hold every other net as special wiring
# The router moves regular wires, clock trunks among them, to make way for new ones, and fixed
# wiring does not stop it. Special wires are obstacles that it leaves alone, so each held net's
# decoded shapes (segments with their end extensions, patches and vias) become special boxes of
# the same geometry, and the net and its pins turn special.
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set held_nets 0
set held_boxes 0
set held_vias 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $patch [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $walker begin $wire
        while {[$walker next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via $x $y NONE
                incr held_vias
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
                incr held_boxes
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    foreach iterm [$net getITerms] {
        $iterm setSpecial
    }
    incr held_nets
}
puts "Held nets: $held_nets ($held_boxes wire shapes, $held_vias vias)"

# Keep the patch's wires apart from the held wiring where the layout's settings ask for it
# Held wires are obstacles at the layer's minimum spacing, so that a patch wire may run for many um
# beside a clock trunk. In run r55 two patch nets ran beside clk_core's root nets (1.72 and 0.96 fF
# of coupling): every clk_core register's clock came 6.6 ps later at SS, and clk_half's latest
# register in shift 0.6 ps later, over its window. A rule of wider spacing for the patch's nets
# keeps them off the tracks next to any held wire.
if {$::env(ECO_PATCH_SPACING) ne ""} {
    create_ndr -name eco_patch_spacing -spacing $::env(ECO_PATCH_SPACING)
    foreach name $patch_nets {
        assign_ndr -ndr eco_patch_spacing -net $name
    }
    puts "Patch nets routed with the spacing $::env(ECO_PATCH_SPACING)"
}

# Route the patch's nets globally on the signal layers
# The held wires already take their tracks out of the global router's capacity, so the flow's
# layer adjustments are left out here.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set start [clock milliseconds]
global_route -guide_file $::env(ECO_WORK)/eco_route.guide \
    -congestion_report_file $::env(ECO_WORK)/eco_congestion.rpt -verbose
set global_seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# Route them in detail
set start [clock milliseconds]
set route_report $::env(ECO_WORK)/eco_route_drc.rpt
if {[info commands route_eco_nets] ne ""} {
    route_eco_nets $::env(ECO_SEED) $route_report
} else {
    puts "The layout tool offers no route_eco_nets step: detailed_route in its place"
    detailed_route -or_seed $::env(ECO_SEED) -verbose 1 -output_drc $route_report
}
set detailed_seconds [expr {([clock milliseconds] - $start) / 1000.0}]
puts [format "Route time: global %.1f s, detailed %.1f s" $global_seconds $detailed_seconds]

# Count the violations left, over held and new wiring alike
set check_report $::env(ECO_WORK)/eco_route_check.rpt
drt::check_drc -output_file $check_report
set stream [open $check_report]
set violations [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
puts "Router DRC violations after the route: $violations"

# Check that every patch net of two pins or more has wire
set unrouted {}
set routed 0
foreach name $patch_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        incr routed
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted $name
    }
}
puts "Patch nets routed: $routed of [llength $patch_nets]"

write_def $::env(ECO_ROUTED_DEF)

if {$unrouted ne ""} {
    error "patch nets left unrouted: $unrouted"
}
if {$violations > 0} {
    error "$violations router DRC violations remain (see $check_report)"
}
