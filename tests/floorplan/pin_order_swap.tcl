# ============================================================================
# pin_order_swap.tcl : a bad input for the pin_order rule of check_floorplan
# ============================================================================
# Swaps cmd_data[3] and cmd_data[7] on a copy of a placed database, so that
# the bus leaves bit order. Run on r11's placed database, check_floorplan
# then failed with "pin_order 12 buses, out of bit order: cmd_data[4]".
#   SOURCE_ODB=build/luma_mc/place/3_3_place.odb BAD_ODB=/tmp/bad.odb \
#     openroad -exit -no_init tests/floorplan/pin_order_swap.tcl
#   INPUT=/tmp/bad.odb openroad -exit -no_init scripts/check_floorplan.tcl

read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc centre_y {name} {
    set box [lindex [[lindex [[$::block findBTerm $name] getBPins] 0] getBoxes] 0]
    return [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
set y3 [centre_y {cmd_data[3]}]
set y7 [centre_y {cmd_data[7]}]
place_pin -pin_name {cmd_data[3]} -layer M4 -location [list 0.1 $y7] -pin_size {0.2 0.024} -force_to_die_boundary
place_pin -pin_name {cmd_data[7]} -layer M4 -location [list 0.1 $y3] -pin_size {0.2 0.024} -force_to_die_boundary
write_db $::env(BAD_ODB)
