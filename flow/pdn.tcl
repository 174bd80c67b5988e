# Power grid

source [file join [file dirname [info script]] floorplan_rules.tcl]

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and the lower straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0

# Top mesh under the bumps
# Each rail runs two 1.6 um straps under every pad of its own, so that a pad feeds its rail at
# four crossings. The straps repeat at a sixth of the bump pitch, which puts the same pattern
# under the VDD and the VSS pads half a pitch away.
set mesh_pitch [expr {$::bump_pitch / 6.0}]
lassign [core_box] core_x0 core_y0
lassign [bump_sites] first_net first_x first_y
foreach {layer origin base} [list M9 $core_x0 $first_x M8 $core_y0 $first_y] {
    foreach {net shift} {VDD -2.2 VSS 1.933} {
        set offset [expr {fmod($base + $shift - $origin, $mesh_pitch)}]
        if {$offset < 0} {
            set offset [expr {$offset + $mesh_pitch}]
        }
        add_pdn_stripe -grid core -layer $layer -nets $net -width 1.6 -pitch $mesh_pitch \
            -offset [format %.3f $offset] -extend_to_boundary
    }
}

# Vias between the layers
# The M6 to M7 and M8 to M9 cut pitches keep the via arrays apart enough for the deck's V6 and
# V8 spacing rules, which pdngen's own arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Sample-buffer macros
# The four 64x256 macros draw about 4.5 W/mm2, nearly three times the die's average, so they get
# wide M5 straps at 2.16 um onto their M4 supply pins, joined to the core grid's M6 above.
define_pdn_grid -name sample_buffer -voltage_domains CORE -macro -cells fakeram7_64x256 \
    -halo 0.54
add_pdn_stripe -grid sample_buffer -layer M5 -width 0.504 -spacing 0.576 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sample_buffer -layers {M4 M5}
add_pdn_connect -grid sample_buffer -layers {M5 M6}

# Preamble and seed macros
define_pdn_grid -name small_macros -voltage_domains CORE -macro -cells fakeram7_128x64 \
    -halo 0.54
add_pdn_stripe -grid small_macros -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.6
add_pdn_connect -grid small_macros -layers {M4 M5}
add_pdn_connect -grid small_macros -layers {M5 M6}
