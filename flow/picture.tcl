# Picture of the placed layout

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the cells, macros and pins without the grid's straps
proc draw_picture {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/Pins" visible true
    gui::set_display_controls "Layers/M9" visible false
    gui::set_display_controls "Layers/M8" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    set width 1200
    if {[info exists ::env(PICTURE_WIDTH)]} {
        set width $::env(PICTURE_WIDTH)
    }
    save_image -width $width $::env(PICTURE_PNG)
}
gui::show draw_picture false
puts "Wrote $::env(PICTURE_PNG)"
