# ============================================================================
# layout_image.tcl : placement picture of a database as PNG
# ============================================================================
# INPUT is an .odb, OUTPUT the .png to write. Run it with openroad -gui and
# QT_QPA_PLATFORM=offscreen: the display settings need the GUI, and an image
# is only drawn once the view has been fitted. Supply nets are hidden so that
# the macros, the cells and the pins show.

foreach name {INPUT OUTPUT} {
    if {![info exists ::env($name)]} {
        error "layout_image: $name is not set"
    }
}
if {![file isfile $::env(INPUT)]} {
    error "layout_image: no database $::env(INPUT)"
}
read_db $::env(INPUT)

gui::fit
gui::set_display_controls "Nets/Power"                visible false
gui::set_display_controls "Nets/Ground"               visible false
gui::set_display_controls "Misc/Scale bar"            visible true
gui::set_display_controls "Instances/Physical/*"      visible false

set box    [[ord::get_db_block] getBBox]
set area   [list 0 0 [ord::dbu_to_microns [$box getDX]] [ord::dbu_to_microns [$box getDY]]]
set height [lindex $area 3]
file delete $::env(OUTPUT)
save_image -resolution [expr {$height / 600.0}] -area $area $::env(OUTPUT)
if {![file exists $::env(OUTPUT)]} {
    error "layout_image: $::env(OUTPUT) was not written"
}
puts "layout_image: wrote $::env(OUTPUT)"
